source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_db $flow_dir/5_2_route.odb
source [file join [file dirname [info script]] routed_session.tcl]

# EXTRACTED PARASITICS
# Both corners take the routed layout's parasitics. Nets that the repair
# changes are estimated from their incremental global routes.
read_spef -corner SS $flow_dir/5_2_route.spef
read_spef -corner FF $flow_dir/5_2_route.spef

# The port budgets count from a reference register's clock arrival, which the
# constraints pick when they are read. They are read again on the extracted
# clock nets, as sign-off reads them, so that the port paths are judged
# against the same reference.
read_sdc constraints/flow.sdc
report_stage eco_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set signatures_before [net_signatures]
set masters_before [inst_masters]

global_route -start_incremental

# Next drive strength of a cell's own family and Vt, outside the don't-use list.
proc stronger_master {master} {
  if {![regexp {^(.*x)(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $master -> stem drive fraction suffix vt]} {
    return ""
  }
  set current [expr {$drive + ($fraction eq "" ? 0 : double("0.[string range $fraction 1 end]"))}]
  set best ""
  set best_drive 1e9
  foreach lib_cell [get_lib_cells -quiet ${stem}*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp {^(.*x)(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $name -> other_stem other_drive other_fraction other_suffix]} continue
    if {$other_stem ne $stem || $other_suffix ne $suffix} continue
    set barred 0
    foreach pattern $::base_dont_use {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} continue
    set value [expr {$other_drive + ($other_fraction eq "" ? 0 : double("0.[string range $other_fraction 1 end]"))}]
    if {$value > $current && $value < $best_drive} {
      set best $name
      set best_drive $value
    }
  }
  return $best
}

# Next drive strength of a clock buffer of the same Vt, with or without the
# f variant (the tree's leaves are BUFx16f, whose next size is BUFx24).
proc stronger_clock_buffer {master} {
  if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib_cell [get_lib_cells -quiet BUFx*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_} $name -> other_drive]} continue
    set barred 0
    foreach pattern $::base_dont_use {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} continue
    if {$other_drive > $drive && $other_drive < $best_drive} {
      set best $name
      set best_drive $other_drive
    }
  }
  return $best
}

# CLOCK NETS
# Every net from the register and SRAM clock pins up through the tree's
# buffers and the clock gates to the clock port. The slew rounds below never
# put a data buffer on one of them: in run release-1 a BUFx4 that the
# extracted slew round put on a level-4 net (its BUFx16f driver has no
# stronger f-variant) slowed eight leaves by its 70 ps of slew and broke hold
# at FF by 3.1 ps behind them.
proc clock_net_names {} {
  set block [ord::get_db_block]
  set names [dict create]
  set todo {}
  foreach pin [all_registers -clock_pins] {
    lappend todo [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend todo [[$inst findITerm clk] getNet]
    }
  }
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {$net eq "NULL" || [dict exists $names [$net getName]]} continue
    dict set names [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend todo [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      lappend todo [[$inst findITerm CLK] getNet]
    } else {
      error "clock net [$net getName] is driven by $master [$inst getName]"
    }
  }
  if {![dict exists $names clk]} {
    error "the clock nets found do not reach the clk port"
  }
  return $names
}
set clock_nets [clock_net_names]
puts "clock nets: [dict size $clock_nets]"

# CLOCK PIN SLEW
# Sign-off holds each register and SRAM clock pin to 60 ps of slew at TT.
# This session times SS and FF only, so flow/clock_slew_tt.tcl times the
# routed, extracted layout at TT alone and lists the pins over 45 ps with
# their leaf drivers. Each leaf with a pin over 54 ps (90% of the limit) is
# split (below). Earlier rounds sized the leaf driver of every pin over 50 ps
# at SS, with its siblings, to the next size. That proxy lies well inside
# sign-off's measure: in run route-11 it sized 104 leaves from BUFx16f to
# BUFx24, and 142 pins were still over 50 ps at SS after the round. At these
# loads a BUFx24 leaf clocks its registers later than a BUFx16f, and the
# spread grew from 58.3 to 71.5 ps once the round was routed.
proc leaf_driver_of {pin} {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}
proc clock_pins_over {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} { lappend pins $pin }
  }
  return $pins
}
proc db_net_name {pin} {
  return [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
}
proc resize {name master} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  replace_cell $inst $master
}

