include tools/tools.mk

# SETTINGS
# make builds and judges release 2.0 from rtl/. The steps of releases 1.0 and 1.1 (RELEASE=1.0 or
# 1.1, with the 1.1 layout ECO and its RTL patch) stay below but run only at commit d575682, whose
# rtl/ they were written for.
RELEASE    ?= 2.0
ifneq ($(RELEASE),2.0)
$(error RELEASE=$(RELEASE): releases 1.0 and 1.1 build at commit d575682, with make signoff-$(RELEASE) there)
endif
BUILD_ROOT := $(abspath build)
BUILD      := $(if $(filter 2.0,$(RELEASE)),$(BUILD_ROOT)/lp,$(BUILD_ROOT))
# The sizing parameter follows the partition's RTL default unless make is given another
CDC_DEPTH ?= $(shell sed -n 's/^ *parameter int CDC_DEPTH *= *\([0-9]*\).*/\1/p' rtl/mms_port.sv)
SIGNOFF   ?= signoff
SIGNOFF_VERSION = $(shell $(SIGNOFF) --version)
# Sign-off times every mode and corner side by side: four at a time keeps to the machine's share.
# A release run on a machine of its own may take more (the top's DRC takes 68 minutes at 8 against
# about 2.3 hours at 4). SIGNOFF_FLAGS (--record, --release) goes to the whole runs of make signoff.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_JOBS)

# Release 2.0 reads rtl/, which holds the receive parser patch of 1.1, and its synthesis infers clock gates.
DESIGN      := $(if $(filter 2.0,$(RELEASE)),_lp)
PORT_RTL    := $(shell scripts/design_files.py designs/mms_port$(DESIGN).json files)
PORT_RESETS := $(shell scripts/design_files.py designs/mms_port$(DESIGN).json resets)
TOP_RTL     := $(shell scripts/design_files.py designs/mms_top$(DESIGN).json files)
TOP_RESETS  := $(shell scripts/design_files.py designs/mms_top$(DESIGN).json resets)
BENCH_FILES := $(shell scripts/design_files.py designs/mms_top$(DESIGN).json bench)
PORT_CONFIG := mms_port$(DESIGN)
TOP_CONFIG  := mms_top$(DESIGN)
RTL_READY   :=

# Every stage reads a stamp that holds the sum of its inputs. stamp.sh rewrites a stamp only when
# the sum changes, so a stage reruns on a change of content and never on the dates of a new checkout.
STAMP = scripts/stamp.sh

.PHONY: all synth-port synth-top bench early early-port early-top equiv model signoff clean-signoff FORCE
FORCE:

all: synth-port synth-top flow-place flow-check

# SYNTHESIS
# In 2.0 the banks that flow/<level>/clock_gates.txt names get clock gates whose test pin is scan_en.
# A weight of 5 on power groups each bank behind few gates with a tree each (18.22 mW against 19.30
# with a gate on every eight bits, runs r42).
GATING_ARGS      = $(if $(filter 2.0,$(RELEASE)),sdc=constraints/$(1)_gating.sdc gating=8 gating_enable=scan_en power=5 \
  gating_banks=flow/$(1)/clock_gates.txt)
GATING_INPUTS    = $(if $(filter 2.0,$(RELEASE)),constraints/$(1)_gating.sdc flow/$(1)/clock_gates.txt)

PORT_SYNTH      := $(BUILD)/mms_port/synth
PORT_SYNTH_ARGS := top=mms_port out=$(PORT_SYNTH) sdc=constraints/mms_port_func.sdc \
  parameter=CDC_DEPTH=$(CDC_DEPTH) $(addprefix reset=,$(PORT_RESETS)) record=$(BUILD)/cell_counts.txt \
  $(call GATING_ARGS,mms_port)

$(PORT_SYNTH)/inputs.sha: $(RTL_READY) FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPT) constraints/mms_port_func.sdc $(PORT_RTL) $(call GATING_INPUTS,mms_port) \
	  -- $(PORT_SYNTH_ARGS) "$(SYNTH_VERSION)"

$(PORT_SYNTH)/mms_port.v: $(PORT_SYNTH)/inputs.sha
	@rm -f $@
	$(SYNTH) $(PORT_SYNTH_ARGS) $(PORT_RTL) > $(PORT_SYNTH)/synth.log 2>&1 || { tail -40 $(PORT_SYNTH)/synth.log; exit 1; }
	@tail -1 $(BUILD)/cell_counts.txt

