include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# NETLIST
# Release 2.0 synthesizes the 1.1 RTL again, with clock gates on the banks of clock_gates.txt.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/mms_port.v

# FLOORPLAN
# The outline stays that of 1.1, which the top and the chip already hold.
export OUTLINE_DIE_HEIGHT = 231.66
