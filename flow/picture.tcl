read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(PICTURE_BOXES) w]

proc box_line {kind name box dbu} {
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# OUTLINE, KEEP-OUT AND BLOCKAGES
# The keep-out is the blockage that also has routing obstructions over it.
# The others keep cells out of the gaps between SRAM pairs.
puts $handle [box_line die die [$block getDieArea] $dbu]
puts $handle [box_line core core [$block getCoreArea] $dbu]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind blockage
  foreach obstruction [$block getObstructions] {
    set other [$obstruction getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] &&
        [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set kind keepout
      break
    }
  }
  puts $handle [box_line $kind $kind $box $dbu]
}

# INSTANCES BY UNIT
# Flops keep their register's name, so they show their unit. Synthesis and the
# flow give the other cells plain names, and they are drawn as logic.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match "FILLER*" [$master getName]] || [string match "TAPCELL*" [$master getName]]} continue
  if {[$master isBlock]} {
    set unit sram
  } elseif {[regexp {^([A-Za-z0-9_]+(\[[0-9]+\])?)\.} [string map {\\ {}} [$inst getName]] -> unit]} {
  } else {
    set unit logic
  }
  puts $handle [box_line cell $unit [$inst getBBox] $dbu]
}
close $handle
