# CLOCK BALANCE BY SIZING
# Sourced by the ECO timing round, on the extracted layout of the first
# round. The clock tree's skew over the register clock pins is brought toward
# balance_target by sizing the clock buffers just above the latest and the
# earliest pin, one buffer a step, keeping each step that narrows the spread
# most. No net is split, moved or added, so the extracted wires of the tree
# stay valid for the timing that follows; only the resized buffers' nets are
# routed again.
#
# In run route-8 the latest 150 clock pins hung on leaves that the
# first round had sized from BUFx16f to BUFx24 (the BUFx24 clocked them about
# 7 ps later), and the earliest 330 on the eleven leaves below the drain's
# slot gate, 8 ps ahead of the other registers. Setting those leaves back and
# the two buffers below the gate to BUFx12 took the spread from 67.0 to
# 53.9 ps in route-8's extracted timing.

# Clock buffer sizes that a step may choose, weakest first.
set balance_sizes {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Register clock pins of clk, SRAMs aside, as the project's layout check
# counts them.
proc balance_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} continue
    lappend pins $pin
  }
  return $pins
}

# {earliest earliest_pin latest latest_pin} of the latest arrivals at SS, in ps.
proc balance_extremes {pins} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$time < $early} { set early $time; set early_pin $pin }
    if {$time > $late} { set late $time; set late_pin $pin }
  }
  return [list $early $early_pin $late $late_pin]
}

# The buffers above a pin, nearest first, up to depth of them, stopping at a
# clock gate or at the buffer on the clock port (the one whose input net
# holds a port; the tree step's insert_buffer appends a number to its name).
proc balance_buffers_above {pin depth} {
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[llength $buffers] < $depth && $net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} break
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

proc balance_clock_pins_over {pins limit} {
  set count 0
  foreach pin $pins {
    if {[get_property $pin slew_max] > $limit} { incr count }
  }
  return $count
}

# Returns the list of {instance from to} steps taken.
proc clock_balance {target limit rounds insertion_limit} {
  set block [ord::get_db_block]
  set pins [balance_pins]
  set steps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [balance_extremes $pins] early early_pin late late_pin
    set spread [expr {$late - $early}]
    set over [balance_clock_pins_over $pins $limit]
    puts [format "clock balance, round %d: %.1f to %.1f ps at SS, spread %.1f ps, %d clock pins over %.0f ps" \
      $round $early $late $spread $over $limit]
    if {$spread <= $target} break

    # Moves: a step up or down for the two buffers above the latest pin, a
    # step down for the three above the earliest.
    # A move is a list of {instance master}: one buffer, or the leaf above
    # the latest pin with every sibling of its size under the same parent,
    # since siblings of a size clock their pins alike.
    set moves {}
    set late_buffers [balance_buffers_above $late_pin 2]
    foreach inst $late_buffers {
      set index [lsearch -exact $::balance_sizes [[$inst getMaster] getName]]
      if {$index < 0} continue
      foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$other >= 0 && $other < [llength $::balance_sizes]} {
          lappend moves [list [list $inst [lindex $::balance_sizes $other]]]
        }
      }
    }
    set leaf [lindex $late_buffers 0]
    if {$leaf ne ""} {
      set master [[$leaf getMaster] getName]
      set index [lsearch -exact $::balance_sizes $master]
      set group {}
      foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $master} { lappend group [$iterm getInst] }
      }
      if {$index >= 0 && [llength $group] > 1} {
        foreach other [list [expr {$index - 1}] [expr {$index + 1}]] {
          if {$other >= 0 && $other < [llength $::balance_sizes]} {
            lappend moves [lmap inst $group {list $inst [lindex $::balance_sizes $other]}]
          }
        }
      }
    }
    foreach inst [balance_buffers_above $early_pin 3] {
      set index [lsearch -exact $::balance_sizes [[$inst getMaster] getName]]
      if {$index > 0} {
        lappend moves [list [list $inst [lindex $::balance_sizes [expr {$index - 1}]]]]
      }
    }

    set best ""
    set best_spread [expr {$spread - 0.3}]
    foreach move $moves {
      set undo {}
      foreach change $move {
        lassign $change inst master
        lappend undo [list [$inst getName] [[$inst getMaster] getName]]
        replace_cell [sta::find_instance [$inst getName]] $master
      }
      lassign [balance_extremes $pins] new_early - new_late -
      set new_over [balance_clock_pins_over $pins $limit]
      foreach change $undo {
        lassign $change name master
        replace_cell [sta::find_instance $name] $master
      }
      set new_spread [expr {$new_late - $new_early}]
      if {$new_over <= $over && $new_late <= $insertion_limit && $new_spread < $best_spread} {
        set best $move
        set best_spread $new_spread
      }
    }
    if {$best eq ""} {
      puts "clock balance: no step narrows the spread"
      break
    }
    foreach change $best {
      lassign $change inst master
      set before [[$inst getMaster] getName]
      replace_cell [sta::find_instance [$inst getName]] $master
      puts [format "clock balance: %s %s -> %s" [$inst getName] $before $master]
      lappend steps [list [$inst getName] $before $master]
    }
    puts [format "clock balance: spread %.1f ps" $best_spread]
  }
  return $steps
}
