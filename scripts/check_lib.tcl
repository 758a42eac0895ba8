# RESULTS
set check_failures 0

proc report_item {status item figure} {
  puts [format "%-4s %-22s %s" $status $item $figure]
  if {$status eq "FAIL"} {
    incr ::check_failures
  }
}

# Runs one item. The body returns {PASS|FAIL figure} or {SKIP reason}, and an
# error inside it is a failure of that item, never a pass.
proc check_item {item body} {
  if {[catch {uplevel 1 $body} result options]} {
    report_item FAIL $item "cannot run: [lindex [split $result \n] 0]"
    return
  }
  if {[llength $result] != 2 || [lindex $result 0] ni {PASS FAIL SKIP}} {
    report_item FAIL $item "unreadable result: $result"
    return
  }
  report_item {*}[lindex $result 0] $item [lindex $result 1]
}

proc finish_checks {} {
  if {$::check_failures > 0} {
    puts "$::check_failures item(s) failed"
    exit 1
  }
  exit 0
}

proc verdict {ok figure} {
  return [list [expr {$ok ? "PASS" : "FAIL"}] $figure]
}

# SETTINGS
# The environment wins, then the flow's own default in flow/flow.mk.
proc flow_setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  set handle [open flow/flow.mk]
  set text [read $handle]
  close $handle
  if {[regexp -line "^$name\\s*\\?=\\s*(\\S+)\\s*$" $text -> value]} {
    return $value
  }
  error "flow setting $name is neither in the environment nor in flow/flow.mk"
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# NAMES
# Names read from Verilog keep their escapes in the database (scan_in\[0\]).
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {x1 y1 x2 y2} {
  return "([um $x1], [um $y1])-([um $x2], [um $y2]) um"
}

# MASTERS
proc is_physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc is_macro {master} {
  return [expr {[$master getType] eq "BLOCK"}]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x\d+_ASAP7_75t_} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc find_iterm {inst mterm_name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $mterm_name} {
      return $iterm
    }
  }
  return ""
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# CONNECTIVITY
# The driver of a net, as {bterm NAME} for a port or {iterm ITERM}.
proc net_driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list bterm [plain_name [$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [list iterm $iterm]
    }
  }
  return {}
}

# Walks back through repeaters from a net to the first real driver.
proc source_through_repeaters {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "iterm"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if {![is_repeater [$inst getMaster]]} {
      return $driver
    }
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] != 1} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# The clock port that reaches a clock pin through repeaters and clock gates.
array set clock_root_cache {}
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set key [$net getId]
  if {[info exists ::clock_root_cache($key)]} {
    return $::clock_root_cache($key)
  }
  set driver [source_through_repeaters $net]
  switch [lindex $driver 0] {
    bterm {
      set root [lindex $driver 1]
    }
    iterm {
      set inst [[lindex $driver 1] getInst]
      if {[is_clock_gate [$inst getMaster]]} {
        set root [clock_root [find_iterm $inst CLK]]
      } else {
        set root "driven by [[$inst getMaster] getName]"
      }
    }
    default {
      set root "undriven"
    }
  }
  set ::clock_root_cache($key) $root
  return $root
}

# KEEP-OUT
# 15 x 15 um, centred a quarter of the core width from the west edge and a
# third of the core height from the north edge.
proc keepout_box {block} {
  set core [$block getCoreArea]
  set centre_x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / 4.0}]
  set centre_y [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 3.0}]
  set half [expr {7.5 * $::dbu}]
  return [list \
    [expr {round($centre_x - $half)}] [expr {round($centre_y - $half)}] \
    [expr {round($centre_x + $half)}] [expr {round($centre_y + $half)}]]
}

proc overlaps {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
}

proc covers {outer x1 y1 x2 y2} {
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$x1 <= $ox1 + 1 && $y1 <= $oy1 + 1 && $x2 >= $ox2 - 1 && $y2 >= $oy2 - 1}]
}

proc keepout_cells {block box} {
  set inside {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set bbox [$inst getBBox]
    if {[overlaps $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
      lappend inside [plain_name [$inst getName]]
    }
  }
  return $inside
}

proc layer_level {layer} {
  if {$layer eq "NULL" || $layer eq ""} {
    return 0
  }
  return [$layer getRoutingLevel]
}

# Lowest and highest metal level that a via shape touches.
proc via_levels {via} {
  return [list [layer_level [$via getBottomLayer]] [layer_level [$via getTopLayer]]]
}

proc sbox_levels {sbox} {
  if {[$sbox isVia]} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    return [via_levels $via]
  }
  set level [layer_level [$sbox getTechLayer]]
  return [list $level $level]
}

proc shape_levels {shape layer} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [via_levels $via]
  }
  set level [layer_level $layer]
  return [list $level $level]
}

# Supply shapes in a box that touch metal levels low to high, as readable lines.
proc special_shapes_in {block box low high} {
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![overlaps $box [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} continue
        lassign [sbox_levels $sbox] bottom top
        if {$top >= $low && $bottom <= $high} {
          lappend found "[$net getName] M$bottom-M$top at [box_um [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]"
        }
      }
    }
  }
  return $found
}

# Visits every routed shape of every signal net; the callback gets the net,
# the lowest and highest metal level and the box.
proc for_signal_shapes {block callback} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lassign [shape_levels $shape [$path_shape cget -layer]] bottom top
        {*}$callback $net $bottom $top [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr shapes
      }
    }
  }
  return $shapes
}
