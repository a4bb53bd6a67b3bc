include = "signoff/mms_port.limits.toml"
design = "designs/mms_port_eco.json"

# The layout under judgement; -D def=FILE judges another, such as a trial placement
[vars]
def = "build/eco/mms_port/results/asap7/mms_port/base/6_final.def"

[files]
synth = "build/eco/mms_port/synth/mms_port.v"
def = "$def"
gds = "build/eco/mms_port/results/asap7/mms_port/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mms_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mms_port_shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in doc/constraints.rst. Scan ports idle in func, and shift
# takes 30% of the scan period at every port.
[[timing.port]]
name = ["pcs_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.616]

[[timing.port]]
name = ["pcs_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["tx_exp_*", "tx_pre_*", "hold_req"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["rx_exp_*", "rx_frag_*", "stat_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
# The bench runs the partition in place inside the top, whose SRAMs take the kit's models
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in every domain that they reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer output inactive in shift, so the raw resets reach no other logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray_q*", "u_rx_fifo.rd_gray_q*", "u_tx_fifo.wr_gray_q*", "u_tx_fifo.rd_gray_q*", "tx_abort_toggle*"]
reason = "Gray-coded FIFO pointers and the transmit abort toggle, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_row*.data_q*", "u_tx_fifo.g_row*.data_q*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ECO
# Release 1.1 is the routed 1.0 partition with the seven registers without function taken out
# (flow/scripts/eco_registers.tcl). Everything else of the 1.0 layout stays. The inverter and the
# tie cell that fed only those registers go with them. Logic is not kept: the loads of each
# register take the twin's value through a new cell, which equiv and rtl prove.
[frozen]
start = "build/mms_port/results/asap7/mms_port/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_rx_parse.in_near_end_q[0]$_DFF_P_", "u_rx_parse.in_near_end_q[1]$_DFF_P_", "u_rx_parse.in_near_end_q[2]$_DFF_P_", "u_rx_parse.in_near_end_q[3]$_DFF_P_", "u_rx_parse.in_near_end_q[4]$_DFF_P_", "u_rx_parse.dec_term_end_q[4]$_DFF_P_", "u_rx_parse.in_near_at_q[0]$_DFF_P_", "rebuffer3459", "_63088_"]
reason = "the seven registers of u_rx_parse without function leave the layout, with the inverter (rebuffer3459) and the tie cell (_63088_) that fed only them"

# Seven registers, one inverter and one tie cell out; four buffers, two inverters and one tie
# cell in, in the freed sites. The 30 nets whose pins change are routed again, and the router may
# move a few wires of their neighbours (two in run r37).
[[goal]]
figure = "cells_removed"
min = 9
max = 9

[[goal]]
figure = "cells_added"
min = 7
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35

