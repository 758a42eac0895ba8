set script_dir [file dirname [info script]]
source $script_dir/check_lib.tcl

set flow_dir [env_or FLOW_DIR build/flow]
set odb_path [env_or ODB $flow_dir/6_final.odb]
set sdc_path [env_or SDC constraints/func.sdc]
set spef_path [env_or SPEF ""]
set work_dir [env_or CHECK_DIR build/checks]
set clock_name [env_or CLOCK clk]
set clock_port_name [env_or CLOCK_PORT $clock_name]

# DATABASE
if {![file exists $odb_path]} {
  report_item FAIL database "missing $odb_path"
  finish_checks
}
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout [keepout_box $block]

# SIGNAL WIRING
# One pass over every routed shape serves the keep-out and the layer items.
set low_in_keepout {}
set above_m7 {}
set top_level 0
proc note_shape {net bottom top x1 y1 x2 y2} {
  if {$bottom <= 4 && [overlaps $::keepout $x1 $y1 $x2 $y2]} {
    lappend ::low_in_keepout "[plain_name [$net getName]] M$bottom-M$top at [box_um $x1 $y1 $x2 $y2]"
  }
  if {$top > 7} {
    lappend ::above_m7 "[plain_name [$net getName]] M$bottom-M$top at [box_um $x1 $y1 $x2 $y2]"
  }
  if {$top > $::top_level} {
    set ::top_level $top
  }
}
if {[catch {set signal_shapes [for_signal_shapes $block note_shape]} error]} {
  set signal_shapes 0
  set wiring_error "cannot read the signal routing: $error"
} else {
  set wiring_error ""
}

# KEEP-OUT
check_item keepout_cells {
  set inside [keepout_cells $block $keepout]
  verdict [expr {[llength $inside] == 0}] \
    "[llength $inside] instances in [box_um {*}$keepout][expr {[llength $inside] ? ": [join [lrange $inside 0 4] {, }]" : ""}]"
}

check_item keepout_wiring {
  if {$wiring_error ne ""} {
    error $wiring_error
  }
  set special [special_shapes_in $block $keepout 1 4]
  set found [concat $special $low_in_keepout]
  verdict [expr {[llength $found] == 0}] \
    "[llength $special] supply and [llength $low_in_keepout] signal shapes on M1 to M4 in the keep-out[expr {[llength $found] ? ": [join [lrange $found 0 2] {; }]" : ""}]"
}

# LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry the supply grid.
check_item signal_layers {
  if {$wiring_error ne ""} {
    error $wiring_error
  }
  if {$signal_shapes == 0} {
    error "no signal routing in $odb_path"
  }
  verdict [expr {[llength $above_m7] == 0}] \
    "$signal_shapes signal shapes, highest M$top_level, [llength $above_m7] above M7[expr {[llength $above_m7] ? ": [join [lrange $above_m7 0 2] {; }]" : ""}]"
}

check_item supply_layers {
  set missing {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend missing "no net $net_name"
      continue
    }
    set levels [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          dict incr levels [layer_level [$sbox getTechLayer]]
        }
      }
    }
    foreach level {8 9} {
      if {![dict exists $levels $level]} {
        lappend missing "$net_name has no M$level stripes"
      }
    }
  }
  verdict [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? [join $missing {; }] : "VDD and VSS stripes on M8 and M9"}]
}

# CELLS
# Physical-only cells (taps, fillers, decaps) have no signal pins and are
# left out of every share below.
set logic_cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical_only $master]} continue
  if {[is_macro $master]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    lappend logic_cells $inst
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

check_item utilization {
  set density [flow_setting PLACE_DENSITY]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  verdict [expr {$utilization <= $density}] \
    [format "cells %.1f um2, macros %.1f um2, %.2f%% of the core (at most PLACE_DENSITY %.2f)" \
      $cell_area $macro_area [expr {100 * $utilization}] $density]
}

# ASAP7 SLVT masters end in _SL. The share is counted in cells.
check_item slvt_share {
  if {[llength $logic_cells] == 0} {
    error "no standard cells"
  }
  set slvt 0
  foreach inst $logic_cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / [llength $logic_cells]}]
  verdict [expr {$share <= 28.0}] \
    [format "%d of %d cells SLVT, %.2f%% (at most 28%%)" $slvt [llength $logic_cells] $share]
}

