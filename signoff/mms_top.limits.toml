kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_64x21 = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["p*_rx_clk", "p*_tx_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["p*_pcs_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.576]

[[timing.port]]
name = ["p*_pcs_tx_*"]
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["p*_rx_exp_*", "p*_rx_pre_*", "p*_tx_exp_*", "p*_tx_pre_*", "p*_hold_req", "cfg_phase"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["p*_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.88]
output_ns = [0.0, 0.88]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_line_gbps"
min = 100.0

[[goal]]
figure = "die_area_um2"
max = 90250.0
