# SCAN INPUTS
# Functional mode holds the scan inputs at 0, so layout would never repair hold from them, and each
# one drives the first flop of its chain with no cell between. Layout gives them the minimum delay
# that shift gives, so that hold repair covers those first flops.
unset_case_analysis [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_in[18]}]
