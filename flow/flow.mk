# LOCATIONS
FLOW_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT   := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD  := $(BUILD)
FLOW_LEVELS := mms_port mms_top
IMAGE_EXE   ?= openroad

ORFS_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
STAMPS       = $(FLOW_BUILD)/$(1)/stamps

# Release 2.0 lays out its own synthesis with the settings of lp.mk, which includes those of 1.x.
LEVEL_CONFIG       = $(FLOW_DIR)/$(1)/$(if $(filter 2.0,$(RELEASE)),lp.mk,config.mk)
LEVEL_CONFIG_FILES = $(FLOW_DIR)/$(1)/config.mk $(if $(filter 2.0,$(RELEASE)),$(FLOW_DIR)/$(1)/lp.mk)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(call LEVEL_CONFIG,$(1))) \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=4

# RELEASE UNDER CHECK
# The own checks and the hand-off read the routed databases of one release (RELEASE in the
# Makefile): 2.0 from its own build, 1.1 the ECO'd 1.0 partition and the top that holds it.
LAYOUT_HOME_1.0  := $(FLOW_BUILD)
LAYOUT_HOME_1.1  := $(FLOW_BUILD)/eco
LAYOUT_HOME_2.0  := $(FLOW_BUILD)
LAYOUT_STAGE_1.0 := final
LAYOUT_STAGE_1.1 := eco
LAYOUT_STAGE_2.0 := final
LAYOUT_HOME      := $(LAYOUT_HOME_$(RELEASE))
ifeq ($(LAYOUT_HOME),)
$(error RELEASE is $(RELEASE), not 1.0, 1.1 or 2.0)
endif
LAYOUT          = $(1)-$(LAYOUT_STAGE_$(RELEASE))
LAYOUT_RESULTS  = $(LAYOUT_HOME)/$(1)/results/asap7/$(1)/base
LAYOUT_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(call LEVEL_CONFIG,$(1))) \
  WORK_HOME=$(LAYOUT_HOME)/$(1) \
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
PLACE_SCRIPTS_mms_top := $(call FLOW_SCRIPTS,scan_ports.tcl)

# ONE LEVEL
# $(1) level, $(2) targets that come first, $(3) further input files of the import
define level_rules
.PHONY: $(1)-import $(1)-floorplan $(1)-place $(1)-def $(1)-check $(1)-picture

$(1)-import: $(FLOW_BUILD)/$(1)/synth/$(1).v $(2)
	$$(call flow_stage,$(1),import,\
	  $(FLOW_BUILD)/$(1)/synth/$(1).v $(FLOW_ROOT)/constraints/$(1)_func.sdc $(call LEVEL_CONFIG_FILES,$(1)) $(3),\
	  $(call ORFS_RESULTS,$(1))/1_synth.odb,\
	  mkdir -p $(call ORFS_RESULTS,$(1)) && \
	  cp $(FLOW_BUILD)/$(1)/synth/$(1).v $(call ORFS_RESULTS,$(1))/1_2_yosys.v && \
	  cp $(FLOW_ROOT)/constraints/$(1)_func.sdc $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc && \
	  $(call ORFS,$(1)) do-1_synth)

$(1)-floorplan: $(1)-import
	$$(call flow_stage,$(1),floorplan,\
	  $(call STAMPS,$(1))/import $(call LEVEL_CONFIG_FILES,$(1)) $(FLOOR_SCRIPTS),\
	  $(call ORFS_RESULTS,$(1))/2_floorplan.odb,\
	  $(call ORFS,$(1)) do-floorplan)