synth-port: $(PORT_SYNTH)/mms_port.v

# The partition is a black box here: it is hardened on its own and enters the top as a macro.
TOP_SYNTH      := $(BUILD)/mms_top/synth
TOP_SYNTH_ARGS := top=mms_top out=$(TOP_SYNTH) sdc=constraints/mms_top_func.sdc blackbox=mms_port \
  $(addprefix reset=,$(TOP_RESETS)) record=$(BUILD)/cell_counts.txt $(call GATING_ARGS,mms_top)

$(TOP_SYNTH)/inputs.sha: $(RTL_READY) FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPT) constraints/mms_top_func.sdc $(TOP_RTL) $(call GATING_INPUTS,mms_top) \
	  -- $(TOP_SYNTH_ARGS) "$(SYNTH_VERSION)"

$(TOP_SYNTH)/mms_top.v: $(TOP_SYNTH)/inputs.sha
	@rm -f $@
	$(SYNTH) $(TOP_SYNTH_ARGS) $(TOP_RTL) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -40 $(TOP_SYNTH)/synth.log; exit 1; }
	@tail -1 $(BUILD)/cell_counts.txt

synth-top: $(TOP_SYNTH)/mms_top.v

# SIZE REPORT
# Per-unit cells, registers and area at both levels, from a second synthesis run that keeps every
# module apart, beside the register counts of the flat netlists that are laid out. The tables go
# into the size section of the specification.
PORT_UNITS      := $(BUILD)/mms_port/units
# With every module kept apart synthesis infers no clock gates, so the size report runs without them.
UNITS_FILTER    := out=% record=% gating=% gating_enable=% gating_banks=% power=%
PORT_UNITS_ARGS := $(filter-out $(UNITS_FILTER),$(PORT_SYNTH_ARGS)) out=$(PORT_UNITS) units=1
TOP_UNITS       := $(BUILD)/mms_top/units
TOP_UNITS_ARGS  := $(filter-out $(UNITS_FILTER),$(TOP_SYNTH_ARGS)) out=$(TOP_UNITS) units=1

.PHONY: size-report
$(PORT_UNITS)/inputs.sha: FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPT) constraints/mms_port_func.sdc $(PORT_RTL) -- $(PORT_UNITS_ARGS) "$(SYNTH_VERSION)"

$(PORT_UNITS)/mms_port.units.v: $(PORT_UNITS)/inputs.sha
	@rm -f $@
	$(SYNTH) $(PORT_UNITS_ARGS) $(PORT_RTL) > $(PORT_UNITS)/synth.log 2>&1 || { tail -40 $(PORT_UNITS)/synth.log; exit 1; }

$(TOP_UNITS)/inputs.sha: FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPT) constraints/mms_top_func.sdc $(TOP_RTL) -- $(TOP_UNITS_ARGS) "$(SYNTH_VERSION)"

$(TOP_UNITS)/mms_top.units.v: $(TOP_UNITS)/inputs.sha
	@rm -f $@
	$(SYNTH) $(TOP_UNITS_ARGS) $(TOP_RTL) > $(TOP_UNITS)/synth.log 2>&1 || { tail -40 $(TOP_UNITS)/synth.log; exit 1; }

size-report: $(PORT_SYNTH)/mms_port.v $(TOP_SYNTH)/mms_top.v $(PORT_UNITS)/mms_port.units.v $(TOP_UNITS)/mms_top.units.v
	scripts/size_report.py \
	  --level mms_port $(PORT_UNITS)/mms_port.units.v $(PORT_UNITS)/cell_usage.txt $(PORT_SYNTH)/mms_port.v $(PORT_SYNTH)/results.txt \
	  --level mms_top $(TOP_UNITS)/mms_top.units.v $(TOP_UNITS)/cell_usage.txt $(TOP_SYNTH)/mms_top.v $(TOP_SYNTH)/results.txt \
	  --cdc-depth $(CDC_DEPTH) --out $(BUILD)/size_report.rst --doc doc/specification.rst

# LAYOUT
include flow/flow.mk

PORT_PLACED_DEF := $(call ORFS_RESULTS,mms_port)/3_place.def

