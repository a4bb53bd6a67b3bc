MAC merge sublayer specification
================================

The block is the IEEE 802.3br MAC merge sublayer for four 100GbE ports of a
16-port industrial and in-vehicle TSN backbone switch, in ASAP7 at a core
clock of 1.25 GHz. It sits between four PCS ports (south) and the switch core
(north). On transmit it merges an express and a preemptable frame stream per
port, cutting preemptable frames for express ones. On receive it separates
the two classes again, checks every fragment and reassembles preemptable
frames before they reach the switch core.

The block has two levels. ``mms_port`` holds all that runs at line rate for
one port and is hardened four times (``u_port0`` to ``u_port3``). ``mms_top``
holds the four partitions, the per-port reassembly buffers (``mms_reasm``),
the AXI4-Lite register and counter files (``mms_regs``), the register slices
at the core-side pins (``mms_stream_reg``) and the configuration clock
divider. Ports, streams and registers are in :doc:`interface`, the register
map in :doc:`registers`, and the reassembly rules in :doc:`reassembly`.

Frame formats and preemption rules come from the TSN frame preemption thesis
(sections 5.1 and 5.2). Where that text is incomplete we decided as noted
below.

Data rates
----------

Every datapath is 16 bytes wide. The PCS side moves one word per receive or
transmit cycle, 16 bytes at 781.25 MHz, which is 100 Gb/s exactly. The core
side moves one word per core cycle, 16 bytes at 1.25 GHz, which is 1.6 times
the line rate. That margin pays for partial words at fragment boundaries,
the delimiter and check bytes that the core side does not carry, and the
clock-crossing pointer delays.

Frames on the line
------------------

PCS words
~~~~~~~~~

A PCS word is 16 byte lanes. Lane ``i`` is ``data[8i+7:8i]`` with control bit
``ctrl[i]``, and lane 0 is first on the line. A lane with its control bit set
holds a control character:

========== ======== =================================================
character  code     use
========== ======== =================================================
/I/        0x07     idle
/S/        0xFB     start, in lane 0 or lane 8 only
/T/        0xFD     terminate, in the lane after the last check byte
/E/        0xFE     error
========== ======== =================================================

The start character takes the place of the first preamble byte, so every
packet begins with an 8-byte header: ``/S/``, preamble bytes 0x55, and a
delimiter. Lanes before ``/S/`` and after ``/T/`` in the same word are idle.

Delimiters
~~~~~~~~~~

The thesis table in section 5.2 lists three of the four SMD-S, SMD-C and
fragment count values; the fourth row (0xB3, 0x2A, 0xB3) is the one of IEEE
802.3br, which the table cycles through. The verify and respond delimiters
are also taken from IEEE 802.3br, since the thesis does not describe
verification.

=============== ============================== ===============================
packet          header after /S/               content
=============== ============================== ===============================
express         6 x 0x55, SFD 0xD5             frame data, FCS
preemptable,    6 x 0x55, SMD-S(i)             frame data, FCS if the frame is
whole or first                                 complete, else mCRC
continuation    5 x 0x55, SMD-C(i), count(k)   frame data, mCRC or FCS (last)
verify          6 x 0x55, SMD-V 0x07           60 bytes of 0x00, mCRC
respond         6 x 0x55, SMD-R 0x19           60 bytes of 0x00, mCRC
=============== ============================== ===============================

============ ======= ======= =======
index        SMD-S   SMD-C   count
============ ======= ======= =======
0            0xE6    0x61    0xE6
1            0x4C    0x52    0x4C
2            0x7F    0x9E    0x7F
3            0xB3    0x2A    0xB3
============ ======= ======= =======

The transmitter takes a new SMD-S index for every preemptable frame it
starts with SMD-S, cycling 0, 1, 2, 3. Every continuation fragment of that
frame carries SMD-C of the same index. The fragment count of the first
continuation fragment is index 0 and advances by one, modulo 4, with each
further fragment. A preemptable frame sent while preemption is not active
goes out as an express packet with SFD and does not take an index.

Check sequences
~~~~~~~~~~~~~~~

The FCS is the Ethernet CRC-32 over the frame's data bytes, from the first
byte after the delimiter (the destination address) to the last data byte,
across all fragments of a preemptable frame. Fragment headers, the count byte
and earlier mCRCs are not part of it. The FCS is sent least significant byte
first, as usual.

The mCRC of a fragment that is not the last is the FCS of the data bytes sent
so far, with its last two bytes on the line inverted (``mms_pkg::MCRC_MASK``,
0xFFFF0000 with byte 0 in bits 7:0). The thesis (section 5.1) describes the
mCRC as the CRC with a different initial value; we use the IEEE 802.3br form,
which gives the same check on the line, and decided the byte order as above.
The verify and respond packets carry the mCRC of 60 zero bytes, the
constant 0xFBED8908, sent as 08 89 ED FB.

