# LAYOUT AND SIMULATION CHECKS

FLOW_DIR ?= build/flow
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2
SCAN_CHAINS ?= check

CHECK_ENV = FLOW_DIR=$(FLOW_DIR) CHECK_DIR=$(CHECK_DIR) PLATFORM_DIR=$(PLATFORM_DIR)
CHECK_RUN = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: check-floorplan check-layout xcheck

check-floorplan: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/1_synth.v \
  $(call stamp,scripts/check_floorplan.tcl scripts/check_lib.tcl scripts/check_scan.tcl flow/flow.mk)
	mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) ODB=$(FLOW_DIR)/4_place.odb SYNTH_NETLIST=$(FLOW_DIR)/1_synth.v SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(CHECK_RUN) scripts/check_floorplan.tcl -log $(CHECK_DIR)/check_floorplan.log

check-layout: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef \
  $(call stamp,scripts/check_layout.tcl scripts/check_lib.tcl constraints/func.sdc constraints/engine.sdc flow/flow.mk)
	mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) ODB=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef SDC=constraints/func.sdc \
	  $(CHECK_RUN) scripts/check_layout.tcl -log $(CHECK_DIR)/check_layout.log

xcheck: $(FLOW_DIR)/1_synth.v $(call stamp,scripts/xcheck scripts/xcheck_tb.v tb/models/fakeram_256x128.v)
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/xcheck $(FLOW_DIR)/1_synth.v --out $(CHECK_DIR)/xcheck

# HOT SPOT
# Standard-cell power density at the workload's activity and the TT corner,
# against the thermal sensor's keep-out. The placed database gives an estimate
# with ideal clocks and wires estimated from placement.
HOTSPOT_LIMIT ?= 20
HOTSPOT_INPUTS = scripts/power_map.py scripts/power_map.tcl scripts/scan_shift.py scripts/check_lib.tcl \
  tb/ec_engine_tb.sv tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v \
  constraints/func.sdc constraints/engine.sdc
HOTSPOT_RUN = set -o pipefail; $(CHECK_ENV) $(PYTHON) -u scripts/power_map.py \
  --limit $(HOTSPOT_LIMIT) --threads $(THREADS)

.PHONY: check-hotspot hotspot-place

check-hotspot: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(call stamp,$(HOTSPOT_INPUTS))
	mkdir -p $(CHECK_DIR)/hotspot
	$(HOTSPOT_RUN) $(FLOW_DIR)/6_final.odb --spef $(FLOW_DIR)/6_final.spef --out $(CHECK_DIR)/hotspot \
	  | tee $(CHECK_DIR)/hotspot/report.txt

hotspot-place: $(FLOW_DIR)/4_place.odb $(call stamp,$(HOTSPOT_INPUTS))
	mkdir -p $(CHECK_DIR)/hotspot_place
	$(HOTSPOT_RUN) $(FLOW_DIR)/4_place.odb --out $(CHECK_DIR)/hotspot_place \
	  | tee $(CHECK_DIR)/hotspot_place/report.txt

# CELLS BY UNIT
# Cells and area of the synthesized netlist by the unit of the registers that
# each cell's cone reaches.
UNIT_NETLIST ?= $(FLOW_DIR)/1_synth.v

.PHONY: unit-cells

unit-cells: $(UNIT_NETLIST) $(call stamp,scripts/unit_cells.tcl scripts/check_lib.tcl flow/regions.tcl flow/setup.tcl)
	mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) SYNTH_NETLIST=$(UNIT_NETLIST) THREADS=$(CHECK_THREADS) \
	  $(CHECK_RUN) scripts/unit_cells.tcl -log $(CHECK_DIR)/unit_cells.log

# CLOCK ARRIVALS
# Figures for the integration notes, one session a corner.
ARRIVAL_CORNERS ?= SS TT FF

.PHONY: clock-arrivals
clock-arrivals: $(ARRIVAL_CORNERS:%=$(CHECK_DIR)/clock_arrivals_%.txt)
	cat $^

$(CHECK_DIR)/clock_arrivals_%.txt: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(call stamp,scripts/clock_arrivals.tcl constraints/func.sdc constraints/engine.sdc)
	mkdir -p $(CHECK_DIR)
	CORNER=$* OUT=$@ FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/clock_arrivals.tcl -log $(CHECK_DIR)/clock_arrivals_$*.log || { rm -f $@; exit 1; }
