# CLOCK-PIN SLEW AT TT
# Sign-off holds every register and SRAM clock pin to 60 ps of slew at the
# typical corner. The ECO rounds time SS and FF only, so this session loads
# TT alone, reads the round's extracted layout and writes each clock pin over
# REPORT_PS with its slew and leaf driver, for the ECO round to repair.
# ECO_STAGE names the database and its SPEF, as for eco_extract.tcl.
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set stage $::env(ECO_STAGE)
set report_ps 45.0
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

define_corners TT
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib

read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {![file exists $flow_dir/$stage.spef]} {
  error "no extraction $flow_dir/$stage.spef"
}
read_spef $flow_dir/$stage.spef
sta::worst_slack_cmd max

set pins [all_registers -clock_pins -edge_triggered]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x128"] -filter "lib_pin_name == clk"] {
  lappend pins $pin
}
if {[llength $pins] < 1000} {
  error "only [llength $pins] clock pins found"
}
set rows {}
set worst 0.0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  set ps [expr {$slew * 1.0}]
  set worst [expr {max($worst, $ps)}]
  if {$ps <= $report_ps} continue
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
  lappend rows [list [get_full_name $pin] $ps $driver_name]
}
set out [open $flow_dir/${stage}_clock_slew_tt.txt w]
puts $out [format "# %s at TT: %d clock pins, worst %.1f ps, %d over %.0f ps" \
  $stage [llength $pins] $worst [llength $rows] $report_ps]
foreach row [lsort -real -decreasing -index 1 $rows] {
  puts $out [format "%s %.1f %s" {*}$row]
}
close $out
puts "clock-pin slew at TT: [llength $pins] pins, worst [format %.1f $worst] ps, [llength $rows] over $report_ps ps"
