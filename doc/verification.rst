Verification
============

The block is verified by one self-checking testbench at the top level,
``tb/mms_tb.sv``, around a single ``mms_top`` instance (``dut``) with its
default parameters. The partition is judged in place as ``dut.u_port0``, so
every check at the top pins also judges port 0. The bench was written from
:doc:`specification`, :doc:`interface`, :doc:`registers` and
:doc:`reassembly` alone, and its reference model is the package
``tb/mms_ref_pkg.sv``.

Reference model
---------------

The package holds:

* the Ethernet CRC-32, the FCS and the mCRC (FCS with the last two bytes on
  the line inverted), and the constant mCRC of verify and respond packets;
* a PCS encoder that turns packets into 16-lane words with ``/S/`` in lane 0
  or 8 and the gap of the deficit idle count rule (or, where a run asks for
  it, the smallest legal gap or a fixed start lane), and that can put
  all-idle words inside a packet;
* a partner transmitter that cuts preemptable frames into SMD-S and SMD-C
  fragments with their counts and mCRCs and puts express frames between them;
* the receive reference, which classifies every packet that the bench sends
  as the specification does (headers, fragment counts, SMD and assembly
  errors, FCS and mCRC, lengths) and gives the expected frames on
  ``rx_exp_`` and ``rx_pre_`` and the expected receive counters;
* a transmit line monitor, which parses the PCS output of each port, fails on
  any data byte or stray control character outside a packet, checks every
  header, SMD-S index, SMD-C index and count, FCS and mCRC, fragment size and
  gap, reassembles preemptable frames and compares every frame with what its
  source sent, in order;
* the transmit cut reference, described below;
* stream checkers for ``rx_exp_`` and ``rx_pre_``, which hold every stream
  rule of :doc:`interface`, and an AXI4-Lite master that steps only in core
  cycles where ``cfg_phase`` is 1.

The bench keeps its own random number generator, so a run's stimulus does not
depend on the simulator's seed. Each run has a fixed seed (``+seed=N``
overrides it).

Clocks and resets
-----------------

``core_clk`` runs at the period that the sign-off command passes
(``+period_ns``, 0.8 ns). Each receive and transmit clock runs at 1.28 ns
with its own offset between -100 and +100 ppm and its own phase. Every reset
pin is driven on its own and between clock edges. The bench samples on rising
edges and changes its inputs on falling edges, except the AXI4-Lite inputs,
which change 10 ps after the enabled core edge, since ``cfg_clk`` rises a
delta after ``core_clk`` in simulation.

While a domain is in reset the bench checks that the ports behind it offer
and accept nothing: from the fifth core edge after a pin falls to the fourth
after it rises, every core-side ``valid`` and ``ready`` is 0 in a core reset,
and both transmit ``ready`` are 0 in a transmit reset. The AXI4-Lite
handshake outputs are 0 from the sixth core edge after ``cfg_rst_n`` falls to
the sixteenth after it rises (:doc:`registers`). The PCS output must be all
control idles from the fifth transmit edge of a transmit reset.
``cfg_phase`` must alternate on every core cycle, in a configuration reset
too, except in the 16 core cycles after it, where the divider restarts. The
``config_resets`` run judges those 16 cycles and the AXI4-Lite edges after
them.

Cut reference
-------------

