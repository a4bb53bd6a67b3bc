include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# NETLIST
# Release 2.0 synthesizes the 1.1 RTL again, with clock gates on the banks of clock_gates.txt.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/mms_port.v

# FLOORPLAN
# The outline stays that of 1.1, which the top and the chip already hold.
export OUTLINE_DIE_HEIGHT = 231.66

# CLOCK TREE
# The root cell of CTS_ARGS would also drive each net behind a clock gate, where a BUFx16f fed eight
# flops under 174 of the 202 inferred gates (run r41), so the tree builder picks every cell itself.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 60 -sink_clustering_enable -repair_clock_nets
