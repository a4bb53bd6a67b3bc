r40: registers behind clock gates in shift
==========================================

The shift constraints hold ``scan_en`` and ``test_mode`` at 1. The RTL's own
clock gates (``*u_gate.u_icg`` and ``*_gate.u_icg``, 23 in each partition and
none at the top) take ``test_mode`` on ``SE``, and release 2.0 adds gates from
synthesis whose ``SE`` takes ``scan_en``. A timer that stops the rising clock
edge at a gate held open this way leaves every register behind it without a
check, and flat timing judged shift by its slack alone, so it would still
have printed a figure.

Fix
---

- Every flat timing session counts the register clock pins of the design and
  those that a clock reaches with the edge that triggers the register, read
  from the cell's own check arcs. Both go into ``figures.txt``.
- The flat timing check fails a shift run that clocks fewer register pins
  than the func run of its corner, and a shift run given without that func
  run. A missing or unparsed count fails as any other figure.
- The shift sessions move the case analysis of ``scan_en`` and ``test_mode``
  from the ports to their loads past buffers and inverters, and leave the
  ``SE`` pins of the clock gates free. The shift constraints are not changed,
  and sign-off reads them as before.
- ``make checks-test`` has a good shift figures file and three bad ones: a
  shift run with 460 fewer clocked pins than func, and a func run with the
  count missing or unparsed. Each is refused for that reason only.

Run on release 1.1
------------------

We ran the four sessions of ``make flat-timing`` by hand on the routed
databases of release run r38 (``build/eco``), once with the count alone, as
flat timing behaved before, and once with the case analysis moved. The
commands were those of the target, with the output in a folder of its own.

::

  Flat timing shift: case analysis of scan_en and test_mode moved to 46883 loads, 92 clock gate SE pins left free
  Flat timing shift SS: 47119 of 47119 register clock pins are clocked
  PASS new/shift_SS/figures.txt (shift SS): worst setup slack 6065.0 ps, spread 80.4 ps, insertion 383.3 ps, 47119 of 47119 register clock pins clocked

========= ============= ============== ============== ============== ==============
run       register      clocked,       clocked,       worst slack,   worst slack,
          clock pins    as before      moved          as before (ps) moved (ps)
========= ============= ============== ============== ============== ==============
func SS   47,119        47,119         47,119         +34.8 setup    +34.8 setup
func FF   47,119        47,119         47,119         +4.6 hold      +4.6 hold
shift SS  47,119        47,119         47,119         +6065.0 setup  +6065.0 setup
shift FF  47,119        47,119         47,119         +2.6 hold      +2.6 hold
========= ============= ============== ============== ============== ==============

In 1.1 the shift runs left no register clock pin untimed at SS or at FF,
against the func runs. Every other figure and the timing reports of the
shift sessions are the same with the case analysis moved, apart from the
count of moved loads, so the shift paths did not change. The figures repeat
those of release run r38.

The timer of this run passes the rising edge through the partition's gates
held open. In a shift session at SS, ``u_port0/u_rx_align.u_buffer.g_entry[0].u_gate.u_icg``
had ``SE`` at 1 by case analysis, its arc from ``CLK`` to ``GCLK`` enabled
for both edges, and a rising arrival of 301.4 ps at ``GCLK``. Held at 1 on
``ENA`` as well, it gave the same. Only with ``ENA`` and ``SE`` both set to 0
were the arcs disabled by the constant, and ``GCLK`` had no arrival, which is
what the count finds. The count and the check therefore guard release 2.0
and a later timer, and did not change a 1.1 result.

Not run or not checked:

- a drop of the count on a routed database, since no gate stopped the clock,
  so the failure was shown on the bad figures of ``make checks-test`` only,
- release 2.0, whose netlist was not at hand, and release 1.0,
- ``make flat-timing`` as a target, since its prerequisites would have
  rebuilt both layouts in a new build folder,
- ``figures-test`` and ``scan-sim-test``, which need a full build, so only
  the paths of their moved inputs were checked,
- sign-off, since no layout or constraint changed.

``make checks-test`` passed.
