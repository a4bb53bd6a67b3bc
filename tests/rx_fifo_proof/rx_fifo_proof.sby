[tasks]
proof
cover
fast_line
short_reset

[options]
multiclock on
proof: mode prove
fast_line: mode prove
short_reset: mode prove
cover: mode cover
cover: depth 100

[engines]
proof: abc pdr
fast_line: abc pdr
short_reset: abc pdr
cover: smtbmc yices

[script]
read_slang --top rx_fifo_proof mms_sync2.sv mms_reset_sync.sv mms_clock_gate.sv mms_cdc_fifo.sv ICGx1_ASAP7_75t_R.sv rx_fifo_proof.sv
read_verilog -formal rx_fifo_rules.v
fast_line: chparam -set CLOCK_RULE 0 -set FILL_CHECK 0 rx_fifo_rules
short_reset: chparam -set MIN_LOW 3 -set FILL_CHECK 0 rx_fifo_rules
prep -top rx_fifo_rules

[files]
rx_fifo_rules.v
rx_fifo_proof.sv
../../rtl/mms_sync2.sv
../../rtl/mms_reset_sync.sv
../../rtl/mms_clock_gate.sv
../../rtl/mms_cdc_fifo.sv
../cases/models/ICGx1_ASAP7_75t_R.sv
