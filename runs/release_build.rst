Release build P52: one make signoff from a clean checkout
=========================================================

Run P52 is one ``make signoff`` at commit ``edac503``, started at
2026-12-23 16:49:17 in a fresh clone of the repository with ``build/``
linked to an empty folder, on a machine of 15 cores and 47 GB. It builds
every level of both revisions, runs ``signoff run --release`` on each of the
five configurations, the project's own checks, and the hand-off views with
their read-back. The sign-off command was 1.6d.

An earlier start at commit ``b28a386`` asked for ``--release --record``
together. The sign-off command refuses that (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so that start was stopped after 41 minutes (its tag bank's final database
was byte-identical to P45's), and ``edac503`` runs the five sign-off runs
with ``--release`` alone. The release bars include the record check: each
run's main figures must lie within 2% of ``runs/signoff.csv`` (slacks within
2% of the period). That file holds P45's figures for revision A and P50's
and P51's for revision B, and every item of the record check passed with
the same values, so the file stands for P52 as well.

The clone's parent folder holds no copy of the specification's lock, so the
lock check of each run reads N/A ("there is no ../shared/lock, so nothing was
compared"). ``signoff lock`` in the project's tree at the same
configurations printed ``LOCK PASS`` (0 of 3 locked files missing or
changed).

Steps and wall time
-------------------

``build/signoff_times.txt`` as ``make signoff`` wrote it:

.. code-block:: text

   make signoff of edac503, started 2026-12-23 16:49:17
   step                     cores  start                end                  seconds  status
   check-settings           14     2026-12-23 16:49:17  2026-12-23 16:49:17       0  exit 0
   floorplan-hca_bus_if     3-6    2026-12-23 16:49:17  2026-12-23 16:49:57      40  exit 0
   build-hca_tag_bank       0-2    2026-12-23 16:49:17  2026-12-23 17:17:44    1707  exit 0
   build-hca_bus_if         3-6    2026-12-23 16:49:57  2026-12-23 18:01:33    4296  exit 0
   synth-hca_top            3-6    2026-12-23 18:01:33  2026-12-23 18:01:47      14  exit 0
   signoff-hca_tag_bank     0-2    2026-12-23 17:17:44  2026-12-23 18:03:52    2768  exit 0
   build-hca_bus_if_revb    7-14   2026-12-23 16:49:57  2026-12-23 19:00:35    7838  exit 0
   build-hca_top            3-6    2026-12-23 18:01:47  2026-12-23 19:46:56    6309  exit 0
   checks-netlists          3-6    2026-12-23 19:46:56  2026-12-23 19:57:50     654  exit 0
   signoff-hca_bus_if_revb  0-2    2026-12-23 19:00:35  2026-12-23 20:14:33    4438  exit 0
   build-hca_top_revb       7-14   2026-12-23 19:00:35  2026-12-23 20:28:25    5270  exit 0
   top-pins-check           11-14  2026-12-23 20:28:25  2026-12-23 20:28:25       0  exit 0
   check-floorplan          7-10   2026-12-23 20:28:25  2026-12-23 20:28:26       1  exit 0
   signoff-hca_top_revb     7-14   2026-12-23 20:28:26  2026-12-23 21:03:34    2108  exit 0
   signoff-hca_bus_if       0-2    2026-12-23 20:14:33  2026-12-23 21:13:37    3544  exit 0
   handoff-hca_top          0-1    2026-12-23 21:13:37  2026-12-23 21:15:38     121  exit 0
   handoff-hca_top_revb     0-1    2026-12-23 21:15:38  2026-12-23 21:17:33     115  exit 0
   check-handoff            0-1    2026-12-23 21:17:33  2026-12-23 21:17:40       7  exit 0
   checks-databases         2      2026-12-23 21:13:37  2026-12-23 22:01:19    2862  exit 0
   signoff-hca_top          3-6    2026-12-23 21:13:37  2026-12-23 22:21:53    4096  exit 0
   checks                   7-14   2026-12-23 22:21:53  2026-12-23 22:25:21     208  exit 0
   make signoff ended 2026-12-23 22:25:21 after 20164 s, failed: none

It ran 20,164 s (5 h 36 min) against an estimate of 4.2 h. The chain that
set it: revision B's bus interface built in 131 minutes (estimated 112),
then the sign-off runs of revision B's and revision A's bus interface ran one
after the other on cores 0-2 (74 and 59 minutes), and revision A's top, whose
run waits for both partitions' runs, signed off in 68 minutes on cores 3-6,
which had been idle since 19:58. From 18:52 to 19:43 a CI rehearsal ran on
cores 0-2 beside revision B's bus interface sign-off run, which slowed it;
from 16:49 to 17:27 a trial release run of the tag bank on the older build
shared cores 0-2 with the tag bank's build, which was not on the chain; the
other overlaps were short (drawing the two layout pictures on cores 3-6).
Giving the partitions' sign-off runs cores of their own, or starting revision
A's bus interface run on cores 3-6 while they idle, would take about an hour
off; that was not tried.

Verdicts
--------

Written by ``flow/scripts/signoff_summary.py`` from the runs'
``build/signoff/NAME/report.json``; the verdicts are the sign-off command's,
and every run applied the release bars. Slacks are the worst over the
modes and corners; the clock skew is the sign-off command's own, from the
partitions' views; worst slew is over the electrical check's corners.

===============  ============  ============  =============  ==============  ======  =======
configuration    verdict       release bars  checks passed  not applicable  failed  not run
===============  ============  ============  =============  ==============  ======  =======
hca_tag_bank     SIGNOFF PASS  yes           28             6               none    none
hca_bus_if       SIGNOFF PASS  yes           28             6               none    none
hca_bus_if_revb  SIGNOFF PASS  yes           29             5               none    none
hca_top          SIGNOFF PASS  yes           29             5               none    none
hca_top_revb     SIGNOFF PASS  yes           30             4               none    none
===============  ============  ============  =============  ==============  ======  =======

===============  ==============  =============  =============  ========  =========  =============  ============  =============  =======  =================  ==============
configuration    setup slack ps  hold slack ps  worst slew ps  power mW  IR drop %  clock skew ps  placed cells  utilization %  die um2  router violations  DRC violations
===============  ==============  =============  =============  ========  =========  =============  ============  =============  =======  =================  ==============
hca_tag_bank     +35.81          +5.57          260.8          16.89     0.270      36.8           24540         51.1           12672    0                  0
hca_bus_if       +19.38          +5.17          312.3          21.38     0.292      49.9           46316         51.2           20460    0                  0
hca_bus_if_revb  +6.32           +3.00          298.5          20.78     0.819      61.4           46209         58.2           18005    0                  0
hca_top          +41.68          +10.00         288.7          100.18    0.324      63.2           29681         78.6           96800    0                  0
hca_top_revb     +14.98          +9.50          289.7          99.53     0.356      58.3           30050         78.5           93896    0                  0
===============  ==============  =============  =============  ========  =========  =============  ============  =============  =======  =================  ==============

The lines that ended each run:

.. code-block:: text

   SIGNOFF PASS hca_tag_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hca_bus_if: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hca_bus_if_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS hca_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS hca_top_revb: 30 passed; not applicable: lock, antenna, rebuilt, faults

Own checks
----------

Each step's log is ``build/logs/STEP.log``; the lines below are its
summaries.

.. code-block:: text

   check-settings    15 checked, 0 failed
   check-floorplan   tag bank 10 of 10, bus interface A 10 of 10 and B 11 of 11 (revision_b/pins: 0 pins moved),
                     top A 19 of 19 and B 20 of 20; utilization at placement 49.0% (bank), 47.9% (A), 54.3% (B)
   top-pins-check    pins_check_top: 1748 pins, north, south and west in place, 596 east pins in order and at their heights
   checks-netlists   reset X: tag bank 12, bus interface 24, top 22 control outputs known after reset (401 cycles)
                     gate-sim hca_tag_bank,hca_bus_if,hca_top: 2 runs (stride, reset_core) PASS
   checks-databases  SLVT share: bank 9.6%, bus interface 16.0% (A) and 15.7% (B), top 8.3% (A) and 8.1% (B)
                     scan shift, scan protocol held at 10000 ps: tag bank 11 chains (368 shift cycles each side
                     of a capture), bus interface A and B 26 chains (405), top A and B 84 chains (438)
   check-handoff     PASS handoff: hca_top and hca_top_revb at slow, typical and fast
                     clk insertion (rise) A: 421.7-513.4 ps slow, 326.9-401.7 typical, 273.2-342.7 fast
                                         B: 418.6-507.7 ps slow, 319.9-400.2 typical, 260.6-342.3 fast
                     port budgets from 467.5 ps (A) and 463.1 ps (B) at slow; worst setup +78.9 ps (A), +86.2 ps (B)
   checks            IR split: 0.270% + 0.324% = 0.594% and 0.292% + 0.324% = 0.616% (A);
                     0.270% + 0.356% = 0.626% and 0.819% + 0.356% = 1.175% (B), at most 3%
                     flat timing, func and shift at SS and FF, both revisions PASS:
                       A func SS  setup +20.3 ps, hold +16.4 ps, clk 433.6-525.2 ps (skew 91.6), clk_axi 431.8-457.8 ps (26.0)
                       A func FF  setup +279.1 ps, hold +4.2 ps, clk 278.9-346.9 ps (skew 68.1), clk_axi 277.8-293.6 ps (15.8)
                       B func SS  setup +6.3 ps, hold +17.3 ps, clk 428.3-516.9 ps (skew 88.6), clk_axi 440.6-464.1 ps (23.5)
                       B func FF  setup +272.0 ps, hold +3.6 ps, clk 265.1-346.3 ps (skew 81.2), clk_axi 275.9-289.2 ps (13.3)
                       shift: hold +16.4/+4.2 ps (A), +17.3/+3.6 ps (B) at SS/FF

Same databases as the earlier runs
----------------------------------

Every final database of P52 is byte-identical to the one of the run that
signed its level off before (``md5sum`` of ``6_final.odb`` and
``6_final.v``): the tag bank, revision A's bus interface and revision A's
top to P45's, revision B's bus interface to P50's and revision B's top to
P51's. The pictures of the final databases drawn from P52 equal P45's for
revision A byte for byte; revision B's is ``hca_top_revb_p52_final.png``.

What failed
-----------

Nothing: ``make signoff ended 2026-12-23 22:25:21 after 20164 s, failed:
none``. Every configuration ended in ``SIGNOFF PASS`` with the release
bars, the record check included, and every own check passed.