Frame and fragment sizes
~~~~~~~~~~~~~~~~~~~~~~~~

Sizes below are data bytes, without header and check sequence.

* A good frame on a core-side stream carries 60 to 2,000 bytes
  (``MIN_FRAME_BYTES``, ``MAX_FRAME_BYTES``). The block adds and strips the
  FCS, so the streams never carry it.
* Every fragment carries at least 60 bytes (section 5.1 of the thesis: each
  fragment is at least as long as a minimum frame, 64 bytes with its check
  sequence). The transmitter cuts only on a 16-byte word boundary of the
  input stream, so a fragment that is not the last carries a multiple of 16
  bytes, at least 64.
* A preemptable frame shorter than 124 bytes is therefore never cut.

Inter-packet gap
~~~~~~~~~~~~~~~~

The gap ``g`` is counted in bytes from the ``/T/`` (included) to the next
``/S/`` (excluded). Because ``/S/`` only goes in lane 0 or lane 8, the
transmitter keeps the average gap at 12 with a deficit idle count ``d``
between 0 and 7 (0 after a transmit reset). For each packet, let ``g_low``
be the largest gap of at most 12 that puts ``/S/`` on an 8-byte boundary.
If ``d + 12 - g_low <= 7`` the gap is ``g_low`` and ``d`` grows by
``12 - g_low``. Otherwise the gap is ``g_low + 8`` and ``d`` shrinks by
``g_low - 4``. The gap is never below 5. If the next packet is not ready
when the rule would start it, the line idles and the packet later takes the
planned lane and ``d``, except a planned start in lane 8 of the ``/T/`` word,
which becomes a start in lane 0 of a later word with ``d`` = 0. Every packet
kind follows the same rule, and the gap between the fragments of a preempted
frame and an express frame is not shortened. The receiver accepts any gap of
one byte or more.

Transmit
--------

Streams in
~~~~~~~~~~

``tx_exp_`` and ``tx_pre_`` carry frames as 16-byte words (stream rules in
:doc:`interface`). Their first register in ``mms_port`` is the stream input
register, which is also the partition's edge register. ``hold_req`` comes
from the port's gate schedule and is registered the same way.

A word that arrives outside a frame and is not a start is discarded. A run
of such words up to its end word counts once in ``TX_DISCARDS``.

Priority and preemption
~~~~~~~~~~~~~~~~~~~~~~~

Preemption is active when ``pre_enable`` is set and either
``verify_disable`` is set or verification has succeeded. ``mms_tx_merge``
takes the active flag through a shadow register that loads only while no
frame started with SMD-S is open on the line. Every frame's delimiter is
fixed when it starts: a frame that starts with SFD is sent to its end with
SFD and is never cut, whatever the flag does meanwhile, and a frame that
starts with SMD-S keeps its SMD-C fragments to its end even if preemption
stops meanwhile.

A ``tx_pre_`` word passes the partition's two-entry edge slice (whose output
register is the stream input register) and then the five-word lookahead
queue before the cut point.

At each packet boundary the merge chooses, in this order:

1. an express frame whose start word waits in its stream input register;
2. a respond packet, then a verify packet, when ``mms_verify`` asks for one
   and no preemptable frame is open;
3. the continuation of an open preempted frame, unless hold is in force;
4. a new preemptable frame, unless hold is in force.

While a preemptable frame started with SMD-S is being sent, it is cut for an
express frame (or for hold) at the first word boundary where the
minimum-fragment rule allows it:

* the fragment being sent carries at least 60 bytes once the word that
  leaves in the decision cycle is counted, and
* at least 60 bytes of the frame remain behind that word.