# LEAF SPLIT
# The leaf's sinks nearer the pin over the limit than the driver move to a new
# buffer of the driver's size at their centre, driven from the same parent
# net, so they gain no stage and both halves drive less wire. Returns 0, and
# changes nothing, where no sink or every sink would move.
# The driver then moves to the centre of the sinks that it keeps. In run
# route-15 a split toward an accumulator leaf's east end left its driver with
# ten sinks 35 to 50 um to its west, which came out of this round's route at
# 79.5 ps at TT (53.8 ps before), and the timing round moved the driver after
# its own clock balance, which had timed the old place. The parent net gains
# the new buffer as a load and is routed again in any case.
proc split_clock_net {driver far_x far_y} {
  upvar #0 block block clock_buffers clock_buffers clock_nets clock_nets split_leaves split_leaves \
    new_buffers new_buffers moved_drivers moved_drivers
  set net [[$driver findITerm Y] getNet]
  set parent [[$driver findITerm A] getNet]
  set driver_box [$driver getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set moved {}
  set loads 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
      lappend moved $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $moved] < 1 || [llength $moved] == $loads} {
    puts "clock net [$net getName]: [llength $moved] of $loads loads nearer ($far_x, $far_y) than its driver, not split"
    return 0
  }
  if {[$driver getName] ni $split_leaves} { lappend split_leaves [$driver getName] }
  incr clock_buffers
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_$clock_buffers]
  lappend new_buffers clkbuf_eco_$clock_buffers
  set branch [odb::dbNet_create $block clknet_eco_$clock_buffers]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $branch
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  dict set clock_nets [$branch getName] 1
  puts "split [$net getName]: [llength $moved] of $loads loads to clkbuf_eco_$clock_buffers"

  set kept_x 0
  set kept_y 0
  set kept 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr kept_x $x
    incr kept_y $y
    incr kept
  }
  set master [$driver getMaster]
  set x [expr {$kept_x / $kept - [$master getWidth] / 2}]
  set y [expr {$kept_y / $kept - [$master getHeight] / 2}]
  puts [format "  driver %s moved from (%.3f, %.3f) to (%.3f, %.3f), the centre of its %d loads" \
    [$driver getName] [expr {[$driver_box xMin] / 1000.0}] [expr {[$driver_box yMin] / 1000.0}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $kept]
  $driver setLocation $x $y
  if {[$driver getName] ni $moved_drivers} { lappend moved_drivers [$driver getName] }
  return 1
}

# A leaf that cannot be split gets the next clock buffer size, and the other
# leaves of the same size under its parent get it with it: in run release-1
# only the launch leaf of a scan hop was sized up to BUFx24, and its sibling
# capture leaf, left at BUFx16f, ran late behind it.
proc resize_leaf_with_siblings {driver} {
  upvar #0 clock_nets clock_nets clock_resized clock_resized
  set master [[$driver getMaster] getName]
  set stronger [stronger_clock_buffer $master]
  if {$stronger eq ""} {
    return 0
  }
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sibling [$iterm getInst]
    if {[[$sibling getMaster] getName] ne $master} continue
    set output [[$sibling findITerm Y] getNet]
    if {$output eq "NULL" || ![dict exists $clock_nets [$output getName]]} continue
    if {[$sibling getName] in $clock_resized} continue
    puts "  $master [$sibling getName] -> $stronger"
    resize [$sibling getName] $stronger
    lappend clock_resized [$sibling getName]
  }
  return 1
}

