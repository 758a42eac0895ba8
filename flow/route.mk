# CLOCK TREE, ROUTING AND FINISHING
# Included after flow/flow.mk, whose FLOW_RUN and variables it uses. A stage
# that fails removes its database, so that make never takes it as built.

PYTHON_EXE ?= python3

.PHONY: cts grt route eco eco-timing eco-timing2 final gds

cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
eco-timing: $(FLOW_DIR)/5_4_eco_timing.odb
eco-timing2: $(FLOW_DIR)/5_5_eco_timing2.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb $(call stamp,flow/cts.tcl flow/setup.tcl $(wildcard constraints/*.sdc))
	$(FLOW_RUN) flow/cts.tcl -log $(FLOW_DIR)/logs/5_cts.log || { rm -f $@; exit 1; }
	flow/sdc_matches.sh $(FLOW_DIR)/logs/5_cts.log || { rm -f $@; exit 1; }

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_cts.odb $(call stamp,flow/grt.tcl flow/routed_session.tcl flow/setup.tcl $(wildcard constraints/*.sdc))
	$(FLOW_RUN) flow/grt.tcl -log $(FLOW_DIR)/logs/5_1_grt.log || { rm -f $@; exit 1; }
	flow/sdc_matches.sh $(FLOW_DIR)/logs/5_1_grt.log || { rm -f $@; exit 1; }

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb $(call stamp,flow/route.tcl flow/setup.tcl)
	$(FLOW_RUN) flow/route.tcl -log $(FLOW_DIR)/logs/5_2_route.log || { rm -f $@; exit 1; }

# The ECO stage repairs slew, setup and hold on the extracted routed layout,
# then routes the changed nets again in a session of its own.
# eco_extract.tcl writes 5_2_route.spef, and clock_slew_tt.tcl the clock pins
# over 45 ps at TT (5_2_route_clock_slew_tt.txt), which the round repairs.
$(FLOW_DIR)/5_3_eco_place.odb: $(FLOW_DIR)/5_2_route.odb \
  $(call stamp,flow/eco_extract.tcl flow/clock_slew_tt.tcl flow/eco.tcl flow/eco_common.tcl flow/routed_session.tcl flow/setup.tcl $(wildcard constraints/*.sdc))
	export ECO_STAGE=5_2_route; $(FLOW_RUN) flow/eco_extract.tcl -log $(FLOW_DIR)/logs/5_3_extract.log || { rm -f $@; exit 1; }
	export ECO_STAGE=5_2_route; $(FLOW_RUN) flow/clock_slew_tt.tcl -log $(FLOW_DIR)/logs/5_3_clock_slew_tt.log || { rm -f $@; exit 1; }
	$(FLOW_RUN) flow/eco.tcl -log $(FLOW_DIR)/logs/5_3_eco.log || { rm -f $@; exit 1; }
	flow/sdc_matches.sh $(FLOW_DIR)/logs/5_3_eco.log || { rm -f $@; exit 1; }

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco_place.odb $(call stamp,flow/eco_route.tcl flow/eco_common.tcl flow/setup.tcl)
	export ECO_STAGE=5_3_eco ECO_REPORT=eco; $(FLOW_RUN) flow/eco_route.tcl -log $(FLOW_DIR)/logs/5_3_eco_route.log || { rm -f $@; exit 1; }

# The timing round repairs setup and hold once more on the extracted ECO
# layout, where the nets that the first round split are routed too.
$(FLOW_DIR)/5_4_eco_timing_place.odb: $(FLOW_DIR)/5_3_eco.odb \
  $(call stamp,flow/eco_extract.tcl flow/clock_slew_tt.tcl flow/eco_timing.tcl flow/eco_common.tcl flow/clock_balance.tcl flow/routed_session.tcl flow/setup.tcl $(wildcard constraints/*.sdc))
	export ECO_STAGE=5_3_eco; $(FLOW_RUN) flow/eco_extract.tcl -log $(FLOW_DIR)/logs/5_4_extract.log || { rm -f $@; exit 1; }
	export ECO_STAGE=5_3_eco; $(FLOW_RUN) flow/clock_slew_tt.tcl -log $(FLOW_DIR)/logs/5_4_clock_slew_tt.log || { rm -f $@; exit 1; }
	$(FLOW_RUN) flow/eco_timing.tcl -log $(FLOW_DIR)/logs/5_4_eco_timing.log || { rm -f $@; exit 1; }
	flow/sdc_matches.sh $(FLOW_DIR)/logs/5_4_eco_timing.log || { rm -f $@; exit 1; }

$(FLOW_DIR)/5_4_eco_timing.odb: $(FLOW_DIR)/5_4_eco_timing_place.odb \
  $(call stamp,flow/eco_route.tcl flow/eco_common.tcl flow/setup.tcl)
	export ECO_STAGE=5_4_eco_timing ECO_REPORT=eco_timing; $(FLOW_RUN) flow/eco_route.tcl -log $(FLOW_DIR)/logs/5_4_eco_timing_route.log || { rm -f $@; exit 1; }

# The timing round runs a second time on its own routed and extracted
# layout. A leaf driver that the first pass moves is timed there on the
# extraction from before the move: in run route-15 two such moves left the
# accumulator's entry 0 about 10 ps later once routed (clk at SS up to
# 339.0 ps, spread 65.8 ps), with setup at -12.1 ps and hold at -4.4 ps.
$(FLOW_DIR)/5_5_eco_timing2_place.odb: $(FLOW_DIR)/5_4_eco_timing.odb \
  $(call stamp,flow/eco_extract.tcl flow/clock_slew_tt.tcl flow/eco_timing.tcl flow/eco_common.tcl flow/clock_balance.tcl flow/routed_session.tcl flow/setup.tcl $(wildcard constraints/*.sdc))
	export ECO_STAGE=5_4_eco_timing; $(FLOW_RUN) flow/eco_extract.tcl -log $(FLOW_DIR)/logs/5_5_extract.log || { rm -f $@; exit 1; }
	export ECO_STAGE=5_4_eco_timing; $(FLOW_RUN) flow/clock_slew_tt.tcl -log $(FLOW_DIR)/logs/5_5_clock_slew_tt.log || { rm -f $@; exit 1; }
	export ECO_INPUT=5_4_eco_timing ECO_OUTPUT=5_5_eco_timing2 ECO_REPORT=eco_timing2; $(FLOW_RUN) flow/eco_timing.tcl -log $(FLOW_DIR)/logs/5_5_eco_timing2.log || { rm -f $@; exit 1; }
	flow/sdc_matches.sh $(FLOW_DIR)/logs/5_5_eco_timing2.log || { rm -f $@; exit 1; }

$(FLOW_DIR)/5_5_eco_timing2.odb: $(FLOW_DIR)/5_5_eco_timing2_place.odb \
  $(call stamp,flow/eco_route.tcl flow/eco_common.tcl flow/setup.tcl)
	export ECO_STAGE=5_5_eco_timing2 ECO_REPORT=eco_timing2; $(FLOW_RUN) flow/eco_route.tcl -log $(FLOW_DIR)/logs/5_5_eco_timing2_route.log || { rm -f $@; exit 1; }

# ECO=1 (the default) finishes the layout after the ECO rounds, ECO=0 the
# routed database as it is. Make compares dates only, so remove 6_final.odb
# when switching.
ECO ?= 1
FINISH_INPUT = $(if $(filter 0,$(ECO)),5_2_route.odb,5_5_eco_timing2.odb)
export FINISH_INPUT

# finish.tcl also writes 6_final.def, 6_final.v, 6_final_physical.v and 6_final.spef.
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/$(FINISH_INPUT) $(call stamp,flow/finish.tcl flow/setup.tcl $(wildcard constraints/*.sdc))
	$(FLOW_RUN) flow/finish.tcl -log $(FLOW_DIR)/logs/6_final.log || { rm -f $@; exit 1; }
	flow/sdc_matches.sh $(FLOW_DIR)/logs/6_final.log || { rm -f $@; exit 1; }

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(call stamp,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py > $(FLOW_DIR)/logs/6_gds.log 2>&1 || { cat $(FLOW_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
