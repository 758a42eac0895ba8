set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells come first, so the session works in ps and fF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# CORNERS
# SS comes first, so it is the default corner for commands that name none.
# The fakeram has only one view, which serves both corners.
define_corners SS FF
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# DON'T USE AFTER PLACEMENT
# As in placement, and flops stay LVT once the tree is built.
set base_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# STAGE REPORTS
# Limits on the cell mix: SLVT as a share of cells, hold buffers as a share
# of standard-cell area. Taps, fill, decap and macros count in neither.
set slvt_limit 0.28

# Legalization reach. With PAIR_GAPS = 1 the gaps between SRAM pairs hold no
# row, and a repair buffer that placement drops deep in one lies more than
# 100 rows (27 um) from the nearest site, which stopped the detailed placer
# (DPL-0036) in run trial-2 until it could reach 400 rows. PAIR_GAPS = 0
# keeps the placer's default reach of 500 sites and 100 rows.
set dpl_displacement [expr {$::env(PAIR_GAPS) ? {500 400} : {500 100}}]
set hold_buffer_limit 0.08

# Latest (max) or earliest (min) rising clock arrival at a pin, in ps, at one corner.
proc clock_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {![llength $times]} {
    error "no $side clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {[tcl::mathfunc::$side {*}$times] * 1e12}]
}

# Slack by corner, clock latency and skew, Vt mix and hold buffers. Stops
# the stage once the report is written if the cell mix breaks a limit.
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file $::report_dir/$stage.txt
  set report [open $file w]

  foreach {corner side label} {SS max setup FF min hold} {
    puts $report [format "%-6s wns %-3s %10.1f ps" $label $corner \
      [expr {min(0.0, [sta::worst_slack_scene $corner $side]) * 1e12}]]
    puts $report [format "%-6s tns %-3s %10.1f ps" $label $corner \
      [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}]]
  }
  foreach {corner side label} {SS max setup FF min hold} {
    puts $report [format "%-6s worst slack %-3s %10.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $corner $side] * 1e12}]]
  }

  # Register clock pins only, so clock gates and SRAMs are left out.
  foreach clock {clk ring_clk} {
    foreach {corner side} {SS max FF min} {
      set times {}
      foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [[[$pin instance] cell] name]
        if {[string match ICG* $cell] || $cell eq "fakeram_256x128"} continue
        lappend times [clock_arrival $pin $corner $side]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "latency %-8s %-3s %5d registers  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
        $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean \
        [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }

  # VT MIX AND HOLD BUFFERS
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  array set vt_cells {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      error "cell $name of [$inst getName] has no Vt suffix"
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    incr vt_cells($vt)
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set slvt_share [expr {double($vt_cells(SL)) / $cells}]
  set hold_share [expr {$hold_area / $area}]
  puts $report [format "cells            %d, standard-cell area %.1f um2" $cells $area]
  foreach vt {L R SL} {
    puts $report [format "cells %-3s        %6d  %5.1f%%" $vt $vt_cells($vt) [expr {100.0 * $vt_cells($vt) / $cells}]]
  }
  puts $report [format "hold buffers     %6d  %.1f um2  %5.2f%% of standard-cell area" \
    $hold_cells $hold_area [expr {100 * $hold_share}]]
  close $report

  report_design_area >> $file
  report_clock_skew -setup -scenes SS -digits 1 >> $file
  report_clock_skew -hold -scenes FF -digits 1 >> $file
  report_checks -path_delay max -scenes SS -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay min -scenes FF -group_path_count 10 -format end -digits 1 >> $file
  report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1 > $::report_dir/${stage}_setup.txt
  report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1 > $::report_dir/${stage}_hold.txt

  if {$slvt_share > $::slvt_limit} {
    error [format "SLVT share %.1f%% is over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $::slvt_limit}]]
  }
  if {$hold_share >= $::hold_buffer_limit} {
    error [format "hold buffers take %.2f%% of standard-cell area, limit %.0f%%" [expr {100 * $hold_share}] [expr {100 * $::hold_buffer_limit}]]
  }
  set ram_hold [ram_input_hold_buffers]
  if {[llength $ram_hold]} {
    error "hold buffers drive SRAM inputs: [join $ram_hold {, }]"
  }
}

# SRAM INPUT NETS
# The nets into the SRAMs' data, address and control pins, clock left out.
proc ram_input_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getName] eq "clk"} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  if {![llength $nets]} {
    error "no SRAM input nets found"
  }
  return $nets
}

# Hold buffers that drive an SRAM input, as "buffer -> pin". The SRAMs'
# hold comes from their clock lead (cts.tcl), and a buffer at the pin would
# stand in the SRAM's pin-access channel, so none may sit there.
proc ram_input_hold_buffers {} {
  set found {}
  foreach net [ram_input_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {![string match hold* $name]} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x128"} {
        lappend found "$name -> [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# HOLD REPAIR
# Hold buffers come from LVT and RVT only, and never on an SRAM input net:
# those nets are marked dont-touch for the repair alone, so a hold miss at an
# SRAM pin is repaired upstream of the pin's driver. Run route-12 had one
# hold buffer (from the global-route repair) between bank 0's chip-enable
# inverter and its ce_in pin.
proc repair_hold {margin} {
  set nets [ram_input_nets]
  set touched {}
  foreach net $nets {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend touched $net
    }
  }
  set_dont_use *_ASAP7_75t_SL
  repair_timing -hold -hold_margin $margin -verbose
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use $::base_dont_use
  foreach net $touched {
    $net setDoNotTouch 0
  }
  puts "hold repair: [llength $nets] SRAM input nets kept free of hold buffers"
}

# Each SRAM clock pin against the flops that drive its inputs, at both
# corners: {sram corner sram_arrival first mean last lead} for each.
proc ram_clock_leads {} {
  # Arrivals are read from the timer's paths, so bring timing up to date first.
  sta::worst_slack_cmd max
  set rows {}
  foreach inst [get_cells -hier * -filter "ref_name == fakeram_256x128"] {
    set name [get_full_name $inst]
    set inputs [get_pins -of_objects $inst -filter "direction == input && lib_pin_name != clk"]
    set flops [get_fanin -to $inputs -flat -startpoints_only -only_cells]
    if {![llength $flops]} {
      error "no flops drive the inputs of $name"
    }
    foreach {corner side} {SS max FF min} {
      set ram_time [clock_arrival [$inst find_pin clk] $corner $side]
      set times {}
      foreach flop $flops {
        lappend times [clock_arrival [$flop find_pin CLK] $corner $side]
      }
      set first [tcl::mathfunc::min {*}$times]
      lappend rows [list $name $corner $ram_time $first \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times] [expr {$first - $ram_time}]]
    }
  }
  return $rows
}

# The SRAM must not be clocked later than the earliest of its input flops.
proc report_ram_clocks {stage} {
  set report [open $::report_dir/${stage}_ram_clock.txt w]
  puts $report [format "%-34s %-3s %7s %7s %7s %7s %5s" sram corner sram first mean last lead]
  set late {}
  foreach row [ram_clock_leads] {
    lassign $row name corner ram_time first mean last lead
    puts $report [format "%-34s %-3s %7.1f %7.1f %7.1f %7.1f %5.1f" {*}$row]
    if {$lead < 0} {
      lappend late "$name at $corner, [format %.1f [expr {-$lead}]] ps"
    }
  }
  close $report
  if {[llength $late]} {
    error "SRAM clock later than its earliest input flop: [join $late {; }]"
  }
}
