Reassembly buffer
=================

Each port has its own reassembly buffer, ``mms_reasm`` (``u_reasm0`` to
``u_reasm3`` in ``mms_top``). It takes the words of the open preemptable
frame from the partition on ``rx_frag_``, keeps each frame until its verdict,
and sends committed frames in order to the stream register slice of
``rx_pre_``. It never stalls the line: a frame that does not fit is dropped
whole and counted.

Storage
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - element
     - size
     - holds
   * - ``u_bank0``, ``u_bank1``
     - 2 x 256 x 128 (``mms_sram_256x128``)
     - frame data, 512 words (8 KB), word address bit 0 picks the bank
   * - ``u_desc``
     - 64 x 21 (``mms_sram_64x21``)
     - descriptor ring
   * - write queue
     - 2 x (9 + 128) flops
     - words that met a read on their bank
   * - commit queue
     - 3 x 23 flops
     - accepted frames waiting for their words or for the descriptor port
   * - next and current frame
     - 21 + 15 flops
     - the fetched descriptor and the frame being read
   * - output register
     - 136 flops
     - read data behind the bank mux
   * - elastic stage
     - 3 x 136 flops
     - words held while ``out_ready`` is 0

The banks hold four frames of 2,000 bytes. Two 10-bit pointers, each with a
wrap bit above its 9-bit word address, bound the used region: the write
pointer (next free word) and the free pointer (next word to read). The
buffer is full when they differ by 512.

A descriptor is 21 bits:

====== ============ ==================================================
bits   field        value
====== ============ ==================================================
8:0    start        word address of the frame's first word
19:9   length       bytes, 1 to 2,000
20     error        the frame was truncated at 2,000 bytes
====== ============ ==================================================

Writing a frame
---------------

Every word of the open frame is given the word address of the write pointer,
which advances for each word kept. At most one word is written to the banks
in a cycle, either the head of the write queue or the arriving word.

* A read takes its bank before a write.
* The arriving word goes straight to its bank when the write queue is empty,
  the buffer is not full and no read takes that bank in the cycle. A kept
  word that cannot go straight enters the write queue.
* The queue writes its head when that bank is free. When the queue is full
  (two words), its head takes its bank first and a read of that bank waits
  one cycle. A full queue always writes, so it never overflows.
* Reads step through consecutive words and so alternate banks. A word held
  by a read therefore goes in the next cycle, reads keep one word a cycle,
  and a backlog drains while the line is busy (review finding R1).
* Words that are not kept never enter the queue: words of a frame already
  dropped, words past 2,000 bytes and the end word of a frame rejected at its
  verdict. Such a word may still be written straight to its bank, always on a
  free word, so the bank enables do not wait for the verdict logic.

Verdict and counters
--------------------

The verdict comes with the end word or alone as an abort. A rejected frame
is rolled back: the write pointer returns to the frame's first word.

========================================== ========================== =================================
case at the verdict                        result                     counter
========================================== ========================== =================================
``frag_error``                             rolled back                none (the partition counts it)
good, dropped earlier for lack of space    rolled back                ``stat_drop``
good, its end word finds the buffer full   rolled back                ``stat_drop``
good, 64 descriptors in use                rolled back                ``stat_drop``
good, longer than 2,000 bytes              committed, 2,000 bytes,    ``stat_frame``, ``stat_oversize``
                                           error bit set
good                                       committed                  ``stat_frame``
========================================== ========================== =================================

A frame runs out of buffer space at the first word that arrives while the
buffer is full. That word drops the frame at once: the write pointer rolls
back and the rest of the frame is discarded up to its verdict. The
descriptor store is full when a good verdict finds 64 descriptors in use,
counting the commit queue, the ring and a fetch in flight, so a commit never
finds the ring full. Each counter pulses for one cycle, in the cycle after
the verdict. Frames past 2,000 bytes arrive whole from the partition and
are truncated here.

Commit
------

An accepted frame enters the commit queue with a wait count, the number of
words in the write queue at the end of its verdict cycle. Each queue write
lowers every count by one. A frame whose count is 0 has all its words in the
banks, and the head of the commit queue then writes its descriptor into the
ring. The descriptor port serves a commit before a fetch.