$(1)-place: $(1)-floorplan
	$$(call flow_stage,$(1),place,\
	  $(call STAMPS,$(1))/floorplan $(call LEVEL_CONFIG_FILES,$(1)) $(PLACE_SCRIPTS) $(PLACE_SCRIPTS_$(1)),\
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
# The top takes the views of the routed partition, so that its tree and repair see the partition's
# final clock latency and clock-to-output.
$(eval $(call level_rules,mms_top,mms_port-views,$(call STAMPS,mms_port)/abstract))

# CLOCK TREE, ROUTING AND GDS
# Each stage takes the stamp of the one before it. The skew schedule is applied right after the tree.
# The stock GDS step stamps the date into every structure, so the stream is written again without
# dates, and the same layout gives the same bytes. The top's stream holds the partition's, so it
# follows the partition's GDS too.
PYTHON_EXE         ?= python3
GDS_AFTER_mms_top  := mms_port-gds
GDS_INPUTS_mms_top := $(call ORFS_RESULTS,mms_port)/6_final.gds
CTS_SCRIPTS   := $(call FLOW_SCRIPTS,common.tcl cts_setup.tcl cts_repair.tcl clock_report.tcl skew_schedule.tcl)
ROUTE_SCRIPTS := $(call FLOW_SCRIPTS,common.tcl grt_report.tcl clock_report.tcl)
FINAL_SCRIPTS := $(call FLOW_SCRIPTS,common.tcl final_report.tcl clock_report.tcl)

# $(1) level
define route_rules
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-routed-picture

# A level's tree depends on its own rows of the skew schedule only, and on the columns that say
# where each sink goes. The offset counts only where it chooses the tap.
$(1)-cts: $(1)-place
	@mkdir -p $(FLOW_BUILD)/$(1)
	@awk -F, 'NR == 1 || $$$$1 == "$(1)" {print $$$$1, $$$$2, $$$$3, $$$$4, ($$$$7 == "nearest" ? $$$$6 : "-"), $$$$7, $$$$8}' \
	  $(FLOW_ROOT)/constraints/skew_schedule.csv > $(FLOW_BUILD)/$(1)/schedule_rows.new
	@cmp -s $(FLOW_BUILD)/$(1)/schedule_rows.new $(FLOW_BUILD)/$(1)/schedule_rows.csv || \
	  mv $(FLOW_BUILD)/$(1)/schedule_rows.new $(FLOW_BUILD)/$(1)/schedule_rows.csv
	$$(call flow_stage,$(1),cts,\
	  $(call STAMPS,$(1))/place $(call LEVEL_CONFIG_FILES,$(1)) $(FLOW_ROOT)/constraints/$(1)_func.sdc $(CTS_SCRIPTS) \
	    $(FLOW_BUILD)/$(1)/schedule_rows.csv \
	    $(wildcard $(FLOW_ROOT)/constraints/$(1)_layout.sdc) \
	    $(if $(filter 2.0,$(RELEASE)),$(wildcard $(FLOW_ROOT)/constraints/$(1)_layout_lp.sdc)),\
	  $(call ORFS_RESULTS,$(1))/4_cts.odb,\
	  $(call ORFS,$(1)) do-cts)

$(1)-grt: $(1)-cts
	$$(call flow_stage,$(1),grt,\
	  $(call STAMPS,$(1))/cts $(call LEVEL_CONFIG_FILES,$(1)) $(ROUTE_SCRIPTS),\
	  $(call ORFS_RESULTS,$(1))/5_1_grt.odb,\
	  $(call ORFS,$(1)) do-grt)

$(1)-route: $(1)-grt
	$$(call flow_stage,$(1),route,\
	  $(call STAMPS,$(1))/grt $(call LEVEL_CONFIG_FILES,$(1)),\
	  $(call ORFS_RESULTS,$(1))/5_route.odb,\
	  $(call ORFS,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(1)-final: $(1)-route
	$$(call flow_stage,$(1),final,\
	  $(call STAMPS,$(1))/route $(call LEVEL_CONFIG_FILES,$(1)) $(FINAL_SCRIPTS),\
	  $(call ORFS_RESULTS,$(1))/6_final.def,\
	  $(call ORFS,$(1)) do-finish)

$(1)-gds: $(1)-final $(GDS_AFTER_$(1))
	$$(call flow_stage,$(1),gds,\
	  $(call STAMPS,$(1))/final $(call FLOW_SCRIPTS,gds_rewrite.py) $(GDS_INPUTS_$(1)),\
	  $(call ORFS_RESULTS,$(1))/6_final.gds,\
	  $(call ORFS,$(1)) do-gds; \
	  $(PYTHON_EXE) $(call FLOW_SCRIPTS,gds_rewrite.py) \
	    $(call ORFS_RESULTS,$(1))/6_1_merged.gds $(call ORFS_RESULTS,$(1))/6_final.gds)

$(1)-routed-picture: $(1)-final
	$$(call flow_stage,$(1),routed_picture,\
	  $(call STAMPS,$(1))/final $(call FLOW_SCRIPTS,picture.tcl),\
	  $(FLOW_BUILD)/$(1)/$(1)_routed.png,\
	  $(call ORFS,$(1)) run OPENROAD_EXE=$(shell command -v $(IMAGE_EXE)) RUN_SCRIPT=$(call FLOW_SCRIPTS,picture.tcl) \
	    RUN_LOG_NAME_STEM=routed_picture PICTURE_DEF=$(call ORFS_RESULTS,$(1))/6_final.def \
	    PICTURE_FILE=$(FLOW_BUILD)/$(1)/$(1)_routed.png)
endef

$(eval $(call route_rules,mms_port))
$(eval $(call route_rules,mms_top))

# SKEW SCHEDULE READ BACK
# Every scheduled sink of a routed level with its realized offset, setup slack at SS and hold slack
# at FF, each corner in a session of its own, and the level's hold-buffer area. The check always
# runs: it is quick, and a check that is skipped proves nothing.
SCHEDULE_TABLE := $(FLOW_ROOT)/constraints/skew_schedule.csv

# $(1) level
define schedule_rules
.PHONY: $(1)-schedule
$(1)-schedule: $(call LAYOUT,$(1))
	for corner in WC BC; do \
	  $(call LAYOUT_ORFS,$(1)) run RUN_SCRIPT=$(call FLOW_SCRIPTS,skew_schedule_report.tcl) CORNERS= CORNER=$$$$corner \
	    RUN_LOG_NAME_STEM=schedule_$$$$corner SCHEDULE_REPORT=$(LAYOUT_HOME)/$(1)/skew_schedule_$$$$corner.csv || exit 1; \
	done
	python3 $(FLOW_ROOT)/scripts/check_skew_schedule.py $(SCHEDULE_TABLE) $(1) \
	  $(LAYOUT_HOME)/$(1)/skew_schedule_WC.csv $(LAYOUT_HOME)/$(1)/skew_schedule_BC.csv
endef

$(eval $(call schedule_rules,mms_port))
$(eval $(call schedule_rules,mms_top))

# GATED BRANCHES
# Every clock gate of a routed level, inferred or the RTL's own, with the registers behind it, the
# arrival at its CLK pin and at its branch against the free registers of the domain, and the
# Liberty check at ENA: setup at SS and hold at FF, each corner in a session of its own. The
# register list of the level's synthesis says which gate each register must be behind. The check
# always runs. GATE_BASELINE, the power-banks folder of an earlier release, adds a table of each
# gated bank's D-pin slack at SS before gating.
GATE_BASELINE ?=

# $(1) level
define gate_rules
.PHONY: $(1)-gates
$(1)-gates: $(call LAYOUT,$(1))
	for corner in WC BC; do \
	  $(call LAYOUT_ORFS,$(1)) run RUN_SCRIPT=$(call FLOW_SCRIPTS,gate_branches.tcl) CORNERS= CORNER=$$$$corner \
	    RUN_LOG_NAME_STEM=gates_$$$$corner GATE_REPORT=$(LAYOUT_HOME)/$(1)/gate_branches_$$$$corner.csv || exit 1; \
	done
	python3 $(FLOW_ROOT)/scripts/check_gate_branches.py $(LAYOUT_HOME)/$(1)/synth/registers.tsv \
	  $(LAYOUT_HOME)/$(1)/gate_branches_WC.csv $(LAYOUT_HOME)/$(1)/gate_branches_BC.csv --level $(1) \
	  $(if $(GATE_BASELINE),--baseline $(GATE_BASELINE)/$(1)_slack.csv)
endef

$(eval $(call gate_rules,mms_port))
$(eval $(call gate_rules,mms_top))

# LOOP PATHS
# The worst path from each register that feeds back on itself to its own bits: setup at SS and hold
# at FF, each corner in a session of its own on the routed netlist and SPEF of the partition, which
# holds every loop. The groups are the state of each running CRC and the registers of the transmit
# cut decision. The top holds no running CRC.
LOOP_OUT := $(LAYOUT_HOME)/mms_port/loop_paths
LOOP_CRC := u_rx_align.u_crc_pre u_rx_align.u_crc_exp u_tx_merge.u_exp_crc u_tx_merge.u_pre_crc
LOOP_CUT := cut_q sent_q pre_pos_valid_q pre_pos_end_q pre_pos_bytes_q exp_pos_valid_q exp_pos_start_q active_q
LOOP_REGISTERS := $(addsuffix .state_q,$(LOOP_CRC)) $(addprefix u_tx_merge.,$(LOOP_CUT))

# Both levels also list the registers off the loops whose setup would gain from an early clock,
# with the hold slack at FF of the paths they launch.
.PHONY: loop-paths
loop-paths: $(call LAYOUT,mms_port) $(call LAYOUT,mms_top)
	for corner in WC BC; do \
	  $(call LAYOUT_ORFS,mms_port) run RUN_SCRIPT=$(call FLOW_SCRIPTS,loop_paths.tcl) CORNERS= CORNER=$$corner \
	    RUN_LOG_NAME_STEM=loop_paths_$$corner LOOP_OUT=$(LOOP_OUT) LOOP_REGISTERS="$(LOOP_REGISTERS)" \
	    LOOP_SKEW_TABLE=$(SCHEDULE_TABLE) || exit 1; \
	done
	for corner in WC BC; do \
	  $(call LAYOUT_ORFS,mms_top) run RUN_SCRIPT=$(call FLOW_SCRIPTS,loop_paths.tcl) CORNERS= CORNER=$$corner \
	    RUN_LOG_NAME_STEM=loop_paths_$$corner LOOP_OUT=$(LAYOUT_HOME)/mms_top/loop_paths \
	    LOOP_SKEW_TABLE=$(SCHEDULE_TABLE) || exit 1; \
	done
	python3 $(FLOW_ROOT)/scripts/check_loop_paths.py $(LOOP_OUT)/loop_paths_WC.csv $(LOOP_OUT)/loop_paths_BC.csv \
	  --groups "$(LOOP_REGISTERS)" --table $(LOOP_OUT)/loop_paths.rst

# REGISTER BANKS FOR CLOCK GATING
# Sign-off's power results of the release, per instance, broken down by unit, clock, kind and
# register bank, with each bank's worst setup slack at its D pins measured at SS on the routed
# level. SIGNOFF_RESULTS is the folder of sign-off's results, one subfolder per configuration.
# The target reads the routed results that the build holds and never starts a layout stage.
SIGNOFF_RESULTS  ?= $(FLOW_BUILD)/signoff
SIGNOFF_CFG_1.0  := mms_port mms_top
SIGNOFF_CFG_1.1  := mms_port_eco mms_top_eco
SIGNOFF_CFG_2.0  := mms_port_lp mms_top_lp
POWER_OUT        := $(LAYOUT_HOME)/power_banks
POWER_INPUTS      = $(foreach level,$(FLOW_LEVELS),$(addprefix $(call LAYOUT_RESULTS,$(level))/,6_final.odb 6_final.spef)) \
  $(call LAYOUT_RESULTS,mms_port)/mms_port_slow.lib \
  $(foreach cfg,$(SIGNOFF_CFG_$(RELEASE)),$(SIGNOFF_RESULTS)/$(cfg)/power/instances.tsv \
    $(SIGNOFF_RESULTS)/$(cfg)/activity/activity.tcl)

.PHONY: power-banks
power-banks:
	@for file in $(POWER_INPUTS); do [ -f $$file ] || { echo "power-banks: $$file is missing"; exit 1; }; done
	$(call LAYOUT_ORFS,mms_port) run RUN_SCRIPT=$(call FLOW_SCRIPTS,power_banks.tcl) RUN_LOG_NAME_STEM=power_banks \
	  CORNERS= CORNER=WC BANK_SLACK_FILE=$(POWER_OUT)/mms_port_slack.csv
	$(call LAYOUT_ORFS,mms_top) run RUN_SCRIPT=$(call FLOW_SCRIPTS,power_banks.tcl) RUN_LOG_NAME_STEM=power_banks \
	  CORNERS= CORNER=WC BANK_SLACK_FILE=$(POWER_OUT)/mms_top_slack.csv
	python3 $(FLOW_ROOT)/scripts/power_banks.py --release $(RELEASE) \
	  $(foreach level,$(FLOW_LEVELS),--level $(level) $(SIGNOFF_RESULTS)/$(firstword $(filter $(level)%,$(SIGNOFF_CFG_$(RELEASE)))) \
	    $(POWER_OUT)/$(level)_slack.csv) \
	  --enables $(FLOW_ROOT)/scripts/gating_enables.csv --out $(POWER_OUT)

# LAYOUT FIGURES
# Utilization, channels, skew and insertion per domain, hold-buffer and SLVT shares of a routed
# level, measured at SS in one session and held to scripts/figure_targets.toml.

# $(1) level
define figure_rules
.PHONY: $(1)-figures
$(1)-figures: $(call LAYOUT,$(1))
	$(call LAYOUT_ORFS,$(1)) run RUN_SCRIPT=$(call FLOW_SCRIPTS,layout_figures.tcl) RUN_LOG_NAME_STEM=layout_figures \
	  CORNERS= CORNER=WC
	python3 $(FLOW_ROOT)/scripts/check_figures.py $(LAYOUT_HOME)/$(1)/reports/asap7/$(1)/base/layout_figures.txt \
	  $(FLOW_ROOT)/scripts/figure_targets.toml --level $(1)
endef

$(eval $(call figure_rules,mms_port))
$(eval $(call figure_rules,mms_top))

# LEGAL PLACEMENT
# The router's own check_placement on a routed level. It stands in at the top, where sign-off's
# check stops on the rows that end under the partitions. legal-test moves one cell onto another
# in the partition and must fail.

# $(1) level
define legal_rules
.PHONY: $(1)-legal
$(1)-legal: $(call LAYOUT,$(1))
	$(call LAYOUT_ORFS,$(1)) run RUN_SCRIPT=$(call FLOW_SCRIPTS,check_legal.tcl) RUN_LOG_NAME_STEM=legal
endef

$(eval $(call legal_rules,mms_port))
$(eval $(call legal_rules,mms_top))

.PHONY: legal-test
legal-test: $(call LAYOUT,mms_port)
	! $(call LAYOUT_ORFS,mms_port) run RUN_SCRIPT=$(call FLOW_SCRIPTS,check_legal.tcl) RUN_LOG_NAME_STEM=legal_test \
	  LEGAL_OVERLAP=1

# FLAT TIMING
# The routed top with the routed partition linked under each of its instances and its SPEF read for
# each copy, one session per mode and corner, held to the timing, skew and insertion targets across
# the hierarchy. It always runs.
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_OUT  := $(LAYOUT_HOME)/flat_timing

.PHONY: flat-timing
flat-timing: $(call LAYOUT,mms_port) $(call LAYOUT,mms_top)
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/mms_top/config.mk \
	    WORK_HOME=$(FLAT_OUT) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=4 run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/flat_timing.tcl RUN_LOG_NAME_STEM=flat_$$run \
	    FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_OUT=$(FLAT_OUT)/$$run \
	    FLAT_TOP_NETLIST=$(call LAYOUT_RESULTS,mms_top)/6_final.v FLAT_TOP_SPEF=$(call LAYOUT_RESULTS,mms_top)/6_final.spef \
	    FLAT_PORT_NETLIST=$(call LAYOUT_RESULTS,mms_port)/6_final.v FLAT_PORT_SPEF=$(call LAYOUT_RESULTS,mms_port)/6_final.spef \
	    FLAT_SKEW_TABLE=$(SCHEDULE_TABLE) > /dev/null || exit 1; \
	done
	python3 $(FLOW_ROOT)/scripts/check_flat_timing.py $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/$(run)/figures.txt)

# PARTITION MODEL AGAINST FLAT TIMING
# The routed top timed as the chip will time it, with the partition's Liberty view of each corner in
# place of its netlist, and flat timing of the same crossing paths, one session each per mode and
# corner. The comparison fails when a figure of any session is missing. It reads the routed results
# that the build holds and never starts a layout stage, so run it after mms_top-final.
MODEL_OUT := $(LAYOUT_HOME)/model_timing
MODEL_CORES ?= 4
MODEL_INPUTS := $(addprefix $(call LAYOUT_RESULTS,mms_top)/,6_final.v 6_final.spef) \
  $(addprefix $(call LAYOUT_RESULTS,mms_port)/,6_final.v 6_final.spef mms_port_slow.lib mms_port_fast.lib)

.PHONY: model-timing
model-timing:
	@for file in $(MODEL_INPUTS); do [ -f $$file ] || { echo "model-timing: $$file is missing"; exit 1; }; done
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  rm -rf $(MODEL_OUT)/$$run && mkdir -p $(MODEL_OUT)/$$run; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/mms_top/config.mk \
	    WORK_HOME=$(MODEL_OUT) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(MODEL_CORES) run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/model_timing.tcl RUN_LOG_NAME_STEM=model_$$run \
	    MODEL_MODE=$${run%_*} MODEL_CORNER=$${run#*_} MODEL_OUT=$(MODEL_OUT)/$$run/model \
	    MODEL_TOP_RESULTS=$(call LAYOUT_RESULTS,mms_top) MODEL_PORT_RESULTS=$(call LAYOUT_RESULTS,mms_port) > /dev/null || status=1; \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/mms_top/config.mk \
	    WORK_HOME=$(MODEL_OUT) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(MODEL_CORES) run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/flat_timing.tcl RUN_LOG_NAME_STEM=flat_$$run \
	    FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_OUT=$(MODEL_OUT)/$$run/flat \
	    FLAT_TOP_NETLIST=$(call LAYOUT_RESULTS,mms_top)/6_final.v FLAT_TOP_SPEF=$(call LAYOUT_RESULTS,mms_top)/6_final.spef \
	    FLAT_PORT_NETLIST=$(call LAYOUT_RESULTS,mms_port)/6_final.v FLAT_PORT_SPEF=$(call LAYOUT_RESULTS,mms_port)/6_final.spef \
	    FLAT_SKEW_TABLE=$(SCHEDULE_TABLE) FLAT_BOUNDARY_TABLE=$(MODEL_OUT)/$$run/flat/boundary.tsv > /dev/null || status=1; \
	done; \
	python3 $(FLOW_ROOT)/scripts/compare_model_timing.py $(addprefix $(MODEL_OUT)/,$(FLAT_RUNS)) \
	  --table $(MODEL_OUT)/comparison.txt || status=1; \
	exit $$status

# The figure checks on bad inputs: each must fail.
.PHONY: figures-test
figures-test: $(call LAYOUT,mms_port)
	python3 $(FLOW_ROOT)/tests/figures/run_tests.py --layout

# PARTITION VIEWS FOR THE TOP
# mms_port-abstract takes the placed partition, so that the top can start before the partition is
# routed; mms_port-views takes the routed one. Both write the same files under one stamp, which
# records the database they came from. Each corner's Liberty is written in a session of its own,
# since with several corners loaded every view takes the slow clock-to-output.
VIEW_CORNERS := WC:slow TC:typical BC:fast

# Release 1.0 leaves VIEW_INPUT_DRIVERS empty, and the views are the model as written. Given the
# cells that drive the partition's inputs at the top (mms_top-input-drivers lists them), the setup
# and hold tables of the data inputs are measured again and corrected for the wire behind each pin.
# The list and the scripts that use it then join the stamp, so that a new list writes new views.
# Release 2.0 corrects its views for the drivers that the routed 1.1 top puts at the partition inputs.
VIEW_INPUT_DRIVERS_2.0 := BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R \
  BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_L \
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
VIEW_INPUT_DRIVERS ?= $(VIEW_INPUT_DRIVERS_$(RELEASE))
VIEW_DRIVER_LIST   := $(FLOW_BUILD)/mms_port/view_input_drivers.txt
# The corrections need the routed partition, so views from placement are always the model as written.
VIEW_DRIVERS        = $(if $(filter final,$(1)),$(VIEW_INPUT_DRIVERS))
VIEW_SCRIPT         = $(if $(call VIEW_DRIVERS,$(1)),input_checks.tcl,partition_views.tcl)
VIEW_INPUTS         = $(if $(call VIEW_DRIVERS,$(1)),$(call FLOW_SCRIPTS,input_checks.tcl) $(VIEW_DRIVER_LIST))

# $(1) stage the views come from (place or final)
define write_views
	@mkdir -p $(FLOW_BUILD)/mms_port
	$(if $(call VIEW_DRIVERS,$(1)),@printf '%s\n' $(call VIEW_DRIVERS,$(1)) > $(VIEW_DRIVER_LIST))
	$(call flow_stage,mms_port,abstract,\
	  $(call STAMPS,mms_port)/$(1) $(call FLOW_SCRIPTS,partition_views.tcl) $(FLOW_ROOT)/constraints/mms_port_func.sdc \
	    $(call VIEW_INPUTS,$(1)),\
	  $(call ORFS_RESULTS,mms_port)/mms_port_fast.lib,\
	  for pair in $(VIEW_CORNERS); do \
	    $(call ORFS,mms_port) run RUN_SCRIPT=$(call FLOW_SCRIPTS,$(call VIEW_SCRIPT,$(1))) CORNERS= \
	      RUN_LOG_NAME_STEM=views_$${pair#*:} CORNER=$${pair%%:*} VIEW_NAME=$${pair#*:} VIEW_STAGE=$(1) \
	      VIEW_INPUT_DRIVERS="$(call VIEW_DRIVERS,$(1))" || exit 1; \
	  done)
endef

# The top's own views for the chip, from its routed database. Its resets enter reset synchronizers
# only, so the views give them no check.
TOP_ASYNC_INPUTS := core_rst_n cfg_rst_n p*_rx_rst_n p*_tx_rst_n

.PHONY: mms_top-views
mms_top-views: mms_top-final
	$(call flow_stage,mms_top,views,\
	  $(call STAMPS,mms_top)/final $(call FLOW_SCRIPTS,partition_views.tcl) $(FLOW_ROOT)/constraints/mms_top_func.sdc,\
	  $(call ORFS_RESULTS,mms_top)/mms_top_fast.lib,\
	  for pair in $(VIEW_CORNERS); do \
	    $(call ORFS,mms_top) run RUN_SCRIPT=$(call FLOW_SCRIPTS,partition_views.tcl) CORNERS= \
	      RUN_LOG_NAME_STEM=views_$${pair#*:} CORNER=$${pair%%:*} VIEW_NAME=$${pair#*:} VIEW_STAGE=final \
	      VIEW_ASYNC_INPUTS="$(TOP_ASYNC_INPUTS)" || exit 1; \
	  done)

# HAND-OFF
# What the chip takes from both levels: GDS, LEF, Liberty per corner, netlist, SPEF, the constraints
# of both modes, and the skew schedule as read back from the routed databases. RUN names the run
# whose databases these are, for the manifest, and RUN_<level> a level that comes from another run.
HANDOFF          := $(FLOW_BUILD)/handoff
RUN              ?= unrecorded
RUN_mms_port     ?= $(RUN)
RUN_mms_top      ?= $(RUN)
EXTRACTION_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
SRAM_LEVELS      := mms_top

.PHONY: handoff
HANDOFF_VIEWS_1.0 := mms_port-gds mms_port-views mms_top-gds mms_top-views
HANDOFF_VIEWS_1.1 := mms_port-eco-gds mms_port-eco-views mms_top-eco-gds mms_top-eco-views
HANDOFF_VIEWS_2.0 := $(HANDOFF_VIEWS_1.0)

handoff: $(HANDOFF_VIEWS_$(RELEASE)) mms_port-schedule mms_top-schedule
	rm -rf $(HANDOFF) && mkdir -p $(addprefix $(HANDOFF)/,$(FLOW_LEVELS))
	for level in $(FLOW_LEVELS); do \
	  results=$(LAYOUT_HOME)/$$level/results/asap7/$$level/base; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_typical.lib $$results/$${level}_fast.lib \
	    $(HANDOFF)/$$level/ && \
	  cp $(FLOW_ROOT)/constraints/$${level}_func.sdc $(FLOW_ROOT)/constraints/$${level}_shift.sdc $(HANDOFF)/$$level/ \
	    || exit 1; \
	done
	cp $(call LAYOUT_RESULTS,mms_port)/6_final.gds $(HANDOFF)/mms_port/mms_port.gds
	$(PYTHON_EXE) $(call FLOW_SCRIPTS,gds_rewrite.py) $(call LAYOUT_RESULTS,mms_top)/6_final.gds $(HANDOFF)/mms_top/mms_top.gds \
	  --abstracts $(LAYOUT_HOME)/mms_top/objects/asap7/mms_top/base/klayout.lyt
	python3 $(FLOW_ROOT)/scripts/handoff_schedule.py $(SCHEDULE_TABLE) \
	  $(HANDOFF)/skew_schedule.csv $(HANDOFF)/hold_buffers.csv \
	  $(foreach level,$(FLOW_LEVELS),--level $(level) $(LAYOUT_HOME)/$(level)/skew_schedule_WC.csv \
	    $(LAYOUT_HOME)/$(level)/skew_schedule_BC.csv $(call LAYOUT_RESULTS,$(level))/6_final.v) \
	  --estimate 'fakeram*' "SRAM timing from typical-only views, derated by 10% each way"
	python3 $(FLOW_ROOT)/scripts/handoff_manifest.py $(HANDOFF) --root $(FLOW_ROOT) \
	  $(foreach level,$(FLOW_LEVELS),--run $(level)=$(RUN_$(level))) --extraction-rules $(EXTRACTION_RULES) --levels $(FLOW_LEVELS) --sram-levels $(SRAM_LEVELS)

.PHONY: mms_port-abstract mms_port-views mms_top-input-drivers views-test
mms_port-abstract: mms_port-place
	$(call write_views,place)

mms_port-views: mms_port-final
	$(call write_views,final)

# The masters that drive the partition's data inputs in the routed top, on one line, for
# VIEW_INPUT_DRIVERS, as in make mms_port-views VIEW_INPUT_DRIVERS="$(cat build/mms_top/input_drivers.txt)".
mms_top-input-drivers: mms_top-final
	$(call ORFS,mms_top) run RUN_SCRIPT=$(call FLOW_SCRIPTS,input_drivers.tcl) RUN_LOG_NAME_STEM=input_drivers \
	  INPUT_DRIVERS_FILE=$(FLOW_BUILD)/mms_top/input_drivers.txt

# The input checks with one written hold value spoiled: the session must stop, and at that
# comparison, not for another reason. It writes a view of its own name, so the partition's views
# stay as they are.
views-test: mms_port-final
	! $(call ORFS,mms_port) run RUN_SCRIPT=$(call FLOW_SCRIPTS,input_checks.tcl) CORNERS= RUN_LOG_NAME_STEM=views_test \
	  CORNER=BC VIEW_NAME=checks_test VIEW_STAGE=final VIEW_INPUT_DRIVERS=BUFx2_ASAP7_75t_R VIEW_CHECKS_TEST=1
	rm -f $(call ORFS_RESULTS,mms_port)/mms_port_checks_test.lib
	grep "input checks: hold of" $(FLOW_BUILD)/mms_port/logs/asap7/mms_port/base/views_test.log

.PHONY: flow-place flow-check
flow-place: $(addsuffix -place,$(FLOW_LEVELS))
flow-check: $(addsuffix -check,$(FLOW_LEVELS)) $(addsuffix -picture,$(FLOW_LEVELS))

# RELEASE 1.1
# The partition's registers without function leave its routed 1.0 database by a scripted ECO.
# Nothing else of it is placed or routed again. The top's own layout stays that of 1.0: its 1.1
# database is a copy, whose GDS takes the ECO'd partition's and whose views take its Liberty.
include $(FLOW_DIR)/mms_port/eco.mk
ECO_BUILD   := $(FLOW_BUILD)/eco
ECO_RESULTS  = $(ECO_BUILD)/$(1)/results/asap7/$(1)/base
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(ECO_BUILD)/$(1) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=4
ECO_TOP_FILES := 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc

.PHONY: mms_port-eco mms_port-eco-gds mms_port-eco-views mms_top-eco mms_top-eco-gds mms_top-eco-views

mms_port-eco: mms_port-final
	$(call flow_stage,eco/mms_port,eco,\
	  $(call STAMPS,mms_port)/final $(FLOW_DIR)/mms_port/config.mk $(FLOW_DIR)/mms_port/eco.mk \
	    $(FLOW_BUILD)/mms_port/scan_chains.txt $(call FLOW_SCRIPTS,common.tcl eco_registers.tcl),\
	  $(call ECO_RESULTS,mms_port)/6_final.odb,\
	  mkdir -p $(call ECO_RESULTS,mms_port) && \
	  $(call ECO_ORFS,mms_port) run RUN_SCRIPT=$(call FLOW_SCRIPTS,eco_registers.tcl) RUN_LOG_NAME_STEM=eco \
	    ECO_START=$(call ORFS_RESULTS,mms_port)/6_final.odb ECO_START_CHAINS=$(FLOW_BUILD)/mms_port/scan_chains.txt \
	    ECO_REGISTERS='$(ECO_REGISTERS)' ECO_BUFFER=$(ECO_BUFFER) ECO_INVERTER=$(ECO_INVERTER))

mms_port-eco-gds: mms_port-eco
	$(call flow_stage,eco/mms_port,gds,\
	  $(call STAMPS,eco/mms_port)/eco $(call FLOW_SCRIPTS,gds_rewrite.py),\
	  $(call ECO_RESULTS,mms_port)/6_final.gds,\
	  $(call ECO_ORFS,mms_port) do-gds; \
	  $(PYTHON_EXE) $(call FLOW_SCRIPTS,gds_rewrite.py) \
	    $(call ECO_RESULTS,mms_port)/6_1_merged.gds $(call ECO_RESULTS,mms_port)/6_final.gds)

# The 1.1 views carry the input checks corrected for the cells that drive the partition at the top
# (run r35), measured on the routed top, whose layout 1.1 keeps.
ECO_DRIVERS := $(FLOW_BUILD)/mms_top/input_drivers.txt

mms_port-eco-views: mms_port-eco mms_top-input-drivers
	$(call flow_stage,eco/mms_port,views,\
	  $(call STAMPS,eco/mms_port)/eco $(call FLOW_SCRIPTS,partition_views.tcl input_checks.tcl) \
	    $(FLOW_ROOT)/constraints/mms_port_func.sdc $(ECO_DRIVERS),\
	  $(call ECO_RESULTS,mms_port)/mms_port_fast.lib,\
	  for pair in $(VIEW_CORNERS); do \
	    $(call ECO_ORFS,mms_port) run RUN_SCRIPT=$(call FLOW_SCRIPTS,input_checks.tcl) CORNERS= \
	      RUN_LOG_NAME_STEM=views_$${pair#*:} CORNER=$${pair%%:*} VIEW_NAME=$${pair#*:} VIEW_STAGE=final \
	      VIEW_INPUT_DRIVERS="$$(cat $(ECO_DRIVERS))" || exit 1; \
	  done)

# The top holds the partition by its abstract, which the ECO must leave as it was.
mms_top-eco: mms_top-final mms_port-eco-views
	cmp $(call ORFS_RESULTS,mms_port)/mms_port.lef $(call ECO_RESULTS,mms_port)/mms_port.lef
	$(call flow_stage,eco/mms_top,copy,\
	  $(call STAMPS,mms_top)/final $(FLOW_BUILD)/mms_top/scan_chains.txt,\
	  $(call ECO_RESULTS,mms_top)/6_final.odb,\
	  mkdir -p $(call ECO_RESULTS,mms_top) && \
	  cp $(addprefix $(call ORFS_RESULTS,mms_top)/,$(ECO_TOP_FILES)) $(call ECO_RESULTS,mms_top)/ && \
	  cp $(FLOW_BUILD)/mms_top/scan_chains.txt $(ECO_BUILD)/mms_top/)

mms_top-eco-gds: mms_top-eco mms_port-eco-gds
	$(call flow_stage,eco/mms_top,gds,\
	  $(call STAMPS,eco/mms_top)/copy $(call FLOW_SCRIPTS,gds_rewrite.py) $(call ECO_RESULTS,mms_port)/6_final.gds,\
	  $(call ECO_RESULTS,mms_top)/6_final.gds,\
	  mkdir -p $(ECO_BUILD)/mms_top/logs/asap7/mms_top/base && \
	  $(call ECO_ORFS,mms_top) do-gds; \
	  $(PYTHON_EXE) $(call FLOW_SCRIPTS,gds_rewrite.py) \
	    $(call ECO_RESULTS,mms_top)/6_1_merged.gds $(call ECO_RESULTS,mms_top)/6_final.gds)

mms_top-eco-views: mms_top-eco
	$(call flow_stage,eco/mms_top,views,\
	  $(call STAMPS,eco/mms_top)/copy $(call FLOW_SCRIPTS,partition_views.tcl) $(FLOW_ROOT)/constraints/mms_top_func.sdc \
	    $(addprefix $(call ECO_RESULTS,mms_port)/,mms_port_slow.lib mms_port_typical.lib mms_port_fast.lib),\
	  $(call ECO_RESULTS,mms_top)/mms_top_fast.lib,\
	  for pair in $(VIEW_CORNERS); do \
	    $(call ECO_ORFS,mms_top) run RUN_SCRIPT=$(call FLOW_SCRIPTS,partition_views.tcl) CORNERS= \
	      RUN_LOG_NAME_STEM=views_$${pair#*:} CORNER=$${pair%%:*} VIEW_NAME=$${pair#*:} VIEW_STAGE=final \
	      VIEW_ASYNC_INPUTS="$(TOP_ASYNC_INPUTS)" || exit 1; \
	  done)
