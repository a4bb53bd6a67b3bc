# SYNTHESIS
SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH         = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version)

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl, so flow scripts run unchanged on either.
PNR_EXE      ?= laypnr
OPENROAD_EXE := $(shell command -v $(PNR_EXE))
PNR           = $(PNR_EXE) -no_init -exit -threads 4
export OPENROAD_EXE

# SIMULATION
SIM_EXE      ?= poppy
SIM           = $(SIM_EXE) sim

# EQUIVALENCE
EQUIV_EXE    ?= eqcheck
EQUIV         = tools/equiv.sh
EQUIV_VERSION = $(shell $(EQUIV_EXE) --version)
