# Settings of every session that works on the built clock tree and routes:
# global routing, both ECO rounds. Sourced at top level after read_db.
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