The remaining bytes are seen in a five-word lookahead queue ahead of the
cut point. The decision takes one core cycle from registered inputs and is
itself registered before it drives the word selects, and no word leaves the
queue in the cycle of a decision that cuts. So the word at the head of the
queue counts as not sent: a cut needs at least four words sent in the
fragment, and at least 60 bytes in the first four queue positions (the
frame's end word among them, or four full words). A queue that holds
neither blocks the cut. The rule is evaluated every cycle, so the first
cycle in which it allows a cut is the one that is taken.

Hold
~~~~

``hold_req`` has an effect only while the merge's shadow flag is set, so a
preempted frame that is held when preemption stops waits until ``hold_req``
falls. While it is 1, no preemptable frame or continuation starts, and an
open preemptable frame is cut at the first point that the rule allows (if
none comes, the frame ends normally). Express frames, respond and verify
packets go out as usual.
``TX_HOLDS`` counts each rise of ``hold_req`` while the shadow flag is set.
When preemption is not active, express frames only win at frame boundaries.

Express cut bound
~~~~~~~~~~~~~~~~~

Stages are numbered in core cycles from the stream input register (stage 0,
the cycle in which the express start word is in that register). Once the
minimum-fragment rule allows a cut (or the line is between packets), the
PCS word that holds the express frame's ``/S/`` is at the transmit FIFO's
write port within 9 core cycles, whether the FIFO is full or not
(``EXPRESS_CUT_BOUND``). Stage 1 registers the cut decision. Stage 2 is the
merge select register. At most two further registers stand between it and
the FIFO write port. Two PCS words go out between the decision and the
express ``/S/`` word in the worst case: the cut fragment's tail (its last
8 data bytes when the frame started in lane 0, the mCRC, ``/T/``) and the
express header. ``mms_tx_merge`` issues a PCS word only against a credit,
which counts free FIFO entries less the words still in ``mms_tx_frame``,
so no stage after the merge ever stalls. Read-pointer changes reach the
core side one at a time, at most two core cycles apart, so the two credits
take at most four cycles. An assertion in ``mms_port`` checks the bound on
every express frame. The count starts in the first cycle in which the line
is between packets, or in which an open SMD-S frame may be cut or has been
cut. Express frames, verify and respond packets and frames sent with SFD are
never cut, so an express frame that waits behind one of them is counted
from that packet's last word. :doc:`transmit` numbers every stage.

Credit loop and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

For line rate the transmit FIFO must hold every word that is issued but not
yet seen as read. When the transmit side reads an entry, the read pointer
reaches the core side through two synchronizer flops (at most 1.6 ns), the
merge issues against the new credit and the word passes the select register
and at most two more registers into the FIFO (2.4 ns), and the write pointer
reaches the transmit side through two synchronizer flops and is read at the
next transmit edge (at most 3.84 ns). That is at most 7.84 ns, 6.1 transmit
words. Full and empty come straight from the second synchronizer stage, with
no further register. ``CDC_DEPTH`` is 6 to 12 (even). Line-rate runs at 6 and
12 are recorded in the run records before the depth is fixed.

Transmit frame building
~~~~~~~~~~~~~~~~~~~~~~~

``mms_tx_frame`` builds each PCS word from the merge's word, the header and
the check sequence. A packet that starts in lane 0 carries its first 8 data
bytes in the header word, so its data is shifted by 8 lanes. One that starts
in lane 8 is not shifted. The FCS (express frames, the last fragment of a
preemptable frame) comes from the transmit CRC of its class after the last
data word, resolved for an end on any byte lane. The mCRC of a cut fragment
comes from the preemptable transmit CRC, which runs on the ``tx_pre_`` words
as they enter the lookahead queue, before the cut select. Each queue
position keeps the CRC state after its word, so the mCRC of a cut fragment
is the kept state of its last word and is ready when the cut is decided.
The FCS of a frame's end is then also ready before its last word leaves the
queue, so frame ends never wait for the CRC.

Gaps and errors in a transmit stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame whose end word carries ``error`` is ended with ``/E/`` in the lane
where its check sequence would start, followed by ``/T/``, and counted in
``TX_ABORTS``.

If ``valid`` drops inside a frame that is on the line, the FIFO keeps the
line busy for a while. When the merge has no word for the open frame and its
credit count shows no more than 4 words in the FIFO, it ends the frame with a
word that holds ``/E/`` in lane 0 and ``/T/`` in lane 1, counts it in
``TX_ABORTS``, and discards the rest of that input frame without a further
count. The FIFO fills
while the core side runs ahead of the line, so once a frame has sent 16
words a gap of up to 2 core cycles never ends it, and a gap of
``2 x CDC_DEPTH`` core cycles or more always does. A gap among a frame's
first words can end it, because the FIFO has not filled yet, so sources
should send a frame's words back to back. ``mms_pcs_tx`` also ends an open
frame the same way if its FIFO runs empty before the merge's threshold acts
(seen at depths 6 and 8), and then drops words until one that holds
``/S/``. ``TX_ABORTS`` is counted where the line closes the frame, in
``mms_pcs_tx``, so each frame that leaves with ``/E/`` counts once, whichever
unit wrote the ``/E/``. The line reports every preemptable packet that the
safety net ends to the merge, with the index of its SMD. A frame ended this
way is closed when the merge cuts it, or at once if it has been cut already.
None of its continuations is sent, and the rest of its input frame is
discarded without a further count, as after the merge's own gap rule. A frame
that the merge issues to its end after the safety net has ended it still
counts in its frame counter.

