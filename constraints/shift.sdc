set clk_period 10000
set ring_clk_period 10000
set test_mode_value 1
set scan_en_value 1
source [file join [file dirname [info script]] engine.sdc]

# CLK: DATA PORTS AND SCAN CHAINS 0 TO 6
# The tester drives and strobes every port at half the period.
set core_ports {host_* desc_* src_* par_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_input_delay {*}$outside -max 5000 [get_ports $core_ports -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports $core_ports -filter "direction == input"]
set_output_delay {*}$outside -max 5000 [get_ports $core_ports -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports $core_ports -filter "direction == output"]

# RING_CLK: RING LINKS AND SCAN CHAIN 7
set ring_ports {ring_in_* ring_out_* scan_in[7] scan_out[7]}
set_input_delay {*}$ring_outside -max 5000 [get_ports $ring_ports -filter "direction == input"]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_ports -filter "direction == input"]
set_output_delay {*}$ring_outside -max 5000 [get_ports $ring_ports -filter "direction == output"]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_ports -filter "direction == output"]
