source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/5_3_eco_place.odb
if {![grt::have_routes]} {
  error "5_3_eco_place.odb holds no global routes"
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

# JOINTS ON PINS
# eco.tcl opens these nets, and one left over would stop the router partway
# through its passes (DRT-1231), so the stage stops here instead.
set joints [pin_joints]
if {[llength $joints]} {
  error "[llength $joints] wire points on pins at gcell edges, first [lindex $joints 0]"
}

# DETAILED ROUTE
# A session of its own, apart from the repair's timer and estimates. Nets
# that kept their wires stay as they are, and the opened ones are routed
# along their incremental global routes.
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]
write_db $flow_dir/5_3_eco.odb

if {![design_is_routed]} {
  file delete $flow_dir/5_3_eco.odb
  error "nets are left unrouted"
}

# REPORTS
set handle [open $report_dir/eco_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set report [open $report_dir/eco_route.txt w]
puts $report [format "detailed route   %.1f min on %d threads" $minutes $::env(THREADS)]
puts $report "drc violations   $violations"
close $report
if {$violations > 0} {
  file delete $flow_dir/5_3_eco.odb
  error "$violations routing violations after the ECO"
}