A frame whose stream starts a new frame before the frame's end word is
ended the same way as soon as the new start word is at the head of the
merge's buffer (or earlier, by the gap rule above), and counts once in
``TX_ABORTS``. The new frame is kept and goes out whole. A cut leaves at
least 60 bytes of the frame queued, so a preempted frame is always continued
first and is ended in its continuation. The partner receives the ``/E/`` and
ends the frame as bad, so no SMD-S reaches it while the frame is open.

Receive
-------

The receive FIFO is written with every PCS word that is not all idle and is
read every core cycle in which it is not empty, whatever the core side does.
``mms_rx_parse`` checks the header and classifies each packet:

================================= =========================================
header                            outcome
================================= =========================================
SFD                               express frame
SMD-S(i)                          start of a preemptable frame of index i
SMD-C(i), count(k)                continuation of the open preemptable frame
SMD-V, SMD-R                      verify or respond packet for mms_verify
a preamble byte that is not 0x55, packet discarded, ``RX_SMD_ERRORS``
any other delimiter or count byte
SMD-C with no preemptable frame   packet discarded, ``RX_SMD_ERRORS``
open
================================= =========================================

A packet discarded as an SMD error leaves an open preemptable frame as it
was.

Receive processing does not depend on the configuration: both classes are
always accepted.

Ends and checks
~~~~~~~~~~~~~~~

A packet ends at ``/T/``. The four bytes before ``/T/`` are its check
sequence, and they may lie in two words. ``/E/`` anywhere in a packet, or a
new ``/S/`` before ``/T/``, marks the packet bad. The check compares the
received check sequence with the running CRC of the data bytes:

* express: the FCS must match, else the frame ends with ``error``;
* preemptable: a match with the FCS ends the frame (last fragment). A match
  with the mCRC ends the fragment, and the frame stays open for its next
  continuation. A match with neither ends the frame as bad and counts in
  ``RX_PRE_FCS_ERRORS``.
* verify and respond: exactly 60 zero bytes and the constant mCRC, else the
  packet is ignored.

The preemptable receive CRC runs across fragments on the packed data.

Assembly errors
~~~~~~~~~~~~~~~

These end the open preemptable frame as bad, count once in
``RX_ASSEMBLY_ERRORS``, and discard the packet that showed them:

* SMD-C with an index other than the open frame's SMD-S index;
* a fragment count other than the expected one (0 for the first
  continuation, then +1 modulo 4, so a repeated count is an error);
* SMD-S while a preemptable frame is open (the new frame then starts
  normally).

``RX_FRAGMENTS`` counts every continuation fragment that is accepted (good
header, index and count), whatever its check sequence shows. ``RX_SMD_ERRORS`` and ``RX_ASSEMBLY_ERRORS`` count packets.

Realignment
~~~~~~~~~~~

``mms_rx_align`` strips the 8-byte headers and the check sequences and packs
each continuation fragment's data straight after the bytes of the frame so
far, through a 16-to-1 byte-lane crossbar. Every word it sends on a stream is
full except the frame's last.

Express delivery
~~~~~~~~~~~~~~~~

Express frames are delivered as they arrive, through an elastic buffer of
``EXP_BUFFER_WORDS`` (8) words, on ``rx_exp_``. The last word is held until
the check is known, so ``end`` and ``error`` come together on the last word.
``RX_EXP_FRAMES`` counts frames delivered without error, ``RX_EXP_ERRORS``
frames ended with error for a failed FCS, ``/E/``, a missing ``/T/``, a
receive reset, or more than 2,000 bytes (the frame is then ended at 2,000
bytes and the rest discarded).

Inside a frame, ``rx_exp_ready`` at the partition may stay 0 for up to 8
consecutive core cycles without loss, provided the previous such stall ended
at least 16 cycles earlier. This counts the two entries of the partition's
edge slice beside the eight of the buffer, and a frame's last word, which
waits 4 cycles at the buffer's head for its check. When the buffer has one
free entry left (a word leaving in the same cycle counts as leaving), the
frame in progress is ended there with ``error`` and the rest of it
discarded. A frame's own end word may take the last entry. The buffer and
slice absorb about 144 bytes, so a stall of 32 core cycles or more inside a
frame with more than 160 bytes still to come always ends it. Each such frame
counts once in ``RX_EXP_OVERFLOWS`` (and not in ``RX_EXP_ERRORS``). A frame
that starts while all 8 entries are used is discarded whole and counted the
same way, when it is discarded. The top's register slice adds two more words
of buffering, so at the top pins the limits are at least these. Preemptable
traffic never depends on ``rx_exp_ready``.

