# Each net's pins, with their cells' masters and places, to find the nets
# whose wires the edits invalidate.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc inst_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Wire points without extension on a gcell edge that lie on a pin of the
# same net, as {net pin x y layer}.
proc pin_joints {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] { set edge_x($x) 1 }
  foreach y [$grid getGridY] { set edge_y($y) 1 }
  set decoder [odb::dbWireDecoder]
  set joints {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ends {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op != $odb::dbWireDecoder_POINT} continue
      lassign [$decoder getPoint] x y
      if {[info exists edge_x($x)] || [info exists edge_y($y)]} {
        lappend ends [list $x $y [[$decoder getLayer] getName]]
      }
    }
    if {![llength $ends]} continue

    set shapes {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [list [$iterm getName] [$layer getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach end $ends {
      lassign $end x y layer
      foreach shape $shapes {
        lassign $shape pin shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend joints [list [$net getName] $pin $x $y $layer]
        }
      }
    }
  }
  return $joints
}

# The clock pins of flow/clock_slew_tt.tcl's list over a slew limit at TT,
# as {pin slew driver}, worst first. The list must cover the limit and
# parse in full.
proc clock_pins_over_tt {file limit} {
  if {![file exists $file]} {
    error "no clock-pin slew list $file"
  }
  set handle [open $file r]
  set header [gets $handle]
  if {![regexp {^# \S+ at TT: (\d+) clock pins, worst ([0-9.]+) ps, (\d+) over ([0-9.]+) ps$} $header -> \
      count worst listed floor]} {
    close $handle
    error "unparsed header in $file: $header"
  }
  if {$floor > $limit} {
    close $handle
    error "$file lists pins over $floor ps only, above the limit of $limit ps"
  }
  set rows {}
  set lines 0
  while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
      close $handle
      error "unparsed line in $file: $line"
    }
    incr lines
    lassign $fields name slew driver
    if {$slew > $limit} { lappend rows [list $name $slew $driver] }
  }
  close $handle
  if {$lines != $listed} {
    error "$file has $lines rows, its header says $listed"
  }
  puts "clock-pin slew at TT on the routed layout: $count pins, worst $worst ps, [llength $rows] over $limit ps"
  return [lsort -real -decreasing -index 1 $rows]
}
