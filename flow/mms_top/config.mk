MMS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MMS_FLOW := $(MMS_ROOT)/flow/scripts

export DESIGN_NAME     = mms_top
export DESIGN_NICKNAME = mms_top
export PLATFORM        = asap7

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# MACROS
# The partition views come from the partition's own build next to this one.
PARTITION_RESULTS        = $(WORK_HOME)/../mms_port/results/asap7/mms_port/base
export PARTITION_MASTER  = mms_port
export BANK_MASTER       = fakeram_256x128
export STORE_MASTER      = fakeram7_64x21
export ADDITIONAL_LEFS  += $(PLATFORM_DIR)/lef/$(BANK_MASTER).lef $(PLATFORM_DIR)/lef/$(STORE_MASTER).lef \
                           $(PARTITION_RESULTS)/mms_port.lef
export ADDITIONAL_GDS    = $(PARTITION_RESULTS)/6_final.gds
# The partition's Liberty is the one of the corner that the flow times.
PARTITION_VIEW_WC        = slow
PARTITION_VIEW_TC        = typical
PARTITION_VIEW_BC        = fast
export ADDITIONAL_LIBS  += $(PLATFORM_DIR)/lib/NLDM/$(BANK_MASTER).lib $(PLATFORM_DIR)/lib/NLDM/$(STORE_MASTER).lib \
                           $(PARTITION_RESULTS)/mms_port_$(PARTITION_VIEW_$(CORNER)).lib

# CORNERS
# Repair sees both corners, so that setup is closed at SS and hold at FF. Each corner takes the
# partition's view of that corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BANK_MASTER).lib \
  $(PLATFORM_DIR)/lib/NLDM/$(STORE_MASTER).lib $(PARTITION_RESULTS)/mms_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BANK_MASTER).lib \
  $(PLATFORM_DIR)/lib/NLDM/$(STORE_MASTER).lib $(PARTITION_RESULTS)/mms_port_fast.lib

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(MMS_ROOT)/build/mms_top/synth/mms_top.v
export SDC_FILE            = $(MMS_ROOT)/constraints/mms_top_func.sdc
export FLOW_SDC            = $(SDC_FILE)
# scan_en stays free in layout, so that hold repair also sees the stitched shift paths. Sign-off
# holds it by case analysis in each mode.
export SCAN_EN_FREE        = 1

# FLOORPLAN
# Four columns at the partition pitch: partition below, SRAM band above it, and the strip of
# stream registers and register files along the north edge. Partitions and macros keep to a
# 0.864 um grid (16 sites, 12 pin slots of M3 and 9 of M5) so that the tracks and the pin slots
# run on across their edges.
export PRE_FLOORPLAN_TCL     = $(MMS_FLOW)/outline_top.tcl
export OUTLINE_MARGIN        = 1.08
export TOP_COLUMNS           = 4
export TOP_COLUMN_PITCH      = 64.8
export TOP_ALIGN_GRID        = 0.864
export TOP_ROW_HEIGHT        = 0.27
export TOP_PARTITION_Y       = 5.4
export TOP_BAND_GAP          = 8.64
export TOP_BANK_INSET        = 1.08
export MACRO_Y_GRID          = 2.16
export TOP_STRIP_CELLS       = u_regs* u_rx_exp_reg* u_rx_pre_reg* u_clk_div* cfg_* divider_*
export TOP_STRIP_UTILIZATION = 50
export TOP_STRIP_MIN         = 10.8
# The rows of the top follow from the macros, not from its cells. The band holds the top's logic
# to what the band middles and the strip can take.
export PLACED_UTILIZATION    = 40 55

# SCAN SWAP
export POST_FLOORPLAN_TCL = $(MMS_FLOW)/scan_swap.tcl
export SCAN_SWAP          = {DFFHQN SDFH} {DFFLQN SDFL}
# The divider flop is clocked from the root of the tree, far ahead of every other flop, and the
# clock select bypasses it in test mode, so it stays out of the chains.
export SCAN_EXCLUDE       = *meta_q* *sync_q* *hold_q1* *hold_q2* u_clk_div.u_div_flop

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(MMS_FLOW)/macros.tcl
export MACRO_HALO          = 2
# The stock macro step keeps soft blockages of this size around the fixed macros.
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)

# TAPS
export TAPCELL_TCL       = $(MMS_FLOW)/tapcell.tcl
export TAP_DISTANCE      = 25
export TAP_ROW_MIN_WIDTH = 14

# POWER
export PDN_TCL = $(MMS_FLOW)/pdn_top.tcl

