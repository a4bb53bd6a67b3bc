# CLOCKS
# In scan shift every clock port carries the 100 MHz scan clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
create_clock -name tx_clk -period 10000 [get_ports tx_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds test_mode at 1: clock gates are open and the reset synchronizer outputs are held inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en at 1: scan flops take their scan input.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK
set outside [at_mean_arrival core_clk]

## Scan chains 2 and 3
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[2] scan_out[3]}]

## Streams, configuration and counter events, idle in this mode
set core_inputs [get_ports -filter "direction == input" {tx_exp_* tx_pre_* hold_req rx_exp_ready cfg_*}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {tx_exp_ready tx_pre_ready rx_exp_* rx_frag_* stat_*}]
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

## Resets into core synchronizers
# The resets stay asynchronous in shift: assertion is bounded to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n tx_rst_n}] -to [get_cells {u_core_rst.meta_q* u_core_rst.sync_q* u_rx_rst_core.meta_q* u_rx_rst_core.sync_q* u_tx_rst_core.meta_q* u_tx_rst_core.sync_q*}]
# No hold requirement on an asynchronous reset, since the synchronizer removes the metastable release.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n}] -to [get_cells {u_core_rst.meta_q* u_core_rst.sync_q* u_rx_rst_core.meta_q* u_rx_rst_core.sync_q* u_tx_rst_core.meta_q* u_tx_rst_core.sync_q*}]

## Receive FIFO, rx_clk to core_clk
# The synchronizer stages are off the chains, so the pointer crossing carries no scan data in shift: bounded by the scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_rx_fifo.wr_gray_q*] -to [get_cells u_rx_fifo.u_sync_wr_ptr.meta_q*]
# What the first synchronizer stage takes during shift is never used, so it has no hold requirement.
set_false_path -hold -from [get_cells u_rx_fifo.wr_gray_q*] -to [get_cells u_rx_fifo.u_sync_wr_ptr.meta_q*]

## Transmit FIFO, tx_clk to core_clk
# The synchronizer stages are off the chains, so the pointer crossing carries no scan data in shift: bounded by the scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_tx_fifo.rd_gray_q*] -to [get_cells u_tx_fifo.u_sync_rd_ptr.meta_q*]
# What the first synchronizer stage takes during shift is never used, so it has no hold requirement.
set_false_path -hold -from [get_cells u_tx_fifo.rd_gray_q*] -to [get_cells u_tx_fifo.u_sync_rd_ptr.meta_q*]

## Receive FIFO words, rx_clk to core_clk
# Every scan flop takes its scan input in shift, so no core register captures a FIFO word: bounded by the scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_rx_fifo.g_row*.data_q*] -to [get_clocks core_clk]
# No hold requirement: a FIFO word reaches only functional inputs, which shift does not select.
set_false_path -hold -from [get_cells u_rx_fifo.g_row*.data_q*] -to [get_clocks core_clk]

## Transmit abort count, tx_clk to core_clk
# The synchronizer stages are off the chains, so the toggle crossing carries no scan data in shift: bounded by the scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_cells tx_abort_toggle*] -to [get_cells u_abort_sync.meta_q*]
# What the first synchronizer stage takes during shift is never used, so it has no hold requirement.
set_false_path -hold -from [get_cells tx_abort_toggle*] -to [get_cells u_abort_sync.meta_q*]

# RX_CLK
set outside [at_mean_arrival rx_clk]

## Scan chain 0
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

## PCS receive, idle in this mode
set pcs_inputs [get_ports {pcs_rx_data* pcs_rx_ctrl*}]
set_input_delay {*}$outside -max 3000 $pcs_inputs
set_input_delay {*}$outside -min 0 $pcs_inputs

## Resets into receive synchronizers
# The resets stay asynchronous in shift: assertion is bounded to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}] -to [get_cells {u_rx_rst.meta_q* u_rx_rst.sync_q* u_core_rst_rx.meta_q* u_core_rst_rx.sync_q*}]
# No hold requirement on an asynchronous reset, since the synchronizer removes the metastable release.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}] -to [get_cells {u_rx_rst.meta_q* u_rx_rst.sync_q* u_core_rst_rx.meta_q* u_core_rst_rx.sync_q*}]

## Receive FIFO, core_clk to rx_clk
# The synchronizer stages are off the chains, so the pointer crossing carries no scan data in shift: bounded by the scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_rx_fifo.rd_gray_q*] -to [get_cells u_rx_fifo.u_sync_rd_ptr.meta_q*]
# What the first synchronizer stage takes during shift is never used, so it has no hold requirement.
set_false_path -hold -from [get_cells u_rx_fifo.rd_gray_q*] -to [get_cells u_rx_fifo.u_sync_rd_ptr.meta_q*]

# TX_CLK
set outside [at_mean_arrival tx_clk]

## Scan chain 1
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1]}]

## PCS transmit, idle in this mode
set pcs_outputs [get_ports {pcs_tx_data* pcs_tx_ctrl*}]
set_output_delay {*}$outside -max 3000 $pcs_outputs
set_output_delay {*}$outside -min 0 $pcs_outputs

## Resets into transmit synchronizers
# The resets stay asynchronous in shift: assertion is bounded to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n tx_rst_n}] -to [get_cells {u_tx_rst.meta_q* u_tx_rst.sync_q* u_core_rst_tx.meta_q* u_core_rst_tx.sync_q*}]
# No hold requirement on an asynchronous reset, since the synchronizer removes the metastable release.
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n}] -to [get_cells {u_tx_rst.meta_q* u_tx_rst.sync_q* u_core_rst_tx.meta_q* u_core_rst_tx.sync_q*}]

## Transmit FIFO, core_clk to tx_clk
# The synchronizer stages are off the chains, so the pointer crossing carries no scan data in shift: bounded by the scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_tx_fifo.wr_gray_q*] -to [get_cells u_tx_fifo.u_sync_wr_ptr.meta_q*]
# What the first synchronizer stage takes during shift is never used, so it has no hold requirement.
set_false_path -hold -from [get_cells u_tx_fifo.wr_gray_q*] -to [get_cells u_tx_fifo.u_sync_wr_ptr.meta_q*]
# Every scan flop takes its scan input in shift, so no transmit register captures a FIFO word: bounded by the scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_tx_fifo.g_row*.data_q*] -to [get_clocks tx_clk]
# No hold requirement: a FIFO word reaches only functional inputs, which shift does not select.
set_false_path -hold -from [get_cells u_tx_fifo.g_row*.data_q*] -to [get_clocks tx_clk]