The bench sees the merge only through the pins, so it places each express
start word and each ``hold_req`` rise by the count ``G`` of ``tx_pre_`` words
taken so far. When the preemptable stream is backed up, the stream input
register and the five-word lookahead queue hold six words, so the merge has
sent ``G - 6`` words when the request is in the input register. The bench
takes ``G - 7`` to ``G - 4`` as the window of the merge's position. When the
stream was not backed up in the four cycles before, the lookahead queue may
be too short to allow a cut, so the window has no upper end until the
stream next backs up (``G' - 4`` at that point). For every cut and every
frame end the monitor then checks:

* the cut is at a word boundary where the minimum-fragment rule allows it
  (the fragment carries a multiple of 16 bytes and at least 64, and at least
  60 bytes remain);
* some express frame or hold was waiting whose window reaches this boundary;
* no express frame or hold waited past a boundary where a cut was allowed
  after its window.

A frame that started with SFD has no allowed point but its end.

Runs
----

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog of
40 us of simulated time. The longest run, ``transmit_repairs``, ends at
about 25 us. Sign-off's bench takes at most twelve runs, so the eight runs of
the repaired faults and ``end_word_errors`` share three in its list:
``transmit_repairs`` runs ``restart``, ``flag_change``, ``line_end``,
``line_end_restart`` and ``verify_reset`` in turn,
each going on from the state that the one before left,
``receive_verify_repairs`` runs ``short_start8``, ``verify_time`` and
``end_word_errors`` (it ends at 12,165 cycles), and
``late_line_clocks`` runs alone, since it makes its own power-up. Every run
can also be started alone with ``+test=NAME``. The top's sign-off bench
runs twelve, and the partition's all but ``config_resets``.

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - run
     - what it covers
     - prints
   * - ``workload``
     - All four ports at line rate both ways for 6,000 core cycles of
       measured steady state. The receive lines carry back-to-back express
       and fragmented preemptable frames with the gaps of the deficit idle
       count rule. Both transmit streams are driven back to back, with
       express frames arriving at random points so that cuts happen. Every
       frame is checked end to end, every cut against the cut reference,
       and every counter at the end.
     - ``FIGURE line_gbps``: the lowest, over ports and directions, of
       100 Gb/s times the share of PCS words that carry no avoidable idle
       and lose nothing
   * - ``resets``
     - Under traffic: a transmit reset of every port with both transmit
       streams inside frames (idles on the line, rest of each open frame
       discarded and counted, first packet a start, ready back), a receive
       reset of every port (express frame in flight ended with ``error``,
       open preemptable frame rolled back, its continuation an SMD error, a
       packet in the first receive cycle after the reset, and on port 2
       verification restarted and answered), a second receive reset of
       every port in which the partner starts a packet whose ``/S/`` is
       sampled at the fourth receive edge after the pin rises, still inside
       the reset, so that packet must not arrive, a configuration reset
       (``CONTROL`` and ``VERIFY_TIME`` back to their reset values,
       AXI4-Lite silent, a write offered in the first cycle after it), then
       a core reset (all streams silent, open packet ended with ``/E/`` and
       ``/T/``, frames left open discarded, counters cleared, ``cfg_phase``
       undisturbed, a start word taken in the first cycle after it).
     - transmit ready delay after each reset
   * - ``receive``
     - Bad mCRC and FCS, wrong, repeated and foreign fragment counts and
       indices, SMD-S with a frame open, SMD-C with none, bad preamble and
       delimiter bytes, ``/E/`` and a new ``/S/`` inside a packet, frames of
       60 and 2,000 bytes and over 2,000, fragments of 60 bytes, counts
       wrapping past 3, ``/T/`` on every lane with the next ``/S/`` in the
       same word, starts in lanes 0 and 8, verify packets that do not check.
       One to three all-idle words inside an express frame and inside
       preemptable frames that start in lane 8 straight behind a 72-byte
       frame in lane 0. Such words are never written to the receive FIFO,
       so every one of these frames must arrive whole.
       Every port runs all four groups of cases, each port starting with
       another group. Port 3 has ``pre_enable`` set and must answer the one
       good verify packet among them, the other ports none. Every counter is
       compared at the end.
     - counters
   * - ``cut_rule``
     - Express frames arriving at every word of preemptable frames of 123,
       124, 139, 140, 141, 200, 203 and 1,500 bytes and in the six words
       after, with the transmit FIFO full (the stream is backed up all the
       time), so every allowed cut point is met with the express cut bound
       assertion live. Every fragment is checked for the minimum size, every
       cut against the cut reference, and every frame reassembled.
     - fragment counts
   * - ``hold``
     - ``hold_req`` against open frames (cut at the first allowed point, no
       preemptable packet starts while it holds), express and hold in the
       same cycle, hold just after an express frame (the cut stands), hold
       while preemption is not active (no effect, not counted), and
       ``TX_HOLDS``.
     - counters
   * - ``verify``
     - Success after one unanswered verify packet, restart on a receive
       reset and success again, failure after three verify packets at the
       ``VERIFY_TIME`` interval and no fourth, a partner's verify answered
       only while ``pre_enable`` is 1, respond before verify and both after
       waiting express frames, preemption enabled inside a frame sent with
       SFD (never cut) and disabled inside a preempted frame (its SMD-C
       fragments kept). Then on every port: while verifying, two verify
       packets from the partner, the second in lane 8, are each answered
       with one respond and do not end verification, respond packets with a
       bad mCRC, 59 bytes or a byte that is not zero are ignored
       (``STATUS`` still reads verifying), and a good respond in lane 8
       gives success. A packet in lane 8 has its ``/T/`` in lane 0 of the
       word after its last data.
     - counters
   * - ``stalls``
     - ``rx_exp_ready`` low for 8 of every 24 cycles with no loss,
       ``rx_exp_ready`` low for 40 cycles inside frames of 1,000 bytes or
       more (the frame ends with ``error`` and counts in
       ``RX_EXP_OVERFLOWS``, preemptable frames of the same port all
       arrive), ``rx_pre_ready`` low for 200 cycles four times under
       sustained preemptable traffic with no frame dropped (review finding
       R1), ``rx_pre_ready`` low for 1 to 5 cycles at 8 phases of a stream
       of 1,000-byte frames, ``rx_pre_ready`` held low until the descriptor
       store (60-byte frames) and then the buffer (2,000-byte frames) is full
       (whole frames dropped, kept plus ``RX_PRE_DROPS`` equal to the frames
       sent), and on every port transmit ``valid`` gaps of 2 and 20 cycles
       after 20 words, stray words outside frames and frames that end with
       ``error``. ``TX_DISCARDS`` counts the stray runs only. Then every
       counter of every port is cleared and must count from zero through:
       ``rx_exp_ready`` low for 150 cycles under 16 short express frames
       (frames that start while the buffer is full are discarded whole, at
       least one must be, and every frame lost counts in
       ``RX_EXP_OVERFLOWS``), ``rx_pre_ready`` held low under six
       2,000-byte frames, frames sent with ``error`` that put ``/E/`` on
       every lane, ``valid`` gaps of 24 cycles among a frame's first words
       (ended with ``/E/``, the rest discarded without a count), gaps of 3
       to 9 cycles there (the frame goes whole or ends with ``/E/``), gaps
       of 7 to 9 cycles before the end word (the FIFO may run dry, and the
       line then ends the frame and drops the words that follow, which the
       monitor would see as bytes outside a packet, and the frame may then
       count as sent too), and an express frame ended by a gap while it
       preempts a frame, which must go on. Last, gaps of 1 to 16 cycles
       before the end word of express frames, express frames sent with
       ``error`` and preemptable frames, each of the last followed by a
       stray run. Either outcome of the gap is accepted, but a frame sent
       with ``error`` must never leave without ``/E/``, and every stray run
       counts once in ``TX_DISCARDS``.
     - counters
   * - ``registers``
     - Reset values, ``ID``, writes with every strobe pattern, a read and a
       write of one register in the same cycle (the read returns the old
       value), address before data and data before address, slow ``bready``
       and ``rready``, ``SLVERR`` on unmapped addresses, counter reads while
       the counter moves, a clear against counter events, and a clear of
       every counter. The master steps only where ``cfg_phase`` is 1.
     - counters
   * - ``config_resets``
     - Configuration resets of 8, 9, 12 and 17 core cycles, each started in
       both phases of ``cfg_phase``, so the pin rises in both phases. Before
       each, ``VERIFY_TIME`` of every port is written away from its reset
       value. Port 0 has a write waiting through the reset, port 3 a read,
       and ports 1 and 2 issue theirs at the first ``cfg_clk`` edge after
       the AXI port leaves reset (edge 16). Each read-back comes two cfg
       cycles after its write handshake and must return the new value, but
       on port 2 the write and the read are accepted in the same cycle and
       the read returns the reset value. The pins are sampled in the middle
       of each of the 32 core cycles after the release, and edge N is the
       Nth core edge that sees the pin high. ``cfg_phase`` must
       keep its rhythm up to edge 5, be 0 at edge 6 and be 1 exactly at
       edge 8 and every second edge after it, and every AXI ready and valid
       of all four ports must be high exactly at the edges that
       :doc:`registers` gives (on port 0, for example, both write readies
       in the cycles ending at edges 17 and 18 and ``bvalid`` at 23 and
       24). Responses must be OKAY.
     - ``cfg_phase`` in the first 12 core cycles after each release
   * - ``restart``
     - Ten trials a port, ports 0 and 1 preemptable with a 64-byte express
       frame arriving while frame A is taken, ports 2 and 3 express only.
       The source gives A (1,000 to 2,000 bytes) up after 5 or more words
       and starts B (60 to 2,000 bytes) 0 to 40 cycles later. A must end
       with ``/E/`` and count once in ``TX_ABORTS``, and B must go out whole.
     - counters
   * - ``flag_change``
     - Eight rounds a port. A 1,400-byte frame A is cut by an express frame,
       and ``CONTROL`` is written 2 while A waits for its continuation, so
       frame B right behind A must go with SFD. ``CONTROL`` is written 3
       while B is open, so frame C right behind B must go with SMD-S. A lead
       frame of 60 to 200 bytes moves A's start lane from round to round.
       In every second round the express frame that cuts A is ended with
       ``/E/`` by a new express start, and ``STATUS`` must still show the
       shadow flag set while A waits.
     - counters
   * - ``short_start8``
     - 90 short packets between two fragments of an open preemptable frame:
       SFD, SMD-S, SMD-V, SMD-R and SMD-C with the expected count, started in
       lane 8 with 0 to 4 data bytes and ``/T/`` in lanes 0 to 4 of the next
       word, and started in lane 0 with 0 to 12 bytes. Each must count once
       in ``RX_SMD_ERRORS``, deliver nothing and leave the open frame whole.
     - counters
   * - ``verify_time``
     - On every port ``VERIFY_TIME`` of 4 to 6 is lowered to 1 or 2 while the
       timer runs, at a point past the new value. The next verify packet must
       follow the write, the third one new interval later, and ``STATUS``
       must then read failed.
     - verify packet times
   * - ``end_word_errors``
     - On every port 21 express frames and 21 preemptable frames of two
       fragments whose end packet has ``/T/`` in lane 5 to 15 of its word,
       each lane in turn, and ``/E/`` in lane 0 of that word or in its last
       data lane. The byte sent there is 0xFE, the code of ``/E/``, so the
       check sequence matches and only the control bit marks the packet
       bad. Each express frame must end with ``error`` and count in
       ``RX_EXP_ERRORS``, each preemptable frame must be lost and count once
       in ``RX_PRE_FCS_ERRORS``, and the good express frame that follows
       each at once, with ``/S/`` in lane 8 (in the same word where ``/T/``
       is in lane 5 to 7), must arrive whole.
     - counters
   * - ``verify_reset``
     - A transmit reset of 6 to 12 cycles as soon as a verify or respond
       packet's ``/S/`` is on the line (the packet must go out again), and
       one 0 to 2 cycles after its ``/T/`` (exactly one packet), each kind on
       every port. Then on every port a verify packet issued right behind an
       express frame of 1,000 to 1,500 bytes, whose ``/T/`` leaves the line
       after the verify packet has started, is cut at its ``/S/`` and must go
       out again.
     - packets after each reset
   * - ``line_end``
     - 40 trials a port: preemptable frames of 800 to 2,000 bytes whose
       source leaves ``valid`` low for 3 to 16 cycles after word 6 to 30, with
       express frames 2 to 12 cycles after the start and 40 to 80 cycles
       later. A frame that the line ends with ``/E/`` must get no SMD-C, and
       ``TX_FRAGMENTS`` must count only fragments sent.
     - counters
   * - ``line_end_restart``
     - 40 trials a port: frame A of 1,800 to 2,000 bytes is cut by an
       express frame 2 to 12 cycles after its start, its source leaves
       ``valid`` low for 10 cycles after word 6 to 30, sends 11 or 12 more
       words and gives A up, starting frame B (336 bytes) at once. A second
       express frame is sent 0 to 9 words before B's start, swept over the
       trials, so that the cut which closes a line-ended A can fall while
       B's start word is queued behind A's last words. B must go out whole,
       and every counter is checked.
     - aborts and fragments
   * - ``late_line_clocks``
     - One port's line clocks stay stopped through the power-up reset and
       start 500 core cycles after it, with its resets held 10 and 18 line
       cycles more, and ``TX_ABORTS`` must read 0. After one real abort on
       every port, another port's resets fall, its line clocks stop and the
       core reset is pulsed. ``TX_ABORTS`` must read 0 again once its clocks
       have started and its resets have ended.
     - counters

``make line-rate`` runs ``workload`` on copies of the RTL with ``CDC_DEPTH``
at 6 and at 12, the two ends of its range, and prints ``line_gbps`` for
each.

Mutation check
--------------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the whole bench on each. Each level has its own
draw.

Top level
~~~~~~~~~

Most survivors of the first
check sat in ports 1 to 3, where some cases were driven on one port only, so
the error, stall, abort, respond, reset and counter cases now run on every
port. The same draw gave:

========= ============ =========== ===
draw      first check  last check  bar
========= ============ =========== ===
all       22 of 30     29 of 30    26
control   14 of 20     19 of 20    14
========= ============ =========== ===

The bench with the partition's cases below gives the same last result.
Besides the receive FIFO mutant below, the last check left one in
``mms_rx_align`` of port 3, the test of a check entry that ends the squash
of a discarded packet, inverted.
``squash_q`` is only read together with ``frame_open_q``, and the receive
aligner proof below shows that the mutant changes no pin. That
mutant is not among the survivors of run r23 and the mutant run of
ec8f003, and it survives runs r29, r30 and r34 (below).

After the divider change (commit 4dc349e) the top's draw gave:

========= ========= ===================== ========= ========= ========= ===
draw      run r23   mutant run of ec8f003 run r29   run r30   run r34   bar
========= ========= ===================== ========= ========= ========= ===
all       29 of 30  29 of 30              28 of 30  29 of 30  29 of 30  26
control   20 of 20  20 of 20              19 of 20  19 of 20  19 of 20  14
========= ========= ===================== ========= ========= ========= ===

Run r29 is the top's whole sign-off on commit 8342eea. Run r30 is sign-off's
mutant and coverage checks alone on commit 47b4c57, with the
``config_resets`` bench run and the ``cfg_phase`` change (831 s). Run r34
is the release run's whole sign-off of the top on commit b807ab9; its
survivors are bit 0 of the synchronized receive read pointer and the
check-entry test of port 3's receive aligner.

The bench is the same in the first two runs. The top's sign-off of run r29
reported a new survivor in the first draw::

   rtl/mms_clk_div2.sv:23: 'rst_n && run_q' stuck at 1 in 'rst_n && run_q && !div_q', in the logic of u_clk_div.div_next_n

With it the divider toggles through the release and never stops. When
``cfg_clk`` last rose on the fifth core edge after ``cfg_rst_n`` rises, it
then rises on the odd edges, so the AXI port leaves reset on the seventeenth
edge instead of the sixteenth. The other phase gives the same pins as the
RTL. No run timed the edges after the release, and the ``resets`` run
released the pin once, so the mutant passed. The ``config_resets`` run
releases in both phases and judges every edge, and in run r30 it catches
the mutant. By hand, the same change in a copy of the RTL
fails that run with 160 errors, all after the four releases in that phase:
``cfg_phase`` 1 on the odd edges from 11 on and 0 on the even ones from 10,
and every AXI ready and valid one core edge late (``port 0 awready high at
edges 18 19 after the configuration reset, expected 17 18``). On the RTL the
run passes.
Two more changes in copies of the RTL fail the run's other checks. A
divider stopped through the reset, without the clear of the phase output,
gives 81 errors (``cfg_phase`` held at 1 up to edge 5 and 1 at edge 6). A
register block whose ``VERIFY_TIME`` has no reset and whose write data and
responses are wrong gives 120 errors (every response, read-back and reset
value check).

A first mutant run with the new bench, before the ``cfg_phase`` change,
gave the same counts (660 s); there sign-off proved 1 mutant of the first
draw and 2 of the second equivalent before simulation and did not count
them. With the change, sign-off's lock, design and bench checks pass at both
levels (top 20 of 20 items, partition 13 of 13, line rate 100 Gb/s in both).
Run r30 leaves two survivors, the check-entry test of
``mms_rx_align`` of port 3 inverted (in control logic, proved below) and
the receive FIFO bit of the runs before it::

   rtl/mms_sync2.sv:14: u_port0.u_rx_fifo.u_sync_rd_ptr.sync_q[0] inverted (Yosys's $dff, pin Q, bit 0 of 4)

This is bit 0 of the synchronized read code on the write side of the
receive FIFO of port 0. It reaches nothing but the full flag of that side
(``wr_used`` is not connected in the receive FIFO). With the bit inverted
the write side sees the read pointer one step off, so its full flag rises
at 5 entries in use, or not before 7, instead of 6. No pin scenario within
:doc:`specification` and :doc:`interface` gets that far. The FIFO is read in
every core cycle in which it is not empty, so the write side sees at most 4
entries from the synchronizer delays alone, and a reset of either domain
resets both sides as a pair. The receive FIFO proof below shows this for
every clock phase, write pattern and reset sequence that the rules allow,
so no bench case can kill the mutant, and none was added.

Receive FIFO proof
~~~~~~~~~~~~~~~~~~

``make rx-fifo-proof`` runs ``tests/rx_fifo_proof`` with SymbiYosys. The
model holds the unchanged ``mms_cdc_fifo`` (depth 6, one data bit, since the
data path does not reach the flags), the four reset synchronizers of the
receive pair and the pair logic of ``mms_port``. The read enable is
``!rd_empty``, as in ``mms_rx_parse``, and the write enable and both reset
pins are free. Both clocks are free inputs on one formal time line, under
these rules:

* Every interval between two receive edges holds a core edge that falls on
  neither of them. Any phase and drift within 100 ppm meets this, since the
  receive period is longer than the core period, and so does a receive
  clock that stops.
* Both reset pins are low from power-up for 4 receive edges, and every later
  low pulse of a pin spans at least 4 receive edges. Any pulse of the five
  receive cycles that :doc:`specification` (Resets) asks for does so.

From the end of the power-up reset on, it asserts that the full flag equals
the flag that the mutant computes from the same state, and that the write
side never sees more than 4 entries. As long as the two flags agree, the
mutated design takes the same writes and reads as the original and its
state never differs, so no pin differs. The script compares each task with
its expected outcome and fails otherwise. It gave (among the own checks of run r29, commit 86f8aa3; the own checks of release run r34 gave the same results):

============ ================================= ======== ====== =====
task         change                            expected result time
============ ================================= ======== ====== =====
proof        none                              pass     pass    104 s
cover        covers only                       pass     pass    6 s
fast_line    no clock rule                     fail     fail    1 s
short_reset  later pulses span 3 receive edges fail     fail    6 s
============ ================================= ======== ====== =====

The proof is unbounded (IC3 in ABC). The covers reach 3 and 4 entries
seen by the write side, and 3 entries after a later pulse of each reset
pin, so the rules do not exclude the FIFO's normal work. Without the clock
rule the write side fills at step 16 and the flags differ. With pulses of 3
receive edges, a core reset and a receive reset together let the read side
leave reset while the write pointer of before the reset was still in its
synchronizer, so it read stale entries and ran round the FIFO, and
the flags differed at step 45. That failure is the original design's, not
the mutant's, so the rule on the reset pulse was added to
:doc:`specification`.

The proof does not cover a synchronizer flop that resolves a cycle late,
which RTL simulation cannot show either, test mode, or depths other than 6.

Receive aligner proof
~~~~~~~~~~~~~~~~~~~~~

``make rx-align-proof`` runs ``tests/rx_align_proof`` with SymbiYosys. The
model holds two copies of ``mms_rx_align`` with its CRC units, express
buffer and clock gates. One is the unchanged RTL, read in place. The other
is a copy made at run time, in which ``sed`` turns the test
``t_entry.kind == KIND_CHECK`` of line 548 into
``!(t_entry.kind == KIND_CHECK)``, and the script fails unless exactly that
one line changed. Both copies take the same inputs, and every input is free,
``test_mode`` and ``exp_ready`` included, so any word stream of
``mms_rx_parse`` is covered. The clock gates are modelled as clock enables.
The two assertions in the RTL, on the express remainder and on the express
buffer's fill, are removed, so the free inputs need not keep them, and they
are not checked here.

The model has two rules:

* The reset is low in the first cycle. After it the reset is free like every
  other input.
* Both copies power up with the same contents in every register, whatever
  those are. They stand for one chip, and a register without reset (the
  entries of the delay line, for example) would otherwise show different
  contents at the pins of the two copies before it is first written.

In every cycle all 284 output bits of the two copies must be equal. For
k-induction the model also asserts, and so proves, two invariants:

* Every register of the module but ``squash_q`` holds the same value in both
  copies, and ``squash_q`` does too in the first cycle. The list (126
  registers, 3,540 bits) is taken at run time from the module's netlist, so
  a register added later is compared as well.
* From the second cycle on, neither ``squash_q`` nor ``resync_q`` is set in
  a copy while ``frame_open_q`` is.

Outside its own next value, ``squash_q`` is only read in ``live``, together
with ``frame_open_q``, so under the second invariant both copies compute the same next value for every
register but ``squash_q``, and induction closes after one step. The script
compares each task with its expected outcome and fails otherwise. It gave
(commit 1c8a82c, run by ``make rx-align-proof`` with Yosys 0.69,
SymbiYosys 0.68 and z3 4.13.3, 3 min 39 s in all):

============== ============================================ ======== ====== =====
task           change                                       expected result time
============== ============================================ ======== ====== =====
proof          none, any equal power-up state, invariants   pass     pass    17 s
direct         none, zero power-up state, no invariants     pass     pass    60 s
squash_differs ``squash_q`` of both copies asserted equal   fail     fail    66 s
first_squashes an SMD-S sets ``squash_q`` (line 590)        fail     fail    69 s
============== ============================================ ======== ====== =====

The proof task is unbounded (k-induction with z3, 4 s for the induction
step). Yices did not finish the same induction step within 10 minutes, so
the task uses z3. The direct task checks the bare miter without
invariants by IC3 in ABC, after ABC's register correspondence has merged the
registers that are equal in both copies. That needs the same known power-up
state in both copies, so it starts them from zero and holds for that state
only. IC3 on the miter from any equal power-up state, without the
correspondence step, had not converged after 3 minutes and is not used.

The two tasks that must fail also start from zero and search with ABC's
BMC. In ``squash_differs`` an SMD-C arrives with no frame open, so both
copies set ``squash_q``, and at the next check entry the original clears it
while the mutant keeps it (step 10). The mutant does change the state, then,
and only the pins stay the same. In ``first_squashes`` the SMD-S of a new
frame leaves ``squash_q`` set, so the frame's check entry gives no verdict,
and at step 10 ``frag_done`` and ``frag_error`` differ.

The mutant is in the module, so the proof holds for every port. It does not
cover the netlist, the timing of the clock gates' latches, unknown (X)
values, or the two assertions removed from the RTL.

Partition
~~~~~~~~~

The partition's draw comes from ``mms_port`` alone, and the bench judges it
as ``dut.u_port0``. Six mutants survived the bench before the cases for
idle words, lane 8 verify and respond packets and end-word gaps were added.
Each changes something at the pins, and each is now caught:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - what the pins showed
   * - idle lane decode of ``mms_pcs_rx`` stuck at 0, so all-idle words
       are written to the receive FIFO
     - the express frame with idle words inside arrived with ``error``
   * - lane rotation of ``mms_rx_parse`` loaded in cycles with no word
     - the frames in lane 8 with idle words after their header failed their
       FCS. During the idle words the FIFO head shows the entry written six
       words earlier, the start word of the frame in lane 0, whose rotation
       then replaced the new frame's
   * - abort of a preemptable frame in ``mms_tx_merge`` in the cycle that
       takes its end word, with the discard test inverted
     - ``TX_DISCARDS`` one or two short, since the stray run behind the
       frame was taken for the rest of the aborted frame
   * - express buffer of ``mms_tx_merge``, byte count of a word pushed
       while the one word held leaves
     - the end word left with 16 bytes, so the frame went out with 512
       bytes and a bad FCS
   * - express buffer of ``mms_tx_merge``, error flag of a word pushed into
       the empty buffer
     - a frame sent with ``error`` left without ``/E/``
   * - zero test of ``mms_rx_parse`` for a packet whose ``/T/`` is in lanes
       0 to 4 of the next word, stuck at 0
     - the verify packet in lane 8 was not answered

========= ============== ========== ===
draw      earlier bench  this bench bar
========= ============== ========== ===
all       27 of 30       30 of 30   26
control   17 of 20       20 of 20   14
========= ============== ========== ===

The partition's sign-off of run r25 gave the same, 30 of 30 and 20 of 20.

Control character in the end word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-line fault of ``mms_rx_parse``, the update of ``dec_bad_term_q``
removed, passed every run of the bench before ``end_word_errors``. That
register flags a control character ahead of ``/T/`` in the word that holds
``/T/``. It has no reset, so in the bench, whose registers start at 0, the
fault holds it at 0. Sign-off's bench at the top (``--only design,bench``,
all twelve runs, 23 items) passed on a copy of the RTL with the fault and
the bench of commit 0f13073 (run r46). An ``/E/`` that the earlier runs send
takes the place of a data or check byte, so unless that byte was 0xFE the
check sequence fails too and the frame ends with ``error`` whatever the
control bit shows; that no earlier case meets the fault otherwise is shown
only by that pass. ``end_word_errors`` sends 0xFE in the ``/E/`` lane, so
that only the control bit marks the packet. On the same copy of the RTL it
fails with 184 errors (46 on each port), alone at the top and inside
``receive_verify_repairs`` in the partition's bench: express frames arrive
on ``rx_exp_`` without ``error``, preemptable frames that must be lost
arrive on ``rx_pre_``, ``RX_EXP_ERRORS`` and ``RX_PRE_FCS_ERRORS`` fall
short and the good-frame counters run over. On the RTL both pass (run r46,
``runs/r46_end_word_errors.rst``).

Reset simulation
----------------

``make reset-sim`` runs a short four-state simulation of each level, the
partition alone and ``mms_top``, from ``tools/reset_sim.sh``. The harness,
written into ``build/reset_sim/<level>/``, drives every input to a fixed value
(idle characters on the receive lines, every ``ready`` input at 1, everything
else 0), runs every clock at its own period and phase, holds every reset pin
low for 64 core cycles and releases them together between clock edges. It
then runs 400 core cycles and fails if any control output is x or z on a
falling edge of its clock after its domain's reset has ended, which is the
fourth edge of that clock after release, or the 14th core edge for the
AXI4-Lite outputs and ``cfg_phase``. Control outputs are all outputs but the
data buses ``rx_exp_data``, ``rx_pre_data``, ``rx_frag_data`` and
``axi_rdata``. ``pcs_tx_data`` is checked too, because the line must carry
idles.

The SRAM macros and the two library cells that the RTL instantiates (the
clock gate and the AND-OR cell of the divider) run on small models of our
own in ``tests/cases/models/``. The SRAM models are read-first, store every write
and return x until a written word is read.

The last run, in release run r34 (commit b807ab9), passes at both levels:

========= =============== ====== ======= ======= ======
level     control outputs bits   samples unknown result
========= =============== ====== ======= ======= ======
mms_port  31              186    11,976  0       pass
mms_top   86              712    32,570  0       pass
========= =============== ====== ======= ======= ======

The first runs failed at both levels (1,591 unknown samples in the
partition, 6,336 at the top) on these outputs, which the RTL now holds at 0
(commit 67036a6):

* ``rx_exp_start``, ``rx_exp_end``, ``rx_exp_bytes`` and ``rx_exp_error``
  (``p<N>_rx_exp_*`` at the top) were x in all 396 samples while
  ``rx_exp_valid`` was 0. The output register ``u_rx_exp_reg`` loads its
  payload in every cycle from the express buffer, whose entries have no
  reset, so an entry that was never written showed through. The buffer now
  gives these fields as 0 while it offers no word.
* ``rx_frag_bytes`` of the partition was x in the first 7 samples after the
  reset, since neither it nor its source was reset. It is now reset and
  reads 0 without a valid word.

A copy of the RTL without the reset of ``tx_abort_toggle`` in ``mms_port``
added ``stat_tx_abort``, x in 395 samples, to these failures. Note that an
``if`` on an unknown condition takes its ``else`` branch in RTL simulation,
so an unknown state can stay hidden behind it. When the reset assignments of
the partition's RTL were removed one at a time (106 runs), 18 of them made a
further control output unknown.

In release 2.0 the same harness runs on the routed netlists (``6_final.v``),
the top with the partition's netlist under its four instances. The cells run
on the PDK's models without timing, as in the scan shift simulation below,
and the SRAM macros on our own models. Every flop and latch starts at x.
``scan_out`` is left out, since it shows the last flop of each chain, and
``test_mode`` and ``scan_en`` are 0, so the inferred clock gates follow their
functional enables.

At the top, ``cfg_rst_n`` is released 32 core cycles before the other reset
pins. The ``cfg_clk`` divider runs through the configuration reset and starts
at x in the netlist, so it stays x until that reset ends and the cfg flops take
no reset before then. With every pin released together, the core domain took
x from the configuration registers (``cfg_pre_enable`` of each partition),
and the transmit logic of every partition kept it, so ``pcs_tx_data`` and
``pcs_tx_ctrl`` stayed x. On the chip the divider runs from any power-up
state. The RTL runs hide this, since an ``if`` on x takes its ``else`` branch.

Run r43 on the routed 2.0 netlists passed at both levels:

========= =============== ====== ======= ======= ======
level     control outputs bits   samples unknown result
========= =============== ====== ======= ======= ======
mms_port  30              182    11,580  0       pass
mms_top   85              693    32,174  0       pass
========= =============== ====== ======= ======= ======

``make reset-sim-test`` runs the netlist harness on copies with one reset pin
cut from every cell that it reaches (the core and transmit resets of the
partition, the transmit reset of the partition under the top, and
``cfg_rst_n`` of the top). Each must fail with the outputs that its case
table names among the unknown ones. A partition without its receive reset
passes, because the idles on the receive lines settle the receive logic
within the reset. The bench test on the netlist below fails on it. In run
r43 the two good netlists passed and the four cut copies were refused with
10 (partition core reset), 2 (partition transmit reset), 4 (transmit reset
under the top) and 37 (``cfg_rst_n``) outputs unknown.

Bench on the partition netlist
------------------------------

``make bench-netlist`` runs one test of the bench, by default ``resets``
(the reset of each domain alone while the others run), with the routed
partition netlist in place of the RTL under ``u_port0`` to ``u_port3`` of the
top's RTL. It runs in the simulator from ``tools/bench_netlist.sh``, with the
PDK's cell models, our SRAM models and no timing, and passes only on the
bench's own pass line. ``BENCH_TEST`` names another test.

The netlist's flops and latches start at x, and the registers of the top's
RTL at 0. The divider of ``cfg_clk`` runs through the configuration reset.
With its run register at x as well, the divider never leaves x in the first
configuration reset, the cfg flops take no reset, and the bench fails on the
AXI4-Lite outputs and ``cfg_phase`` from its first checks on. Sign-off's
bench runs two-state and never sees x.

``make bench-netlist-test`` runs the same test on copies of the netlist with
the transmit or the receive reset pin cut, and each must end with the bench's
fail line.

In run r43 the ``resets`` test passed on the routed 2.0 partition netlist
(7,639 core cycles, seed 2), and the copies with the transmit and the
receive reset cut failed with 827 and 377 errors.

Scan shift simulation
---------------------

``make scan-sim`` runs ``tools/scan_sim.sh`` on the routed netlists of both
levels (``6_final.v``), the top with the partition's netlist under each of
its four instances and empty SRAM models whose outputs are tied low. It
simulates them with the cell models of the PDK, without timing, so every flop
starts at x. The PDK models its RVT cells only, so the script gives a copy of
them in the build folder the names of the LVT and SLVT cells, which have
the same function. Every clock port carries a 100 MHz scan clock, ``test_mode``
and ``scan_en`` are 1 and the reset pins are inactive. All chains of a level
are shifted at once, each with a random pattern of its length plus 64 bits,
and the run fails unless:

* ``scan_out`` of the chain is still x after one shift less than the chain's
  length, and then gives the pattern for 64 shifts from exactly the chain's
  length on, complemented where the chain inverts;
* in the last 16 shifts every flop in the chain list holds the bit expected
  at its position;
* the chains match the width of ``scan_out``, every scan flop of the netlist
  is on a chain, and at the top exactly one top chain runs through each chain
  of each partition.

The last run, in release run r34, passed on the routed netlists of runs r25
(partition) and r33 (top):

============= ========================== ===== ============
chain         clock                      flops ``scan_out``
============= ========================== ===== ============
0, top 4N     ``rx_clk``                 1,039 complement
1, top 4N+1   ``tx_clk``                 162   true
2, 3, top     ``core_clk``               4,111 complement
4N+2, 4N+3
top 16        ``core_clk``               4,327 complement
top 17        ``core_clk``               4,327 complement
top 18        ``cfg_clk``                524   true
============= ========================== ===== ============

The partition has 9,423 scan flops and the top 46,870 over 19 chains, of
which 9,178 are the top's own. In release 1.1 (run r38) and 2.0 (run r43)
the partition has 9,416 and the top 46,842, on the same chains less the
seven flops that the ECO took out of each partition (chains 2 and 3 hold
4,107 and 4,108 flops). ``make scan-sim-test`` edits the netlists
and lists fourteen ways (two flops' scan inputs swapped between chains, a
chain cut inside a partition or at the top, two partition scan inputs
crossed, an inverter added before a scan output, a chain pointed at the
wrong partition chain, a flop left off the list, a clock gate on
``scan_en`` with its ``SE`` tied low) and each run fails on exactly the
chains that it touches. The gate is the first along the chain whose test pin
is reached from ``scan_en`` through buffers and whose flops all lie on that
chain. ``test_mode`` and ``scan_en`` are both 1 in the shift, so every clock
gate is open, those that synthesis infers (test pin on ``scan_en``) and those
of the RTL (test pin on ``test_mode``). In run r43 the shift passed at both
2.0 levels, and the fourteen bad netlists were each refused on the chains
they touch, the closed gates among them (``clockgate$_7`` with 39 flops in
the partition, ``clockgate$_15`` with 128 flops at the top). The divider flop of ``cfg_clk`` is on no chain, since it takes its
clock at the root of the tree and the clock select bypasses it in test mode.

Own checks on bad inputs
------------------------

``make checks-test`` runs the judges of the layout figures, flat timing, the
partition model against flat timing, the skew schedule read-back, the gated
branches and the loop paths on inputs that must pass and on bad inputs that must each fail for their
own reason. CI runs it. Each check's script stays in ``tests/<check>/``. The
inputs that the project writes lie in ``tests/cases/<check>/``, and files
taken from a build or cut from a tool's output in ``tests/fixtures/<check>/``:

============= ======================================= ==========================================
check         cases                                   fixtures
============= ======================================= ==========================================
figures       case table, limit files of both levels  partition outline LEF, top DEF with the
                                                      macros placed and with ``u_port1`` moved
flat_timing   figures of func and shift at SS, good   none
              and bad
model_timing  none                                    figures and boundary tables of a model and
                                                      a flat session
skew_schedule schedule table, report pairs            none
gate_branches report pairs of SS and FF, good and     none
              bad, register list of synthesis
loop_paths    group list                              reports of partition run r13 and edited
                                                      copies
scan_sim      case table                              none
reset_sim     case table                              none
bench_netlist none (two cut copies made at run time)  none
============= ======================================= ==========================================

The gated-branch judge refuses each of its 14 bad report pairs and an empty
register list (run r41). ``scan_sim``, ``reset_sim`` and ``bench_netlist``
edit copies of the routed netlists, so they need a full build and run among
the own checks rather than in CI.

The cell and SRAM models of the reset simulation lie in ``tests/cases/models/``.

``tests/fixtures/frozen`` serves no own check. It holds the outline, rows,
fixed cells and pins of the 1.1 partition and of the 1.0 top, which the
``[frozen]`` tables of the 2.0 sign-off read. ``scripts/frozen_pins.py`` cut
them from the DEFs that ``make RELEASE=1.1 mms_port-eco mms_top-final``
wrote at commit d575682. Sign-off's frozen check passed 4 of 4 items on the
1.1 partition DEF against its cut, and 4 of 4 on a routed 2.0 top against
the 1.0 cut.

Flat timing writes in every session the number of register clock pins of the
design and the number that a clock reaches with the edge that triggers the
register. A shift run that clocks fewer registers than the func run of its
corner fails, and so does a shift run judged without that func run. The
timer can stop the rising clock edge at a clock gate whose ``SE`` or ``ENA``
is held at 1 by case analysis, which would leave the registers behind it
untimed. Flat timing's shift sessions therefore move the case analysis of
``scan_en`` and ``test_mode`` from the ports to their loads past buffers and
inverters, and leave the ``SE`` pins of the clock gates free. The shift
constraints stay as sign-off reads them. On the 1.1 databases the edge passed
the partition's gates even with the case analysis on them (run r40). On the
routed 2.0 levels, with 60 gates in each partition and 16 at the top, every
run of flat timing clocked 47,119 of 47,119 register clock pins (run r43).

Release 1.1
-----------

Release 1.1 removes seven registers of ``u_rx_parse`` that serve no function
(see :doc:`specification`, Size). The RTL change is
``eco/mms_rx_parse.patch``, which the files under ``rtl/`` now hold. The
steps of 1.1 were written for the 1.0 RTL, so they run only at commit
d575682, and make stops on any ``RELEASE`` other than 2.0 in a later
checkout. There ``make eco-rtl`` applies the patch to a copy of ``rtl/``,
and ``make eco-bench`` runs sign-off's design and bench checks on that copy
at both levels, with the same bench. CI no longer runs either.

The layout change is an ECO on the routed 1.0 partition
(``runs/r37_eco_registers.rst``). Sign-off's checks of the 1.1 partition
judge the ECO'd layout against the patched copy. In run r37 they gave:

* rtl: the routed netlist against the patched RTL, 438 of 438 outputs
  proved, 9,313 of 9,478 registers proved, and the other 165 compare points,
  all in CRC units, with no difference in 64 random runs of 20,000 cycles.
* gatesim 16 of 16, coverage 97.5% of lines and 97.0% of branches, and
  30 of 30 and 20 of 20 mutants caught.
* equiv: the routed netlist against the synthesis of the patched copy left
  the next states of 65 ``term_q`` registers of two CRC units undecided, and
  64 at ``patience = 4``. The layout keeps the 1.0 mapping of those XOR
  trees, and the new synthesis maps them differently.

``make eco-equiv`` stands in for that check. It proves the ECO'd DEF, scan
chains included with ``scan_en`` at 0, equal to the patched RTL from reset
with the project's equivalence check, which does not pair registers one to
one (EQUIVALENT in 64 s, run r37). Given a copy of the DEF in which the new
inverter of ``in_near_end_q[2]`` is a buffer, it did not pass (INCONCLUSIVE
after its search budget, exit 2). It runs among the own checks of 1.1 at
commit d575682.

In release run r38 the top's mutant check on the patched copy drew the
check-entry mutant of port 3's aligner again (number 109) and proved it
equivalent before simulation, so it was not counted (29 of 30 and 20 of 20
caught, the receive FIFO bit the one survivor). The receive aligner proof above does not depend on
that result.

Release 2.0
-----------

Release 2.0 synthesizes the RTL under ``rtl/`` again with clock gates in
front of held banks. That RTL is the RTL of 1.1 with the repairs of seven
functional faults and of one fault that the repair of the safety-net
continuation brought in, which the runs from ``restart`` to
``late_line_clocks`` cover. The other new risks lie in the netlist and its clocks. The checks
below are added for 2.0, and each ran on the routed 2.0 levels of
development run r43:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - check
     - what it holds
     - result, r43
   * - sign-off's equiv and rtl on ``mms_port_lp``
     - routed netlist against its synthesis and against the RTL, with
       ``scan_en`` at 0
     - 9,479 of 9,479 registers proved. The rtl check leaves 165 CRC points
       to random cycles, as in 1.1
   * - ``make equiv``
     - placed partition against the RTL from reset, the inferred gates
       proved as enables (review finding P1)
     - EQUIVALENT
   * - ``make mms_port-gates``, ``mms_top-gates``
     - every gate of synthesis has its registers, ``ENA`` timed at SS and
       FF, each branch inside the 80 ps window (:doc:`clocking`, Gated
       branches)
     - 60 gates in the partition and 16 at the top, none failed
   * - flat timing, clocked register pins
     - shift clocks as many register pins as func (review finding P4)
     - 47,119 of 47,119 in all four runs
   * - reset simulation on the netlists
     - no control output unknown after reset, every flop starting at x
     - no unknown sample at either level
   * - bench ``resets`` on the partition netlist
     - the bench's own checks with the routed partition in the top's RTL
     - BENCH PASS, 7,639 cycles
   * - scan shift with a gate closed
     - a closed inferred gate breaks its chain
     - refused on exactly the chains behind it, at both levels

Sign-off's bench, gate-level runs, coverage and mutants on the 2.0
partition gave 13 of 13 and 16 of 16 items, 97.5% of lines and 97.0% of
branches, and 30 of 30 and 20 of 20 mutants caught (r43). CI runs the bench,
mutants and coverage of both 2.0 configurations.

The receive FIFO and aligner proofs stopped in the first 2.0 run of the own
checks, because their scripts still named ``tests/models`` after the models
moved to ``tests/cases/models``. With the path fixed, every task gave its
expected result (run r43, ``runs/r43_lp_development.rst``).

Coverage
--------

The sign-off command's coverage check over the eight runs (commit
9951871): lines 97.5% and branches 97.0% in the partition, lines 97.5% and
branches 97.4% at the top, against a bar of 90%. The partition's sign-off
of runs r25 and r34 and the top's of runs r29 and r34 gave the same figures. It runs in CI at
both levels.

