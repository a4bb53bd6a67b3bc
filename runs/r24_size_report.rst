r24: size by unit, and registers that serve no function
=======================================================

Both levels were synthesized on the frozen RTL (commit 4dc349e) at the slow
corner with ``CDC_DEPTH`` 6, once flat as the flow does and once with every
module kept apart for ``make size-report``. The flat runs repeat the figures
of runs r01 and r23 exactly: 35,849 cells, 9,486 registers and 5,803.3 um2
for ``mms_port``, and 36,614 cells, 9,191 registers and 16,537.3 um2 for
``mms_top``. The per-unit tables are in the Size section of the
specification.

Without the register keep policy
--------------------------------

To find registers and logic that the keep policy holds but nothing needs,
both levels were synthesized again in a scratch copy of the script without
the policy (registers may then be joined or dropped where they are equal or
constant), once flat and once by unit. This is a diagnostic only. The flow
keeps the policy, because sign-off's RTL check pairs registers by name.

========================== ======== ========= ========= ==============
run                        cells    registers area um2  unit run cells
========================== ======== ========= ========= ==============
mms_port, policy kept      35,849   9,486     5,803.3   37,697
mms_port, without          36,246   9,466     5,757.6   36,433
mms_top, policy kept       36,614   9,191     16,537.3  35,623
mms_top, without           34,243   9,191     16,356.9  33,702
========================== ======== ========= ========= ==============

At the top every register stays, and no register of the top is equal to
another or constant. The 2,371 cells lie in how the logic around them is
built. By the unit runs the difference is 1,064 cells in the eight
core-side slices, 720 in the reassembly buffers and 140 in the register
files. A run that kept the policy but left out the keeping of constant and
equal registers gave the same 35,623 cells by unit, so the cost comes from
the policy itself, which sign-off's RTL check needs.

In the partition the policy holds 20 registers that the free run removed.
These are the lines of its register record. A merged register is equal to
its twin or its complement from reset on.

========================================= ========= ==========================================
register                                  fate      detail
========================================= ========= ==========================================
``u_rx_parse.in_near_pos_q[0]``           merged    ``u_rx_parse.in_near_end_q[0]``
``u_rx_parse.in_near_pos_q[1]``           merged    ``u_rx_parse.in_near_end_q[1]``
``u_rx_parse.in_near_pos_q[2]``           merged    ``u_rx_parse.in_near_end_q[2]``
``u_rx_parse.in_near_end_q[3]``           merged    ``u_rx_parse.in_near_end_q[2]``
``u_rx_parse.in_near_end_q[4]``           merged    ``u_rx_parse.in_near_end_q[2]``
``u_rx_parse.dec_term_end_q[4]``          removed   constant 0
``u_rx_parse.in_term_q[0]``               merged    ``u_rx_parse.in_near_at_q[0]``
``u_rx_parse.word_rotate[5,6,7]``         merged    ``u_rx_parse.word_rotate[1,2,3]``
``u_rx_parse.word_rotate[9,10,11]``       merged    ``u_rx_parse.word_rotate[1,2,3]``
``u_rx_parse.word_rotate[13,14,15]``      merged    ``u_rx_parse.word_rotate[1,2,3]``
``u_tx_merge.cmd_delimiter[1,5,6]``       merged    ``u_tx_merge.cmd_delimiter[0,4,3]``
``u_tx_merge.end_check_q[2]``             removed   constant 0
========================================= ========= ==========================================

Each is one flop of about 0.29 um2 (``DFFHQNx1``), so the 20 come to some
6 um2 per partition, 0.1% of its area.

* ``in_near_end_q`` (5 flops) is loaded every cycle with 12 plus what
  ``in_near_pos_q`` loads, so it repeats that register and serves no
  function.
* ``dec_term_end_q[4]`` (1 flop) is constant because a data end before a
  ``/T/`` in lanes 4 to 15 is at most 11.
* ``word_rotate`` (9 flops) holds four copies of the lane rotation, one for
  each quarter of the aligner's crossbar, to split its fan-out. The copies
  serve timing and stay.
* ``cmd_delimiter`` (3 flops) and ``end_check_q[2]`` (1 flop) follow from
  the codes that the merge writes. Bit 1 of the delimiter's first byte is
  the complement of bit 0 in the preamble byte and in every SMD-C code, and
  bits 5 and 6 are tied to bits 4 and 3 over the same codes. The one-hot
  check kind held for the frame end never takes its mCRC bit. Each saving would need a recoded register
  for one to three flops, so they stay until the RTL is opened for a reason
  of its own.
* ``in_near_at_q[0]`` (1 flop) holds whether lane 0 has ``/T/``, as
  ``in_term_q[0]`` does.

Other checks
------------

* No RTL source and no constraint carries a keep or dont-touch attribute.
* The counters, the verify timer and the configuration registers have the
  widths of the register map: 32-bit counters, a 16-bit VERIFY_TIME, a
  10-bit tick of 1,024 core cycles and a 2-bit count of verify packets.
* 35 registers of the partition and 40 of the top are never read
  (for instance ``u_rx_fifo.g_row[*].data_q[147:146]``, the unread
  ``result_valid`` of three CRC units, ``u_reasm*.next_start``). Synthesis
  removes them under the keep policy too, so they cost no cell.

RTL change, tried and not kept
------------------------------

The seven flops of ``u_rx_parse`` that serve no function were removed in a
trial of the RTL (``in_near_end_q``, ``dec_term_end_q[4]`` and
``in_near_at_q[0]``), with every value that other logic reads unchanged,
and the partition was synthesized again, flat and by unit. The top takes
the partition as a black box, so its figures do not change.

=========================== ======== ========= ========= ===================
mms_port                    cells    registers area um2  ``u_rx_parse``, unit
                                                         run: cells / area
=========================== ======== ========= ========= ===================
frozen RTL (4dc349e)        35,849   9,486     5,803.3   1,923 / 310.7
without the seven flops     36,224   9,479     5,845.4   1,908 / 306.8
=========================== ======== ========= ========= ===================

In the unit that changed the saving is what the flops were, 15 cells and
3.9 um2. The flat netlist grew by 375 cells and 42 um2, all of it outside
``u_rx_parse``. Synthesis meets the estimated 800 ps clock with 0 to 1 ps
to spare in both runs, and its timing-driven mapping lands differently on
the transmit side when anything changes (the unit run moved by 601 cells in
``u_tx_merge``, which was not edited). The change is therefore below the
synthesis's own spread. The partition's outline is set from the synthesized
area at 54% (run r25), and 42 um2 more would take it one pair of rows
higher, to 13,995 um2 against the goal of 13,900 um2. The RTL was left as
frozen and the seven flops stand in ``signoff/pending``.

* Sign-off's bench check (lock, design, bench), both levels, with the
  trial RTL: PASS, 13 of 13 items for the partition and 19 of 19 for the
  top, ``FIGURE line_gbps 100.00`` at both.
* The equivalence check of the placed partition against the trial RTL:
  EQUIVALENT.
* ``mms_rx_parse`` before and after the change, compared by a bounded
  model check (a miter of the two, every register starting at 0, reset
  held for the first two cycles, outputs compared from the fourth to the
  tenth cycle for every input sequence): no difference. The check is
  bounded and starts from one state, so it is evidence and not a proof. A
  run to the sixteenth cycle stopped undecided at its 1,500 s limit.

Not run
-------

The diagnostic netlists were not laid out, and no equivalence check was
run on them.
