set script_dir [file dirname [info script]]
source $script_dir/check_lib.tcl
source $script_dir/check_scan.tcl

set flow_dir [env_or FLOW_DIR build/flow]
set odb_path [env_or ODB $flow_dir/4_place.odb]
set netlist_path [env_or SYNTH_NETLIST $flow_dir/1_synth.v]
set chain_path [env_or SCAN_CHAIN_FILE $flow_dir/reports/scan_chains.txt]

# DATABASE
if {![file exists $odb_path]} {
  report_item FAIL database "missing $odb_path"
  finish_checks
}
read_db $odb_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout [keepout_box $block]

# OUTLINE
# Rounding the core to whole rows and sites moves the ratio by under 0.001.
check_item outline {
  set ratio [expr {double([$core dx]) / [$core dy]}]
  set inside [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] \
    && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
  verdict [expr {abs($ratio - 1.5) <= 0.005 && $inside}] \
    "core [um [$core dx]] x [um [$core dy]] um, ratio [format %.4f $ratio] (1.5 +- 0.005), die [um [$die dx]] x [um [$die dy]] um"
}

# CORE SIZE
# The synthesized netlist is summed cell by cell at its LEF footprint, as the
# floorplan does. Cells and macros filled 53% of the core when the outline
# was frozen. The outline is locked, so a later netlist must fill no less
# than 1.5 points under that and leave the scan swap and placement repair
# room under the placement density (4 points).
check_item sizing {
  if {![file exists $netlist_path]} {
    error "missing $netlist_path"
  }
  set counts [dict create]
  set handle [open $netlist_path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s+\($} $line -> master_name]} {
      dict incr counts $master_name
    }
  }
  close $handle
  if {[dict size $counts] == 0} {
    error "no cell instances found in $netlist_path"
  }
  set cell_area 0.0
  set cells 0
  foreach master_name [dict keys $counts] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "$netlist_path uses $master_name, which the database does not know"
    }
    set cell_area [expr {$cell_area + [dict get $counts $master_name] * [master_area $master]}]
    incr cells [dict get $counts $master_name]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set fill_high [expr {100.0 * [flow_setting PLACE_DENSITY] - 4.0}]
  verdict [expr {$utilization >= 51.5 && $utilization <= $fill_high}] \
    [format "%d synthesized cells and macros, %.1f um2 over a core of %.1f um2 = %.2f%% (frozen at 53, 51.5 to %.1f)" \
      $cells $cell_area $core_area $utilization $fill_high]
}

# PLACED UTILIZATION
# Global placement spreads cells to PLACE_DENSITY, so the placed cells and
# macros must not fill more of the core than that.
check_item placed_utilization {
  set density [flow_setting PLACE_DENSITY]
  set cell_area 0.0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $master]} continue
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[is_macro $master]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  verdict [expr {$utilization <= $density && $unplaced == 0}] \
    [format "cells %.1f um2, macros %.1f um2, %.2f%% of the core (at most PLACE_DENSITY %.2f), %d unplaced" \
      $cell_area $macro_area [expr {100 * $utilization}] $density $unplaced]
}

# KEEP-OUT
check_item keepout_blockage {
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 \
        && [covers $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set found 1
    }
  }
  verdict $found "hard placement blockage over [box_um {*}$keepout] [expr {$found ? "found" : "missing"}]"
}

check_item keepout_obstructions {
  set missing {}
  foreach layer_name {M1 M2 M3 M4} {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer_name \
          && [covers $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set found 1
      }
    }
    if {!$found} {
      lappend missing $layer_name
    }
  }
  verdict [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no obstruction on [join $missing {, }]" : "obstructions on M1 to M4 cover the keep-out"}]
}

check_item keepout_cells {
  set inside [keepout_cells $block $keepout]
  verdict [expr {[llength $inside] == 0}] \
    "[llength $inside] instances in the keep-out[expr {[llength $inside] ? ": [join [lrange $inside 0 4] {, }]" : ""}]"
}

proc note_low_shape {net bottom top x1 y1 x2 y2} {
  if {$bottom <= 4 && [overlaps $::keepout $x1 $y1 $x2 $y2]} {
    lappend ::low_signal_shapes "[plain_name [$net getName]] M$bottom-M$top at [box_um $x1 $y1 $x2 $y2]"
  }
}

check_item keepout_wiring {
  set special [special_shapes_in $block $keepout 1 4]
  set ::low_signal_shapes {}
  set shapes [for_signal_shapes $block note_low_shape]
  set found [concat $special $::low_signal_shapes]
  verdict [expr {[llength $found] == 0}] \
    "[llength $special] supply and [llength $::low_signal_shapes] signal shapes on M1 to M4 in the keep-out ($shapes signal shapes read)[expr {[llength $found] ? ": [join [lrange $found 0 2] {; }]" : ""}]"
}

