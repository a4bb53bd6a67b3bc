# PCS RECEIVE HOLD
# In the top the PCS receive inputs are timed from the clock edge at the top's port, and both the
# top's way to rx_clk and the partition's receive tree come after it. Layout therefore holds these
# inputs from the edge at the partition's clock pin, 40 ps early for the top's way to it, so that
# the hold delay is built inside the partition and not in the narrow rows under it.
set_input_delay -min -40 -clock rx_clk [get_ports {pcs_rx_data* pcs_rx_ctrl*}]

# OUTPUT SLEW
# Some outputs are driven from the far end of the partition (scan_out from the last flop of its
# chain, stat_ from the register that makes the event), and in the top their slew reached 450 ps
# at the pin. Layout holds every output to 100 ps at the pin, so that repair puts a buffer by it.
set_max_transition 100 [all_outputs]
