# SCAN INPUTS
# Functional mode holds the scan inputs at 0. Layout gives them the minimum delay of shift, so that
# hold repair covers the first flop of each chain. In 2.0 the partition chains are held too:
# the partition's transmit tree is about 65 ps longer than in 1.1, and flat timing at FF found
# scan_in[5] and scan_in[9] 13.1 and 11.5 ps short of hold into their first flops.
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_in[18]}]
foreach port {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival p${port}_rx_clk] -min 0 [get_ports "scan_in\[[expr {4 * $port}]\]"]
  set_input_delay {*}[at_mean_arrival p${port}_tx_clk] -min 0 [get_ports "scan_in\[[expr {4 * $port + 1}]\]"]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 \
    [get_ports "scan_in\[[expr {4 * $port + 2}]\] scan_in\[[expr {4 * $port + 3}]\]"]
}