# A leaf can have pins over the limit on both sides of its driver: in run
# route-12's first attempt the west half of a 70 um wide accumulator leaf,
# left on its driver by a split toward its east end, came out of the ECO
# route at 68.7 ps (60.2 ps before). So each pin over the limit that is still
# on its original leaf splits that leaf again toward itself, up to three
# splits a leaf; a pin that an earlier split moved lies on a short new leaf.
set clock_pin_limit 50.0
set clock_pin_limit_tt 54.0
set leaf_split_limit 3
set clock_buffers 0
set split_leaves {}
set moved_drivers {}
set new_buffers {}
set clock_resized {}
set clock_tt_left {}
set leaf_splits [dict create]
foreach row [clock_pins_over_tt $flow_dir/5_2_route_clock_slew_tt.txt $clock_pin_limit_tt] {
  lassign $row name slew driver_name
  if {$driver_name in $clock_resized} continue
  set driver [$block findInst $driver_name]
  set pin [sta::find_pin $name]
  if {$driver eq "NULL" || $pin eq "NULL"} {
    error "clock-pin slew list names $name behind $driver_name, not in the design"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] ne [[$driver findITerm Y] getNet]} continue
  set master [[$driver getMaster] getName]
  puts "clock pin $name: $slew ps at TT behind $master $driver_name"
  if {![string match BUF* $master]} {
    puts "  driven by $master, left"
    lappend clock_tt_left $name
    continue
  }
  set splits [expr {[dict exists $leaf_splits $driver_name] ? [dict get $leaf_splits $driver_name] : 0}]
  if {$splits >= $leaf_split_limit} {
    puts "  leaf split $splits times already, left"
    lappend clock_tt_left $name
    continue
  }
  lassign [$iterm getAvgXY] found far_x far_y
  if {[split_clock_net $driver $far_x $far_y]} {
    dict set leaf_splits $driver_name [incr splits]
    continue
  }
  if {$splits > 0} {
    puts "  no further split of a split leaf, left"
    lappend clock_tt_left $name
  } elseif {![resize_leaf_with_siblings $driver]} {
    puts "  no split and no stronger size, left"
    lappend clock_tt_left $name
  }
}

# CLOCK NET SLEW
# A net inside the tree over 95% of the slew limit gets its driver's next
# size, and a driver that has none has its net split as above. In a trial of
# this stage, the level-4 net clknet_4_8__leaf_clk_regs, which reaches its
# leaves deep in the gap between banks 3 and 4, stayed over 320 ps behind a
# BUFx24.
proc clock_slew_pins {} {
  upvar #0 clock_nets clock_nets
  set_max_transition [expr {0.95 * 320}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL"} {
      error "slew report names an unknown pin: [lindex $line 0]"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[dict exists $clock_nets [[$iterm getNet] getName]]} { lappend pins $iterm }
  }
  return $pins
}
proc clock_slew_driver {iterm} {
  upvar #0 split_leaves split_leaves new_buffers new_buffers
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set driver [$driver getInst]
  set name [$driver getName]
  if {![string match BUF* [[$driver getMaster] getName]] || $name in $split_leaves || $name in $new_buffers} {
    return ""
  }
  return $driver
}
for {set round 1} {$round <= 3} {incr round} {
  set resized 0
  set handled {}
  foreach iterm [clock_slew_pins] {
    set driver [clock_slew_driver $iterm]
    if {$driver eq "" || [$driver getName] in $handled} continue
    lappend handled [$driver getName]
    set master [[$driver getMaster] getName]
    set stronger [stronger_clock_buffer $master]
    if {$stronger eq ""} continue
    puts "clock net slew at [$iterm getName]: $master [$driver getName] -> $stronger"
    resize [$driver getName] $stronger
    incr resized
  }
  if {!$resized} break
}
set handled {}
foreach iterm [clock_slew_pins] {
  set driver [clock_slew_driver $iterm]
  if {$driver eq "" || [$driver getName] in $handled} continue
  lappend handled [$driver getName]
  lassign [$iterm getAvgXY] found far_x far_y
  puts "clock net slew at [$iterm getName] behind the largest buffer [$driver getName]"
  if {![split_clock_net $driver $far_x $far_y]} {
    error "clock net slew at [$iterm getName]: no stronger size and no split"
  }
}

