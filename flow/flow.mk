# PHYSICAL DESIGN FLOW

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
DESIGN_TOP ?= ec_engine
THREADS ?= 4
ACC_SLOTS ?=
CLOCK_PERIOD ?= 941
CORE_UTILIZATION ?= 0.53
PLACE_DENSITY ?= 0.60
# The datapath regions (flow/regions.tcl) are off: with them, global routing
# of run route-4 had not removed its overflow after 38 extra iterations.
PLACE_REGIONS ?= 0
# PAIR_GAPS = 1 keeps cells out of the gaps between SRAM pairs (flow/floorplan.tcl).
# With the write data held per bank pair, it moved the hot spot at placement
# from 25.5 to 5.5 um of the keep-out (run trial-3).
PAIR_GAPS ?= 1

# The file list comes from design.json once it exists.
RTL_FILES ?= $(shell if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else ls rtl/*.sv; fi)

export FLOW_HOME PLATFORM_DIR FLOW_DIR THREADS ACC_SLOTS CLOCK_PERIOD CORE_UTILIZATION PLACE_DENSITY PLACE_REGIONS PAIR_GAPS
FLOW_RUN = mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports && \
  openroad -no_init -no_splash -exit -threads $(THREADS)

# CONTENT STAMPS
# A stage depends on stamps of its committed inputs rather than on the files.
# A stamp holds the file's hash and is rewritten only when the hash changes,
# which keeps a fresh checkout from rerunning the flow. A new stamp takes the
# file's date to keep the date order of a flow folder made before stamps.
STAMP_DIR = $(FLOW_DIR)/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))
STAMP_UPDATE = mkdir -p $(@D) && sha256sum $< > $@.tmp && \
  if cmp -s $@ $@.tmp; then rm $@.tmp; \
  else { [ -f $@ ] || touch -r $< $@.tmp; } && mv $@.tmp $@; fi

.PHONY: FORCE
FORCE:

# The stamp is written while make expands the recipe, which leaves an empty
# command. With the + mark, make -n and -q refresh stamps the same way and
# read their dates again instead of taking every stage as out of date.
$(STAMP_DIR)/%.sha256: % FORCE
	+$(shell $(STAMP_UPDATE))$(if $(filter 0,$(.SHELLSTATUS)),,$(error cannot stamp $<))

.PHONY: synth floorplan pdn place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb

$(FLOW_DIR)/1_synth.v: $(call stamp,$(RTL_FILES) flow/synth.tcl)
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	RTL_FILES="$(RTL_FILES)" TOP=$(DESIGN_TOP) \
	  yosys -q -c flow/synth.tcl -l $(FLOW_DIR)/logs/1_synth.log

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(call stamp,flow/floorplan.tcl flow/regions.tcl flow/setup.tcl)
	$(FLOW_RUN) flow/floorplan.tcl -log $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(call stamp,flow/pdn.tcl flow/setup.tcl)
	$(FLOW_RUN) flow/pdn.tcl -log $(FLOW_DIR)/logs/3_pdn.log

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb \
  $(call stamp,flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/setup.tcl $(wildcard constraints/*.sdc))
	$(FLOW_RUN) flow/place.tcl -log $(FLOW_DIR)/logs/4_place.log
	flow/sdc_matches.sh $(FLOW_DIR)/logs/4_place.log || { rm -f $@; exit 1; }

# LAYOUT PICTURES
# Flops drawn by unit over the rest of the cells, with the SRAMs and the keep-out.
.PHONY: picture
picture: $(FLOW_DIR)/4_place.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb $(call stamp,flow/picture.tcl flow/picture.py)
	PICTURE_DB=$< PICTURE_BOXES=$(FLOW_DIR)/$*.boxes \
	  openroad -no_init -no_splash -exit -threads 1 flow/picture.tcl -log $(FLOW_DIR)/logs/$*_picture.log
	$${PYTHON_EXE:-python3} flow/picture.py $(FLOW_DIR)/$*.boxes $@
