# TEST MODE
# Synthesis keeps the logic behind a port under case analysis, so an enable that test_mode reaches
# (each one that reads a reset synchronizer) is untimed and keeps its multiplexer. test_mode is static
# in every mode, so for clock gating it is timed as a core_clk input that settles at the clock edge.
# A second clock on it would make those enables cross clocks and leave them untimed again.
set_input_delay 0 -clock core_clk [get_ports test_mode]