# The new leaf nets and the ones they were split from have no extracted wire
# and would be timed without one. estimate_parasitics and read_spef each
# replace every net's parasitics, so the estimate of these nets is merged into
# the extracted file, in its units (ns, pF, ohm), and read again.
proc spef_merge {extracted estimate merged nets} {
  set nets [lmap net $nets {string map {\\ ""} $net}]
  set in [open $estimate r]
  set blocks {}
  set keep 0
  set section ""
  while {[gets $in line] >= 0} {
    set fields [split [string trim $line]]
    if {[string match "\*D_NET *" $line]} {
      set keep [expr {[string map {\\ ""} [lindex $fields 1]] in $nets}]
      if {$keep} {
        lappend blocks "*D_NET [lindex $fields 1] [expr {[lindex $fields 2] * 1e-3}]"
      }
      continue
    }
    if {!$keep} continue
    if {[string match "\*CAP*" $line] || [string match "\*RES*" $line] || [string match "\*CONN*" $line]} {
      set section [lindex $fields 0]
    } elseif {[string match "\*END*" $line]} {
      set keep 0
    } elseif {[llength $fields] >= 3 && $section eq "*CAP"} {
      lset fields end [expr {[lindex $fields end] * 1e-3}]
      set line [join $fields]
    } elseif {[llength $fields] >= 4 && $section eq "*RES"} {
      lset fields end [expr {[lindex $fields end] * 1e3}]
      set line [join $fields]
    }
    lappend blocks $line
  }
  close $in

  set in [open $extracted r]
  set out [open $merged w]
  set indices {}
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    set fields [split $line]
    if {[regexp {^\*[0-9]+ } $line] && [string map {\\ ""} [lindex $fields 1]] in $nets} {
      lappend indices [lindex $fields 0]
    }
    if {[string match "\*D_NET *" $line]} {
      set skip [expr {[lindex $fields 1] in $indices || [string map {\\ ""} [lindex $fields 1]] in $nets}]
      incr dropped $skip
    }
    if {!$skip} { puts $out $line }
    if {$skip && [string match "\*END*" $line]} { set skip 0 }
  }
  close $in
  puts $out ""
  puts $out [join $blocks "\n"]
  close $out
  return $dropped
}
if {$clock_buffers > 0} {
  set estimated {}
  foreach name $split_leaves {
    lappend estimated [[[[$block findInst $name] findITerm Y] getNet] getName]
  }
  for {set index 1} {$index <= $clock_buffers} {incr index} {
    lappend estimated clknet_eco_$index
  }
  estimate_parasitics -placement -spef_file $flow_dir/eco_clock_estimate.spef
  foreach corner {SS FF} {
    set dropped [spef_merge $flow_dir/5_2_route.spef $flow_dir/eco_clock_estimate_$corner.spef \
      $flow_dir/eco_$corner.spef $estimated]
    if {$dropped != [llength $split_leaves]} {
      error "$dropped extracted leaf nets replaced at $corner, expected [llength $split_leaves]"
    }
    read_spef -corner $corner $flow_dir/eco_$corner.spef
  }
  puts "placement estimate for [llength $estimated] nets: $estimated"
  read_sdc constraints/flow.sdc
}
puts "clock pins over $clock_pin_limit ps at SS after sizing and splits: [llength [clock_pins_over $clock_pin_limit]]"

# REPAIR
# Slew and capacitance first, then setup at SS and hold at FF, with a small
# margin for the change from these estimates to the extracted wires.
repair_design -slew_margin 5 -cap_margin 5

# SLEW ON EXTRACTED WIRES
# repair_design judges slew on its own wire estimate, which runs low against
# the extracted wires: on route-3 it left 44 of 78 pins over the limit in the
# extracted view. Each driver of a pin still over 95% of the limit gets the
# next drive strength of its own cell, and a flop or a cell without a
# stronger twin gets a buffer beside it.
proc extracted_slew_drivers {} {
  set drivers {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL"} {
      error "slew report names an unknown pin: [lindex $line 0]"
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_full_name [get_cells -of_objects $driver]]
      if {$inst ni $drivers} { lappend drivers $inst }
    }
  }
  return $drivers
}

