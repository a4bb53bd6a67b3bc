include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# NETLIST
# Release 2.0 synthesizes the 1.1 RTL again, with clock gates on the banks of clock_gates.txt.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/mms_top.v

# FLOORPLAN
# The outline stays that of 1.1, which the chip already holds: the strip keeps its 1.1 height.
export TOP_STRIP_HEIGHT = 14.58

# CLOCK TREE AND REPAIR
# Layout holds the partition chains' scan inputs too (constraints/mms_top_layout_lp.sdc).
export LAYOUT_SDC = $(MMS_ROOT)/constraints/mms_top_layout_lp.sdc
