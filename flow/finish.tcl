source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/$::env(FINISH_INPUT)

# FILL
# Plain fillers only, since decap placed after routing can break spacing to
# the wires. Every Vt is offered so that one-site gaps close too.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v
write_verilog -include_pwr_gnd $flow_dir/6_final_physical.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner SS $flow_dir/6_final.spef
read_spef -corner FF $flow_dir/6_final.spef

# TIMING
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
report_stage final
report_ram_clocks final

# SUPPLY DROP
# M8 and M9 have no resistance in the platform, which stops the drop
# analysis. They take the extraction rules' sheet values. The drop is
# solved at SS (0.63 V) with the timer's default activity.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set supply 0.63
set handle [open $report_dir/final.txt a]
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set voltage_file $report_dir/final_${net}_voltage.csv
  analyze_power_grid -net $net -corner SS -error_file $report_dir/final_${net}_grid.txt \
    -voltage_file $voltage_file

  # The last column of each node's row is its voltage.
  set worst ""
  set input [open $voltage_file r]
  foreach line [split [read $input] "\n"] {
    set value [string trim [lindex [split $line ,] end]]
    if {![string is double -strict $value]} continue
    if {$worst eq "" || abs($value - $voltage) > abs($worst - $voltage)} {
      set worst $value
    }
  }
  close $input
  if {$worst eq ""} {
    error "no node voltages in $voltage_file"
  }
  puts $handle [format "drop %-3s %6.2f mV  %5.2f%% of %.2f V" $net \
    [expr {1000 * abs($worst - $voltage)}] [expr {100 * abs($worst - $voltage) / $supply}] $supply]
}
close $handle
