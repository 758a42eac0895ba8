# HAND-OFF VIEWS
# Included after flow/flow.mk and flow/route.mk, whose variables and final
# stage it uses. A view that fails is removed, so that make never takes it as
# built.

HANDOFF_DIR ?= $(FLOW_DIR)/views
SIGNOFF_DIR ?= build/signoff/full
VIEW_CORNERS ?= SS FF TT
VIEW_MODES ?= func shift capture
VIEW_THREADS ?= 2

VIEW_STEM = $(HANDOFF_DIR)/$(DESIGN_TOP)
VIEW_FILES = $(addprefix $(VIEW_STEM),.gds .lef .v .def .spef .sdc \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
VIEW_RUN = mkdir -p $(HANDOFF_DIR)/logs && \
  VIEW=$(1) HANDOFF_DIR=$(HANDOFF_DIR) DESIGN_TOP=$(DESIGN_TOP) THREADS=$(VIEW_THREADS) \
  openroad -no_init -no_splash -exit -threads $(VIEW_THREADS) flow/views.tcl -log $(HANDOFF_DIR)/logs/$(1).log
VIEW_CHECK = $(PYTHON) scripts/check_views.py $(HANDOFF_DIR) --top $(DESIGN_TOP) \
  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --signoff $(SIGNOFF_DIR)

.PHONY: views check-views

views: $(VIEW_FILES)
	$(VIEW_CHECK)

check-views:
	$(VIEW_CHECK)

$(VIEW_STEM).gds: $(FLOW_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@ || { rm -f $@; exit 1; }

# The netlist, DEF and parasitics are written by the final stage with its database.
$(addprefix $(VIEW_STEM).,v def spef): $(VIEW_STEM).%: $(FLOW_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.$* $@ || { rm -f $@; exit 1; }

# The platform's extraction rules have a single corner, so every corner gets
# a copy of the one extraction, as in sign-off.
$(VIEW_STEM)_%.spef: $(VIEW_STEM).spef
	cp $< $@ || { rm -f $@; exit 1; }

$(VIEW_STEM).lef: $(FLOW_DIR)/6_final.odb $(call stamp,flow/views.tcl)
	$(call VIEW_RUN,lef) || { rm -f $@; exit 1; }

$(VIEW_STEM)_%.sdc: $(FLOW_DIR)/6_final.odb $(call stamp,flow/views.tcl flow/setup.tcl $(wildcard constraints/*.sdc))
	$(call VIEW_RUN,$*) || { rm -f $@; exit 1; }
	flow/sdc_matches.sh $(HANDOFF_DIR)/logs/$*.log || { rm -f $@; exit 1; }

$(VIEW_STEM).sdc: $(VIEW_STEM)_func.sdc
	cp $< $@ || { rm -f $@; exit 1; }

$(VIEW_STEM)_%.lib: $(FLOW_DIR)/6_final.odb $(call stamp,flow/views.tcl $(wildcard constraints/*.sdc))
	$(call VIEW_RUN,$*) || { rm -f $@; exit 1; }
	flow/sdc_matches.sh $(HANDOFF_DIR)/logs/$*.log || { rm -f $@; exit 1; }
