# CLOCKS
# In scan shift every clock port carries the 100 MHz scan clock.
create_clock -name core_clk -period 10000 [get_ports core_clk]
# In shift the divider is bypassed and cfg_clk follows core_clk through the clock select cell.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 [get_pins u_clk_div.u_clk_mux/Y]
foreach port {0 1 2 3} {
  create_clock -name p${port}_rx_clk -period 10000 [get_ports p${port}_rx_clk]
  create_clock -name p${port}_tx_clk -period 10000 [get_ports p${port}_tx_clk]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds test_mode at 1: the clock select passes core_clk, clock gates are open and the reset synchronizer outputs are held inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en at 1: scan flops take their scan input.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their cells take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK
set outside [at_mean_arrival core_clk]

## Scan chains on core_clk
set scan_inputs [get_ports {scan_in[2] scan_in[3] scan_in[6] scan_in[7] scan_in[10] scan_in[11] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[2] scan_out[3] scan_out[6] scan_out[7] scan_out[10] scan_out[11] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

## Streams, hold requests and the configuration phase, idle in this mode
set stream_inputs [get_ports -filter "direction == input" {p*_rx_exp_* p*_rx_pre_* p*_tx_exp_* p*_tx_pre_* p*_hold_req}]
set_input_delay {*}$outside -max 3000 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set stream_outputs [get_ports -filter "direction == output" {p*_rx_exp_* p*_rx_pre_* p*_tx_exp_* p*_tx_pre_* cfg_phase}]
set_output_delay {*}$outside -max 3000 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

## Resets into core synchronizers
# The resets stay asynchronous in shift: assertion is bounded to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to [get_cells {u_core_rst_sync.meta_q* u_core_rst_sync.sync_q* u_cfg_rst_core_sync.meta_q* u_cfg_rst_core_sync.sync_q*}]
# No hold requirement on an asynchronous reset, since the synchronizer removes the metastable release.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] -to [get_cells {u_core_rst_sync.meta_q* u_core_rst_sync.sync_q* u_cfg_rst_core_sync.meta_q* u_cfg_rst_core_sync.sync_q*}]

# CFG_CLK
set outside [at_mean_arrival cfg_clk]

## Scan chain 18
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[18]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[18]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[18]}]

## AXI4-Lite, idle in this mode
set axi_inputs [get_ports -filter "direction == input" p*_axi_*]
set_input_delay {*}$outside -max 3000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" p*_axi_*]
set_output_delay {*}$outside -max 3000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

## Reset into the cfg_clk synchronizer
# The reset stays asynchronous in shift: assertion is bounded to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_rst_sync.meta_q* u_cfg_rst_sync.sync_q*}]
# No hold requirement on an asynchronous reset, since the synchronizer removes the metastable release.
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_rst_sync.meta_q* u_cfg_rst_sync.sync_q*}]

# P<N>_RX_CLK AND P<N>_TX_CLK
foreach port {0 1 2 3} {
  set outside [at_mean_arrival p${port}_rx_clk]

  ## Scan chain 4N and PCS receive, idle in this mode
  set_input_delay {*}$outside -max 3000 [get_ports "scan_in\[[expr {4 * $port}]\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[[expr {4 * $port}]\]"]
  set_output_delay {*}$outside -max 3000 [get_ports "scan_out\[[expr {4 * $port}]\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[[expr {4 * $port}]\]"]
  set_input_delay {*}$outside -max 3000 [get_ports "p${port}_pcs_rx_*"]
  set_input_delay {*}$outside -min 0 [get_ports "p${port}_pcs_rx_*"]

  set outside [at_mean_arrival p${port}_tx_clk]

  ## Scan chain 4N+1 and PCS transmit, idle in this mode
  set_input_delay {*}$outside -max 3000 [get_ports "scan_in\[[expr {4 * $port + 1}]\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[[expr {4 * $port + 1}]\]"]
  set_output_delay {*}$outside -max 3000 [get_ports "scan_out\[[expr {4 * $port + 1}]\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[[expr {4 * $port + 1}]\]"]
  set_output_delay {*}$outside -max 3000 [get_ports "p${port}_pcs_tx_*"]
  set_output_delay {*}$outside -min 0 [get_ports "p${port}_pcs_tx_*"]
}

# PARTITION RESETS
# A partition reset pin leads only to reset synchronizers, so the partition's view has no check on it. The
# resets stay asynchronous in shift, bounded to the pin by a fifth of the scan period.
set partition_resets [get_pins {u_port*/core_rst_n u_port*/rx_rst_n u_port*/tx_rst_n}]
set_max_delay 2000 -ignore_clock_latency -to $partition_resets
# No hold requirement on an asynchronous reset, since the synchronizers in the partition remove the metastable release.
set_false_path -hold -to $partition_resets
