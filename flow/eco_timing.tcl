source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_db $flow_dir/5_3_eco.odb
source [file join [file dirname [info script]] routed_session.tcl]

# EXTRACTED PARASITICS
# The first ECO round times the nets that it splits on a placement estimate.
# In run route-7 that left setup at -21.1 ps and hold at -2.5 ps behind those
# nets once they were routed, so this round repairs timing on the routed ECO
# layout with every net extracted. It changes no clock net's pins other than
# by sizing clock buffers in place (below).
read_spef -corner SS $flow_dir/5_3_eco.spef
read_spef -corner FF $flow_dir/5_3_eco.spef

# Read again so that the port budgets take their reference register on the
# extracted clock nets, as sign-off does.
read_sdc constraints/flow.sdc
report_stage eco_timing_start

set block [ord::get_db_block]
set signatures_before [net_signatures]
set masters_before [inst_masters]

global_route -start_incremental

# CLOCK-PIN SLEW AT TT
# Read only: this round changes no clock net's pins, so the first round's
# splits stand, and the count goes to the round's report.
set clock_tt_over [llength [clock_pins_over_tt $flow_dir/5_3_eco_clock_slew_tt.txt 54.0]]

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
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
repair_hold 5

# LEGALIZATION
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $dpl_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTED NETS
set opened 0
dict for {name pins} [net_signatures] {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr opened
  }
}
set joint_nets 0
foreach net_name [lsort -unique [lmap joint [pin_joints] {lindex $joint 0}]] {
  odb::dbWire_destroy [[$block findNet $net_name] getWire]
  incr joint_nets
}

set added [expr {[dict size [inst_masters]] - [dict size $masters_before]}]
global_route -end_incremental -congestion_report_file $report_dir/eco_timing_congestion.rpt
global_connect
report_stage eco_timing

set report [open $report_dir/eco_timing.txt a]
puts $report [format "clock balanced   %d buffers resized" [llength $balance_steps]]
puts $report [format "clock pins at TT %d over 54 ps on the routed first-round layout" $clock_tt_over]
puts $report [format "cells added      %d" $added]
puts $report [format "nets rerouted    %d" $opened]
puts $report [format "joints on pins   %d nets opened" $joint_nets]
close $report

write_db $flow_dir/5_4_eco_timing_place.odb
