Transmit path
=============

The core half of the transmit path is three units in ``mms_port``.
``mms_tx_merge`` takes both transmit streams from their stream input
registers, decides which packet goes next and where a preemptable frame is
cut, and issues one PCS word per core cycle against a credit.
``mms_tx_frame`` turns each issued word into the 146-bit FIFO word (lane
shift, header, check sequence, ``/T/``, ``/E/``, idles). ``mms_verify`` runs
the verify and respond handshake and tells the merge when preemption is
allowed. Both transmit CRCs (``mms_crc32``) are instances inside the merge.

Every issued word is one FIFO entry, so the merge knows every word before it
is built: data words, the tail word that holds the end of a check sequence,
idle words of a long gap and header words. ``mms_tx_frame`` only builds
lanes. It has no register on the data path, so the merge select register
drives the FIFO write port through the lane logic alone.

Pipeline
--------

Stages count core cycles from the stream input register, as in the
specification. The table gives the three cases that set the express cut
bound.

===== ================================= ================================= ==================================
stage line between packets              cut, credits free                 cut, FIFO full
===== ================================= ================================= ==================================
0     express start word in the stream  express start word in the stream  as before, the last credit was
      input register, taken into the    input register, rule allows a     spent in this cycle
      express buffer; its CRC folds it  cut; word W leaves the queue
1     choice register holds the express cut decision register set; tail   cut decision register set; tail
      frame                             word (mCRC, ``/T/``) issued       word waits for a credit
2     ``/S/`` word in the merge select  tail word at the FIFO write port; tail word issued at the latest
      register, written into the FIFO   express ``/S/`` word issued
3                                       ``/S/`` word written into the     tail word written, ``/S/`` word
                                        FIFO                              waits for a credit
4                                                                         ``/S/`` word issued at the latest
5                                                                         ``/S/`` word written at the latest
===== ================================= ================================= ==================================

With the line between packets and a nearly empty FIFO (4 words or fewer
outstanding) a packet starts only once its first word has waited two cycles
in its buffer or its end word is in, which puts the ``/S/`` word at stage 4.
Read pointer changes reach the core side one at a time and at most two core
cycles apart, so two credits take at most four cycles. Between packets the
plan of the gap rule can put one idle word before the ``/S/`` word, which
takes the credit that the tail word takes after a cut. The ``/S/`` word is
therefore written by stage 5 in every case, and the bound of 9 cycles keeps
4 cycles for credits that come late.

The bound counts from the first cycle in which an express start word waits
(in the stream input register, or taken into the merge, ``express_start_held``)
and ``express_cut_allowed`` is 1. That output is 1 while the line is between
packets and no other packet starts in that cycle, or while an open
preemptable frame may be cut in that cycle or has been cut. An express frame,
a verify or respond packet or a preemptable frame started with SFD is never
cut, so for an express frame waiting behind one of these the bound counts
from its last word.

Credit loop
-----------

We issue a word when

``used_q + issued(c-1) + issued(c-2) < CDC_DEPTH``

where ``used_q`` is ``fifo_wr_used`` registered. A word issued in cycle c
is in the select register in c+1, is written into the FIFO at the end of
c+1 and shows in ``fifo_wr_used`` in c+2 and in ``used_q`` in c+3. The two
issue bits cover the words in between. ``fifo_wr_used`` is decoded from the
Gray pointer behind the second synchronizer stage, so the register in front
of the issue logic is needed for timing. It costs no time in the loop, since
the specification's 2.4 ns already count three core registers.

The loop for line rate, from a read on the transmit side to the word that
replaces it:

===================================================== ======================
step                                                  at most
===================================================== ======================
read pointer through two core synchronizer flops      1.6 ns (2 core cycles)
``used_q``, merge select register, FIFO storage       2.4 ns (3 core cycles)
write pointer through two transmit synchronizer flops 3.84 ns (3 tx cycles)
and the read at the next transmit edge
total                                                 7.84 ns, 6.1 tx words
===================================================== ======================

