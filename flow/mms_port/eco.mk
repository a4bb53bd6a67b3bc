# REGISTERS WITHOUT FUNCTION
# Release 1.1 removes them from the routed 1.0 layout. Each entry gives the register, how it
# relates to one that stays, and that register or the constant value (runs/r24_size_report.rst).
# in_near_end_q loads 12 plus in_near_pos_q: bits 0, 1 and 4 repeat it, bits 2 and 3 invert bit 2.
ECO_REGISTERS = \
  {u_rx_parse.in_near_end_q[0] twin u_rx_parse.in_near_pos_q[0]} \
  {u_rx_parse.in_near_end_q[1] twin u_rx_parse.in_near_pos_q[1]} \
  {u_rx_parse.in_near_end_q[2] complement u_rx_parse.in_near_pos_q[2]} \
  {u_rx_parse.in_near_end_q[3] complement u_rx_parse.in_near_pos_q[2]} \
  {u_rx_parse.in_near_end_q[4] twin u_rx_parse.in_near_pos_q[2]} \
  {u_rx_parse.dec_term_end_q[4] constant 0} \
  {u_rx_parse.in_near_at_q[0] twin u_rx_parse.in_term_q[0]}

# Cells that drive the loads of each removed register from the one that stays, in its freed site
ECO_BUFFER   = BUFx2_ASAP7_75t_L
ECO_INVERTER = INVx2_ASAP7_75t_L
