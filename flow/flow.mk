# LOCATIONS
FLOW_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT   := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD  := $(FLOW_ROOT)/build
FLOW_LEVELS := mms_port mms_top
IMAGE_EXE   ?= openroad

ORFS_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
STAMPS       = $(FLOW_BUILD)/$(1)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=4

# STAGES BY CONTENT
# The stock flow's make follows dates, which a new checkout does not keep. Each stage is called
# by its do- target instead, and skipped when the sum of its inputs and of the router's version
# equals the one recorded after its last good run.
# $(1) level, $(2) stage, $(3) input files, $(4) result that must exist, $(5) commands
define flow_stage
	@mkdir -p $(call STAMPS,$(1))
	@set -e; \
	inputs=$$(sha256sum $(3)); \
	version=$$($(PNR_EXE) -version); \
	sum=$$(printf '%s\n%s\n' "$$inputs" "$$version" | sha256sum | cut -d' ' -f1); \
	stamp=$(call STAMPS,$(1))/$(2); \
	if [ -f $(4) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	  echo "$(1) $(2): inputs unchanged, kept"; \
	else \
	  rm -f $$stamp; \
	  $(5); \
	  echo $$sum > $$stamp; \
	fi
endef

FLOW_SCRIPTS   = $(addprefix $(FLOW_DIR)/scripts/,$(1))
FLOOR_SCRIPTS := $(call FLOW_SCRIPTS,common.tcl outline_port.tcl outline_top.tcl scan_swap.tcl macros.tcl \
  tapcell.tcl pdn_port.tcl pdn_top.tcl pins.tcl)
PLACE_SCRIPTS := $(call FLOW_SCRIPTS,common.tcl regions.tcl scan_stitch.tcl place_checks.tcl)

# ONE LEVEL
# $(1) level, $(2) targets that come first, $(3) further input files of the import
define level_rules
.PHONY: $(1)-import $(1)-floorplan $(1)-place $(1)-def $(1)-check $(1)-picture

$(1)-import: $(FLOW_BUILD)/$(1)/synth/$(1).v $(2)
	$$(call flow_stage,$(1),import,\
	  $(FLOW_BUILD)/$(1)/synth/$(1).v $(FLOW_ROOT)/constraints/$(1)_func.sdc $(FLOW_DIR)/$(1)/config.mk $(3),\
	  $(call ORFS_RESULTS,$(1))/1_synth.odb,\
	  mkdir -p $(call ORFS_RESULTS,$(1)) && \
	  cp $(FLOW_BUILD)/$(1)/synth/$(1).v $(call ORFS_RESULTS,$(1))/1_2_yosys.v && \
	  cp $(FLOW_ROOT)/constraints/$(1)_func.sdc $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc && \
	  $(call ORFS,$(1)) do-1_synth)

$(1)-floorplan: $(1)-import
	$$(call flow_stage,$(1),floorplan,\
	  $(call STAMPS,$(1))/import $(FLOW_DIR)/$(1)/config.mk $(FLOOR_SCRIPTS),\
	  $(call ORFS_RESULTS,$(1))/2_floorplan.odb,\
	  $(call ORFS,$(1)) do-floorplan)

$(1)-place: $(1)-floorplan
	$$(call flow_stage,$(1),place,\
	  $(call STAMPS,$(1))/floorplan $(FLOW_DIR)/$(1)/config.mk $(PLACE_SCRIPTS),\
	  $(call ORFS_RESULTS,$(1))/3_place.odb,\
	  $(call ORFS,$(1)) do-place)

$(1)-def: $(1)-place
	$$(call flow_stage,$(1),def,\
	  $(call STAMPS,$(1))/place,\
	  $(call ORFS_RESULTS,$(1))/3_place.def,\
	  $(call ORFS,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def \
	    ODB_FILE=$(call ORFS_RESULTS,$(1))/3_place.odb DEF_FILE=$(call ORFS_RESULTS,$(1))/3_place.def)

# The check always runs: it is quick, and a check that is skipped proves nothing.
$(1)-check: $(1)-def
	$(call ORFS,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(call ORFS_RESULTS,$(1))/3_place.def

$(1)-picture: $(1)-def
	$$(call flow_stage,$(1),picture,\
	  $(call STAMPS,$(1))/def $(call FLOW_SCRIPTS,picture.tcl),\
	  $(FLOW_BUILD)/$(1)/$(1)_placed.png,\
	  $(call ORFS,$(1)) run OPENROAD_EXE=$(shell command -v $(IMAGE_EXE)) RUN_SCRIPT=$(call FLOW_SCRIPTS,picture.tcl) \
	    RUN_LOG_NAME_STEM=picture PICTURE_DEF=$(call ORFS_RESULTS,$(1))/3_place.def \
	    PICTURE_FILE=$(FLOW_BUILD)/$(1)/$(1)_placed.png)
endef

$(eval $(call level_rules,mms_port))
$(eval $(call level_rules,mms_top,mms_port-abstract,$(call STAMPS,mms_port)/abstract))

# PARTITION VIEWS FOR THE TOP
# Taken from the placed partition until it is routed. Each corner's Liberty is written in a session
# of its own, since with several corners loaded every view takes the slow clock-to-output.
VIEW_CORNERS := WC:slow TC:typical BC:fast

.PHONY: mms_port-abstract
mms_port-abstract: mms_port-place
	$(call flow_stage,mms_port,abstract,\
	  $(call STAMPS,mms_port)/place $(call FLOW_SCRIPTS,partition_views.tcl) $(FLOW_ROOT)/constraints/mms_port_func.sdc,\
	  $(call ORFS_RESULTS,mms_port)/mms_port_fast.lib,\
	  for pair in $(VIEW_CORNERS); do \
	    $(call ORFS,mms_port) run RUN_SCRIPT=$(call FLOW_SCRIPTS,partition_views.tcl) \
	      RUN_LOG_NAME_STEM=views_$${pair#*:} CORNER=$${pair%%:*} VIEW_NAME=$${pair#*:} || exit 1; \
	  done)

.PHONY: flow-place flow-check
flow-place: $(addsuffix -place,$(FLOW_LEVELS))
flow-check: $(addsuffix -check,$(FLOW_LEVELS)) $(addsuffix -picture,$(FLOW_LEVELS))