``RX_EXP_FRAMES``, ``RX_EXP_ERRORS`` and ``RX_EXP_OVERFLOWS`` count when the
frame's end word leaves the buffer. An express frame that is ended at a word
boundary by an error gets a 16-byte end word with ``error``. A receive reset
before any word of an express frame was delivered leaves nothing on
``rx_exp_`` and counts nothing.

Short and damaged packets
~~~~~~~~~~~~~~~~~~~~~~~~~

* An express frame under 60 bytes is delivered with ``error`` and counted in
  ``RX_EXP_ERRORS``. The 60-byte minimum applies to good frames only.
* A frame ended with ``error`` by the line (``/E/`` or another control
  character, or a new ``/S/`` before ``/T/``) carries the received data
  unchanged up to 8 bytes before the damage. What follows, and so its
  length, is not defined. A frame ended by a cut (overflow, receive reset,
  2,000 bytes) carries its data up to the cut, and the rest of its end word
  is not frame data.
* A preemptable fragment under 60 bytes fails its check. ``/E/``, a control
  character other than the four, a missing ``/T/`` or a runt fragment ends
  the preemptable frame as bad and counts in ``RX_PRE_FCS_ERRORS``.
* A packet whose ``/T/`` falls in its own start word, or in lanes 0 to 4 of
  the next word (too short to hold a header and check sequence), is
  discarded as an SMD error.
* A packet whose ``/T/`` is missing stays open until the next ``/S/`` or a
  receive reset, and then ends as bad.
* A word with ``/S/`` in both lane 0 and lane 8 starts the packet at lane 8.
* A preemptable frame that passes 2,000 bytes goes on to the reassembly
  buffer whole. The buffer keeps its first 2,000 bytes. If its verdict is
  good it is delivered cut at 2,000 bytes with ``error`` on its end word and
  counts in ``RX_PRE_FRAMES`` and ``RX_PRE_OVERSIZE``; a bad one is rolled
  back like any other.

Preemptable delivery
~~~~~~~~~~~~~~~~~~~~

Preemptable words go to the reassembly buffer on ``rx_frag_``, which has no
``ready``: the buffer never stalls the line. ``rx_frag_done`` gives each
frame's verdict, together with its end word for a frame that ends, or alone
(with ``rx_frag_error``) for a frame that is abandoned; it always comes
before the next frame's start word. Every frame opened by SMD-S gets exactly
one verdict. An abandon that falls in the cycle of one of the frame's words
drops that word, so the verdict comes alone. The buffer keeps a frame until its
verdict, commits a good one and rolls a bad one back (:doc:`reassembly`).
Committed frames leave on ``rx_pre_`` in order.

Verification
------------

``mms_verify`` runs the verify and respond handshake of IEEE 802.3br:

=========== ====== ==========================================================
status      code   meaning
=========== ====== ==========================================================
initial     0      ``pre_enable`` is 0, nothing is sent
verifying   1      a verify packet was sent and the timer runs
succeeded   2      a respond packet arrived while verifying
failed      3      three verify packets went unanswered
disabled    4      ``verify_disable`` is 1 (and ``pre_enable`` is 1)
=========== ====== ==========================================================

Verification starts when ``pre_enable`` is 1 and ``verify_disable`` is 0.
The status reads verifying from that moment. A verify packet is sent, and the timer waits ``VERIFY_TIME`` units of 1,024
core cycles from the packet's ``/T/`` leaving the merge. A running timer
compares its count with the current ``VERIFY_TIME``, so a new value acts on
the wait in progress, and one that the count has already reached ends it at
once. A respond packet
received while verifying is success. At time-out another verify packet is
sent, up to three in all (``VERIFY_LIMIT``), and then the status is failed.
Verification restarts from the beginning on a receive reset (link failure),
when ``pre_enable`` rises, and when ``verify_disable`` falls.

A good verify packet received while ``pre_enable`` is 1 is answered with one
respond packet, whatever the verification status, unless ``pre_enable`` falls
before that packet starts. Verify packets that arrive before the respond
packet starts are all answered by it. Verify and respond packets are sent
between packets, never while a preemptable frame is open, after any waiting
express frame.

Clocks
------

========== ====== ============ =============================================
clock      level  period       source
========== ====== ============ =============================================
core_clk   both   0.8 ns       switch PLL, 8 x 156.25 MHz
cfg_clk    top    1.6 ns       core_clk divided by 2 in ``mms_clk_div2``
rx_clk     port   1.28 ns      recovered by the PCS, asynchronous, +-100 ppm
tx_clk     port   1.28 ns      SerDes PLL, asynchronous to all others
========== ====== ============ =============================================