Reading and the stream
----------------------

* The next descriptor is fetched when the ring holds one, the next register
  is empty, no fetch is in flight and no commit takes the port. It reaches
  the next register two cycles later.
* The current frame loads from the next register when it is idle or as its
  last word is read.
* A word is read when the current frame is valid and fewer than three words
  sit in the macro stage, the output register and the elastic stage
  together (``read_room``, a register). Reads are speculative against
  ``out_ready``, and this count keeps every word they launch.
* The read address is the free pointer, which advances as each read is
  issued. Committed frames lie back to back, so the descriptor's start word
  always equals the free pointer, and an assertion holds it. The word is free
  once its read is issued, because the macro has taken the read at that edge.
* The bank select is registered beside the macro's address (``macro_bank``),
  so the read data passes the bank mux into the output register in the cycle
  it leaves the macro.
* ``out_*`` comes from the head of the elastic stage, or straight from the
  output register when the elastic stage is empty. A word offered while
  ``out_ready`` is 0 stays offered, unchanged, until it is taken.
* ``out_start`` marks the first word and ``out_end`` the last. ``out_bytes``
  is 16 except on the last word, and ``out_error`` is the descriptor's error
  bit on the last word and 0 elsewhere.

The first word of a frame is offered seven cycles after its verdict when
nothing else is waiting, and a frame is then read at one word a cycle while
``out_ready`` is 1. The descriptor port can hold back fetches while commits
follow one another, so a committed frame may wait up to 70 cycles with
nothing offered (64 commits in a row and the six-cycle fetch path). Frames of
60 bytes or more have four words at least and so commit at most once in four
cycles, which leaves the port free for fetches in between.

A core reset clears every valid, count and pointer. The bank and descriptor
enables are held low in reset, because the macro's model corrupts its whole
array on an unknown address with the enable high. ``out_valid`` is 0 in
reset and in the first cycle after it.

Pipeline model
--------------

``model/reasm_pipeline.m`` is a Murphi model of this pipeline, cycle by
cycle, with every table above and only the stalls and bypasses listed there.
``make model`` runs it with rumur outside CI (``model/run_models.sh``). Each
rule firing is one core cycle in which the partition's input and
``out_ready`` are chosen freely within the partition's guarantees.

What it holds
~~~~~~~~~~~~~

================================== ========================= ===========
element                            model                     RTL
================================== ========================= ===========
buffer words, two banks            6                         512
descriptor ring                    3                         64
frame length                       1 to 3 words              any, 2,000 bytes kept
truncation                         after 2 words             at 2,000 bytes
write queue, commit queue, elastic 2, 3, 3                   2, 3, 3
data                               one bit                   128 bits
================================== ========================= ===========

Data is 0 in every word but one marked word at a time. The buffer never
looks at data, so a word delivered in place of another shows on the path
that marks the expected word, and the state count stays near that of the
control alone.

It checks:

* ownership: no read of a word still in the write queue, of a word not
  committed, already read or never written, and no write over a committed
  word not yet read;
* data and order: every word taken from the stream equals the next word of
  the committed frames in commit order, with its first, last and error flags;
* the tables: no overflow of the write queue, commit queue, elastic stage or
  ring, no fetch into a full next register, the descriptor count equal to
  what the tables hold, each frame starting at the word after the last one
  read, and no read and write on one bank in a cycle;
* the stream rule: an offered word is held until taken;
* progress: with committed work waiting, at most 9 cycles pass with nothing
  offered (the ring size plus six), so with a fair ``out_ready`` every
  committed frame leaves. This bound takes the place of a deadlock search.

Covers make the run fail unless each collision happens somewhere: a read
waiting for a full write queue, a queued write waiting for a read, a fetch
waiting for a commit, reads stopped by the elastic stage, a full commit
queue, a frame finding no free word, a good frame finding the descriptors
full, and a truncated frame committing.

Result
~~~~~~

5,523,522 states, no error and every cover met, in 151 s on four threads
and under 0.5 GB. At 8 words and 4 descriptors the run passed 12 million
states in 258 s and was stopped by the five-minute limit, so the model runs
at 6 and 3.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Sizes: a buffer of three frames instead of four, three descriptors instead
  of 64, frames of at most three words. The pointer arithmetic of 10-bit
  pointers and 6-bit ring indices is not modelled.