The figure is rounded up twice. The core side sees a read 0.8 to 1.6 ns
after the transmit edge, so the write lands 3.2 to 4.0 ns after it, and the
transmit side samples it at 3.84 or 5.12 ns and reads it 2.56 ns later. The
word is therefore read 5 or 6 transmit cycles after the read that freed its
entry, and 6 entries keep the line busy as long as nothing else holds a
credit back and no synchronizer flop resolves late. A credit held one core
cycle longer still lands before the 5.12 ns sample, so a one-cycle wait in
the merge costs no line time at depth 6. Two cycles can. The merge is built
so that no wait longer than one cycle happens inside a packet when the FIFO
is full, which is what the CRC placement below is for.

Express buffer and lookahead queue
----------------------------------

Express words enter a 4-word buffer and preemptable words the 5-word
lookahead queue. Both keep their data in fixed slots with a read pointer and
move only the per-word flags (start, end, error, byte count) on a pop, so
that a pop reaches a few dozen flops. The cut rule reads the flags of queue
positions 0 to 4, where position 0 is the word that leaves next.

We fold a word into its class's CRC in the cycle it is taken from its stream
input register. The FCS of a frame's end word shows 4 cycles after that word is
folded (``CRC_RESULT_LATENCY``), and the word that holds the first check byte
needs it one cycle after it is issued. A CRC that folds words as they leave
the queue would make every frame end wait 3 cycles with its credits held,
which is more than the one cycle the loop absorbs at depth 6. Folding on
entry gives the end word the time it spends in the buffer. Each queue slot
keeps the CRC state after its word (captured from ``state_fcs`` two cycles
after the fold), and ``mcrc_q`` holds the masked state of the last
preemptable word sent. The mCRC of a cut therefore still comes from the
state register, and it is ready in the cycle after the cut decision.

Each class has at most one frame end in flight: a second end word waits in
the stream input register until the first frame's ``/T/`` word is issued, so
that ``result_fcs`` is not overwritten while it is used. The word that holds
check bytes also waits until its FCS shows, which only happens after a gap
in the source.

Cut decision
------------

The decision is computed every cycle from registers and registered in
``cut_q`` before it drives the selects. The word that leaves in the decision
cycle enters only as the last select between two precomputed results:

* a word leaves: at least 3 words of the fragment already sent, and queue
  positions 1 to 3 hold full words of the frame and position 4 holds a full
  word or the end word with 12 bytes or more;
* no word leaves: at least 4 words sent, and positions 0 to 2 hold full words
  and position 3 a full word or the end word with 12 bytes or more.

A cut is requested by an express start word (in the stream input register or
in the express buffer) or by hold while preemption is active. Once
``cut_q`` is set the merge issues the tail word, which holds the upper 8
bytes of the last word when the fragment started in lane 0, the mCRC and
``/T/``.

Words
-----

The merge select register holds one command per issued word.

=================== ===== ===================================================
field               width meaning
=================== ===== ===================================================
``cmd_valid``       1     the word is written into the FIFO
``cmd_data``        128   input word, or zeros for verify and respond data
``cmd_consume``     1     the word takes an input word; its upper half
                          becomes the carry of a shifted packet
``cmd_shift``       1     lanes 0 to 7 from the carry, lanes 8 to 15 from
                          data lanes 0 to 7
``cmd_tail``        1     data ends in this word at lane ``cmd_fill``
``cmd_fill``        6     signed lane of the first check byte, -8 for a word
                          with no data
``cmd_error``       1     ``/E/`` at ``cmd_fill`` and ``/T/`` after it
``cmd_check``       4     one-hot: express FCS, preemptable FCS, mCRC,
                          verify constant
``cmd_head_lo/hi``  2     packet header in lanes 0 to 7 or 8 to 15
``cmd_delimiter``   16    header bytes 7 and 6
``cmd_start/term``  2     FIFO flags: the word holds ``/S/`` or ``/T/``
``cmd_express``     1     the header is an express frame's
=================== ===== ===================================================

