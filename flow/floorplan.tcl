source [file join [file dirname [info script]] setup.tcl]

read_verilog $flow_dir/1_synth.v
link_design ec_engine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The outline was fixed at RTL freeze, where standard cells and macros of the
# synthesized netlist filled 53% of a core 1.5 times as wide as it is high
# (243.000 um by 162.000 um, 600 rows). It is locked since, so a later
# netlist is placed in it. The scan swap adds 1.8 points of the core and
# placement repair about 2 more, so the netlist may fill at most the
# placement density less 4 points.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site_width 0.054
set row_height 0.270
set core_width 243.000
set core_height 162.000
set utilization [expr {$cell_area / ($core_width * $core_height)}]
set fill_low [expr {$::env(CORE_UTILIZATION) - 0.015}]
set fill_high [expr {$::env(PLACE_DENSITY) - 0.04}]
if {$utilization < $fill_low || $utilization > $fill_high} {
  error [format "netlist fills %.3f of the frozen core, outside %.3f to %.3f" $utilization $fill_low $fill_high]
}
puts [format "netlist fills %.3f of the frozen core" $utilization]

# The die margin is a whole number of sites and rows, so the core origin is on both grids.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM ROW
# Four mirrored pairs along the south edge. In each pair the west bank is
# mirrored so both pin edges face the channel between them.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams [list [$inst getName] $inst]
  }
}
set rams [lsort -dictionary -index 0 $rams]
if {[llength $rams] != 8} {
  error "expected 8 fakeram_256x128 instances, found [llength $rams]"
}

set ram_master [[lindex $rams 0 1] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
# Macro widths are not a whole number of sites, so offsets are rounded up to the site grid.
proc on_grid {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
set channel_offset [on_grid [expr {$ram_width + 12.0}] $site_width]
set pair_width [on_grid [expr {$channel_offset + $ram_width}] $site_width]
set pair_gap [expr {floor(($core_width - 4 * $pair_width) / 3 / $site_width) * $site_width}]
if {$pair_gap < 0} {
  error "core width $core_width um is too small for the SRAM row"
}

for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [expr {$margin + $pair * ($pair_width + $pair_gap)}]
  set east_x [expr {$west_x + $channel_offset}]
  place_macro -macro_name [lindex $rams [expr {2 * $pair}] 0] -location [list $west_x $margin] -orientation MY
  place_macro -macro_name [lindex $rams [expr {2 * $pair + 1}] 0] -location [list $east_x $margin] -orientation R0
}
set channel [expr {$channel_offset - $ram_width}]
set ram_top [expr {$margin + $ram_height}]

# PAIR GAPS
# The gaps between SRAM pairs face the SRAMs' backs and hold no pin. Without
# this step the placer fills them with lane registers: in run route-8, 394
# registers in the gap between banks 3 and 4, half of them in its south half,
# at the end of clock wires that run 60 um down from the row's top, with the
# latest 250 register clock pins at SS. PAIR_GAPS = 1 keeps every cell out of
# them with hard placement blockages, and cuts the rows there so that no tap
# or end cap stands in them; signals and the clock still cross them above M4.
if {$::env(PAIR_GAPS)} {
  set gaps {}
  for {set pair 0} {$pair < 3} {incr pair} {
    set gap_x1 [expr {round(($margin + $pair * ($pair_width + $pair_gap) + $pair_width) * $dbu)}]
    set gap_x2 [expr {$gap_x1 + round($pair_gap * $dbu)}]
    odb::dbBlockage_create $block $gap_x1 [expr {round($margin * $dbu)}] $gap_x2 [expr {round($ram_top * $dbu)}]
    lappend gaps [list $gap_x1 $gap_x2]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($ram_top * $dbu)} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set row_x [$box xMin]
    set start $row_x
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set piece 0
    foreach gap [concat $gaps [list [list $row_end $row_end]]] {
      lassign $gap gap_x1 gap_x2
      set sites [expr {($gap_x1 - $start) / $pitch}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL $sites $pitch
        incr piece
      }
      set start [expr {$row_x + (($gap_x2 - $row_x + $pitch - 1) / $pitch) * $pitch}]
    }
  }
}

# CHANNEL MOUTHS
# A half-density blockage over the mouth of each pair's pin channel, 4 um
# wider than the channel on each side and 8 um above and below the row's
# top. Without it global placement packs ingest write-data flops and their
# clock buffers there: in run route-16 the hottest tile of the final layout
# sat at the mouth between banks 2 and 3, 22.8 um from the keep-out. The
# placement stage removes these blockages after global placement, because
# the detailed placer takes the tap and end cells under them for cells
# outside rows (DPL-0004).
for {set pair 0} {$pair < 4} {incr pair} {
  set mouth_x1 [expr {$margin + $pair * ($pair_width + $pair_gap) + $ram_width - 4.0}]
  set mouth_x2 [expr {$margin + $pair * ($pair_width + $pair_gap) + $channel_offset + 4.0}]
  set mouth [odb::dbBlockage_create $block \
    [expr {round($mouth_x1 * $dbu)}] [expr {round(($ram_top - 8.0) * $dbu)}] \
    [expr {round($mouth_x2 * $dbu)}] [expr {round(($ram_top + 8.0) * $dbu)}]]
  $mouth setMaxDensity 50
}

