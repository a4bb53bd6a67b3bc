[tasks]
proof
direct zero
squash_differs zero bad
first_squashes zero bad

# The tasks of the zero group start both copies from zero, so that ABC can merge their equal
# registers before the search. The direct proof holds for that power-up state only, while one
# state is enough for a counterexample.
[options]
proof: mode prove
proof: depth 1
direct: mode prove
bad: mode bmc
bad: depth 20

[engines]
proof: smtbmc z3
direct: abc scorr; pdr
bad: abc scorr; bmc3

[script]
read_slang --top rx_align_pair mms_pkg.sv mms_crc32.sv mms_clock_gate.sv ICGx1_ASAP7_75t_R.sv mms_exp_buffer.sv mms_rx_align.sv mms_rx_align_mutant.sv rx_align_pair.sv
chformal -assert -remove
read_verilog -formal rx_align_rules.v
zero: chparam -set INVARIANTS 0 rx_align_rules
squash_differs: chparam -set SQUASH_EQUAL 1 rx_align_rules
prep -top rx_align_rules
flatten
formalff -declockgate
memory_map
opt_clean
zero: setundef -init -zero

[files]
rx_align_pair.sv
rx_align_rules.v
../../rtl/mms_pkg.sv
../../rtl/mms_crc32.sv
../../rtl/mms_clock_gate.sv
../../rtl/mms_exp_buffer.sv
../../rtl/mms_rx_align.sv
../cases/models/ICGx1_ASAP7_75t_R.sv
rx_align_state.svh ${ALIGN_GENERATED}/rx_align_state.svh
proof: mms_rx_align_mutant.sv ${ALIGN_GENERATED}/check_inverted.sv
direct: mms_rx_align_mutant.sv ${ALIGN_GENERATED}/check_inverted.sv
squash_differs: mms_rx_align_mutant.sv ${ALIGN_GENERATED}/check_inverted.sv
first_squashes: mms_rx_align_mutant.sv ${ALIGN_GENERATED}/first_squashes.sv
