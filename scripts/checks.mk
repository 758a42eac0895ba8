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
