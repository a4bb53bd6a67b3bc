include = "signoff/mms_top_lp.limits.toml"
design = "designs/mms_top_lp.json"
# The top's constraint audit (sdc, exceptions, clocks, constrained) walks every port in one session
# and ran past 60 minutes at patience 3 in run r23; 5 gives it 100.
patience = 5

# The layout under judgement; -D def=FILE judges another, such as a trial placement
[vars]
def = "build/lp/mms_top/results/asap7/mms_top/base/6_final.def"

[files]
synth = "build/lp/mms_top/synth/mms_top.v"
def = "$def"
gds = "build/lp/mms_top/results/asap7/mms_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mms_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mms_top_shift.sdc"]

# PORT BUDGETS
# The specification's budgets are in the limits. Scan ports are timed in shift only, where every
# port takes 30% of the scan period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "mms_port"
lef = "build/lp/mms_port/results/asap7/mms_port/base/mms_port.lef"
gds = "build/lp/mms_port/results/asap7/mms_port/base/6_final.gds"
lib = { slow = "build/lp/mms_port/results/asap7/mms_port/base/mms_port_slow.lib", typical = "build/lp/mms_port/results/asap7/mms_port/base/mms_port_typical.lib", fast = "build/lp/mms_port/results/asap7/mms_port/base/mms_port_fast.lib" }
report = "build/signoff/mms_port_lp/report.json"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["p*_axi_bresp[0]", "p*_axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only (Registers, Access rules), so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["p*_axi_awaddr[0]", "p*_axi_awaddr[1]", "p*_axi_araddr[0]", "p*_axi_araddr[1]", "p*_axi_wdata[16]", "p*_axi_wdata[17]", "p*_axi_wdata[18]", "p*_axi_wdata[19]", "p*_axi_wdata[20]", "p*_axi_wdata[21]", "p*_axi_wdata[22]", "p*_axi_wdata[23]", "p*_axi_wdata[24]", "p*_axi_wdata[25]", "p*_axi_wdata[26]", "p*_axi_wdata[27]", "p*_axi_wdata[28]", "p*_axi_wdata[29]", "p*_axi_wdata[30]", "p*_axi_wdata[31]", "p*_axi_wstrb[2]", "p*_axi_wstrb[3]"]
reason = "registers are 32-bit words with at most 16 writable bits: address bits 1:0, data bits 31:16 and wstrb[3:2] select nothing (Registers, Access rules)"

# POWER
# Each partition is a load at its M6 supply pins at the power of its own sign-off run under the
# sustained workload, which sign-off takes from the partition's report.

# CROSSINGS
# The port resets go straight to the partitions, whose own runs judge their synchronizers.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in every domain that they reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer output inactive in shift, so the raw resets reach no other logic"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# RELEASE 2.0
# A new base-layer revision of the 1.1 function, with clock gates that synthesis infers. Integration
# already holds the top's outline and pins from 1.1, whose layout is that of 1.0.
[frozen]
start = "tests/fixtures/frozen/mms_top_1.0.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 lays the top out again with clock gates, inside the outline and on the pins of release 1.1"