What is not covered
-------------------

* Counter wrap at 2^32 is not reached in any run.
* Scan shift is not simulated by this bench, only by the scan shift
  simulation above, which has no timing. Capture in test mode is not
  simulated at all.
* The exact core cycle of a cut is known to the bench only within the window
  above. The express cut bound of 9 core cycles is checked by the assertion
  in ``mms_port``, not by the bench.
* A preemptable frame of more than 2,000 bytes must arrive cut at 2,000
  bytes with ``error`` and count in ``RX_PRE_FRAMES`` and
  ``RX_PRE_OVERSIZE``, as the specification now states.
* The reassembly cases that need one-word frames on ``rx_frag_`` cannot be
  driven from the pins and are not in this bench (the model's
  counterexamples 1, 4 and 6 in :doc:`reassembly`); an RTL assertion checks
  every commit.

When the ``config_resets`` run was written it found one fault of the frozen
RTL: after a release in one of the two phases, ``cfg_phase`` was 1 in the
core cycle that ends on the seventh edge, where ``cfg_clk`` does not rise
and :doc:`registers` asks for 0 (4 errors, one for each release in that
phase). The release chain cleared the phase output for the cycle ending on
the sixth edge only. Commit 47b4c57 clears it for both, and the run passes.

Power-up of the configuration clock
-----------------------------------

