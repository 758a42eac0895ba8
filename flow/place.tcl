source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/3_pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M1-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $report_dir/place.txt w]
puts $report "setup wns  [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "setup tns  [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $report
report_worst_slack -max -digits 1 >> $report_dir/place.txt
report_tns -digits 1 >> $report_dir/place.txt
report_design_area >> $report_dir/place.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/place_setup.txt

write_db $flow_dir/4_place.odb