At the top the receive and transmit clocks are ``p<N>_rx_clk`` and
``p<N>_tx_clk``. ``cfg_clk`` rises on every second core edge after the
configuration reset ends, and ``cfg_phase`` is 1 in the core cycle that ends
on a ``cfg_clk`` rising edge. In scan shift every clock port carries the
100 MHz scan clock and ``cfg_clk`` follows ``core_clk``.

Resets
------

Each domain has its own active-low reset pin: ``core_rst_n``, ``cfg_rst_n``,
``p<N>_rx_rst_n`` and ``p<N>_tx_rst_n`` (``core_rst_n``, ``rx_rst_n`` and
``tx_rst_n`` at the partition). Each pin enters a reset synchronizer in every
domain that needs it: two flops that assert asynchronously and release on a
clock edge, then two plain flops, so that every flop using the reset sees it
assert and release on the same edge of its own clock. The logic uses that
output synchronously. A reset therefore takes effect two to three cycles of
the domain's clock after its pin falls and ends four cycles after its pin
rises (the configuration reset takes longer, below). In scan shift, ``test_mode`` holds every synchronizer output inactive.

Every reset pin must stay low for at least five receive clock cycles
(6.4 ns), at power-up too. The pair reset of the receive FIFO needs it. After
a low pulse that spans three receive edges or fewer, its read side can leave
reset before the cleared write pointer has reached it, and the two pointer
sets then disagree (:doc:`verification`, Receive FIFO proof).

While the logic behind a port is in reset, that port accepts no transfer
(its ``ready`` is 0) and offers none (its ``valid`` is 0). The reset of one
domain alone does the following.

Core reset
   Every core-side ``valid`` and ``ready`` drops at once, since the logic
   that would send an end is itself in reset. The receiver of a stream
   discards a frame that a core reset left open. Both clock-crossing FIFO
   pairs of each port, the reassembly buffers, the counters and the
   core-side copies of the configuration are cleared. The transmit line
   ends an open packet with ``/E/`` and ``/T/`` (the ``mms_pcs_tx`` safety
   net) and sends idles. ``cfg_clk`` and ``cfg_phase`` keep running, since
   the divider takes only the configuration reset.

Configuration reset
   ``CONTROL`` and ``VERIFY_TIME`` return to their reset values, and the
   AXI4-Lite port accepts nothing while it lasts. ``cfg_clk`` keeps running,
   so the configuration flops take the reset on every edge from any
   power-up state. ``cfg_clk`` keeps the rhythm of the reset up to the fifth
   core edge that sees the pin high, does not rise on the sixth and seventh,
   and restarts in a fixed phase on the eighth. The AXI port leaves reset 16
   core edges after the pin rises (:doc:`registers`). Counters and
   traffic continue, with the configuration that the core side then copies.

Receive reset (one port)
   The receive FIFO pair of that port is cleared. An express frame in
   flight on ``rx_exp_`` is ended with ``error``; an open preemptable frame
   is abandoned (``rx_frag_done`` with error) and rolled back. It is link
   failure for ``mms_verify``, which restarts verification.

Transmit reset (one port)
   The transmit FIFO pair of that port is cleared, the PCS output sends
   idles (control idles, never zeros) during and after it, and the deficit
   idle count returns to 0. It reaches the core half of the transmit path as
   an abort that clears the transmit CRCs, fragment count, SMD-S index and
   open-frame state. ``tx_exp_ready`` and ``tx_pre_ready`` are 0 during it.
   After it, the rest of each open input frame is discarded and counted in
   ``TX_DISCARDS``, so the first FIFO word is always a packet start.

A clock-crossing FIFO is reset as a pair: each side's reset reaches the
other side through a reset synchronizer, and both pointer sets stay at zero
until both sides have left reset.

Counters
--------

Counter events leave the partition as one-cycle core-clock pulses on its
``stat_`` ports and are counted on ``core_clk`` in ``mms_regs``. The
802.3br managed objects map as follows: ``RX_ASSEMBLY_ERRORS`` is
aMACMergeFrameAssErrorCount, ``RX_SMD_ERRORS`` aMACMergeFrameSmdErrorCount,
``RX_PRE_FRAMES`` aMACMergeFrameAssOkCount, ``RX_FRAGMENTS``
aMACMergeFragCountRx, ``TX_FRAGMENTS`` aMACMergeFragCountTx (continuation
fragments sent) and ``TX_HOLDS`` aMACMergeHoldCount. The rest are the
block's own. ``TX_EXP_FRAMES`` and ``TX_PRE_FRAMES`` count frames whose last
word the merge issued without error, by the stream they came from (a
preemptable frame sent with SFD counts in ``TX_PRE_FRAMES``). A frame that a
later reset clears from the FIFO still counts.

Line rate
---------