Sign-off's gate-level runs of the routed top (runs r18 and r21) failed from
one random start state each: AXI ports 0 and 1 showed ``bvalid`` and
``rvalid`` with no request at the first enabled edge after the resets. The
divider then stopped ``cfg_clk`` during a configuration reset, six core
cycles after the core-side synchronizer asserted. From a power-up state in
which that delay chain already held zeros, ``cfg_clk`` stopped before any
edge, so the cfg flops kept their power-up values through the reset and
took the reset only at the first edge after it, after the master had
sampled them.

The same failure shows at RTL. The bench as sign-off compiles it (commit
c7fccd9), run with random initial values (``+verilator+rand+reset+2``,
seeds 1 to 100) on runs ``resets`` and ``registers``, failed 20 of 200 runs,
all with these AXI messages (run r22). No bench run had shown it, since
every run starts from zero.

The divider now runs through a configuration reset and pauses for one core
cycle after it (:doc:`registers`). The bench checks the AXI handshake
outputs from the sixth core edge after ``cfg_rst_n`` falls to the sixteenth
after it rises, and ``cfg_phase``'s rhythm inside the reset. With the
change, the same 200 runs from random initial values, 20 random starts of
each of the other six runs and one start from all ones of all eight runs
pass (run r22). At the netlist, sign-off's gate-level runs passed 16 of 16
items on the routed top of runs r23 and r29 and on the routed partition of
run r25; in release run r34 they passed 18 of 18 items on the routed top of
r33 and 16 of 16 on the partition.

