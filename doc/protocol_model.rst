Protocol model
==============

``model/mms_protocol.m`` is a Murphi model of the packets between our
transmitter (end A) and a partner (end B). It was written from the
specification before the transmit and receive RTL, and ``make model`` runs
it with rumur outside CI.

What it holds
-------------

End A sends three preemptable frames of one to four words and two express
frames, and cuts a preemptable frame between words when an express frame or
hold waits. It runs verification against B with up to three verify packets,
a timer that may expire at any time, ``pre_enable`` changing twice at packet
boundaries and one failure of the link from B to A. B receives by the rules
of the specification and answers each verify with a respond. Each link
direction carries up to three packets in flight.

It checks:

* order and data: B delivers A's preemptable frames in order, every frame
  whole, each fragment starting at the word where the last one ended;
* delimiters: a frame started with SFD is never cut, SMD-C only follows an
  SMD-S of the same index, and fragment counts run 0, 1, 2, 3, 0;
* unexpected packets: a packet that a receiving state does not expect is an
  error (SMD-C with no frame open, SMD-S or SFD while a frame is open, a
  respond at B, anything but respond at A);
* that a frame starts with SMD-S only while the merge's shadow of the active
  flag is set;
* deadlock: from every state some transition is enabled until everything is
  delivered.

Result
------

44,692,646 states, no error, 114 s on four threads and 2 GB (the run that
wrote this section). To see the model fail, we let the cut follow the live
active flag instead of the frame's delimiter, which is the fault of the
second review's case S2. It failed after 3,212 states with a frame sent with
SFD and then cut.

What it leaves out
------------------

* Bytes: words stand for the minimum-fragment rule, which the bench checks
  at byte level (run ``cut_rule``).
* The receive side of A and the transmit side of B beyond respond packets,
  and faults on the link from A to B (the receive checks are in the bench).
* ``verify_disable``: its only effect is to treat verification as succeeded.
* Timing of the verify timer: it may expire at any moment after a verify
  packet has gone.

Decisions it forced
-------------------

* A respond that arrives late, after a repeated verify packet, still ends
  verification as succeeded, since it answers a verify of the same attempt
  run.
* ``pre_enable`` changes take effect at packet boundaries for the merge,
  through the shadow register; verification restarts at once.
