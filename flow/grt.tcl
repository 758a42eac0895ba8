source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/5_cts.odb
source [file join [file dirname [info script]] routed_session.tcl]

# GLOBAL ROUTE
# global_route stops with an error while any overflow is left.
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement -max_displacement $dpl_displacement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
# Setup as after the tree, first without SLVT, each round capped. From here
# to the extracted layout, worst setup slack fell by 6 ps and worst hold
# slack by 15 ps on one run, so the margins cover that much.
set_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 10 -max_iterations 300 -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
repair_timing -setup -setup_margin 10 -max_iterations 300 -verbose
repair_hold 15
global_route -start_incremental
detailed_placement -max_displacement $dpl_displacement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so both find nothing.
repair_antennas -iterations 5
check_antennas -report_file $report_dir/grt_antenna.txt

check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage grt
report_ram_clocks grt

write_db $flow_dir/5_1_grt.odb