# PINS
set pin_edges {
  host_* west desc_* west
  src_* east par_* east
  ring_in_* north ring_out_* north scan_in* north scan_out* north
  clk north rst_n north ring_clk north ring_rst_n north test_mode north scan_en north
}

proc pin_edge {bterm} {
  set status [$bterm getFirstPinPlacementStatus]
  if {$status in {NONE UNPLACED}} {
    return unplaced
  }
  set box [$bterm getBBox]
  set edges {}
  if {[$box xMin] <= [$::die xMin]} { lappend edges west }
  if {[$box xMax] >= [$::die xMax]} { lappend edges east }
  if {[$box yMax] >= [$::die yMax]} { lappend edges north }
  if {[$box yMin] <= [$::die yMin]} { lappend edges south }
  if {[llength $edges] != 1} {
    return "at [box_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
  return $edges
}

check_item pins {
  set wrong {}
  set counts [dict create west 0 east 0 north 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [plain_name [$bterm getName]]
    set expected ""
    foreach {pattern edge} $pin_edges {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    set actual [pin_edge $bterm]
    if {$expected eq ""} {
      lappend wrong "$name has no edge rule"
    } elseif {$actual ne $expected} {
      lappend wrong "$name on $actual, not $expected"
    } else {
      dict incr counts $expected
    }
  }
  verdict [expr {[llength $wrong] == 0}] \
    "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north][expr {[llength $wrong] ? ", [llength $wrong] wrong: [join [lrange $wrong 0 4] {; }]" : ""}]"
}

# SRAM ROW
# Banks pair up west to east, and in each pair the west bank is mirrored so
# both pin edges face the channel between them.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" \
      && [regexp {u_bank_(\d+)} [plain_name [$inst getName]] -> bank]} {
    dict set banks $bank $inst
  }
}

proc require_banks {} {
  if {[lsort -integer [dict keys $::banks]] ne {0 1 2 3 4 5 6 7}} {
    error "expected fakeram_256x128 banks 0 to 7, found {[lsort -integer [dict keys $::banks]]}"
  }
}

# Mean x of the signal pins, from -1 at the west edge of the macro to 1 at the east.
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + (([$pin xMin] + [$pin xMax]) / 2.0 - $centre) / ([$box getDX] / 2.0)}]
    incr count
  }
  return [expr {$sum / $count}]
}

check_item macro_orientation {
  require_banks
  set wrong {}
  dict for {bank inst} $banks {
    set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "bank $bank [$inst getOrient], expected $expected"
    }
  }
  verdict [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "even banks MY, odd banks R0"}]
}

check_item macro_order {
  require_banks
  set by_x {}
  dict for {bank inst} $banks {
    lappend by_x [list [[$inst getBBox] xMin] $bank]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $by_x] {
    lappend order [lindex $entry 1]
  }
  set wrong {}
  if {$order ne {0 1 2 3 4 5 6 7}} {
    lappend wrong "west to east {$order}"
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [dict get $banks [expr {2 * $pair}]]
    set east [dict get $banks [expr {2 * $pair + 1}]]
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {$channel <= 0 || [pin_side $west] <= 0.5 || [pin_side $east] >= -0.5} {
      lappend wrong [format "pair %d pins at %.2f and %.2f, channel %s um" $pair \
        [pin_side $west] [pin_side $east] [um $channel]]
    }
  }
  verdict [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "banks 0 to 7 west to east, pins of each pair face its channel"}]
}

check_item macro_south {
  require_banks
  set wrong {}
  dict for {bank inst} $banks {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} {
      lappend wrong "bank $bank at y [um [$box yMin]]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend wrong "bank $bank outside the core"
    }
  }
  verdict [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "all banks flush with the core's south edge at y [um [$core yMin]] um"}]
}

# ROUTING LAYERS
check_item routing_layers {
  set low [$tech findRoutingLayer [$block getMinRoutingLayer]]
  set high [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  set low_name [expr {$low eq "NULL" ? "none" : [$low getName]}]
  set high_name [expr {$high eq "NULL" ? "none" : [$high getName]}]
  verdict [expr {$low_name eq "M1" && $high_name eq "M7"}] "signal routing $low_name to $high_name (M1 to M7)"
}

# SCAN CHAINS
if {[env_or SCAN_CHAINS check] eq "skip"} {
  report_item SKIP scan_chains "not checked (SCAN_CHAINS=skip)"
} else {
  check_scan_chains $block $chain_path
}

finish_checks
