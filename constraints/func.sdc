set clk_period 941
set ring_clk_period 5000
set test_mode_value 0
set scan_en_value 0
source [file join [file dirname [info script]] engine.sdc]

# CLK: HOST AND DESCRIPTORS
set_input_delay {*}$outside -max 470 [get_ports {host_* desc_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {host_* desc_*} -filter "direction == input"]
set_output_delay {*}$outside -max 470 [get_ports {host_* desc_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {host_* desc_*} -filter "direction == output"]

# CLK: SOURCE AND PARITY STREAMS
set_input_delay {*}$outside -max 420 [get_ports {src_* par_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {src_* par_*} -filter "direction == input"]
set_output_delay {*}$outside -max 420 [get_ports {src_* par_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {src_* par_*} -filter "direction == output"]

# CLK: SCAN CHAINS 0 TO 6
set_input_delay {*}$outside -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# RING_CLK: RING LINKS
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_* ring_out_*} -filter "direction == input"]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_out_*} -filter "direction == input"]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_in_* ring_out_*} -filter "direction == output"]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_out_*} -filter "direction == output"]

# RING_CLK: SCAN CHAIN 7
set_input_delay {*}$ring_outside -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]