A packet that starts in lane 0 shifts its data by 8 lanes. The end of its
data is at lane ``8 + bytes`` of the word that takes its last input word, so
a check sequence and ``/T/`` can spill into one tail word. At most one tail
word follows a packet's last data word.

Gap rule
--------

The plan for the next ``/S/`` is computed when the ``/T/`` word is issued.
For a ``/T/`` at lane t, with u = (t + 4) mod 8 the rule's short gap is
``g_low = 12 - u``, and both branches of the rule leave the count at
``(d + 12 - g) mod 8 = (d + u) mod 8``. The carry of ``d + u`` selects the
long gap. The ``/S/`` then falls in lane 8 of the ``/T/`` word, lane 0 or 8
of the next word, or lane 0 after one idle word.

A start in lane 8 of the ``/T/`` word is placed only in a tail word, and only
if the next packet is chosen and ready when that word is issued. Otherwise the
next packet starts in lane 0 of a later word and the count is cleared. Every
other plan stays until the next packet starts, however late, and that packet
gets the planned position and count.

Gaps, errors and resets
-----------------------

* An end word with ``error`` gets ``/E/`` where its check sequence would
  start and ``/T/`` after it, and counts in ``TX_ABORTS``.
* If the packet on the line has no word and ``used_q`` plus the issued words
  in flight is 4 or less, the merge issues ``/E/`` in lane 0 and ``/T/`` in
  lane 1, counts ``TX_ABORTS`` and drops the rest of that input frame. A start
  word where a continuation word is expected ends the packet the same way at
  once, and the new frame that it starts is kept.
* A word outside a frame that is not a start is dropped, and each run of such
  words counts once in ``TX_DISCARDS``, on its first word.
* While ``tx_abort`` is 1 both streams are taken and dropped, the buffers,
  CRCs, packet and preemptable frame state, deficit idle count, SMD-S index,
  fragment count and credits are cleared. Each stream that held or was
  receiving a frame counts once in ``TX_DISCARDS``, and the rest of an input
  frame still open afterwards is dropped.

Decisions
---------

We settled these points where the specification leaves them open or gives
less detail.

* The preemptable CRC folds words as they enter the lookahead queue, and the
  mCRC is the kept state of the last word sent (see above).
* The line is between packets for the express cut bound only when no packet
  at all is being sent. Express frames, verify and respond packets and frames
  started with SFD are not cut.
* When no word leaves in the decision cycle the rule counts the head of the
  queue as not sent (second rule above).
* A packet starts once its first word has waited two cycles in its buffer,
  its end word is buffered, or more than 4 words are outstanding. A short
  frame sent at once into a nearly empty FIFO would otherwise wait for its
  FCS before its last word and run the FIFO dry.
* Frames from the preemptable stream that go out with SFD count in
  ``TX_PRE_FRAMES``. ``TX_FRAGMENTS`` counts when an SMD-C header is issued.
  ``TX_HOLDS`` counts rises of ``hold_req`` while the merge's shadow flag is
  active. Frame counters count at issue, so a frame cleared out of the FIFO
  by a transmit reset is still counted.
* The shadow flag loads whenever no frame started with SMD-S is open. A frame
  started with SFD does not hold it.
* A start in lane 8 of the word that holds an error end or a gap abort is not
  placed, so such a gap can be 8 bytes longer than the rule.
* ``mms_verify`` reports *verifying* from the restart on, before the first
  verify packet is sent. A respond packet received while verifying is success
  even if no verify packet has gone out yet. While ``link_fail`` is 1 no
  verify packet is asked for. The time-out compare is registered, so a
  time-out comes 2 cycles after ``VERIFY_TIME`` units. A verify or respond
  packet cut short by a transmit reset is asked for again. It counts as lost
  unless the line reported its ``/T/`` sent before the transmit reset ended
  in the core domain, and a verify packet sent again this way is not a
  further attempt.
* ``tx_abort`` must stay 1 while the FIFO's write side is in reset, or the
  first word after the reset can be lost.