# PINS
# Per port: PCS pins and the port's own clocks and resets under its partition, the rest above
# its column. Ports wired straight to a partition pin sit over that pin.
export POST_PDN_TCL         = $(MMS_FLOW)/pins.tcl
export PIN_LAYERS           = M3 M5
export PIN_TRACK_STEP       = 2
export PIN_CORNER_AVOIDANCE = 1.08
export PIN_STRAP_REACH      = 5
export PIN_GROUPS = \
  {north die 0.48 0.52 {scan_in* test_mode core_rst_n core_clk cfg_rst_n cfg_phase scan_en scan_out*}} \
  $(foreach n,0 1 2 3, \
    {south u_port$(n) 0.00 1.00 {p$(n)_pcs_rx_* p$(n)_rx_rst_n p$(n)_rx_clk p$(n)_tx_clk p$(n)_tx_rst_n p$(n)_pcs_tx_*} align} \
    {north u_port$(n) 0.40 1.04 {p$(n)_hold_req p$(n)_tx_pre_* p$(n)_tx_exp_*} align} \
    {north u_port$(n) -0.04 0.36 {p$(n)_rx_exp_* p$(n)_rx_pre_*}} \
    {north u_port$(n) 0.36 0.54 {p$(n)_axi_*}})

# PLACEMENT
# The stream registers of each port are fenced to a band of 24 rows along the north edge of its
# column, under their pins.
export PLACE_DENSITY        = 0.60
export PRE_GLOBAL_PLACE_TCL = $(MMS_FLOW)/regions.tcl
export PLACE_REGIONS = \
  {stream0 north 0.00 0.25 6.48 {u_rx_exp_reg0.* u_rx_pre_reg0.*}} \
  {stream1 north 0.25 0.50 6.48 {u_rx_exp_reg1.* u_rx_pre_reg1.*}} \
  {stream2 north 0.50 0.75 6.48 {u_rx_exp_reg2.* u_rx_pre_reg2.*}} \
  {stream3 north 0.75 1.00 6.48 {u_rx_exp_reg3.* u_rx_pre_reg3.*}}

# SCAN STITCH
# Chains 16 and 17 take the top's core_clk flops, chain 18 those behind the cfg_clk select. Each
# partition runs its four chains between scan bits 4N to 4N+3.
export POST_GLOBAL_PLACE_TCL = $(MMS_FLOW)/scan_ports.tcl
export SCAN_IN_BUFFER        = BUFx4f_ASAP7_75t_R
export SCAN_CHAINS           = {16 core_clk} {17 core_clk} {18 *u_clk_div*}
export SCAN_PARTITION_CHAINS = 4
export SCAN_BAND_HEIGHT      = 5.4
export SCAN_EN_BUFFER        = BUFx4_ASAP7_75t_R
export SCAN_EN_FANOUT        = 24
export SCAN_CHAIN_FILE       = $(WORK_HOME)/scan_chains.txt

# CHECKS
export POST_DETAIL_PLACE_TCL = $(MMS_FLOW)/place_checks.tcl

# PICTURE
# Reassembly, register files, stream registers.
export PICTURE_GROUPS = {u_reasm*} {u_regs*} {u_rx_exp_reg* u_rx_pre_reg*}

# REPAIR
export SLEW_MARGIN = 10

# CLOCK TREE
# As in the partition: LVT buffers, clock wires estimated on M5, repair in our own hook after the
# tree. The tree builder takes the partitions' core_clk pins early by the clock tree delay that
# their views give. The SRAM clock pins are scheduled sinks: they leave the net before the tree and
# go on earlier taps after it (constraints/skew_schedule.csv). The top's tree has no BUFx4: in
# run r30 the builder put BUFx4 on two upper levels of the core_clk trunk, 52 to 56 ps each, and
# the top's registers came 100 ps later than in run r29.
export PRE_CTS_TCL            = $(MMS_FLOW)/cts_setup.tcl
export CLOCK_WIRE_LAYER       = M5
export SKEW_SCHEDULE          = $(MMS_ROOT)/constraints/skew_schedule.csv
# The SRAM taps may slow the tree's own branches on their nets by this much at most (run r31: nine
# taps on one trunk net made the east branch 35 to 45 ps late). Each chain's entry buffer stands at
# the tap net's pin nearest the SRAM.
export SKEW_SCHEDULE_TAP_LOAD_PS = 3
export CTS_ARGS               = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 60 -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
# PARTITION_CLOCK_DELAY can feed each partition's core_clk pin through buffers of its own after the
# tree. In run r28 the partitions' registers came up to 31 ps ahead of the top's and one BUFx4 went
# in. Once the SRAM taps stopped loading the trunk (run r32), the top's registers came 304.6 to
# 377.3 ps at SS and the partitions' 326.6 to 410.6 ps behind that BUFx4 (spread 106 ps), so the pins
# now take the tree's leaves directly.
export PARTITION_CLOCK_DELAY  =
# test_mode is held at 0 by the functional constraints, which hides the slew of its nets.
export REPAIR_CONSTANT_PORTS  = test_mode:0
# Layout also repairs hold from the scan inputs, which functional mode holds still.
export LAYOUT_SDC             = $(MMS_ROOT)/constraints/mms_top_layout.sdc
export POST_CTS_TCL           = $(MMS_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10
export HOLD_BUFFER_NAMES      = hold*

# ROUTING
# Signals on M2 to M7. The M7 straps cross the partitions and feed their M6 supply pins.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_ROUTE_TCL = $(MMS_FLOW)/grt_report.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(MMS_FLOW)/final_report.tcl
