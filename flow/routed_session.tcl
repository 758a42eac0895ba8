# Settings of every session that works on the built clock tree and routes:
# global routing, both ECO rounds. Sourced at top level after read_db.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $base_dont_use

# ROUTING LAYERS
# M8 and M9 carry only the grid. The global router keeps the clock nets
# above the leaves (those that drive no register pin) on M5 to M7; the tree
# builder estimates clock wires with M5's resistance. Leaf nets are routed as
# signals.
# From the same tree of run route-15, global routing with these nets on M4
# to M7 gave a register spread of 62.2 ps at SS, latest 347.4 ps, and with
# them on M5 to M7 56.4 ps, latest 336.8 ps. In route-15, after the first
# ECO round, the level-1 net of accumulator entry 0 ran about half on M4 and
# reached its farthest leaf with 115 ps of slew at SS.
set_routing_layers -signal M2-M7 -clock M5-M7

# LAYER ADJUSTMENTS
# With the platform's flat 0.25 no layer overflowed, M2 ran at 43% and M7 at
# 4%. Taking more of M2 and M3 away moves their wires up (M2 wire length
# fell by a quarter, total by 4%, still without overflow), which leaves the
# detailed router room for pin access on M2.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