# Hold repair names its buffers hold<N>. Buffers in front of SRAM inputs
# count like any other.
check_item hold_buffers {
  set count 0
  set area 0.0
  set at_sram 0
  foreach inst $logic_cells {
    set master [$inst getMaster]
    if {![regexp {^hold\d+$} [$inst getName]] || ![is_repeater $master]} continue
    incr count
    set area [expr {$area + [master_area $master]}]
    foreach output [signal_iterms $inst OUTPUT] {
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[is_macro [[$iterm getInst] getMaster]]} {
          incr at_sram
          break
        }
      }
    }
  }
  set share [expr {100.0 * $area / $cell_area}]
  verdict [expr {$share < 8.0}] \
    [format "%d hold buffers (%d driving SRAM inputs), %.1f um2, %.2f%% of standard cell area (under 8%%)" \
      $count $at_sram $area $share]
}

# CLOCK TREE
# Clock tree budgets at SS: 60 ps global skew and 350 ps insertion delay,
# both from late arrivals. Skew is taken over the register clock pins. The
# SRAM clock pins are tapped early on purpose, to give the SRAM inputs their
# hold time, so they count for insertion delay only.
set tree_error ""
set clock_port [$block findBTerm $clock_port_name]
if {$clock_port eq "NULL"} {
  set tree_error "no port $clock_port_name"
} else {
  set direct 0
  foreach iterm [[$clock_port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[is_flop $master] || [is_macro $master]} {
      incr direct
    }
  }
  if {$direct > 0} {
    set tree_error "no clock tree: $direct clock pins hang on the $clock_port_name port net"
  }
}

check_item clock_tree {
  verdict [expr {$tree_error eq ""}] \
    [expr {$tree_error eq "" ? "the $clock_port_name port drives a built tree" : $tree_error}]
}

proc load_timing {} {
  set platform $::env(PLATFORM_DIR)
  set lib_dir $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  set ::clock_tree_built 1
  read_sdc $::sdc_path
  set_propagated_clock [all_clocks]

  # Parasitics from a given SPEF, else extracted from the routing, else
  # estimated from placement.
  if {$::spef_path ne ""} {
    read_spef $::spef_path
    return "SPEF $::spef_path"
  }
  if {$::signal_shapes > 0} {
    file mkdir $::work_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::work_dir/check_layout.spef
    read_spef $::work_dir/check_layout.spef
    return "extracted"
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement"
}

proc late_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc spread {values} {
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {$tree_error ne ""} {
  report_item FAIL clock_skew $tree_error
  report_item FAIL clock_insertion $tree_error
} elseif {[catch {
  set parasitics [load_timing]
  sta::worst_slack_cmd max
  set ram_pins [get_pins -quiet -of_objects \
    [get_cells -quiet -filter "ref_name == fakeram_256x128"] -filter "lib_pin_name == clk"]
  set ram_names [lmap pin $ram_pins {get_full_name $pin}]
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
    if {[get_full_name $pin] ni $ram_names} {
      lappend register_pins $pin
    }
  }
  set registers [late_arrivals $register_pins]
  set rams [late_arrivals $ram_pins]
  if {[llength $registers] == 0} {
    error "no register clock pins on $clock_name"
  }
} error]} {
  report_item FAIL clock_skew "cannot run: $error"
  report_item FAIL clock_insertion "cannot run: $error"
} else {
  set sinks "[llength $registers] registers at [spread $registers]"
  if {[llength $rams] > 0} {
    append sinks ", [llength $rams] SRAMs at [spread $rams]"
  }
  append sinks ", parasitics $parasitics"
  check_item clock_skew {
    set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
    verdict [expr {$skew <= 60.0}] [format "%.1f ps at SS (at most 60), %s" $skew $sinks]
  }
  check_item clock_insertion {
    set latest [tcl::mathfunc::max {*}[concat $registers $rams]]
    verdict [expr {$latest <= 350.0}] [format "%.1f ps at SS (at most 350), %s" $latest $sinks]
  }
}

finish_checks
