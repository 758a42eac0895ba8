set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_core_chains 7
set scan_ring_chain 7

# A bus port bit is named plainly, a port that synthesis split is escaped.
proc scan_port {bus bit} {
  set block [ord::get_db_block]
  set port [$block findBTerm "$bus\[$bit\]"]
  if {$port eq "NULL"} {
    set port [$block findBTerm "$bus\\\[$bit\\\]"]
  }
  return $port
}

# CLOCK DOMAINS
# Follows a clock net back through clock gates, buffers and inverters to its
# input port and returns the port name with the number of inversions.
proc scan_clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name] && [[$driver getMTerm] getName] eq "GCLK"} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name kind]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "scan stitch: clock cell [$inst getName] ($master_name) has [llength $inputs] inputs"
      }
      set input [lindex $inputs 0]
      if {$kind in {INV CKINV}} {
        incr inversions
      }
    } else {
      error "scan stitch: cannot trace clock through [$inst getName] ($master_name)"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      error "scan stitch: [$inst getName] has no clock input net"
    }
  }
  error "scan stitch: clock net too deep"
}

set scan_flops [dict create clk {} ring_clk {}]
set scan_roots [dict create]
set scan_unchained 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name]} {
    if {[string match DFF* $master_name]} {
      incr scan_unchained
    }
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  set net_name [$clock_net getName]
  if {![dict exists $scan_roots $net_name]} {
    dict set scan_roots $net_name [scan_clock_root $clock_net]
  }
  lassign [dict get $scan_roots $net_name] root inversions
  if {$inversions % 2} {
    error "scan stitch: [$inst getName] is clocked on the falling edge of $root"
  }
  if {![dict exists $scan_flops $root]} {
    error "scan stitch: [$inst getName] is clocked from port $root"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]
  dict lappend scan_flops $root [list $inst $x $y $net_name]
}

# ORDER
# A region is walked in bands as a serpentine, down its west half and back up
# its east half, so that each chain starts and ends at the north edge, where
# the scan ports are. The band height is about sqrt(3 * area / flops), which
# keeps the length of a serpentine through scattered points lowest.
proc scan_snake {flops from_top east_band} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {max(($x_max - $x_min) * ($y_max - $y_min), 1.0)}]
  set band_height [expr {max(sqrt(3.0 * $area / $count), 0.27)}]

  set bands [dict create]
  foreach flop $flops {
    set y [lindex $flop 2]
    if {$from_top} {
      set band [expr {int(($y_max - $y) / $band_height)}]
    } else {
      set band [expr {int(($y - $y_min) / $band_height)}]
    }
    dict lappend bands $band $flop
  }
  set last_band [tcl::mathfunc::max {*}[dict keys $bands]]

  # east_band is "first" or "last": that band runs west to east
  set order {}
  foreach band [lsort -integer [dict keys $bands]] {
    set parity [expr {$east_band eq "last" ? ($last_band - $band) % 2 : $band % 2}]
    set members [lsort -real -index 1 [dict get $bands $band]]
    if {$parity} {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return $order
}

proc scan_region_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {([llength $flops] + 1) / 2}]
  set west [lrange $flops 0 [expr {$half - 1}]]
  set east [lrange $flops $half end]
  return [concat [scan_snake $west 1 last] [scan_snake $east 0 first]]
}

# CLOCK GROUPS
# Inside a chain, the flops on each clock net (the free clock, or the output
# of one clock gate) are walked as a serpentine of their own, and the walks
# are joined nearest end to start, beginning with the walk that starts
# furthest north. The tree gives each gated branch its own arrival, up to
# 50 ps apart at FF, so a shift hop from one branch to another needs hold
# buffers where a hop inside one branch mostly does not. On the placed
# route-14 layout, walked without groups, 3,795 of the 9,887 hops crossed
# branches and carried 5,696 of the 7,050 hold buffers on scan paths, most of
# them between the interleaved rows of the accumulator entries; grouped, 99
# hops cross, for about 14 mm more of scan wire.
proc scan_grouped_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set walks {}
  foreach net [lsort [dict keys $groups]] {
    lappend walks [scan_region_order [dict get $groups $net]]
  }
  set first 0
  for {set index 1} {$index < [llength $walks]} {incr index} {
    if {[lindex $walks $index 0 2] > [lindex $walks $first 0 2]} {
      set first $index
    }
  }
  set order [lindex $walks $first]
  set walks [lreplace $walks $first $first]
  while {[llength $walks] > 0} {
    lassign [lrange [lindex $order end] 1 2] end_x end_y
    set nearest 0
    set best 1e30
    for {set index 0} {$index < [llength $walks]} {incr index} {
      lassign [lrange [lindex $walks $index 0] 1 2] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    lappend order {*}[lindex $walks $nearest]
    set walks [lreplace $walks $nearest $nearest]
  }
  return $order
}

# Core flops are cut into vertical strips of equal count, one a chain.
set scan_chains {}
set core_flops [lsort -real -index 1 [dict get $scan_flops clk]]
set core_count [llength $core_flops]
set start 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set end [expr {($chain + 1) * $core_count / $scan_core_chains}]
  lappend scan_chains [scan_grouped_order [lrange $core_flops $start [expr {$end - 1}]]]
  set start $end
}
lappend scan_chains [scan_grouped_order [dict get $scan_flops ring_clk]]
foreach chain_flops $scan_chains {
  if {[llength $chain_flops] == 0} {
    error "scan stitch: a chain has no flops"
  }
}

