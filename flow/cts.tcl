source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/4_place.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, far above the 19 ohm/um
# of M5, where the tree is routed.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

set_dont_use $base_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, balanced only
# against the clock gates, so their clock pins are taken off here and hung on
# the register tree once it is built.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set iterm [$inst findITerm clk]
    lappend rams $inst
    $iterm disconnect
  }
}
if {[llength $rams] != 8} {
  error "expected 8 fakeram_256x128 instances, found [llength $rams]"
}

# CLOCK TREE
# SLVT buffers and leaf clusters of up to 30 sinks within 60 um. The gated
# branches set the pace: the accumulator rows sit behind four gates of 528
# sinks each, and the tree builder delays the free registers to meet them.
# On the placed cluster, an LVT tree with the builder's own clustering gave
# 313 to 384 ps at SS; the larger leaf clusters took one level off (333 to
# 380 ps), and SLVT buffers with a BUFx16f root brought it to 273 to 316 ps.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -repair_clock_nets

# CLOCK PORT BUFFERS
# The ports' BUFx2 driving cell is slow into the wire to a tree's root. A
# BUFx16f at each clock pin takes over that wire, which brought every clk
# register's clock about 26 ps earlier at SS. On ring_clk, left unbuffered in
# route-14, the driving cell took 35.6 ps up to the pin at SS against 10.5 on
# clk, and the Liberty models, which keep the driving cell's edge at the pin
# but not its delay, gave ring_out_valid a clock-to-output 6.1 ps over
# sign-off's.
set core [$block getCoreArea]
foreach {port buffer_name net_name} {clk clkbuf_port clknet_port ring_clk ring_clkbuf_port ring_clknet_port} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets $port] -location [list $x $y] \
    -buffer_name $buffer_name -net_name $net_name
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM BRANCHES
# Each SRAM gets its own LVT buffer beside its clock pin, so that the pin's
# 25 fF does not slow a branch of the register tree. The buffer starts on the
# net above the leaf of the SRAM's nearest input flop and climbs the tree
# until the SRAM leads the earliest of its input flops by ram_clock_lead at
# both corners. That gives the SRAM inputs their 50 ps hold without a buffer
# on each pin.
set ram_clock_lead 10
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffers {}
foreach inst $rams {
  set name [$inst getName]
  regexp {u_bank_(\d+)} $name -> bank
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set inputs [get_pins -of_objects [sta::find_instance $name] -filter "direction == input && lib_pin_name != clk"]
  set nearest ""
  foreach flop [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    lassign [[sta::sta_to_db_inst $flop] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [sta::sta_to_db_inst $flop]]
    }
  }
  set leaf [[[lindex $nearest 1] findITerm CLK] getNet]
  set source [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]

  # The pins face the channel, so the buffer goes just outside the SRAM edge.
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - round(1.5 * $dbu)}]
  } else {
    set x [expr {[$box xMax] + round(0.5 * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$bank]
  set branch [odb::dbNet_create $block clknet_bank_$bank]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch
  $clock_pin connect $branch
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  dict set buffers $name $buffer
}

for {set round 1} {1} {incr round} {
  estimate_parasitics -placement
  set late {}
  foreach row [ram_clock_leads] {
    lassign $row name corner ram_time first mean last lead
    if {$lead < $ram_clock_lead && $name ni $late} {
      lappend late $name
    }
  }
  if {![llength $late]} break
  if {$round == 5} {
    error "SRAMs still clocked too late after $round rounds: $late"
  }
  foreach name $late {
    set input [[dict get $buffers $name] findITerm A]
    set driver [[[$input getNet] getFirstOutput] getInst]
    set upper [$driver findITerm A]
    if {$upper eq "NULL"} {
      error "the clock tree above $name ends at [$driver getName]"
    }
    $input disconnect
    $input connect [$upper getNet]
  }
}
dict for {name buffer} $buffers {
  puts "$name: clocked from [[[$buffer findITerm A] getNet] getName] through [$buffer getName]"
}
global_connect
detailed_placement -max_displacement $dpl_displacement
estimate_parasitics -placement

# PORT BUDGETS
# The SDC measures the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_ram_clocks cts_tree

# DESIGN REPAIR
# With the tree's buffers placed, nets that legalization stretched are
# repaired to the same margins as at placement.
repair_design -slew_margin 20 -cap_margin 20

# SETUP REPAIR
# First without SLVT, then with it for what is left, so that SLVT goes only
# where sizing and buffering in LVT and RVT fall short. On paths that it
# cannot close, repair stalls after a few hundred moves, so each round is
# capped.
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -max_iterations 300 -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
repair_timing -setup -max_iterations 300 -verbose

# HOLD REPAIR
# LVT and RVT buffers, none on an SRAM input net (setup.tcl).
repair_hold 5

# DETAILED PLACEMENT
detailed_placement -max_displacement $dpl_displacement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage cts
report_ram_clocks cts
report_clock_latency -scenes SS -digits 1 >> $report_dir/cts.txt
report_clock_latency -scenes FF -digits 1 >> $report_dir/cts.txt

# The accumulator rows sit behind four clock gates and merge lane data from
# free-running flops, so their spread is reported on its own.
set handle [open $report_dir/cts.txt a]
foreach {corner side} {SS max FF min} {
  set times {}
  foreach pin [get_pins -hier u_acc_file.*rows*/CLK] {
    lappend times [clock_arrival $pin $corner $side]
  }
  puts $handle [format "accumulator %-3s %5d registers  min %6.1f  max %6.1f  spread %5.1f ps" \
    $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
close $handle

write_db $flow_dir/5_cts.odb
