set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

if {$view eq "lef"} {
  read_db $::env(FLOW_DIR)/6_final.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # SENSOR KEEP-OUT
  # The hard placement blockage that the block's own M1 obstructions cover
  # exactly. The blockages of the gaps between SRAM pairs (PAIR_GAPS = 1)
  # have no obstruction and keep only cells out.
  set m1_boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
      lappend m1_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set keepout {}
  set hard 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      incr hard
      set box [$blockage getBBox]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $m1_boxes} {
        lappend keepout $box
      }
    }
  }
  if {[llength $keepout] != 1} {
    error "[llength $keepout] of $hard hard placement blockages are covered by an M1 obstruction, expected the sensor keep-out alone"
  }
  set keepout [lindex $keepout 0]
  set keep_x0 [$keepout xMin]
  set keep_y0 [$keepout yMin]
  set keep_x1 [$keepout xMax]
  set keep_y1 [$keepout yMax]

  # LEF ABSTRACT
  # The block's own obstructions, which are those of the keep-out on M1 to
  # M4, are removed so that the opening reaches the abstract. M1 to M7 and the
  # Vt implants are then covered over the whole die, except the keep-out on
  # M1 to M4 and the implants, where the block has no cells and no wiring.
  # The covers go into the open database only and are never saved.
  # -bloat_occupied_layers would cover M8 and M9 too and leave the chip no
  # routing layer over the macro.
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    set type [$layer getType]
    set level [$layer getRoutingLevel]
    if {$type eq "ROUTING" && $level >= 5 && $level <= 7} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    } elseif {$type eq "IMPLANT" || ($type eq "ROUTING" && $level >= 1 && $level <= 4)} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $keep_y0
      odb::dbObstruction_create $block $layer [$die xMin] $keep_y1 [$die xMax] [$die yMax]
      odb::dbObstruction_create $block $layer [$die xMin] $keep_y0 $keep_x0 $keep_y1
      odb::dbObstruction_create $block $layer $keep_x1 $keep_y0 [$die xMax] $keep_y1
    }
  }
  set lef_file $handoff_dir/$top.lef
  write_abstract_lef $lef_file

  # The straps on M8 and M9 are the supply pins, and the chip grid lands on
  # them. The writer repeats them under OBS, where the chip's straps would
  # overlap an obstruction, so those two layers are taken out of OBS.
  set handle [open $lef_file r]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set kept {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obs 1
    } elseif {$in_obs && $line eq "  END"} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {$layer in {M8 M9}}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set handle [open $lef_file w]
  puts $handle [join $kept "\n"]
  close $handle

} elseif {$view in {func shift capture}} {
  source [file join [file dirname [info script]] setup.tcl]
  read_db $flow_dir/6_final.odb

  # MODE CONSTRAINTS
  # Both corners on the final parasitics, as in the final stage, so the
  # reference register of each port budget is the one nearest the mean at SS
  # and FF together. The file is written out flat, so that its port budgets
  # no longer need the sign-off installation.
  read_spef -corner SS $flow_dir/6_final.spef
  read_spef -corner FF $flow_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/$view.sdc
  write_sdc -no_timestamp $handoff_dir/${top}_$view.sdc

} elseif {$view in {SS FF TT}} {
  set platform $::env(PLATFORM_DIR)
  set flow_dir $::env(FLOW_DIR)
  set_thread_count $::env(THREADS)

  # ONE CORNER
  # Only this view's corner is loaded. With several corners in the session,
  # the fast model takes its clock-to-output from the slow corner, which
  # hides hold misses at the chip level. The libraries are those of setup.tcl,
  # which loads SS and FF together.
  set corner $view
  define_corners $corner
  set lib_dir $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/fakeram_256x128.lib

  read_db $flow_dir/6_final.odb
  read_spef $flow_dir/6_final.spef

  # CONSTRAINTS WITHOUT THE OUTPUT LOAD
  # The functional constraints are read from a copy without the 10 fF on the
  # outputs. write_timing_model keeps that load in the delay to each output
  # and then adds the chip's load from the table on top, which counted it
  # twice (27 ps on a 10 fF output at SS).
  set sdc_dir [exec mktemp -d]
  try {
    foreach file [glob constraints/*.sdc] {
      file copy $file $sdc_dir
    }
    set handle [open $sdc_dir/engine.sdc r]
    set text [read $handle]
    close $handle
    if {[regsub -all -line {^set_load [^\n]*\[all_outputs\]$} $text {} text] != 1} {
      error "engine.sdc has no single set_load on all_outputs to leave out"
    }
    set handle [open $sdc_dir/engine.sdc w]
    puts -nonewline $handle $text
    close $handle

    set ::clock_tree_built 1
    read_sdc $sdc_dir/func.sdc
  } finally {
    file delete -force $sdc_dir
  }

  # INPUT EDGES
  # Every input, clocks included, keeps the edge rate that the driving cell
  # of the constraints gives it, but not the cell's delay, since the chip
  # times its own driver up to the pin. On clk at SS, an ideal edge made the
  # clock-to-output about 8 ps faster than sign-off, and the driver's delay
  # about 9 ps slower. The timer has no command that takes a driving cell off
  # a port, so the low-level call with no cell does it.
  sta::worst_slack_cmd max
  set inputs [all_inputs]
  foreach port $inputs {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach edge {rise fall} {
      foreach side {min max} {
        set slew($port,$edge,$side) [expr {[$vertex slew $edge $side] * 1e12}]
      }
    }
  }
  foreach port $inputs {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    foreach edge {rise fall} {
      foreach side {min max} {
        set_input_transition -$edge -$side $slew($port,$edge,$side) $port
      }
    }
  }

  # LEAKAGE
  # The model carries the block's leakage at this corner, in the pW of the
  # written library. Index 2 of the design totals is leakage, in W.
  set leakage [expr {[lindex [sta::design_power [sta::find_scene $corner]] 2] * 1e12}]
  if {!($leakage > 0)} {
    error "no leakage at $corner"
  }

  set lib_file $handoff_dir/${top}_$corner.lib
  write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $lib_file

  # AREA, LEAKAGE AND SUPPLY PINS
  # The writer gives the area of the cells, without its semicolon, and the
  # supply ports as plain inputs. The area is set to the die's, and the
  # supplies become pg_pin groups at the library's nominal voltage, so that a
  # chip flow does not take them for signals.
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  set leakage [format %.1f $leakage]
  if {[regsub {\n( +)area : [0-9.]+ *;?\n} $text "\n\\1area : $die_area;\n\\1cell_leakage_power : $leakage;\n" text] != 1} {
    error "no area in $lib_file"
  }

  if {![regexp {\n( +)nom_voltage\s*:\s*([0-9.]+);\n} $text line indent voltage]} {
    error "no nom_voltage in $lib_file"
  }
  set voltage_maps ""
  foreach bterm [$block getBTerms] {
    switch [$bterm getSigType] {
      POWER {
        set type primary_power
        set value $voltage
      }
      GROUND {
        set type primary_ground
        set value 0.0
      }
      default continue
    }
    set name [$bterm getName]
    append voltage_maps "${indent}voltage_map ($name, $value);\n"
    set pattern [format {\n( +)pin\("%s"\) \{\s+direction : input;\s+capacitance : [0-9.]+;\s+\}\n} $name]
    set group "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}\n"
    if {[regsub $pattern $text $group text] != 1} {
      error "no plain input $name in $lib_file"
    }
  }
  set text [string map [list $line "$line$voltage_maps"] $text]

  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle

} else {
  error "VIEW must be lef, func, shift, capture, SS, FF or TT, not $view"
}
