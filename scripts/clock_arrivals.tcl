# Clock arrivals of the final layout at one corner, for the integration notes.
set flow_dir [expr {[info exists env(FLOW_DIR)] ? $env(FLOW_DIR) : "build/flow"}]
set corner $env(CORNER)
set out_path $env(OUT)
set platform $env(PLATFORM_DIR)

# ONE CORNER
# Only this corner is loaded, so no arrival mixes slow and fast delays.
define_corners $corner
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
set odb_path [expr {[info exists env(ODB)] ? $env(ODB) : "$flow_dir/6_final.odb"}]
set spef_path [expr {[info exists env(SPEF)] ? $env(SPEF) : "$flow_dir/6_final.spef"}]
read_db $odb_path
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$spef_path ne ""} {
  read_spef $spef_path
  set parasitics $spef_path
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# ARRIVALS
# Late and early rising arrivals with the constraints' derates, as sign-off
# times them. The mean is sign-off's reference for the port budgets.
proc arrival_range {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  if {![llength $values]} {
    error "no clock pins"
  }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set ram_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x128"] -filter "lib_pin_name == clk"]
set ram_names [lmap pin $ram_pins {get_full_name $pin}]
set out [open $out_path w]
puts $out "corner $corner, [file tail $odb_path], parasitics [file tail $parasitics], constraints func"
foreach clock {clk ring_clk} {
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_full_name $pin] ni $ram_names} { lappend register_pins $pin }
  }
  puts $out [format "%-9s sign-off mean %.1f ps" $clock [mean_clock_arrival $clock]]
  lassign [arrival_range $register_pins arrival_max_rise] count low mean high
  puts $out [format "%-9s late  at %d registers: %.1f to %.1f ps, mean %.1f" $clock $count $low $high $mean]
  lassign [arrival_range $register_pins arrival_min_rise] count low mean high
  puts $out [format "%-9s early at %d registers: %.1f to %.1f ps, mean %.1f" $clock $count $low $high $mean]
  if {$clock eq "clk" && [llength $ram_pins]} {
    lassign [arrival_range $ram_pins arrival_max_rise] count low mean high
    puts $out [format "%-9s late  at %d SRAMs: %.1f to %.1f ps" $clock $count $low $high]
  }
}
close $out
