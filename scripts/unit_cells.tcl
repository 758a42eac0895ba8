set script_dir [file dirname [info script]]
source $script_dir/../flow/setup.tcl
source $script_dir/check_lib.tcl

set netlist_path [env_or SYNTH_NETLIST $flow_dir/1_synth.v]
set report_path [env_or CHECK_DIR build/checks]/unit_cells.txt

# NETLIST
if {![file exists $netlist_path]} {
  error "missing $netlist_path"
}
read_verilog $netlist_path
link_design ec_engine

# CONE LOGIC
# The floorplan's region script defines flop_unit, cone_end and units_reached
# ahead of its region geometry, which needs a floorplan. Only its commands up
# to units_reached are run here, so both use the same cone rules.
set regions_path $script_dir/../flow/regions.tcl
set handle [open $regions_path]
set commands {}
set command ""
while {[gets $handle line] >= 0} {
  append command $line "\n"
  if {[info complete $command]} {
    lappend commands $command
    set command ""
  }
}
close $handle

# Nothing is run unless units_reached is found, since the rest of the file
# writes regions and a report into the flow folder.
set last -1
for {set index 0} {$index < [llength $commands]} {incr index} {
  if {[regexp -line {^proc units_reached } [lindex $commands $index]]} {
    set last $index
    break
  }
}
if {$last < 0} {
  error "no proc units_reached in $regions_path"
}
foreach command [lrange $commands 0 $last] {
  uplevel #0 $command
}
if {![array exists cone_end] || ![array size cone_end]} {
  error "no cone ends (cone_end) from $regions_path"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNT BY UNIT
# A logic cell whose cone reaches more than one unit, the ports included, is
# counted as shared.
set totals [dict create]
set shared [dict create]
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set name [$inst getName]
  set master [$inst getMaster]
  if {[info exists cone_end($name)]} {
    set unit $cone_end($name)
  } else {
    set reached [units_reached $inst]
    switch [llength $reached] {
      0 { set unit unconnected }
      1 { set unit [lindex $reached 0] }
      default {
        set unit shared
        dict incr shared [join [lsort $reached] " + "]
      }
    }
  }
  if {![dict exists $totals $unit]} {
    dict set totals $unit [dict create cells 0 flops 0 repeaters 0 macros 0 area 0.0]
  }
  dict with totals $unit {
    incr cells
    if {[is_flop $master]} { incr flops }
    if {[is_repeater $master]} { incr repeaters }
    if {[is_macro $master]} { incr macros }
    set area [expr {$area + [master_area $master]}]
  }
}

set counted 0
dict for {unit figures} $totals {
  incr counted [dict get $figures cells]
}
if {$counted != $instances || $instances == 0} {
  error "counted $counted cells of $instances instances"
}

# REPORT
proc report_row {handle unit figures} {
  dict with figures {
    puts $handle [format "%-18s %7d %7d %10d %7d %10.1f" $unit $cells $flops $repeaters \
      [expr {$cells - $repeaters - $macros}] $area]
  }
}

set order {u_host_rx u_desc_queue u_ingest u_src_tx u_stripe_buffer u_scheduler lane_input lane
  u_acc_file u_drain u_ring_node u_bridge_core u_regs u_core_reset u_ring_reset other port shared
  unconnected}
foreach unit [dict keys $totals] {
  if {$unit ni $order} { lappend order $unit }
}

file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle "netlist $netlist_path"
puts $handle [format "%-18s %7s %7s %10s %7s %10s" unit cells flops "buf/inv" logic "area um2"]
set sum [dict create cells 0 flops 0 repeaters 0 macros 0 area 0.0]
foreach unit $order {
  if {![dict exists $totals $unit]} continue
  set figures [dict get $totals $unit]
  report_row $handle $unit $figures
  foreach key {cells flops repeaters macros area} {
    dict set sum $key [expr {[dict get $sum $key] + [dict get $figures $key]}]
  }
}
report_row $handle total $sum

puts $handle ""
puts $handle "shared cells by the units they reach"
foreach {units count} [lsort -stride 2 -index 1 -integer -decreasing $shared] {
  puts $handle [format "%7d  %s" $count $units]
}
close $handle
puts "wrote $report_path, $instances cells"