Known weaknesses
----------------

These were found by reasoning or by the unit runs and are not shown by any
bench run:

* The RTL's assertions are switched off by the bench until the resets have
  been held for 12 core cycles, because a flop starts at any value and the
  plain flops behind each reset synchronizer pass the reset on only after two
  edges. Sign-off's gate-level runs from all ones or a random state fired
  them at the first edge before this. An assertion therefore sees nothing
  that happens before the first reset.
* While one side of a clock-crossing FIFO pair has entered reset and the
  other has not yet, the live side sees the pointers jump, and the transmit
  side can read up to about two stale words. ``mms_pcs_tx`` drops every word
  that is not a start after its reset, which covers the transmit reset, but
  the window itself is not simulated.
* At ``CDC_DEPTH`` 6 a transmit gap can empty the FIFO before the merge's
  threshold acts. The output's safety net then ends the frame with ``/E/``,
  which counts once in ``TX_ABORTS``, and the frame also counts as sent.
* ``late_line_clocks`` starts every flop at 0, as every bench run does, so
  its power-up half passes on the RTL before the repair of the abort
  crossing too. The power-up states in which ``TX_ABORTS`` read 1 to 3 are
  not reached by any run. Only the second half, a core reset with one
  port's line clocks stopped after a real abort, fails before the repair.
