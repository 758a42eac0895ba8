# FUNCTIONAL CONSTRAINTS WITH FREE SCAN CONTROLS
# Placement, tree and repair read this file. Sign-off reads func, shift and
# capture, which hold test_mode and scan_en by case analysis.
set scan_controls free
source [file join [file dirname [info script]] func.sdc]

# SCAN CONTROLS
# Every sign-off mode holds test_mode and scan_en constant, so no timed path
# starts at them there. Here they are bounded to half the test period with no
# hold check, so that repair leaves their fan-out trees at test speed.
set_input_delay 0 -clock clk [get_ports {test_mode scan_en}]
set_max_delay 5000 -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]