# SYNCHRONIZER FIRST STAGES
# A chain may not end on the first stage of a reset synchronizer (stage_1)
# or of a sync_2ff (meta), so such a flop is moved ahead of the last flop
# that is not one.
proc scan_first_stage {inst} {
  return [regexp {\.(stage_1|meta)(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName]]
}

set scan_first_stages 0
set scan_moved 0
set ordered {}
foreach chain_flops $scan_chains {
  foreach flop $chain_flops {
    incr scan_first_stages [scan_first_stage [lindex $flop 0]]
  }
  set last [expr {[llength $chain_flops] - 1}]
  set keep $last
  while {$keep >= 0 && [scan_first_stage [lindex $chain_flops $keep 0]]} {
    incr keep -1
  }
  if {$keep < 0} {
    error "scan stitch: a chain holds only synchronizer first stages"
  }
  if {$keep != $last} {
    set flop [lindex $chain_flops $keep]
    set chain_flops [linsert [lreplace $chain_flops $keep $keep] end $flop]
    incr scan_moved
  }
  lappend ordered $chain_flops
}
set scan_chains $ordered
set scan_crossings 0
foreach chain_flops $scan_chains {
  for {set index 1} {$index < [llength $chain_flops]} {incr index} {
    if {[lindex $chain_flops $index 3] ne [lindex $chain_flops [expr {$index - 1}] 3]} {
      incr scan_crossings
    }
  }
}
if {$scan_first_stages == 0} {
  error "scan stitch: no synchronizer first stage found, so the end check cannot run"
}

# DEAD TIE CELLS
# Removes a buffer, inverter or tie cell that drives nothing, then the cells
# behind it that this leaves driving nothing.
proc scan_net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc scan_remove_dead {inst} {
  if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
    return 0
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[scan_net_has_loads $net]} {
        return 0
      }
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  set removed 1
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    if {[scan_net_has_loads $net]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    # a driver that is removed takes its output net with it
    foreach driver $drivers {
      incr removed [scan_remove_dead $driver]
    }
  }
  return $removed
}

# STITCH
# Each chain ends in a buffer beside its last flop, so the long wire to
# scan_out is kept off that flop's functional net.
set buffer_master [$scan_db findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  error "scan stitch: no BUFx2_ASAP7_75t_L in the libraries"
}
set scan_removed 0
set chain_wires {}
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  set chain_flops [lindex $scan_chains $chain]
  set scan_in [scan_port scan_in $chain]
  set scan_out [scan_port scan_out $chain]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan ports for chain $chain"
  }
  set in_net [$scan_in getNet]
  set out_net [$scan_out getNet]

  set previous_net $in_net
  set wire 0.0
  set point [$scan_in getBBox]
  set previous_x [expr {([$point xMin] + [$point xMax]) / 2.0 / $scan_dbu}]
  set previous_y [expr {([$point yMin] + [$point yMax]) / 2.0 / $scan_dbu}]
  foreach flop $chain_flops {
    lassign $flop inst x y
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $scan_block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous_net
    }
    set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
  }

  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    incr scan_removed [scan_remove_dead $inst]
  }

  set last_inst [lindex $chain_flops end 0]
  set buffer [odb::dbInst_create $scan_block $buffer_master scan_out_buffer_$chain]
  $buffer setOrigin {*}[$last_inst getOrigin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  set point [$scan_out getBBox]
  set wire [expr {$wire + abs(([$point xMin] + [$point xMax]) / 2.0 / $scan_dbu - $previous_x) \
    + abs(([$point yMin] + [$point yMax]) / 2.0 / $scan_dbu - $previous_y)}]
  lappend chain_wires $wire
}

# CHECKS
# Reads the stitched chains back from the database.
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  set chain_flops [lindex $scan_chains $chain]
  set expected [[scan_port scan_in $chain] getNet]
  foreach flop $chain_flops {
    set inst [lindex $flop 0]
    if {[[$inst findITerm SI] getNet] ne $expected} {
      error "scan stitch: chain $chain broken at [$inst getName]"
    }
    # Timing-driven placement may have buffered scan_en, so SE is traced back.
    lassign [scan_clock_root [[$inst findITerm SE] getNet]] root inversions
    if {$root ne "scan_en" || $inversions % 2 != 0} {
      error "scan stitch: [$inst getName] SE is not driven by scan_en"
    }
    set expected [[$inst findITerm QN] getNet]
  }
  if {[scan_first_stage [lindex $chain_flops end 0]]} {
    error "scan stitch: chain $chain ends on a synchronizer first stage"
  }
}

# REPORTS
# One line a flop (chain, position, instance), position 0 next to scan_in.
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  set clock [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}]
  set length [llength [lindex $scan_chains $chain]]
  lappend lengths $length
  puts $report [format "# chain %d clock %s length %d wire %.0f um" $chain $clock $length [lindex $chain_wires $chain]]
}
puts $report "# unchained $scan_unchained"
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  set position 0
  foreach flop [lindex $scan_chains $chain] {
    puts $report "$chain $position [[lindex $flop 0] getName]"
    incr position
  }
}
close $report

puts "scan stitch: [llength $scan_chains] chains of [join $lengths {, }] flops, $scan_unchained unchained, $scan_crossings hops between clock nets, $scan_first_stages synchronizer first stages ($scan_moved moved off a chain end), $scan_removed tie cells and buffers removed"
