set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

if {$view eq "lef"} {
  read_db $::env(FLOW_DIR)/6_final.odb
  set block [ord::get_db_block]

  # LEF ABSTRACT
  # M1 to M7 and the Vt implants are covered over the whole die, since the
  # block's own wiring fills them. The cover goes into the open database only
  # and is never saved. -bloat_occupied_layers would cover M8 and M9 too and
  # leave the chip no routing layer over the macro.
  set die [$block getDieArea]
  foreach layer [[ord::get_db_tech] getLayers] {
    set type [$layer getType]
    set level [$layer getRoutingLevel]
    if {$type eq "IMPLANT" || ($type eq "ROUTING" && $level >= 1 && $level <= 7)} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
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

} elseif {$view eq "sdc"} {
  source [file join [file dirname [info script]] setup.tcl]
  read_db $flow_dir/6_final.odb

  # FUNCTIONAL CONSTRAINTS
  # Both corners on the final parasitics, as in the final stage. The file is
  # written out flat, so that its port budgets no longer need the sign-off
  # installation.
  read_spef -corner SS $flow_dir/6_final.spef
  read_spef -corner FF $flow_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  write_sdc -no_timestamp $handoff_dir/$top.sdc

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

  # CONSTRAINTS WITHOUT A CLOCK DRIVER
  # The functional constraints are read from a copy that leaves the clock
  # ports without a driving cell. write_timing_model counts the clock driver
  # into every arc of the model (50 ps on clk at SS), while the chip drives
  # the pin from its own tree.
  set sdc_dir [exec mktemp -d]
  try {
    foreach file [glob constraints/*.sdc] {
      file copy $file $sdc_dir
    }
    set handle [open $sdc_dir/engine.sdc r]
    set text [read $handle]
    close $handle
    set pattern {(set_driving_cell [^\n]*)\[all_inputs\]}
    if {[regsub -all $pattern $text {\1[all_inputs -no_clocks]} text] != 1} {
      error "engine.sdc has no single set_driving_cell on all_inputs to take off the clock ports"
    }
    set handle [open $sdc_dir/engine.sdc w]
    puts -nonewline $handle $text
    close $handle

    set ::clock_tree_built 1
    read_sdc $sdc_dir/func.sdc
  } finally {
    file delete -force $sdc_dir
  }

  set lib_file $handoff_dir/${top}_$corner.lib
  write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $lib_file

  # AREA AND SUPPLY PINS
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
  if {[regsub {\n( +)area : [0-9.]+ *;?\n} $text "\n\\1area : $die_area;\n" text] != 1} {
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
  error "VIEW must be lef, sdc, SS, FF or TT, not $view"
}