* ``line_end`` with ``+seed=21`` fails with "express frame 35 waited past an
  allowed point", before and after the repair. The bench's cut window
  misjudges a lookahead queue that the source gap has starved. The run with
  its own seed (11) passes, and the seed-21 failure is not mended.
* ``line_end_restart`` reaches its case only at ``CDC_DEPTH`` 6. At 12 the
  FIFO does not run dry in its 10-cycle gap, and the run passes on the RTL
  before the repair too (seeds 15, 1 and 2). The bench does not look inside
  the merge, so that the repaired RTL meets the case is shown only by the
  same stimulus failing before the repair: the two RTLs differ only from the
  close of the line-ended frame on.
* ``receive_lanes`` (run ``receive``) sends ``/E/`` in the last fragment
  of a preemptable frame (a data byte, not in its end word) and accepts
  ``RX_PRE_FCS_ERRORS`` with or without that frame's count, where the
  specification (Short and damaged packets) states the count. Only
  ``end_word_errors`` checks the count exactly, for ``/E/`` in the end word.
* The line's report of a preemptable packet ended by the safety net is taken
  to arrive before the merge issues that frame's continuation, since a cut
  needs a full FIFO after the FIFO ran dry. This is argued, not proven.
* A verify or respond packet counts as lost when the line has not reported
  its ``/T/`` by the end of the transmit reset in the core domain. This
  rests on a transmit reset of at least four cycles. The ``verify_reset``
  cases that reset 0 to 2 cycles after the ``/T/`` pass, but no run showed
  that they hit the cycles in which a wrong decision would send a packet
  twice.
