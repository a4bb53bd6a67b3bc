# CLOCKS
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
create_clock -name tx_clk -period 1280 [get_ports tx_clk]

set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds test_mode at 0: clock gates follow their enables and the reset synchronizers drive.
set_case_analysis 0 [get_ports test_mode]
# Layout leaves scan_en free (SCAN_EN_FREE), so that hold repair also sees the stitched shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode holds scan_en at 0: scan flops capture functional data.
  set_case_analysis 0 [get_ports scan_en]
}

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

## Transmit streams and hold request, registered first inside the partition
set stream_inputs [get_ports -filter "direction == input" {tx_exp_* tx_pre_* hold_req}]
set_input_delay {*}$outside -max 440 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set stream_ready [get_ports {tx_exp_ready tx_pre_ready}]
set_output_delay {*}$outside -max 480 $stream_ready
set_output_delay {*}$outside -min 0 $stream_ready

## Receive streams, configuration and counter events, to and from top registers
set top_inputs [get_ports {rx_exp_ready cfg_* scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -max 300 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set top_outputs [get_ports -filter "direction == output" {rx_exp_* rx_frag_* stat_* scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -max 300 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

## Resets into core synchronizers
# The resets are asynchronous inputs: assertion is bounded to one core period and release is retimed by the synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n tx_rst_n}] -to [get_cells {u_core_rst.meta_q* u_core_rst.sync_q* u_rx_rst_core.meta_q* u_rx_rst_core.sync_q* u_tx_rst_core.meta_q* u_tx_rst_core.sync_q*}]
# No hold requirement on an asynchronous reset, since the synchronizer removes the metastable release.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n}] -to [get_cells {u_core_rst.meta_q* u_core_rst.sync_q* u_rx_rst_core.meta_q* u_rx_rst_core.sync_q* u_tx_rst_core.meta_q* u_tx_rst_core.sync_q*}]

## Receive FIFO, rx_clk to core_clk
# The Gray write pointer changes one bit a write, so its bits must reach the first synchronizer stage within one core period.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_rx_fifo.wr_gray_q*] -to [get_cells u_rx_fifo.u_sync_wr_ptr.meta_q*]
# No hold requirement into a synchronizer: a late change is sampled on the next core edge.
set_false_path -hold -from [get_cells u_rx_fifo.wr_gray_q*] -to [get_cells u_rx_fifo.u_sync_wr_ptr.meta_q*]
# A FIFO word is written at least two core edges before the synchronized pointer shows it, so one core period bounds its read.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_rx_fifo.g_row*.data_q*] -to [get_clocks core_clk]
# A FIFO word holds still while it is read, so there is no hold requirement on it.
set_false_path -hold -from [get_cells u_rx_fifo.g_row*.data_q*] -to [get_clocks core_clk]

## Transmit FIFO, tx_clk to core_clk
# The Gray read pointer changes one bit a read, so its bits must reach the first synchronizer stage within one core period.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_tx_fifo.rd_gray_q*] -to [get_cells u_tx_fifo.u_sync_rd_ptr.meta_q*]
# No hold requirement into a synchronizer: a late change is sampled on the next core edge.
set_false_path -hold -from [get_cells u_tx_fifo.rd_gray_q*] -to [get_cells u_tx_fifo.u_sync_rd_ptr.meta_q*]

## Transmit abort count, tx_clk to core_clk
# The abort toggle changes at most once a frame, so one core period bounds its way to the first synchronizer stage.
set_max_delay 800 -ignore_clock_latency -from [get_cells tx_abort_toggle*] -to [get_cells u_abort_sync.meta_q*]
# No hold requirement into a synchronizer: a late change is sampled on the next core edge.
set_false_path -hold -from [get_cells tx_abort_toggle*] -to [get_cells u_abort_sync.meta_q*]

# RX_CLK
set outside [at_mean_arrival rx_clk]

## PCS receive
set pcs_inputs [get_ports {pcs_rx_data* pcs_rx_ctrl*}]
set_input_delay {*}$outside -max 616 $pcs_inputs
set_input_delay {*}$outside -min 0 $pcs_inputs

## Scan chain 0, idle in this mode
set_input_delay {*}$outside -max 300 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

## Resets into receive synchronizers
# The resets are asynchronous inputs: assertion is bounded to one receive period and release is retimed by the synchronizer.
set_max_delay 1280 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}] -to [get_cells {u_rx_rst.meta_q* u_rx_rst.sync_q* u_core_rst_rx.meta_q* u_core_rst_rx.sync_q*}]
# No hold requirement on an asynchronous reset, since the synchronizer removes the metastable release.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}] -to [get_cells {u_rx_rst.meta_q* u_rx_rst.sync_q* u_core_rst_rx.meta_q* u_core_rst_rx.sync_q*}]

## Receive FIFO, core_clk to rx_clk
# The Gray read pointer changes one bit a read, so its bits must reach the first synchronizer stage within one core period, the shorter of the two.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_rx_fifo.rd_gray_q*] -to [get_cells u_rx_fifo.u_sync_rd_ptr.meta_q*]
# No hold requirement into a synchronizer: a late change is sampled on the next receive edge.
set_false_path -hold -from [get_cells u_rx_fifo.rd_gray_q*] -to [get_cells u_rx_fifo.u_sync_rd_ptr.meta_q*]

# TX_CLK
set outside [at_mean_arrival tx_clk]

## PCS transmit
set pcs_outputs [get_ports {pcs_tx_data* pcs_tx_ctrl*}]
set_output_delay {*}$outside -max 680 $pcs_outputs
set_output_delay {*}$outside -min 0 $pcs_outputs

## Scan chain 1, idle in this mode
set_input_delay {*}$outside -max 300 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1]}]

## Resets into transmit synchronizers
# The resets are asynchronous inputs: assertion is bounded to one transmit period and release is retimed by the synchronizer.
set_max_delay 1280 -ignore_clock_latency -from [get_ports {core_rst_n tx_rst_n}] -to [get_cells {u_tx_rst.meta_q* u_tx_rst.sync_q* u_core_rst_tx.meta_q* u_core_rst_tx.sync_q*}]
# No hold requirement on an asynchronous reset, since the synchronizer removes the metastable release.
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n}] -to [get_cells {u_tx_rst.meta_q* u_tx_rst.sync_q* u_core_rst_tx.meta_q* u_core_rst_tx.sync_q*}]

## Transmit FIFO, core_clk to tx_clk
# The Gray write pointer changes one bit a write, so its bits must reach the first synchronizer stage within one core period, the shorter of the two.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_tx_fifo.wr_gray_q*] -to [get_cells u_tx_fifo.u_sync_wr_ptr.meta_q*]
# No hold requirement into a synchronizer: a late change is sampled on the next transmit edge.
set_false_path -hold -from [get_cells u_tx_fifo.wr_gray_q*] -to [get_cells u_tx_fifo.u_sync_wr_ptr.meta_q*]
# A FIFO word is written at least two transmit edges before the synchronized pointer shows it, so one core period bounds its read.
set_max_delay 800 -ignore_clock_latency -from [get_cells u_tx_fifo.g_row*.data_q*] -to [get_clocks tx_clk]
# A FIFO word holds still while it is read, so there is no hold requirement on it.
set_false_path -hold -from [get_cells u_tx_fifo.g_row*.data_q*] -to [get_clocks tx_clk]