# BENCH
# design and bench need only the sources. The partition is tested in place by the top's bench.
BENCH_OUT    := $(BUILD)/signoff_bench
BENCH_INPUTS  = signoff/$(1).toml signoff/$(1).limits.toml signoff/pending designs/$(1).json $(TOP_RTL) $(BENCH_FILES)

bench: $(BENCH_OUT)/$(TOP_CONFIG).pass $(BENCH_OUT)/$(PORT_CONFIG).pass
.PRECIOUS: $(BENCH_OUT)/%.sha

$(BENCH_OUT)/%.sha: FORCE
	@$(STAMP) $@ $(call BENCH_INPUTS,$*) -- "$(SIGNOFF_VERSION)"

$(BENCH_OUT)/%.pass: $(BENCH_OUT)/%.sha
	@rm -f $@
	$(SIGNOFF_RUN) signoff/$*.toml --only lock,design,bench --out $(BENCH_OUT)/$*
	@touch $@

# LINE RATE
# The bench's workload on copies of the RTL with CDC_DEPTH 6 and 12, the two sizes that the
# specification's line rate holds for. Each prints its FIGURE line_gbps.
.PHONY: line-rate
line-rate:
	python3 scripts/depth_workload.py 6
	python3 scripts/depth_workload.py 12

# EARLY CONSTRAINT CHECKS
# The partition is judged on its placed DEF, the top on its synthesized netlist with the partition's
# views from placement, so that paths into and out of the partitions are judged too.
EARLY_OUT  := $(BUILD)/signoff_early
PORT_VIEWS := $(addprefix $(call ORFS_RESULTS,mms_port)/,mms_port.lef mms_port_slow.lib mms_port_typical.lib mms_port_fast.lib)

early: early-port early-top
early-port: $(EARLY_OUT)/$(PORT_CONFIG).pass
early-top: $(EARLY_OUT)/$(TOP_CONFIG).pass

$(EARLY_OUT)/$(PORT_CONFIG).sha: mms_port-def FORCE
	@$(STAMP) $@ $(PORT_PLACED_DEF) constraints/mms_port_func.sdc constraints/mms_port_shift.sdc \
	  $(wildcard signoff/$(PORT_CONFIG).toml signoff/$(PORT_CONFIG).limits.toml signoff/mms_port.limits.toml) \
	  signoff/pending designs/$(PORT_CONFIG).json $(PORT_RTL) -- "$(SIGNOFF_VERSION)"

$(EARLY_OUT)/$(TOP_CONFIG).sha: $(TOP_SYNTH)/mms_top.v mms_port-abstract FORCE
	@$(STAMP) $@ $(TOP_SYNTH)/mms_top.v $(PORT_VIEWS) constraints/mms_top_func.sdc constraints/mms_top_shift.sdc \
	  $(wildcard signoff/$(TOP_CONFIG).toml signoff/$(TOP_CONFIG).limits.toml signoff/mms_top.limits.toml) \
	  signoff/pending designs/$(TOP_CONFIG).json $(TOP_RTL) -- "$(SIGNOFF_VERSION)"

$(EARLY_OUT)/$(PORT_CONFIG).pass: $(EARLY_OUT)/$(PORT_CONFIG).sha
	@rm -f $@
	$(SIGNOFF_RUN) signoff/$(PORT_CONFIG).toml --early $(PORT_PLACED_DEF) --out $(EARLY_OUT)/$(PORT_CONFIG)
	@touch $@

$(EARLY_OUT)/$(TOP_CONFIG).pass: $(EARLY_OUT)/$(TOP_CONFIG).sha
	@rm -f $@
	$(SIGNOFF_RUN) signoff/$(TOP_CONFIG).toml --early $(TOP_SYNTH)/mms_top.v --out $(EARLY_OUT)/$(TOP_CONFIG)
	@touch $@

# EQUIVALENCE
# The placed partition, scan chains included, against its RTL.
PORT_EQUIV := $(BUILD)/mms_port/equiv

equiv: $(PORT_EQUIV)/pass

$(PORT_EQUIV)/inputs.sha: mms_port-def FORCE
	@$(STAMP) $@ $(PORT_PLACED_DEF) $(PORT_RTL) $(EQUIV) scripts/def_netlist.tcl -- CDC_DEPTH=$(CDC_DEPTH) "$(EQUIV_VERSION)"

