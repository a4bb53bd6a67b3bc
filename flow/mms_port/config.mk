MMS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MMS_FLOW := $(MMS_ROOT)/flow/scripts

export DESIGN_NAME     = mms_port
export DESIGN_NICKNAME = mms_port
export PLATFORM        = asap7

# LIBRARIES
# RVT first: it gives the flops, taps and ties. Timing is repaired at the slow corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# CORNERS
# Repair sees both corners, so that setup is closed at SS and hold at FF.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(MMS_ROOT)/build/mms_port/synth/mms_port.v
export SDC_FILE            = $(MMS_ROOT)/constraints/mms_port_func.sdc
export FLOW_SDC            = $(SDC_FILE)
# scan_en stays free in layout, so that hold repair also sees the stitched shift paths. Sign-off
# holds it by case analysis in each mode.
export SCAN_EN_FREE        = 1

# FLOORPLAN
# 60 um wide to fit the 64.8 um column pitch of the top. The height follows from the cell area
# with the scan twins counted, grown by the ratio of routed cells and taps to that area in run r13,
# at the routed utilization of 54%.
export PRE_FLOORPLAN_TCL   = $(MMS_FLOW)/outline_port.tcl
export OUTLINE_WIDTH       = 60
export OUTLINE_UTILIZATION = 54
export OUTLINE_GROWTH      = 1.103
export OUTLINE_MARGIN      = 1.08
export PLACED_UTILIZATION  = 48 54

# SCAN SWAP
export POST_FLOORPLAN_TCL = $(MMS_FLOW)/scan_swap.tcl
export SCAN_SWAP          = {DFFHQN SDFH} {DFFLQN SDFL}
export SCAN_EXCLUDE       = *meta_q* *sync_q* *hold_q1* *hold_q2*

# TAPS
export TAPCELL_TCL       = $(MMS_FLOW)/tapcell.tcl
export TAP_DISTANCE      = 25
export TAP_ROW_MIN_WIDTH = 14
export MACRO_HALO        = 2

# POWER
export PDN_TCL = $(MMS_FLOW)/pdn_port.tcl

# PINS
# Placed after the grid so that M5 pins keep clear of the M5 straps. Receive runs north on the
# west half and transmit south on the east half.
export POST_PDN_TCL         = $(MMS_FLOW)/pins.tcl
export PIN_LAYERS           = M3 M5
export PIN_TRACK_STEP       = 2
export PIN_CORNER_AVOIDANCE = 1.08
export PIN_STRAP_REACH      = 5
export PIN_GROUPS = \
  {south die 0.00 0.50 {pcs_rx_data* pcs_rx_ctrl* rx_rst_n rx_clk}} \
  {south die 0.50 1.00 {tx_clk tx_rst_n pcs_tx_ctrl* pcs_tx_data*}} \
  {north die 0.00 0.45 {rx_exp_* rx_frag_*}} \
  {north die 0.45 0.55 {cfg_* hold_req core_rst_n core_clk test_mode scan_* stat_*}} \
  {north die 0.55 1.00 {tx_pre_* tx_exp_*}}

# PLACEMENT
# The PCS registers are fenced to a band of 16 rows at the south edge, under their pins.
export PLACE_DENSITY        = 0.60
export PRE_GLOBAL_PLACE_TCL = $(MMS_FLOW)/regions.tcl
export PLACE_REGIONS = \
  {pcs_receive south 0.00 0.50 4.32 {u_pcs_rx.*}} \
  {pcs_transmit south 0.50 1.00 4.32 {u_pcs_tx.*}}

# SCAN STITCH
# Chain 0 takes rx_clk flops, chain 1 tx_clk flops, chains 2 and 3 share the core_clk flops.
export POST_GLOBAL_PLACE_TCL = $(MMS_FLOW)/scan_stitch.tcl
export SCAN_CHAINS           = {0 rx_clk} {1 tx_clk} {2 core_clk} {3 core_clk}
export SCAN_BAND_HEIGHT      = 5.4
export SCAN_EN_BUFFER        = BUFx4_ASAP7_75t_R
export SCAN_EN_FANOUT        = 24
export SCAN_CHAIN_FILE       = $(WORK_HOME)/scan_chains.txt

# CHECKS
export POST_DETAIL_PLACE_TCL = $(MMS_FLOW)/place_checks.tcl

# PICTURE
# Receive path, transmit path, and the PCS registers of each.
export PICTURE_GROUPS = {u_rx_* rx_*} {u_tx_*} {u_pcs_rx*} {u_pcs_tx*}

# PARTITION VIEWS
# Resets enter reset synchronizers only, so the views give them no check.
export VIEW_ASYNC_INPUTS = core_rst_n rx_rst_n tx_rst_n

# REPAIR
# Extracted slew on the long test_mode net to the clock gates came 3% over the Liberty limit,
# where the estimate had it just under, so repair keeps 10% of the limit in hand.
export SLEW_MARGIN = 10

# CLOCK TREE
# LVT buffers, with clock wires estimated on M5. The tree builder would spend skew on setup unless
# bounded: 60 ps of the 80 ps budget, the rest kept for routing. Timing is repaired after the tree
# in our own hook, which reads the constraints again so that port budgets follow the tree.
export PRE_CTS_TCL            = $(MMS_FLOW)/cts_setup.tcl
export CLOCK_WIRE_LAYER       = M5
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 60 -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
# test_mode is held at 0 by the functional constraints, which hides the slew of its nets.
export REPAIR_CONSTANT_PORTS  = test_mode:0
# Layout holds the PCS receive inputs tighter than sign-off does, for the top's sake.
export LAYOUT_SDC             = $(MMS_ROOT)/constraints/mms_port_layout.sdc
export POST_CTS_TCL           = $(MMS_FLOW)/cts_repair.tcl
# Hold is repaired at FF with 10 ps in hand, because flat timing across the hierarchy has not
# been run yet and may read the partition's hold differently from its own run.
export HOLD_SLACK_MARGIN      = 10
export HOLD_BUFFER_NAMES      = hold*
export SKEW_SCHEDULE          = $(MMS_ROOT)/constraints/skew_schedule.csv

# ROUTING
# Signals on M2 to M6, over the M1 rails and cell pins. The M6 straps are the partition's supply pins.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export POST_GLOBAL_ROUTE_TCL = $(MMS_FLOW)/grt_report.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(MMS_FLOW)/final_report.tcl