# A clock net's driver gets the next clock buffer size and never a data
# buffer. A driver that the round sized up grows and moves in legalization,
# and its net is routed again: in run release-1 one such BUFx8 left its load
# at 0.3222 ns on the new wire. Those drivers are therefore taken on to 90%
# of the limit in the rounds after the first four.
proc slew_round {round drivers} {
  upvar #0 slew_resized slew_resized slew_buffers slew_buffers buffered buffered \
    resized_names resized_names clock_nets clock_nets clock_left clock_left dbu dbu
  foreach name $drivers {
    set inst [sta::find_instance $name]
    set master [get_property $inst ref_name]
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    set on_clock [dict exists $clock_nets [db_net_name $output]]
    if {$on_clock} {
      set stronger [stronger_clock_buffer $master]
    } elseif {[string match SDF* $master] || [string match ICG* $master]} {
      set stronger ""
    } else {
      set stronger [stronger_master $master]
    }
    if {$stronger ne ""} {
      puts "  $name $master -> $stronger"
      resize $name $stronger
      incr slew_resized
      if {$name ni $resized_names} { lappend resized_names $name }
    } elseif {$on_clock} {
      puts "  $name $master on a clock net: no stronger clock buffer, left"
      lappend buffered $name
      lappend clock_left $name
    } else {
      puts "  $name $master -> buffer"
      set box [[sta::sta_to_db_inst $inst] getBBox]
      incr slew_buffers
      lappend buffered $name
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $output] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name slew_eco_$slew_buffers -net_name slewnet_eco_$slew_buffers
    }
  }
}

set slew_resized 0
set slew_buffers 0
set buffered {}
set resized_names {}
set clock_left {}
set_max_transition [expr {0.95 * 320}] [current_design]
for {set round 1} {$round <= 4} {incr round} {
  set drivers {}
  foreach name [extracted_slew_drivers] {
    if {$name ni $buffered} { lappend drivers $name }
  }
  puts "extracted slew, round $round: [llength $drivers] drivers"
  if {![llength $drivers]} break
  slew_round $round $drivers
}
set_max_transition [expr {0.90 * 320}] [current_design]
for {set round 5} {$round <= 7} {incr round} {
  set drivers {}
  foreach name [extracted_slew_drivers] {
    if {$name in $resized_names && $name ni $buffered} { lappend drivers $name }
  }
  puts "extracted slew of resized drivers at 90%, round $round: [llength $drivers] drivers"
  if {![llength $drivers]} break
  slew_round $round $drivers
}
set_max_transition 320 [current_design]
set slew_left [sta::max_slew_violation_count]

set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
repair_hold 5

# LEGALIZATION
# Cells that the repair left alone are locked, so only new, resized and moved
# cells move and the fewest routed nets are opened.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  if {$name in $moved_drivers} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $dpl_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTED NETS
# A net whose pins, cells or places changed loses its wires, and the
# detailed router routes it again from its new guides.
set signatures_after [net_signatures]
set opened 0
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr opened
  }
}

# JOINTS ON PINS
# The router leaves a wire split where a worker's edge crosses a pin of the
# same net. A later worker on the side of that edge without the pin's access
# points then stops on the pin (DRT-1231), so those nets are opened as well.
set joint_nets 0
foreach net_name [lsort -unique [lmap joint [pin_joints] {lindex $joint 0}]] {
  odb::dbWire_destroy [[$block findNet $net_name] getWire]
  incr joint_nets
}

set added [expr {[dict size [inst_masters]] - [dict size $masters_before]}]
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect
report_stage eco

set report [open $report_dir/eco.txt a]
puts $report [format "cells added      %d" $added]
puts $report [format "clock pins at TT %d over %.0f ps on the routed layout left without a split or size" [llength $clock_tt_left] $clock_pin_limit_tt]
puts $report [format "clock resized    %d" [llength $clock_resized]]
puts $report [format "clock buffers    %d leaves split" $clock_buffers]
puts $report [format "leaf drivers     %d moved to the centre of the loads that they keep" [llength $moved_drivers]]
puts $report [format "clock slew left  %d clock drivers without a stronger size" [llength $clock_left]]
puts $report [format "slew resized     %d" $slew_resized]
puts $report [format "slew buffers     %d" $slew_buffers]
puts $report [format "slew left        %d pins over 320 ps after the slew rounds" $slew_left]
puts $report [format "nets rerouted    %d" $opened]
puts $report [format "joints on pins   %d nets opened" $joint_nets]
close $report

write_db $flow_dir/5_3_eco_place.odb
