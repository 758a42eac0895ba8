set script_dir [file dirname [info script]]
source $script_dir/check_lib.tcl

set step $::env(POWER_STEP)
set odb_path $::env(ODB)
set platform $::env(PLATFORM_DIR)

read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_text {box} {
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

# LAYOUT STEP
# Outline, blockages and SRAMs for the map, and the netlist for simulation.
if {$step eq "layout"} {
  set handle [open $::env(LAYOUT_FILE) w]
  puts $handle "die die [box_text [$block getDieArea]]"
  puts $handle "core core [box_text [$block getCoreArea]]"
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set kind soft
    } elseif {[$blockage getMaxDensity] > 0} {
      set kind partial
    } else {
      set kind hard
    }
    puts $handle "blockage $kind [box_text [$blockage getBBox]]"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $handle "obstruction [[$box getTechLayer] getName] [box_text $box]"
  }
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_macro $master]} {
      puts $handle "macro [plain_name [$inst getName]] [box_text [$inst getBBox]]"
    } elseif {[is_physical_only $master] && [$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
  close $handle
  write_verilog -remove_cells $physical $::env(NETLIST)
  exit 0
}

# LIBRARIES AND CONSTRAINTS
# TT views of every Vt, from the platform's own list.
source $platform/liberty_suppressions.tcl
foreach path [split $::env(LIBERTY_FILES) :] {
  read_liberty $path
}

# A placed database has no tree yet, so its clocks stay ideal as in placement.
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[is_flop $master] || [is_macro $master]} {
    set ::clock_tree_built 0
    break
  }
}
read_sdc $::env(SDC)

if {[env_or SPEF ""] ne ""} {
  read_spef $::env(SPEF)
  set parasitics spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics placement
}

# ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_activity_annotation

# INSTANCE POWER
# One row per instance: centre, power in W and where the activity of its
# outputs came from. Fill and taps are left out.
set scene [sta::cmd_scene]
set handle [open $::env(POWER_FILE) w]
puts $handle "# clock_tree $::clock_tree_built parasitics $parasitics"
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[is_physical_only $master]} continue
  set kind [expr {[is_macro $master] ? "macro" : "cell"}]
  set origins {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    lappend origins [lindex [get_property $pin activity] 2]
  }
  set box [$inst getBBox]
  puts $handle [format "%s %s %s %.3f %.3f %s %s" \
    [plain_name [$inst getName]] [$master getName] $kind \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [join [sta::instance_power $cell $scene] " "] \
    [expr {[llength $origins] ? [join $origins ,] : "-"}]]
}
close $handle
