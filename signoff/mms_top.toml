include = "signoff/mms_top.limits.toml"
design = "designs/mms_top.json"

# The layout under judgement; -D def=FILE judges another, such as a trial placement
[vars]
def = "build/mms_top/results/asap7/mms_top/base/6_final.def"

[files]
synth = "build/mms_top/synth/mms_top.v"
def = "$def"
gds = "build/mms_top/results/asap7/mms_top/base/6_final.gds"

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
lef = "build/mms_port/results/asap7/mms_port/base/mms_port.lef"
gds = "build/mms_port/results/asap7/mms_port/base/6_final.gds"
lib = { slow = "build/mms_port/results/asap7/mms_port/base/mms_port_slow.lib", typical = "build/mms_port/results/asap7/mms_port/base/mms_port_typical.lib", fast = "build/mms_port/results/asap7/mms_port/base/mms_port_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "p*_rx_rst_n", "p*_tx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in every domain that they reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "p*_rx_rst_n", "p*_tx_rst_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer output inactive in shift, so the raw resets reach no other logic"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
