source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/5_3_eco_place.odb
if {![grt::have_routes]} {
  error "5_3_eco_place.odb holds no global routes"
}

# DETAILED ROUTE
# A session of its own, apart from the repair's timer and estimates. Nets
# that kept their wires stay as they are, and the opened ones are routed
# along their incremental global routes.
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]
write_db $flow_dir/5_3_eco.odb

if {![design_is_routed]} {
  file delete $flow_dir/5_3_eco.odb
  error "nets are left unrouted"
}

# REPORTS
set handle [open $report_dir/eco_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set report [open $report_dir/eco_route.txt w]
puts $report [format "detailed route   %.1f min on %d threads" $minutes $::env(THREADS)]
puts $report "drc violations   $violations"
close $report
if {$violations > 0} {
  file delete $flow_dir/5_3_eco.odb
  error "$violations routing violations after the ECO"
}
