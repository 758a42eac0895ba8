source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}

# DETAILED ROUTE
# The thread count comes from THREADS through setup.tcl, so runs repeat.
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]

check_antennas -report_file $report_dir/route_antenna.txt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# REPORTS
# Each violation in the router's report starts with a line naming its type.
set handle [open $report_dir/route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set report [open $report_dir/route.txt w]
puts $report [format "detailed route   %.1f min on %d threads" $minutes $::env(THREADS)]
puts $report "drc violations   $violations"
close $report
report_design_area >> $report_dir/route.txt

write_db $flow_dir/5_2_route.odb
