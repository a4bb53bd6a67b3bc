r39: where the power of release 1.1 goes
=======================================

Release 2.0 is to gate the clock of register banks that hold their value
behind an enable while they are clocked every cycle. Before any gate goes in,
we broke down release run r38's sign-off power results (TT, sustained
workload) for both levels and measured the setup slack at SS at the D pins of
every bank on the routed 1.1 databases. No layout or RTL was changed.

``make power-banks SIGNOFF_RESULTS=<folder of sign-off's results>`` runs
``flow/scripts/power_banks.tcl`` on each routed level at SS with its SPEF,
which writes the worst D-pin slack and the flop count of every bank, and then
``scripts/power_banks.py``, which joins them with the power and the pin
activities that sign-off used. A bank is a register name without its bit
indices and without the cell suffix of synthesis. The tables below come from
``power_banks.rst`` in the build's ``power_banks`` folder, written by
``scripts/power_banks.py``.

Where the power goes
--------------------

============================ ======== ========
figure, mW                   mms_port mms_top
============================ ======== ========
total (sign-off)             21.88    69.37
sequential                   12.02    14.74
clock network                4.15     6.28
combinational                5.70     6.12
SRAM macros                  \-       40.64
leakage (every cell)         0.017    1.60
============================ ======== ========

The kinds agree with sign-off's own split within 0.02 mW. At the top the
table holds the top's own cells and SRAMs; the partitions count 0 there and
enter the top's sign-off total as macros. Flops take more than half of
the partition's power, and 9,332 of them are one master (SDFHx1). A flop clocked
every cycle with its D still draws 1.38 to 1.51 uW at core_clk, almost all of
it at the clock pin.

By unit, the cells that synthesis and the router named at the first level
only (clock buffers, flattened logic, hold and I/O buffers) are 10.16 mW of
the partition and 12.47 mW of the top. Of the named units, ``u_rx_align``
takes 4.47 mW and ``u_tx_merge`` 3.23 mW in the partition, and the four
``u_reasm`` 48.65 mW at the top, 42.19 mW of which are their SRAMs. By clock,
core_clk takes 20.85 mW of the partition (rx_clk 0.70, tx_clk 0.33). A flop
takes the clock that the timing session finds at its clock pin; a clock
buffer the clock in its name; other cells the clock of most flops of their
unit. At the top, cfg_clk takes 0.40 mW.

Banks already behind the RTL's own gates were found by their clock pins,
which toggle on fewer than 90% of the cycles: 35 banks with 1.25 mW, chiefly
the FIFO rows (0.36 uW a flop) and the receive buffer entries (0.22 uW). They
are left as they are. 678 banks (over both levels, the top's four copies
counted apart) with 14.29 mW sit within 15% of the clock-pin floor with data
that changes on fewer than 5% of cycles. These are the held banks.

Enable duty
-----------

The duty of each enable comes from the activity of the register that forms it
(``scripts/gating_enables.csv`` names the register and the RTL expression):

- a one-hot write pointer (``pre_write_slot_q``, ``exp_write_slot_q``) moves
  one slot a push, so a slot's enable fires at half the pointer bit's
  transition rate,
- ``elastic_wr`` counts 0 to 2, and its bit 0 toggles on two of three pushes,
  so each word is written at half that bit's rate,
- a level enable (``capture2_slot_q``, ``ready_q``, ``event_q``,
  ``end_valid_q``, ``back_valid_q``, ``term_valid_q``) gives its high time,
- ``out_q`` of a stream register loads on ``!out_valid_q || out_ready``, and
  ``out_ready`` comes from outside, so the high time of ``!out_valid_q`` is a
  lower bound only,
- ``pre_queue_q``, ``pre_head_q`` and ``pre_delay_q`` of ``u_rx_align`` load
  every cycle in 1.1 (their only enable is the reset). A new enable would take
  the valid bit of the entry, and the estimate is twice its high time.

Elsewhere the fraction of cycles on which any bit of a row changes bounds the
duty from below. The enable duty is never taken under that bound. The saving
is the floor of the bank's master (at most its own mean) times the bits and
(1 - duty), less 1.47 uW for each gate, one gate a row. 1.47 uW is the
largest internal power of the 17 gates of the RTL on core_clk. The wire of
the leaf clock net behind a new gate and the mux of the enable are not
counted, so the savings lean low.

Candidates
----------

The 25 largest savings (the top's banks summed over its four copies, slack
the worst copy). A bank may be gated where its D-pin slack at SS holds the
gate's own delay, 65 to 130 ps.

