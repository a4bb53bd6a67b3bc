include = "signoff/mms_port_lp.limits.toml"
design = "designs/mms_port_lp.json"

# The layout under judgement; -D def=FILE judges another, such as a trial placement
[vars]
def = "build/lp/mms_port/results/asap7/mms_port/base/6_final.def"

[files]
synth = "build/lp/mms_port/synth/mms_port.v"
def = "$def"
gds = "build/lp/mms_port/results/asap7/mms_port/base/6_final.gds"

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

# RELEASE 2.0
# A new base-layer revision of the 1.1 function, with clock gates that synthesis infers. Integration
# already holds 1.1's outline and pins, so they are kept against its routed DEF.
[frozen]
start = "tests/fixtures/frozen/mms_port_1.1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 lays the partition out again with clock gates, inside the outline and on the pins of release 1.1"
