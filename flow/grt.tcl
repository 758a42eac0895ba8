source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $base_dont_use

# ROUTING LAYERS
# M8 and M9 carry only the grid. Clocks stay on M4 and above.
set_routing_layers -signal M2-M7 -clock M4-M7

# LAYER ADJUSTMENTS
# With the platform's flat 0.25 no layer overflowed, M2 ran at 43% and M7 at
# 4%. Taking more of M2 and M3 away moves their wires up (M2 wire length
# fell by a quarter, total by 4%, still without overflow), which leaves the
# detailed router room for pin access on M2.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15

# GLOBAL ROUTE
# global_route stops with an error while any overflow is left.
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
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
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 15 -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use $base_dont_use
global_route -start_incremental
detailed_placement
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