=========================== ===== ===== ======= ===== ========= ======
bank                        bits  mW    SS ps   duty  from      saving
=========================== ===== ===== ======= ===== ========= ======
top u_regs*.count_q         2048  3.078 58.4    0.003 enable    2.975
top u_reasm*.elastic_data   1536  2.324 103.3   0.000 pointer   2.304
top u_reasm*.queue_data     1024  1.586 98.7    0.025 enable    1.497
u_tx_merge.pre_slot_data    640   0.960 111.6   0.095 pointer   0.861
u_tx_merge.exp_slot_data    512   0.716 84.8    0.014 pointer   0.700
u_rx_align.pre_queue_q      356   0.546 65.7    0.015 valid     0.527
u_rx_align.pre_delay_q      725   1.400 179.4   0.649 valid     0.377
top u_rx_pre_reg*.out_q     544   1.127 86.4    0.699 bound     0.242
u_tx_merge.pre_slot_state   160   0.238 387.7   0.092 enable    0.209
top u_rx_exp_reg*.out_q     544   0.983 58.9    0.762 bound     0.190
top u_regs*.core_data_q     128   0.193 42.1    0.000 data      0.187
top u_reasm*.commit_bytes   132   0.200 95.5    0.002 data      0.182
u_tx_pre_reg.out_q          136   0.281 96.3    0.124 bound     0.179
top u_reasm*.commit_start   108   0.164 115.4   0.002 data      0.145
top u_reasm*.queue_addr     72    0.111 150.5   0.013 data      0.096
u_rx_align.pre_head_q       178   0.360 101.9   0.649 valid     0.093
top u_regs*.r_data_q        128   0.097 126.6   0.001 data      0.091
top u_regs*.low_full_q      64    0.097 57.6    0.000 data      0.091
top u_regs*.core_verify...  64    0.097 58.4    0.000 data      0.091
top u_regs*.event_q         64    0.098 300.2   0.015 data      0.089
u_tx_pre_reg.skid_q         136   0.256 112.0   0.586 enable    0.084
top u_reasm*.elastic_bytes  60    0.091 147.0   0.000 data      0.073
top u_reasm*.next_bytes     44    0.062 328.8   0.003 data      0.056
top u_reasm*.frame_bytes    44    0.070 109.7   0.148 data      0.051
top u_reasm*.frame_start    40    0.055 82.4    0.003 data      0.049
=========================== ===== ===== ======= ===== ========= ======

Powers and savings are in mW. The plan's banks save 2.96 mW in the partition
(4.53 mW over every bank with a saving) and 6.78 mW at the top's own cells
(9.07 mW). The partition falls short of the 3.5 to 4 mW that the plan
expects, and at 21.88 - 2.96 = 18.92 mW it meets the goal of 19.0 mW by
0.08 mW only.

Slack limits what can be taken:

- ``u_regs1.count_q`` has 58.4 ps at ``count_q[15][0]`` (the other copies
  74.1 to 85.5 ps), under the 65 ps that the fastest gate needs.
- The CRC hold registers (``back_crc_q``, ``end_crc_q``, ``result_fcs``,
  ``term_q`` of the four CRC units) have 34.8 to 59.9 ps, and
  ``u_tx_exp_reg.out_q`` has 60.5 ps. They cannot be gated as laid out. Their
  saving would be 0.04 mW a bank.
- ``u_tx_exp_reg.skid_q`` and ``out_q`` are enabled on 97% and 92% of cycles
  under the workload and save 0.004 and 0.015 mW.
- ``u_rx_align.pre_queue_q`` has 65.7 ps and needs a new enable.

Enables that stay ungated
-------------------------

The registers of the transmit cut decision (``cut_q``, ``sent_q``,
``active_q``, ``pre_pos_*``, ``exp_pos_*`` of ``u_tx_merge``) carry enables
in synthesis, but they are the loop registers of the cut and hold 86 flops
with 0.13 mW, so they stay ungated (0.10 mW of saving over all of them). The
CRC compares (``pre_match_fcs_q``, ``pre_match_mcrc_q``) load every cycle and
offer no enable. The CRC ``state_q`` registers change on 6 to 12% of cycles,
with 59.6 to 91.6 ps. At the top, ``count_q[i]`` loads on ``event_q[i]`` or
``clear_now[i]`` (a counter write on ``core_phase``), and its upper half only
with ``low_full_q[i]`` too. ``elastic_data`` loads on ``push``
(``out_reg_valid && !(taken && elastic_empty)``) at word ``elastic_wr``,
which the workload never does, since every word is taken straight from the
output register. ``queue_data`` loads on ``queue_go`` (row 0) or ``enqueue``
at ``queue_slot``.

Not checked
-----------

- The duty of ``queue_data`` takes the high time of ``queue_valid`` of the
  row, which does not include ``queue_go``. ``out_q`` of the stream registers
  is bounded from below only.
- The estimates for ``pre_queue_q``, ``pre_head_q`` and ``pre_delay_q``
  assume an enable that the RTL does not have.
- Savings are from TT power. Hold at FF and the slack after a gate is placed
  were not measured, and no gate was inserted.
- The cells named at the first level only were not traced to a unit.
- The timing session counts 8 register cells at the top that two clocks
  reach, the four partitions, which have no D pin and are not banks.

Given a copy of the partition's activity with one line spoiled, the script
stopped as it must:

.. code-block:: text

   power_banks: .../activity.tcl line 100 is not an activity line: set "::so::activity(pcs_rx_data\[22\])" 3.63798e+08 0.446064}