$(PORT_EQUIV)/pass: $(PORT_EQUIV)/inputs.sha $(PORT_SYNTH)/mms_port.v
	@rm -f $@
	$(EQUIV) mms_port $(PORT_PLACED_DEF) $(PORT_SYNTH)/stages $(PORT_EQUIV) CDC_DEPTH=$(CDC_DEPTH) -- $(PORT_RTL)
	@touch $@

# ECO
# Release 1.1 drops seven flops of u_rx_parse that repeat other registers or a constant. rtl/ stays
# as released, so the change is a patch, applied to a copy of rtl/ that the 1.1 configurations read.
ECO_DIR   := $(BUILD_ROOT)/eco
ECO_PATCH := eco/mms_rx_parse.patch

.PHONY: eco-rtl eco-synth eco-bench

$(ECO_DIR)/rtl.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(wildcard rtl/*)

$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.sha
	@rm -rf $(ECO_DIR)/rtl $@
	cp -r rtl $(ECO_DIR)/rtl
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_DIR) -i $(abspath $(ECO_PATCH)) \
	  || { echo "$(ECO_PATCH) does not apply to rtl/"; rm -rf $(ECO_DIR)/rtl; exit 1; }
	@touch $@

eco-rtl: $(ECO_DIR)/rtl.done

# The partition's reference for the layout ECO, synthesized as synth-port does from the patched copy
ECO_PORT_RTL        := $(shell scripts/design_files.py designs/mms_port_eco.json files)
ECO_PORT_SYNTH      := $(ECO_DIR)/mms_port/synth
ECO_PORT_SYNTH_ARGS := $(filter-out out=% record=%,$(PORT_SYNTH_ARGS)) out=$(ECO_PORT_SYNTH) record=$(ECO_DIR)/cell_counts.txt

$(ECO_PORT_SYNTH)/inputs.sha: $(ECO_DIR)/rtl.done FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPT) constraints/mms_port_func.sdc $(ECO_PORT_RTL) -- $(ECO_PORT_SYNTH_ARGS) "$(SYNTH_VERSION)"

$(ECO_PORT_SYNTH)/mms_port.v: $(ECO_PORT_SYNTH)/inputs.sha
	@rm -f $@
	$(SYNTH) $(ECO_PORT_SYNTH_ARGS) $(ECO_PORT_RTL) > $(ECO_PORT_SYNTH)/synth.log 2>&1 || { tail -40 $(ECO_PORT_SYNTH)/synth.log; exit 1; }
	@tail -1 $(ECO_DIR)/cell_counts.txt

eco-synth: $(ECO_PORT_SYNTH)/mms_port.v

# The 1.1 configurations include the released limits, so their stamps name those files
ECO_TOP_RTL      := $(shell scripts/design_files.py designs/mms_top_eco.json files)
ECO_BENCH_INPUTS  = signoff/$(1)_eco.toml signoff/$(1).limits.toml signoff/pending designs/$(1)_eco.json $(ECO_TOP_RTL) $(BENCH_FILES)

$(BENCH_OUT)/mms_port_eco.sha $(BENCH_OUT)/mms_top_eco.sha: $(BENCH_OUT)/%_eco.sha: $(ECO_DIR)/rtl.done FORCE
	@$(STAMP) $@ $(call ECO_BENCH_INPUTS,$*) -- "$(SIGNOFF_VERSION)"

eco-bench: $(BENCH_OUT)/mms_top_eco.pass $(BENCH_OUT)/mms_port_eco.pass

# The ECO'd partition, scan chains included, against the patched copy. Sign-off's equivalence
# check leaves 64 registers of the CRC units undecided on 1.1 (runs/r37_eco_registers.rst), so
# this one stands in for it.
ECO_EQUIV    := $(ECO_DIR)/mms_port/equiv
ECO_PORT_DEF := $(ECO_DIR)/mms_port/results/asap7/mms_port/base/6_final.def

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV)/pass

$(ECO_EQUIV)/inputs.sha: mms_port-eco $(ECO_DIR)/rtl.done FORCE
	@$(STAMP) $@ $(ECO_PORT_DEF) $(ECO_PORT_RTL) $(EQUIV) scripts/def_netlist.tcl -- CDC_DEPTH=$(CDC_DEPTH) "$(EQUIV_VERSION)"

$(ECO_EQUIV)/pass: $(ECO_EQUIV)/inputs.sha $(ECO_PORT_SYNTH)/mms_port.v
	@rm -f $@
	$(EQUIV) mms_port $(ECO_PORT_DEF) $(ECO_PORT_SYNTH)/stages $(ECO_EQUIV) CDC_DEPTH=$(CDC_DEPTH) -- $(ECO_PORT_RTL)
	@touch $@

# OWN SIMULATIONS
# No control output unknown after reset, at both levels, and a shift through every chain of both
# routed levels, the top with the partition's netlist under each of its four instances. Release 2.0
# runs the reset simulation on the routed netlists too, 1.0 and 1.1 on their RTL.
.PHONY: reset-sim reset-sim-test scan-sim scan-sim-test bench-netlist bench-netlist-test

PORT_ROUTED_V := $(call LAYOUT_RESULTS,mms_port)/6_final.v
TOP_ROUTED_V  := $(call LAYOUT_RESULTS,mms_top)/6_final.v

ifeq ($(RELEASE),2.0)
reset-sim: $(call LAYOUT,mms_port) $(call LAYOUT,mms_top)
	@status=0; \
	tools/reset_sim.sh mms_port $(LAYOUT_HOME)/reset_sim/mms_port --netlist $(PORT_ROUTED_V) || status=1; \
	tools/reset_sim.sh mms_top $(LAYOUT_HOME)/reset_sim/mms_top --netlist $(TOP_ROUTED_V) $(PORT_ROUTED_V) || status=1; \
	exit $$status
else
# Release 1.1 runs the patched copy of the RTL.
RESET_RTL_1.0 := rtl
RESET_RTL_1.1 := $(ECO_DIR)/rtl

reset-sim: $(if $(filter 1.1,$(RELEASE)),eco-rtl)
	@status=0; for top in mms_port mms_top; do \
	  tools/reset_sim.sh $$top $(LAYOUT_HOME)/reset_sim/$$top $(RESET_RTL_$(RELEASE)) || status=1; \
	done; exit $$status
endif

# The reset simulation on routed netlists with a reset pin cut, each of which must fail
reset-sim-test: $(call LAYOUT,mms_port) $(call LAYOUT,mms_top)
	python3 tests/reset_sim/run.py --build $(LAYOUT_HOME) --out $(LAYOUT_HOME)/reset_sim/tests

scan-sim: $(call LAYOUT,mms_port) $(call LAYOUT,mms_top)
	tools/scan_sim.sh $(PORT_ROUTED_V) $(LAYOUT_HOME)/mms_port/scan_chains.txt $(LAYOUT_HOME)/scan_sim/mms_port
	tools/scan_sim.sh $(TOP_ROUTED_V) $(LAYOUT_HOME)/mms_top/scan_chains.txt $(LAYOUT_HOME)/scan_sim/mms_top \
	  $(PORT_ROUTED_V) $(LAYOUT_HOME)/mms_port/scan_chains.txt

# The scan shift simulation on edited netlists, each of which must fail on its own chains.
scan-sim-test: $(call LAYOUT,mms_port) $(call LAYOUT,mms_top)
	python3 tests/scan_sim/run.py --build $(LAYOUT_HOME) --out $(LAYOUT_HOME)/scan_sim/tests

# BENCH ON THE PARTITION NETLIST
# One test of the top's bench (BENCH_TEST, by default the resets of each domain alone) with the
# routed partition netlist under the four instances of the top's RTL. The test must fail on copies
# of the netlist with a reset pin cut.
BENCH_TEST        ?= resets
BENCH_NETLIST_RTL := $(if $(filter 1.1,$(RELEASE)),$(ECO_TOP_RTL),$(TOP_RTL)) $(BENCH_FILES)
BENCH_NETLIST_OUT := $(LAYOUT_HOME)/bench_netlist

bench-netlist: $(if $(filter 1.1,$(RELEASE)),eco-rtl) $(call LAYOUT,mms_port)
	tools/bench_netlist.sh $(BENCH_TEST) $(BENCH_NETLIST_OUT)/$(BENCH_TEST) $(PORT_ROUTED_V) -- $(BENCH_NETLIST_RTL)

bench-netlist-test: $(if $(filter 1.1,$(RELEASE)),eco-rtl) $(call LAYOUT,mms_port)
	python3 tests/bench_netlist/run.py --test $(BENCH_TEST) --partition $(PORT_ROUTED_V) \
	  --out $(BENCH_NETLIST_OUT)/tests $(BENCH_NETLIST_RTL)

# RECEIVE FIFO PROOF
# The mutant that inverts bit 0 of the receive FIFO's synchronized read code cannot reach the pins
# under the clock and reset rules. Each broken rule must give a counterexample.
.PHONY: rx-fifo-proof
rx-fifo-proof:
	tests/rx_fifo_proof/run.sh $(BUILD)/rx_fifo_proof

# RECEIVE ALIGNER PROOF
# The mutant that inverts the check-entry test of the receive aligner's squash changes no pin. A
# mutant that keeps the squash through an SMD-S must give a counterexample.
.PHONY: rx-align-proof
rx-align-proof:
	tests/rx_align_proof/run.sh $(BUILD)/rx_align_proof

# OWN CHECKS ON BAD INPUTS
# The judges of the layout figures, flat timing, model timing, skew schedule, gated branches and loop
# paths, each on inputs that must fail.
# They need no tools, so CI runs them.
.PHONY: checks-test
checks-test:
	python3 tests/figures/run_tests.py
	bash tests/flat_timing/run.sh
	bash tests/model_timing/run.sh
	bash tests/skew_schedule/run.sh
	bash tests/gate_branches/run.sh
	bash tests/loop_paths/run.sh

# PICTURES FOR THE DOCUMENTS
# doc/images holds the routed pictures of both levels at 64 colours (ImageMagick), small enough for
# the README. The placed pictures come from mms_<level>-picture the same way.
.PHONY: doc-images
# The pictures of 2.0 are kept beside those of the earlier releases, with the release in their name.
IMAGE_SUFFIX := $(if $(filter 2.0,$(RELEASE)),_2.0)

doc-images: mms_port-routed-picture mms_top-routed-picture
	for level in mms_port mms_top; do \
	  convert $(BUILD)/$$level/$${level}_routed.png -colors 64 PNG8:doc/images/$${level}_routed$(IMAGE_SUFFIX).png || exit 1; \
	done

# PROTOCOL MODELS
model:
	scripts/run_models.sh $(BUILD)/model model/*.m

# SIGN-OFF
# Every check at both levels, the partition first since the top takes its views. make signoff judges
# release 2.0 from its own synthesis. The [frozen] tables of its configurations read the outline and
# pins of the 1.1 partition and of the 1.0 top that 1.1 kept, from tests/fixtures/frozen.
.PHONY: signoff-release
SIGNOFF_STEPS_2.0   := all mms_port-gds mms_port-views mms_top-gds mms_top-views
SIGNOFF_STEPS_1.1   := all mms_port-gds mms_top-gds eco-synth mms_port-eco-gds mms_port-eco-views mms_top-eco-gds \
  mms_top-eco-views
SIGNOFF_STEPS_1.0   := all mms_port-gds mms_port-views mms_top-gds
SIGNOFF_CONFIGS_2.0 := mms_port_lp mms_top_lp
SIGNOFF_CONFIGS_1.1 := mms_port_eco mms_top_eco
SIGNOFF_CONFIGS_1.0 := mms_port mms_top

signoff:
	$(MAKE) RELEASE=2.0 signoff-release

signoff-release: $(SIGNOFF_STEPS_$(RELEASE))
	for config in $(SIGNOFF_CONFIGS_$(RELEASE)); do \
	  $(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/$$config.toml || exit 1; \
	done
	$(MAKE) own-checks

# The project's own layout checks on both routed levels. Each goes on after a failure, so that
# every figure is measured, and the target fails if any of them failed.
.PHONY: own-checks
own-checks: $(call LAYOUT,mms_port) $(call LAYOUT,mms_top)
	@status=0; \
	for target in mms_port-figures mms_top-figures mms_port-schedule mms_top-schedule mms_top-legal legal-test views-test \
	    flat-timing model-timing loop-paths scan-sim scan-sim-test reset-sim rx-fifo-proof rx-align-proof \
	    $(if $(filter 1.1,$(RELEASE)),eco-equiv) \
	    $(if $(filter 2.0,$(RELEASE)),mms_port-gates mms_top-gates equiv reset-sim-test bench-netlist bench-netlist-test); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

clean-signoff:
	rm -rf $(BENCH_OUT) $(EARLY_OUT)
