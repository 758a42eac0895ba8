# PLACEMENT REGIONS
# Sourced by the floorplan once the SRAM row and the sensor keep-out stand.
# Membership follows the netlist: a unit's flops by name, and each logic cell
# by the flops that its outputs reach before the next register.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop_unit {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[\d+\]\.u_gf_lane\.beat_} $name]} { return lane_input }
  if {[regexp {^g_lane\[\d+\]\.} $name]} { return lane }
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
  return other
}

# Flops, clock gates and macros end a cone.
array set cone_end {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set cone_end([$inst getName]) u_stripe_buffer
    continue
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    set cone_end([$inst getName]) [flop_unit [$inst getName]]
  }
}

# Units that a cell's outputs reach, ports included.
array set cone_units {}
proc units_reached {inst} {
  global cone_end cone_units
  set name [$inst getName]
  if {[info exists cone_end($name)]} { return [list $cone_end($name)] }
  if {[info exists cone_units($name)]} { return $cone_units($name) }
  set cone_units($name) {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      foreach unit [units_reached [$sink getInst]] {
        if {$unit ni $units} { lappend units $unit }
      }
    }
    if {[llength [$net getBTerms]] && "port" ni $units} { lappend units port }
  }
  set cone_units($name) $units
  return $units
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc subset {items set} {
  foreach item $items {
    if {$item ni $set} { return 0 }
  }
  return 1
}

# Groups: the datapath cluster (the multiply lanes and the accumulator file)
# and the drain. The lanes' input stage and the bank read multiplexers in
# front of it join neither, so they settle between the SRAM pins and the
# lanes. Ingest is measured only, for the strip that it keeps.
set members [dict create cluster {} drain {}]
set group_area [dict create cluster 0.0 drain 0.0 ingest 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[info exists cone_end($name)]} {
    set units [list $cone_end($name)]
  } else {
    set units [units_reached $inst]
  }
  if {![llength $units]} continue
  set group ""
  if {[subset $units {lane u_acc_file}]} {
    set group cluster
  } elseif {[subset $units {u_drain}]} {
    set group drain
  } elseif {[subset $units {u_ingest u_host_rx u_desc_queue}]} {
    set group ingest
  }
  if {$group eq ""} continue
  if {$group ne "ingest"} {
    dict lappend members $group $inst
  }
  dict set group_area $group [expr {[dict get $group_area $group] + [cell_area $inst]}]
}

# GEOMETRY
# The cluster fills the band between the SRAM row and the north edge, east of
# a strip for ingest beside the host pins. Its width gives its cells the
# density below at synthesis, which is about 0.82 in global placement once
# the flops are scan flops and the cells carry the placer's padding. The
# keep-out lies inside it, in its western third, where the lanes settle. The
# drain takes the band east of the cluster, up to the east edge with its
# output pins.
set region_density 0.62
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set row_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
if {![llength $keepout]} {
  error "no hard placement blockage for the sensor keep-out"
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set keep_area [expr {($keep_x1 - $keep_x0) * ($keep_y1 - $keep_y0)}]

set band_y0 [expr {$row_top + 1.0}]
set band_height [expr {$core_y1 - $band_y0}]
set ingest_width [expr {ceil([dict get $group_area ingest] / $region_density / $band_height)}]
set cluster_x0 [expr {$core_x0 + $ingest_width}]
set cluster_width [expr {([dict get $group_area cluster] / $region_density + $keep_area) / $band_height}]
set cluster_x1 [expr {$cluster_x0 + ceil($cluster_width)}]
if {$cluster_x0 >= $keep_x0 || $cluster_x1 <= $keep_x1} {
  error [format "cluster from %.1f to %.1f um does not surround the keep-out" $cluster_x0 $cluster_x1]
}
if {$cluster_x1 >= $core_x1} {
  error "no room east of the cluster for the drain"
}

proc make_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  return $region
}
set boxes [dict create \
  cluster [list $cluster_x0 $band_y0 $cluster_x1 $core_y1] \
  drain [list $cluster_x1 $band_y0 $core_x1 $core_y1]]
dict for {name box} $boxes {
  make_region $name $box [dict get $members $name]
}

set region_report [open $report_dir/regions.txt w]
puts $region_report [format "%-8s %8s %10s  %s" group cells "area um2" "box um"]
dict for {name box} $boxes {
  puts $region_report [format "%-8s %8d %10.1f  %.2f %.2f %.2f %.2f" $name \
    [llength [dict get $members $name]] [dict get $group_area $name] {*}$box]
}
puts $region_report [format "ingest strip: %.1f um2 of cells, %.1f um wide" [dict get $group_area ingest] $ingest_width]
puts $region_report [format "keep-out %.2f %.2f %.2f %.2f, %.1f um east of the cluster's west edge" \
  {*}$keepout [expr {$keep_x0 - $cluster_x0}]]
close $region_report
