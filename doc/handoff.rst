Hand-off views
==============

The chip takes ``mms_top`` as one hard macro, and ``mms_port`` as the macro
placed four times inside it. ``make handoff`` reads the routed databases of
both levels and writes every view that chip integration takes, with a
manifest. Make builds and hands off release 2.0. The steps of 1.1 and 1.0
run only at commit d575682, whose ``rtl/`` they were written for:

=========== ====================== ===================================
release     command                folder
=========== ====================== ===================================
2.0         ``make handoff``       ``build/lp/handoff/``
1.1         ``make handoff         ``build/handoff/``
            RELEASE=1.1``
1.0         ``make handoff         ``build/handoff/``
            RELEASE=1.0``
=========== ====================== ===================================

The 2.0 views come from the routed 2.0 databases under ``build/lp``. Their
files and names are those of 1.1, and the outlines, pins and pin order are
unchanged, so the LEF abstracts of both levels give the same outline and pins. The
netlists, parasitics, Liberty views and GDS are new, since synthesis puts
clock gates in front of held banks. The partition's 2.0 views carry the
input checks corrected for the cells that drive its inputs in the routed 1.1
top, and four masters of the 2.0 top of run r45 lie outside that list (see
:doc:`integration`). Run r45 wrote the hand-off of the 2.0 levels with all
eight repairs (``make handoff RUN=r45``, manifest
``runs/r45_handoff_manifest.csv``, commit b6132e6, layouts of commit
b53bb15), after development runs r43 and r44 had written earlier ones
(``runs/r43_handoff_manifest.csv``, ``runs/r44_handoff_manifest.csv``). None
is a release hand-off, since 2.0 has no release run yet.

In release 1.1 (at commit d575682) the partition's database is the ECO'd
one (``build/eco/mms_port``), and the top's is a copy of the 1.0 database whose
GDS holds the ECO'd partition and whose timing views are written with the
partition's 1.1 views. The partition's LEF, and so the top's abstract and
layout, are those of 1.0. The partition's views of 1.1 carry the input
checks corrected for the wire behind each pin (see :doc:`integration`). It depends on the GDS, view and
skew-schedule steps, and through them on the layout stages, each of which
runs only where its inputs have changed.

Views
-----

Each level has a folder of its own, named after it:

================================ =============================================
file                             content
================================ =============================================
``<level>.gds``                  layout, the top with the partition's stream
                                 under each instance and the SRAMs as their
                                 LEF abstracts
``<level>.lef``                  abstract
``<level>_slow.lib``             timing model at SS
``<level>_typical.lib``          timing model at TT
``<level>_fast.lib``             timing model at FF
``<level>.v``                    netlist as routed
``<level>.spef``                 parasitics as extracted after routing
``<level>_func.sdc``             constraints of the functional mode
``<level>_shift.sdc``            constraints of scan shift
================================ =============================================

The hand-off folder itself holds three tables:

* ``skew_schedule.csv`` lists every sink with an intended clock offset, the
  offset planned and the one realized at SS and at FF, its setup slack at SS,
  its hold slack at FF and the hold buffers before its inputs. It is read
  back from the routed databases (``make mms_top-schedule``), while
  ``constraints/skew_schedule.csv`` stays the input of the clock tree.
* ``hold_buffers.csv`` gives the count and area of the hold buffers of each
  level.
* ``manifest.csv`` lists every file with its view, level, mode, corner, the
  commit of the checkout that wrote the hand-off (marked ``dirty`` if it had
  changes), the run, the basis of its figures and its sha256.

The run comes from ``RUN``, or ``RUN_mms_port`` and ``RUN_mms_top`` where
the levels come from different runs, and is ``unrecorded`` when none is given:

.. code-block:: text

   make handoff RUN=r45

How the views are made
----------------------

Each timing model is written in a session of its own, from the functional
constraints without the ports' driving cell. Like layout, these leave
``scan_en`` free, so the model also carries the scan paths. The SDC files are
the project's own constraints. They take ``at_mean_arrival`` from the
sign-off SDC helper, which a chip tool that reads them must provide.

One SPEF serves every corner, because the kit's extraction rules hold a
single model. The manifest step counts the models and fails if there are
more, since each corner would then need its own extraction.

The stock GDS step writes the time of the run into the library and into
every structure, and nothing else differed between two streams of the same
DEF. The GDS stage therefore writes the stream again with the dates as zeros,
so that the same layout gives the same bytes. The top's GDS stage also
follows the partition's GDS, which its stream holds. The SRAMs have no GDS in
the kit, so the hand-off fills their cells with the outline, pins and labels
of their LEF. Their obstructions are left out, because they cover whole metal
layers and would join every pin as drawn metal.

Estimates
---------

The SRAMs have typical timing views only, which the top's constraints derate
by 10% each way, and LEF abstracts in place of layout. The manifest marks
every view that rests on them as an estimate: the top's GDS and its three
timing models. In ``skew_schedule.csv`` the basis column marks the rows of
the SRAM clock pins the same way. The partition rests on neither.

Repeatability
-------------

From the routed databases of runs r13 (partition) and r23 (top), two
hand-offs, the second with the GDS and view steps run again, gave manifests
with the same sha256 for every file. KLayout's layout comparison found the
rewritten streams equal to the stock ones, cell by cell and shape by shape.
On the current layout, ``make handoff`` in a clean clone of commit 79f562f
with the LEF path fix of commit dc255f7,
from synthesis on, gave all 20 files of the hand-off of runs r25 and r29
with the same sha256 as the signed-off build, the GDS of both levels
included, and the same netlists, DEF and SPEF of both levels. The release
run r34 rebuilt both levels in a clean clone of commit b807ab9, and its
hand-off gave the same sha256 for all 20 files as the hand-off of the build
that had made the top of run r33 step by step.

Release run r38 built release 1.1 in a clean clone of commit 7f9c529. Its
hand-off manifest, written by ``make handoff RUN=r38``, is kept as
``runs/r38_handoff_manifest.csv`` so that a later build can be compared
with it file by file. The ECO'd partition's DEF, netlist, SPEF, GDS, LEF
and Liberty views had the same sha256 as those of the step-by-step build of
run r37.
