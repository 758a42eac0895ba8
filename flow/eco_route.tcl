source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# ECO_STAGE names the round: 5_3_eco for the first ECO round, 5_4_eco_timing
# for the timing round. The round's edited database <stage>_place.odb is
# routed into <stage>.odb; ECO_REPORT names its reports.
set stage $::env(ECO_STAGE)
set tag $::env(ECO_REPORT)
read_db $flow_dir/${stage}_place.odb
if {![grt::have_routes]} {
  error "${stage}_place.odb holds no global routes"
}

# JOINTS ON PINS
# The ECO round opens these nets, and one left over would stop the router
# partway through its passes (DRT-1231), so the stage stops here instead.
set joints [pin_joints]
if {[llength $joints]} {
  error "[llength $joints] wire points on pins at gcell edges, first [lindex $joints 0]"
}

# DETAILED ROUTE
# A session of its own, apart from the repair's timer and estimates. Nets
# that kept their wires stay as they are, and the opened ones are routed
# along their incremental global routes.
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc $report_dir/${tag}_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]
write_db $flow_dir/$stage.odb

if {![design_is_routed]} {
  file delete $flow_dir/$stage.odb
  error "nets are left unrouted"
}

# REPORTS
set handle [open $report_dir/${tag}_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set report [open $report_dir/${tag}_route.txt w]
puts $report [format "detailed route   %.1f min on %d threads" $minutes $::env(THREADS)]
puts $report "drc violations   $violations"
close $report
if {$violations > 0} {
  file delete $flow_dir/$stage.odb
  error "$violations routing violations after $stage"
}