# THERMAL SENSOR KEEP-OUT
# 15 x 15 um with no cells and no wiring on M1 to M4.
set sensor_x [expr {$margin + $core_width / 4}]
set sensor_y [expr {$margin + $core_height - $core_height / 3}]
set sensor_box [list \
  [expr {round(($sensor_x - 7.5) * $dbu)}] [expr {round(($sensor_y - 7.5) * $dbu)}] \
  [expr {round(($sensor_x + 7.5) * $dbu)}] [expr {round(($sensor_y + 7.5) * $dbu)}]]
if {[lindex $sensor_box 1] < round(($ram_top + 2) * $dbu)} {
  error "sensor keep-out at y = $sensor_y um reaches into the SRAM row"
}
set sensor_blockage [odb::dbBlockage_create $block {*}$sensor_box]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$sensor_box
}

# Rows are split at the keep-out, so it gets no taps and no rails.
lassign $sensor_box sensor_x1 sensor_y1 sensor_x2 sensor_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $sensor_y1 || [$box yMin] >= $sensor_y2} continue
  set site [$row getSite]
  set pitch [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($sensor_x1 - [$box xMin]) / $pitch}]
  set east_x [expr {[$box xMin] + (($sensor_x2 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $pitch
}

# PLACEMENT REGIONS
# PLACE_REGIONS = 0 leaves placement to timing-driven placement alone.
if {$::env(PLACE_REGIONS)} {
  source [file join [file dirname [info script]] regions.tcl]
}

# PINS
# Each interface holds its buses in bit order with the single-bit control
# signals in the middle.
proc interface_pins {block prefixes} {
  set buses {}
  set controls {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach prefix $prefixes {
      if {[string match $prefix $name]} {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
          lappend buses [list $bus $bit $name]
        } else {
          lappend controls $name
        }
        break
      }
    }
  }
  set bits {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $buses]] {
    lappend bits [lindex $entry 2]
  }
  set half [expr {[llength $bits] / 2}]
  return [concat [lrange $bits 0 [expr {$half - 1}]] [lsort $controls] [lrange $bits $half end]]
}

# Pins alternate between two layers, spread evenly from start to end along the
# edge, each centred on a routing track of its layer so the router can reach it,
# and lie inside the die with one end on its edge.
proc track_centre {block layer_name along axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [expr {round(($along * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $track * $step) / $dbu}]
}

proc place_edge {block edge names layers start end die_width die_height} {
  set count [llength $names]
  set pitch [expr {($end - $start) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$start + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % 2}]]
    set width [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
    switch $edge {
      west  { set location [list 0.1 [track_centre $block $layer $along y]]; set size [list 0.2 $width] }
      east  { set location [list [expr {$die_width - 0.1}] [track_centre $block $layer $along y]]; set size [list 0.2 $width] }
      north { set location [list [track_centre $block $layer $along x] [expr {$die_height - 0.1}]]; set size [list $width 0.2] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size
  }
  return $pitch
}

set west_pins [concat [interface_pins $block {host_*}] [interface_pins $block {desc_*}]]
set east_pins [concat [interface_pins $block {src_*}] [interface_pins $block {par_*}]]
set north_pins [concat \
  [interface_pins $block {ring_in_*}] \
  [interface_pins $block {scan_in*}] \
  clk rst_n test_mode scan_en ring_rst_n ring_clk \
  [interface_pins $block {scan_out*}] \
  [interface_pins $block {ring_out_*}]]

set placed [concat $west_pins $east_pins $north_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] belongs to no edge"
  }
}

set side_start [expr {$ram_top + 2}]
set side_end [expr {$die_height - $margin - 2}]
set west_pitch [place_edge $block west $west_pins {M4 M6} $side_start $side_end $die_width $die_height]
set east_pitch [place_edge $block east $east_pins {M4 M6} $side_start $side_end $die_width $die_height]
# North pins stay on M5. In a trial route with the pins off their tracks, the
# router found no path to 26 of the 77 north pins on M7 and failed none on M5.
set north_pitch [place_edge $block north $north_pins {M5 M5} [expr {$margin + 2}] [expr {$die_width - $margin - 2}] $die_width $die_height]

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

set_routing_layers -signal M1-M7

# REPORTS
set report [open $report_dir/floorplan.txt w]
puts $report [format "cell area        %.1f um2" $cell_area]
puts $report [format "core             %.3f x %.3f um" $core_width $core_height]
puts $report [format "die              %.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization      %.3f" [expr {$cell_area / ($core_width * $core_height)}]]
puts $report [format "sram channel     %.3f um, pair gap %.3f um" $channel $pair_gap]
puts $report [format "sensor centre    %.3f %.3f um" $sensor_x $sensor_y]
puts $report [format "pin pitch        west %.3f, east %.3f, north %.3f um" $west_pitch $east_pitch $north_pitch]
foreach entry $rams {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts $report [format "%-40s %-4s %.3f %.3f" [lindex $entry 0] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

write_db $flow_dir/2_floorplan.odb
