# SCAN CHAIN TRACING
# Chains are read from the database itself: from each scan_in port through
# repeaters to an SI pin, then from that flop's QN to the next SI or to its
# scan_out port.

set scan_chain_count 8
# Shift time follows the longest chain, so a few flops of spread cost nothing.
# A larger spread means a chain picked up or lost a group of flops.
set scan_balance_flops 3

proc scan_port {block name} {
  foreach bterm [$block getBTerms] {
    if {[plain_name [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "no port $name"
}

# SI pins and output ports reached from a net through repeaters.
proc scan_targets {net} {
  set targets {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend targets [list port [plain_name [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master] && [$mterm getName] eq "SI"} {
        lappend targets [list si $inst]
      } elseif {[is_repeater $master]} {
        foreach output [signal_iterms $inst OUTPUT] {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $targets
}

# Returns {flops error} for one chain.
proc trace_chain {block index} {
  set net [[scan_port $block "scan_in\[$index\]"] getNet]
  set flops {}
  set seen {}
  while 1 {
    set next {}
    set ends {}
    foreach target [scan_targets $net] {
      lassign $target kind object
      if {$kind eq "si"} {
        lappend next $object
      } elseif {[string match scan_out* $object]} {
        lappend ends $object
      }
    }
    if {[llength $next] == 0 && $ends eq [list "scan_out\[$index\]"]} {
      return [list $flops ""]
    }
    if {[llength $next] == 0 && [llength $ends] == 0} {
      if {[llength $flops] == 0} {
        return [list {} "not stitched"]
      }
      return [list $flops "ends at [plain_name [[lindex $flops end] getName]] without reaching scan_out\[$index\]"]
    }
    if {[llength $next] + [llength $ends] > 1} {
      return [list $flops "forks after [llength $flops] flops into [llength $next] SI pins and ports {$ends}"]
    }
    if {[llength $ends] == 1} {
      return [list $flops "reaches [lindex $ends 0]"]
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getId]]} {
      return [list $flops "loops back to [plain_name [$flop getName]]"]
    }
    dict set seen [$flop getId] 1
    lappend flops $flop
    set output [find_iterm $flop QN]
    if {$output eq ""} {
      return [list $flops "[plain_name [$flop getName]] has no QN pin"]
    }
    set net [$output getNet]
  }
}

# A synchronizer's first stage samples an asynchronous reset pin or a flop
# of the other clock.
proc is_first_stage {flop} {
  set own_root [clock_root [find_iterm $flop CLK]]
  set driver [source_through_repeaters [[find_iterm $flop D] getNet]]
  switch [lindex $driver 0] {
    bterm {
      return [expr {[lindex $driver 1] in {rst_n ring_rst_n}}]
    }
    iterm {
      set source [[lindex $driver 1] getInst]
      if {![is_flop [$source getMaster]]} {
        return 0
      }
      return [expr {[clock_root [find_iterm $source CLK]] ne $own_root}]
    }
  }
  return 0
}

# Chain file lines are "chain position instance"; # starts a comment.
proc read_chain_file {path} {
  set chains [dict create]
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position instance]} {
      close $handle
      error "$path line $number is not 'chain position instance': $line"
    }
    dict lappend chains $chain [list $position [plain_name $instance]]
  }
  close $handle
  return $chains
}

proc check_scan_chains {block chain_path} {
  set chains {}
  set errors {}
  set stitched 0
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    lassign [trace_chain $block $index] flops error
    lappend chains $flops
    if {$error ne ""} {
      lappend errors "chain $index $error"
    }
    if {[llength $flops] > 0} {
      set stitched 1
    }
  }
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      lappend scan_flops $inst
    }
  }

  if {!$stitched} {
    set figure "chains not stitched: [llength $scan_flops] scan flops, no scan_in port reaches an SI pin"
    foreach item {scan_chains scan_domains scan_balance scan_ends scan_coverage scan_chain_file} {
      report_item FAIL $item $figure
    }
    return
  }

  set lengths {}
  foreach flops $chains {
    lappend lengths [llength $flops]
  }
  check_item scan_chains {
    verdict [expr {[llength $errors] == 0}] \
      "lengths {$lengths}[expr {[llength $errors] ? ", [join $errors {; }]" : ""}]"
  }

  check_item scan_domains {
    set wrong {}
    for {set index 0} {$index < $::scan_chain_count} {incr index} {
      set expected [expr {$index == 7 ? "ring_clk" : "clk"}]
      set roots [dict create]
      foreach flop [lindex $chains $index] {
        dict incr roots [clock_root [find_iterm $flop CLK]]
      }
      if {[dict keys $roots] ne [list $expected]} {
        lappend wrong "chain $index on {$roots}, expected $expected"
      }
    }
    verdict [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] ? [join $wrong {; }] : "chains 0-6 on clk, chain 7 on ring_clk"}]
  }

  check_item scan_balance {
    set core_lengths [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    verdict [expr {$spread <= $::scan_balance_flops}] \
      "chains 0-6 from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops, spread $spread (at most $::scan_balance_flops)"
  }

  check_item scan_ends {
    set wrong {}
    for {set index 0} {$index < $::scan_chain_count} {incr index} {
      set last [lindex $chains $index end]
      if {$last ne "" && [is_first_stage $last]} {
        lappend wrong "chain $index ends on synchronizer first stage [plain_name [$last getName]]"
      }
    }
    verdict [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] ? [join $wrong {; }] : "no chain ends on a synchronizer first stage"}]
  }

  check_item scan_coverage {
    set count [dict create]
    foreach flops $chains {
      foreach flop $flops {
        dict incr count [$flop getId]
      }
    }
    set off 0
    set twice 0
    foreach inst $scan_flops {
      set times [expr {[dict exists $count [$inst getId]] ? [dict get $count [$inst getId]] : 0}]
      if {$times == 0} { incr off }
      if {$times > 1} { incr twice }
    }
    set plain 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[is_flop $master] && ![is_scan_flop $master]} { incr plain }
    }
    verdict [expr {$off == 0 && $twice == 0}] \
      "[llength $scan_flops] scan flops, $off off every chain, $twice on two chains, $plain non-scan flops"
  }

  check_item scan_chain_file {
    if {![file exists $chain_path]} {
      error "missing $chain_path"
    }
    set listed [read_chain_file $chain_path]
    set wrong {}
    for {set index 0} {$index < $::scan_chain_count} {incr index} {
      set traced {}
      foreach flop [lindex $chains $index] {
        lappend traced [plain_name [$flop getName]]
      }
      set entries [expr {[dict exists $listed $index] ? [dict get $listed $index] : {}}]
      set names {}
      set positions {}
      foreach entry [lsort -integer -index 0 $entries] {
        lappend positions [lindex $entry 0]
        lappend names [lindex $entry 1]
      }
      set first [lindex $positions 0]
      for {set step 0} {$step < [llength $positions]} {incr step} {
        if {[lindex $positions $step] != $first + $step} {
          lappend wrong "chain $index positions are not consecutive"
          break
        }
      }
      if {[llength $names] != [llength $traced]} {
        lappend wrong "chain $index lists [llength $names] flops, the database has [llength $traced]"
      } elseif {$names ne $traced} {
        for {set step 0} {[lindex $names $step] eq [lindex $traced $step]} {incr step} {}
        lappend wrong "chain $index lists [lindex $names $step] at position $step, the database has [lindex $traced $step]"
      }
    }
    foreach chain [dict keys $listed] {
      if {$chain >= $::scan_chain_count} {
        lappend wrong "unknown chain $chain"
      }
    }
    verdict [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] ? [join $wrong {; }] : "$chain_path agrees with the database"}]
  }
}
