# CLOCKS
create_clock -name core_clk -period 800 [get_ports core_clk]
# cfg_clk is core_clk divided by two. It is defined on the output of the divider's clock select cell,
# not on the divider flop, so that the tree builder starts below the select.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clk_div.u_clk_mux/Y]
foreach port {0 1 2 3} {
  create_clock -name p${port}_rx_clk -period 1280 [get_ports p${port}_rx_clk]
  create_clock -name p${port}_tx_clk -period 1280 [get_ports p${port}_tx_clk]
}

set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -setup 48 [get_clocks cfg_clk]
set_clock_uncertainty -setup 38.4 [get_clocks {p*_rx_clk p*_tx_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds test_mode at 0: the divider drives cfg_clk, clock gates follow their enables and the reset synchronizers drive.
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
# The SRAM views are typical only, so their cells take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK
set outside [at_mean_arrival core_clk]

## Streams, hold requests and the configuration phase
set stream_inputs [get_ports -filter "direction == input" {p*_rx_exp_* p*_rx_pre_* p*_tx_exp_* p*_tx_pre_* p*_hold_req}]
set_input_delay {*}$outside -max 320 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set stream_outputs [get_ports -filter "direction == output" {p*_rx_exp_* p*_rx_pre_* p*_tx_exp_* p*_tx_pre_* cfg_phase}]
set_output_delay {*}$outside -max 360 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

## Resets into core synchronizers
# The resets are asynchronous inputs: assertion is bounded to one core period and release is retimed by the synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to [get_cells {u_core_rst_sync.meta_q* u_core_rst_sync.sync_q* u_cfg_rst_core_sync.meta_q* u_cfg_rst_core_sync.sync_q*}]
# No hold requirement on an asynchronous reset, since the synchronizer removes the metastable release.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] -to [get_cells {u_core_rst_sync.meta_q* u_core_rst_sync.sync_q* u_cfg_rst_core_sync.meta_q* u_cfg_rst_core_sync.sync_q*}]

# CFG_CLK
set outside [at_mean_arrival cfg_clk]

## AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" p*_axi_*]
set_input_delay {*}$outside -max 880 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" p*_axi_*]
set_output_delay {*}$outside -max 880 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

## Reset into the cfg_clk synchronizer
# The reset is an asynchronous input: assertion is bounded to one cfg_clk period and release is retimed by the synchronizer.
set_max_delay 1600 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_rst_sync.meta_q* u_cfg_rst_sync.sync_q*}]
# No hold requirement on an asynchronous reset, since the synchronizer removes the metastable release.
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_rst_sync.meta_q* u_cfg_rst_sync.sync_q*}]

# P<N>_RX_CLK AND P<N>_TX_CLK
foreach port {0 1 2 3} {
  set outside [at_mean_arrival p${port}_rx_clk]

  ## PCS receive
  set_input_delay {*}$outside -max 576 [get_ports "p${port}_pcs_rx_*"]
  set_input_delay {*}$outside -min 0 [get_ports "p${port}_pcs_rx_*"]

  set outside [at_mean_arrival p${port}_tx_clk]

  ## PCS transmit
  set_output_delay {*}$outside -max 640 [get_ports "p${port}_pcs_tx_*"]
  set_output_delay {*}$outside -min 0 [get_ports "p${port}_pcs_tx_*"]
}

# PARTITION RESETS
# A partition reset pin leads only to reset synchronizers, so the partition's view has no check on it. The
# partition's constraints bound the way on from the pin, and these bound the way to it.
set partition_resets [get_pins {u_port*/core_rst_n u_port*/rx_rst_n u_port*/tx_rst_n}]
set_max_delay 400 -ignore_clock_latency -to $partition_resets
# No hold requirement on an asynchronous reset, since the synchronizers in the partition remove the metastable release.
set_false_path -hold -to $partition_resets

# SCAN
# Scan ports are timed in shift only. The tester holds the scan inputs low in this mode.
set_case_analysis 0 [get_ports scan_in*]

## Scan outputs, each on the clock of its chain
set_output_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_out[2] scan_out[3] scan_out[6] scan_out[7] scan_out[10] scan_out[11] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_output_delay {*}[at_mean_arrival cfg_clk] 0 [get_ports {scan_out[18]}]
foreach port {0 1 2 3} {
  set_output_delay {*}[at_mean_arrival p${port}_rx_clk] 0 [get_ports "scan_out\[[expr {4 * $port}]\]"]
  set_output_delay {*}[at_mean_arrival p${port}_tx_clk] 0 [get_ports "scan_out\[[expr {4 * $port + 1}]\]"]
}
# A scan output follows the last flop of its chain, which nothing reads outside shift.
set_false_path -to [get_ports scan_out*]
