# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# TEST CONTROLS
# Each mode file fixes test_mode and scan_en, which selects the reset bypass
# and the scan path that this mode times. The flow's own file leaves both free,
# so that placement and repair see the scan paths too.
if {![info exists scan_controls] || $scan_controls ne "free"} {
  set_case_analysis $test_mode_value [get_ports test_mode]
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so it carries 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. The register bridge crosses on two-flop
# synchronizers, so each crossing is bounded to one core period for setup and
# has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS AND STATIC INPUTS
# rst_n and ring_rst_n are asynchronous to both clocks and feed only the
# first stage of their reset synchronizer (directly the logic in test modes).
# Bound the wire to one core period and drop the hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