The bench measures line rate per port and direction as 100 Gb/s times the
share of PCS words that carry no avoidable idle and lose nothing. Idles of
the gap rule above and header and check bytes are not avoidable. On receive
every frame sent must arrive, in order and unchanged. The workload run
prints the lowest figure over ports and directions as ``FIGURE line_gbps``,
which must be 100.00.

Power
-----

Standard-cell rails run on M1 and M2. The partition straps on M5 and M6 and
takes its supply pins on M6. The top straps on M7 over the partitions,
joined to the partitions' M6 pins and to the SRAM pins. The static drop
limit of 3% per rail is shared between the levels, because their drops add:
1% inside a partition and 2% at the top. The top's drop analysis takes each
partition as a load at its M6 supply pins, at the partition's power under
the sustained workload, beside the SRAM estimates of 6 mW for each
``fakeram_256x128`` and 1 mW for each ``fakeram7_64x21``. SRAM figures rest
on typical-only Liberty views and abstracts and are estimates.

Power is judged by sign-off's ``power_mw`` at TT under the sustained
workload. Release 2.0 sets goals of at most 19.0 mW for ``mms_port`` and
195.0 mW for ``mms_top``, the top counting each partition at the power of
its own sign-off run. Release 1.1 takes 21.88 and 209.37 mW (run r38). To
meet the goals, synthesis puts clock gates in front of register banks that
hold their value behind an enable, listed in ``flow/<level>/clock_gates.txt``.
The function and the pins do not change. The 2.0 partition takes 18.219 mW
(development run r43), 3.41 mW less in its flops and clock buffers than in
1.1 (our split of sign-off's results, r43).

Size
----

The plan estimated about 26,000 synthesized cells for ``mms_port`` and
15,000 for the top's own logic. With ``CDC_DEPTH`` at 6, its smallest
accepted value, synthesis gives 35,849 cells for the partition and 36,614
for the top's own logic, its 12 SRAMs and 4 partition instances included.
The routed layouts of release 1.0 hold 42,165 and 44,760 cells without taps
(release run r34), 213,420 for the whole block. The partition of release 1.1
holds 42,163 (run r37), 213,412 for the block. These measured figures replace
the estimates.

Release 2.0 synthesizes the RTL under ``rtl/`` with clock gates. Synthesis
gives 35,763 cells, 9,525 registers and 5,768.5 um2 for the partition (run
r45) and 36,197 cells with 9,191 registers for the top's own logic (runs r44
and r45, the same netlist), and the partition's routed cells take 7,002.0
um2 of the 1.1 die (r45). The unit
tables below run without gates (synthesis infers none with every module
kept apart).

The tables below come from ``make size-report``. It runs the synthesis
script a second time with every module kept apart but optimised over its
borders, so that each cell carries the path of its unit, and counts the
registers of the flat netlist that is laid out by their names. Generate
scopes, clock gates, synchronizer stages and SRAM wrappers count in the unit
around them, and the top's repeated units are summed over their four
instances. The unit run gives 5.8% more cells than the flat run
for the partition and 1.6% fewer for the top (last two rows), and its
register counts agree with the flat run's within three.

.. size-report begin

Generated by ``make size-report`` from the sources of commit d19d203 (RTL of commit
d19d203), slow corner, ``CDC_DEPTH`` 6.

``mms_port`` (flat netlist sha256 97bbfbf15409):

============================= ======= ========= ========= ==========
unit                            cells registers  area um2  registers
                                                            flat run
============================= ======= ========= ========= ==========
``u_rx_align``                  8,534     2,063   1,225.8      2,063
``u_tx_merge``                  5,878     1,716     910.0      1,716
``u_tx_merge.u_pre_crc``        2,753       177     406.1        176
``u_tx_merge.u_exp_crc``        2,753       177     406.1        176
``u_rx_align.u_crc_exp``        2,753       177     406.1        177
``u_rx_align.u_crc_pre``        2,753       177     406.1        176
``u_tx_fifo``                   1,978       924     372.6        924
``u_rx_parse``                  1,888       606     305.0        606
``u_rx_align.u_buffer``         1,460     1,122     360.9      1,122
``u_rx_exp_reg``                1,378       275     213.7        275
own logic                       1,237       186     108.5        186
``u_rx_fifo``                   1,232       924     291.7        924
``u_pcs_tx``                      988       159     145.4        159
``u_tx_pre_reg``                  830       275     135.6        275
``u_tx_exp_reg``                  829       275     135.5        275
``u_verify``                      253        44      31.9         44
``u_pcs_rx``                      145       145      42.3        145
``u_tx_frame``                    130        64      28.0         64
reset and pulse synchronizers      70        42      14.7         42
total, unit run                37,842     9,528   5,946.1
total, flat run                35,763     9,525   5,768.5      9,525
============================= ======= ========= ========= ==========