* A preemptable frame whose source starts a new frame is ended in its
  continuation, since a cut always leaves words of the frame queued. The
  merge's path that abandons such a frame without a line abort (counted in
  ``TX_DISCARDS``) is then not reached by any run.
* The top's mutant checks of runs r44 and r45 left ``'kind_q == KIND_PRE'
  stuck at 1`` in ``pre_abort_line`` of ``mms_tx_merge`` alive. It changes the merge only
  when an express frame ends by a gap abort while a preemptable frame is open
  at the input, not discarded, and without a queued word. A cut always leaves
  words queued, and a frame that the gap rule or the safety net ended is
  already discarded or sends no further word, so the mutant is taken as
  equivalent in every reachable state. A probe of 168 express aborts in ``transmit_repairs`` and ``stalls``
  never met that state. This is argued, not proven.
* The same check left ``'t_entry.kind == KIND_CHECK' inverted`` in
  ``squash_next`` of ``mms_rx_align`` alive. The squash flag reaches the
  outputs only through ``live``, which also needs an open frame, and every
  step that sets the flag closes the frame. A k-induction proof of depth 4
  on a copy of ``mms_rx_align`` showed that the squash and resync flags are
  never set with a frame open, on the RTL and on the mutant, so the mutant
  is equivalent. The proof's setup was not committed, and the ``receive``
  run meets the mutant's condition 52 times a port with no effect. In run
  r45 sign-off's mutant check proved this mutant equivalent itself.
