source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# ECO_INPUT names the routed and extracted database that the round edits
# (5_3_eco for the first pass, 5_4_eco_timing for the second), ECO_OUTPUT the
# stage that it writes, and ECO_REPORT its reports.
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_eco"}]
set output_stage [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_eco_timing"}]
set tag [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "eco_timing"}]
read_db $flow_dir/$input_stage.odb
source [file join [file dirname [info script]] routed_session.tcl]

# EXTRACTED PARASITICS
# The first ECO round times the nets that it splits on a placement estimate.
# In run route-7 that left setup at -21.1 ps and hold at -2.5 ps behind those
# nets once they were routed, so this round repairs timing on the routed ECO
# layout with every net extracted. It changes no clock net's pins other than
# by sizing clock buffers in place (below).
read_spef -corner SS $flow_dir/$input_stage.spef
read_spef -corner FF $flow_dir/$input_stage.spef

# Read again so that the port budgets take their reference register on the
# extracted clock nets, as sign-off does.
read_sdc constraints/flow.sdc
report_stage ${tag}_start

set block [ord::get_db_block]
set signatures_before [net_signatures]
set masters_before [inst_masters]

global_route -start_incremental

# CLOCK-PIN SLEW AT TT
# This round changes no clock net's pins, so the first round's splits stand,
# and the count goes to the round's report.
set clock_tt_over [llength [clock_pins_over_tt $flow_dir/${input_stage}_clock_slew_tt.txt 54.0]]

# LEAF DRIVERS
# A split in the first round leaves the leaf's driver where it was, and the
# loads that it keeps can then lie to one side of it. In run route-14 the
# driver of an accumulator leaf sat 22 um west of its 18 remaining loads, and
# their pins came out of the route at up to 62.9 ps at TT. The driver of a
# leaf with a pin over 57 ps (95% of the limit) moves to the centre of its
# loads, and its two nets are routed again. The timing below still reads
# their extraction from before the move.
set moved_drivers {}
foreach row [clock_pins_over_tt $flow_dir/${input_stage}_clock_slew_tt.txt 57.0] {
  set driver_name [lindex $row 2]
  if {$driver_name in $moved_drivers} continue
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "clock-pin slew list names driver $driver_name, not a buffer in the design"
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  set master [$driver getMaster]
  set x [expr {$sum_x / $loads - [$master getWidth] / 2}]
  set y [expr {$sum_y / $loads - [$master getHeight] / 2}]
  set box [$driver getBBox]
  puts [format "leaf driver %s: %d loads, moved from (%.3f, %.3f) to (%.3f, %.3f)" $driver_name $loads \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  $driver setLocation $x $y
  lappend moved_drivers $driver_name
}

# CLOCK BALANCE
# Skew is judged here, on the extracted layout, and the clock buffers above
# the latest and earliest register pins are sized toward 55 ps (the plan's
# 60 ps less 5 ps for the routes that the resized buffers' nets get anew).
# A step that puts more clock pins over 50 ps at SS, or the latest pin past
# 340 ps, is not taken.
source [file join [file dirname [info script]] clock_balance.tcl]
set balance_steps [clock_balance 55.0 50.0 16 340.0]
read_sdc constraints/flow.sdc

# REPAIR
# The resizer builds a net's tree from its global route, which this session
# loads from the guides in the database. In run route-15 setup repair stopped
# on one data net (net7526, 22 loads at the west edge), whose route tree
# reached one load (RSZ-0074). It stopped so with the net and its cells set
# dont_touch, without buffering, and with the net routed anew. A repair that
# stops so runs again with the resizer's estimates of the nets that it
# changes taken from placement (Steiner trees), as in the first round, and
# the rest of the round keeps that source. Nets that it does not change keep
# their extracted parasitics. The round's report says when this happened.
set route_tree_stops {}
proc eco_repair {args} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} \
      $output -> net_name]} {
    error $message
  }
  lappend ::route_tree_stops $net_name
  puts "route tree: repair stopped on $net_name (RSZ-0074), run again on placement estimates"
  est::set_parasitics_src placement
  uplevel #0 $args
}
set_dont_use *_ASAP7_75t_SL
eco_repair repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
eco_repair repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
eco_repair repair_hold 5

# LEGALIZATION
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  if {$name in $moved_drivers} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $dpl_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTED NETS
# A net whose pins changed is routed again. In run route-14 none of them
# still had a wire at this point (a count of wires removed here read 0),
# so the count is of changed nets, with the wires removed here beside it.
set opened 0
set rerouted {}
dict for {name pins} [net_signatures] {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  lappend rerouted $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr opened
  }
}
foreach name $moved_drivers {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    lappend rerouted [[[$inst findITerm $pin] getNet] getName]
    set wire [[[$inst findITerm $pin] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr opened
    }
  }
}
set joint_nets 0
foreach net_name [lsort -unique [lmap joint [pin_joints] {lindex $joint 0}]] {
  odb::dbWire_destroy [[$block findNet $net_name] getWire]
  incr joint_nets
}

set added [expr {[dict size [inst_masters]] - [dict size $masters_before]}]
global_route -end_incremental -congestion_report_file $report_dir/${tag}_congestion.rpt
global_connect
report_stage $tag

set report [open $report_dir/$tag.txt a]
puts $report [format "clock balanced   %d buffers resized" [llength $balance_steps]]
puts $report [format "clock pins at TT %d over 54 ps on the routed first-round layout" $clock_tt_over]
puts $report [format "leaf drivers     %d moved to the centre of their loads" [llength $moved_drivers]]
puts $report [format "cells added      %d" $added]
puts $report [format "nets rerouted    %d, %d of them with wires removed here" \
  [llength [lsort -unique $rerouted]] $opened]
puts $report [format "joints on pins   %d nets opened" $joint_nets]
puts $report [format "route trees      %d repairs run again on placement estimates after RSZ-0074%s" \
  [llength $route_tree_stops] [expr {[llength $route_tree_stops] ? " (on [join $route_tree_stops {, }])" : ""}]]
close $report

write_db $flow_dir/${output_stage}_place.odb