``mms_top`` (flat netlist sha256 f55cabf4e1ba):

============================= ======= ========= ========= ==========
unit                            cells registers  area um2  registers
                                                            flat run
============================= ======= ========= ========= ==========
``u_regs<N>`` (4 x)            14,120     2,916   1,884.2      2,916
``u_reasm<N>`` (4 x)           13,648     4,048   2,208.5      4,048
``u_rx_pre_reg<N>`` (4 x)       3,322     1,100     540.5      1,100
``u_rx_exp_reg<N>`` (4 x)       3,319     1,100     542.5      1,100
own logic                       1,149        12      54.4         12
reset and pulse synchronizers      21        12       4.4         12
``u_clk_div``                       8         3       1.3          3
macros and partitions              16         0  11,233.3          0
total, unit run                35,603     9,191  16,469.2
total, flat run                36,197     9,191  16,474.2      9,191
============================= ======= ========= ========= ==========

.. size-report end

The partition's excess of about 9,800 cells lies mostly in its four CRC-32
units, two on each side, at about 2,750 cells each (11,020 in all). Each
folds a 16-byte word per core cycle and resolves a frame end on any byte
lane. The rest is storage that the line rate needs. The receive aligner
with its express buffer, the transmit merge with its lookahead queues, the
two clock-crossing FIFOs and the three edge slices hold 7,574 of the 9,486
flops.

At the top, the four register files take 14,120 cells, and 2,048 of their
2,916 flops are the sixteen 32-bit counters of each port. The four
reassembly buffers take 13,648 cells beside their SRAMs, and the eight
core-side slices 6,660. Of the top's own 1,149 cells, 1,089 are inverters
that drive output pins, because the flops that synthesis may use have only
an inverted output.

Synthesis keeps every register under its RTL name and polarity for
sign-off's RTL check. A diagnostic synthesis without that policy (run r24)
kept the same 9,191 registers at the top with 2,371 fewer cells. By its
unit run the difference lies mostly in the core-side slices (1,064 cells)
and the reassembly buffers (720). For the partition it dropped 20
registers and gave 397 more cells, with 0.8% less area.

Run r36 confirmed that the RTL check needs the policy. On the partition
synthesized without it, the check found no partner for the merged
registers, mostly in ``u_rx_parse``, and failed on 197 registers that read
them, although the equivalence check proved the same netlist equal to the
RTL. The policy therefore stays. No register is merged at the top, so the
check may pass there without the policy, but that was not run, and the
top's 2,371 cells are left for a later area job.

The same diagnostic found seven partition registers that serve no function,
all in ``u_rx_parse``: ``in_near_end_q`` repeats 12 plus ``in_near_pos_q``
(five flops), ``dec_term_end_q[4]`` is always 0, and ``in_near_at_q[0]``
holds the same value as ``in_term_q[0]``. The RTL that drops them passes
the bench at both levels and the equivalence check, but the flat partition
netlist it gives is 375 cells and 42 um2 larger, all outside
``u_rx_parse``, because synthesis meets the clock with about 1 ps to spare
and maps the transmit side differently on any change. At 54% that area
would push the partition past its die-area goal, so release 1.0 keeps the
seven flops (about 2 um2 in each partition). Release 1.1 takes them out of
the routed 1.0 partition by an ECO (run r37). Its RTL change was
``eco/mms_rx_parse.patch`` on a copy of the 1.0 RTL, and the layout keeps
every other cell in place, so the 1.1 partition holds 42,163 cells without
taps, 7,079.8 um2 of cells, on the 1.0 die. The patch is now part of the
files under ``rtl/``, which 2.0 synthesizes.
Four more flops of ``u_rx_parse`` (``cmd_delimiter[1]``, ``[5]``, ``[6]``
and ``end_check_q[2]``) are tied to other bits or to 0 and could only go
with a new register coding. The nine flops of ``word_rotate`` are four
copies that split the fan-out for timing. Nothing is held by a keep
attribute, and every counter has the width that :doc:`registers` gives.

RTL freeze
----------

The RTL of release 1.0 was frozen at commit 4dc349e. The last change
before it, the configuration clock that runs through its reset, was called
for by sign-off's gate-level check of the routed top (see
:doc:`verification`, Power-up of the configuration clock). With that RTL,
sign-off's bench, coverage, mutant and gate-level checks pass at both
levels, the latter on the routed netlists from three random starts and all
ones (partition run r13 and top run r23). Release 1.1 patched it to drop the
seven flops above. The RTL under ``rtl/`` holds that patch and the repairs
of eight functional faults. Every RTL change since the freeze needs a
reason from a report, a review or a failing test, named in its commit
message.