* Bytes: lengths are in words. The byte count of the last word, the length
  field and truncation at exactly 2,000 bytes are left to the bench.
* Reset: the model starts from reset and has no reset in mid-traffic.
* States are stored with the buffer addresses turned by an even count until
  the free pointer is 0 or 1 and with the ring turned until its read slot is
  0. Since only the bank bit of an address matters, this hides no ordering,
  but the wrap of the real pointers is outside the model.
* A commit queue larger than the ring: with three slots the descriptor
  count alone keeps the commit queue at three. The same file run once at
  4 words and 4 slots, with the stall limit raised to 10 to match, found no
  error in 1,046,788 states.

What we decided
~~~~~~~~~~~~~~~

* The write queue drains in order, one word a cycle, and the arriving word
  goes straight to its bank only when the queue is empty. One write a cycle
  keeps a single write-data mux, and in-order draining is what lets a wait
  count tell when a frame's words are all in the banks.
* The end word of a frame rejected at its verdict is not queued (first
  counterexample below).
* A commit waits until the frame's words have left the write queue. Without
  the wait and with only the read-side checks, the model found no read of a
  queued word in 4,736,538 states, because a queued word leaves within two
  cycles and the fetch path takes four. We keep the wait so that ownership
  does not rest on that latency.
* The descriptor port serves a commit before a fetch. Fetch first also
  passed the model at 6 and 3 and at 4 and 4, but with commits first the
  commit queue's bound rests on the write queue alone, whatever the reader
  does. The cost is the 70-cycle bound above.
* A frame runs out of space at its first word that finds the buffer full
  and out of descriptors at its verdict, and either counts only when its
  verdict is good.
* A word is free once its read is issued, not once it leaves the stream.
* Bank and descriptor enables are held low in reset.

Counterexamples and bench cases
-------------------------------

Each alternative below was run at 6 words and 3 slots as a copy of the model
with the one change named. The first seven fail, and each failing case is a
bench case. Cases with one-word frames cannot be driven from the pins, where
good frames carry 60 to 2,000 bytes and every frame spans two PCS words or
more on the line, so they need words placed on ``rx_frag_`` of one port.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - change
     - what failed
     - bench case
   * - end word of a rejected frame enters the write queue
     - progress bound, after 15,136,719 states (348 s)
     - One-word frames rejected at their verdict on every cycle for 300
       cycles, each rolling back to the same word, while a committed
       100-word frame waits with ``out_ready`` at 1: it leaves at one word a
       cycle.
   * - commit without waiting for the write queue
     - commit before its words left the queue, after 312 states
     - A frame whose last word is held in the write queue by a read in its
       verdict cycle, with the reader idle just after; the assertion in
       ``mms_reasm`` checks every commit.
   * - read count without the macro stage
     - elastic stage overflow, after 438,809 states
     - ``out_ready`` low for 1 to 5 cycles from each of 8 phases of a stream
       of 1,000-byte frames: every word delivered once and in order.
   * - commit queue of two
     - commit queue overflow, after 66,518 states
     - A frame whose last word waits in the write queue, then two one-word
       good frames on the next two cycles, while reads run: all three
       committed and delivered in order.
   * - bank select taken from the read being issued
     - output register takes a bank not read, after 1,269 states
     - Reads on consecutive cycles with a write between them, which every
       run that delivers frames contains.
   * - full write queue never takes the bank
     - write queue overflow, after 1,102,231 states
     - A frame rejected at its verdict followed at once by a new frame, words
       on every cycle, while a committed frame streams out, so that after the
       rollback the new words fall on the read's bank.
   * - descriptor-full test on the ring count alone
     - more descriptors in use than the ring holds, after 223 states
     - ``out_ready`` at 0 and 70 one-word good frames back to back: committed
       plus dropped is 70, at least one is dropped, and every committed
       frame arrives intact once ``out_ready`` returns.
   * - arriving word written while the queue holds older words
     - nothing in 3,030,882 states (the queue then never waits)
     - none
   * - fetch before commit on the descriptor port
     - nothing in 4,418,684 states
     - none
