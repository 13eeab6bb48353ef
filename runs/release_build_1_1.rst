Release build P55: release 1.1 from one make signoff
=====================================================

Run P55 is one ``make signoff`` at commit ``c7a0d15``, started at
2026-12-25 06:40:16 in a fresh clone of the repository with ``build/``
linked to an empty folder, on a machine of 15 cores and 47 GB. The commit
holds release 1.1's RTL, constraints and flow and the testbench with the two
directed cases of ``beed3c7``. It builds every level of both revisions to
GDS, the ECO rounds included (revision B's top with its second clock round),
runs ``signoff run --release`` on each of the five configurations, the
project's own checks and the hand-off views with their read-back. The
sign-off command was 1.6d.

The clone lay beside the project's tree, where the specification's lock is
found, so every run's lock check compared it and passed. The release bars
include the record check: each run's main figures must lie within 2% of
``signoff.csv``, which holds the ``--record`` runs of P53 (tag bank, bus
interfaces) and P54 (both tops); every item of it passed.

Against commit ``374f709``, the last before it, the commit changes only the
order of the partitions' sign-off runs on cores 0-2 in ``make signoff``
(revision A's bus interface first, then revision B's), so that revision A's
top no longer waits for its partition's run; no stage's inputs changed.

Steps and wall time
-------------------

``build/signoff_times.txt`` as ``make signoff`` wrote it:

.. code-block:: text

   make signoff of c7a0d15, started 2026-12-25 06:40:16
   step                     cores  start                end                  seconds  status
   check-settings           14     2026-12-25 06:40:16  2026-12-25 06:40:16       0  exit 0
   floorplan-hca_bus_if     3-6    2026-12-25 06:40:16  2026-12-25 06:41:00      44  exit 0
   build-hca_tag_bank       0-2    2026-12-25 06:40:16  2026-12-25 07:12:19    1923  exit 0
   build-hca_bus_if         3-6    2026-12-25 06:41:00  2026-12-25 07:54:45    4425  exit 0
   synth-hca_top            3-6    2026-12-25 07:54:45  2026-12-25 07:54:58      13  exit 0
   signoff-hca_tag_bank     0-2    2026-12-25 07:12:19  2026-12-25 08:01:10    2931  exit 0
   build-hca_bus_if_revb    7-14   2026-12-25 06:41:00  2026-12-25 08:42:27    7287  exit 0
   signoff-hca_bus_if       0-2    2026-12-25 08:01:10  2026-12-25 08:56:03    3293  exit 0
   build-hca_top            3-6    2026-12-25 07:54:58  2026-12-25 09:42:55    6477  exit 0
   checks-netlists          3-6    2026-12-25 09:42:55  2026-12-25 09:58:41     946  exit 0
   signoff-hca_bus_if_revb  0-2    2026-12-25 08:56:03  2026-12-25 10:02:00    3957  exit 0
   handoff-hca_top          0-1    2026-12-25 10:02:00  2026-12-25 10:04:17     137  exit 0
   build-hca_top_revb       7-14   2026-12-25 08:42:27  2026-12-25 10:10:15    5268  exit 0
   top-pins-check           11-14  2026-12-25 10:10:15  2026-12-25 10:10:15       0  exit 0
   check-floorplan          7-10   2026-12-25 10:10:15  2026-12-25 10:10:17       2  exit 0
   handoff-hca_top_revb     0-1    2026-12-25 10:10:15  2026-12-25 10:12:34     139  exit 0
   check-handoff            0-1    2026-12-25 10:12:34  2026-12-25 10:12:46      12  exit 0
   signoff-hca_top_revb     7-14   2026-12-25 10:10:17  2026-12-25 10:53:47    2610  exit 0
   checks-databases         2      2026-12-25 10:10:15  2026-12-25 11:09:07    3532  exit 0
   signoff-hca_top          3-6    2026-12-25 09:58:41  2026-12-25 11:21:49    4988  exit 0
   checks                   7-14   2026-12-25 11:21:49  2026-12-25 11:25:44     235  exit 0
   make signoff ended 2026-12-25 11:25:44 after 17128 s, failed: none

It ran 17,128 s (4 h 45 min), against 20,164 s for P52. Revision A's bus
interface run now starts when the tag bank's run ends (08:01) rather than
after revision B's, so revision A's top started its run at 09:58, as soon as
its gate-level and reset checks were over; in P52 it waited 75 minutes. The
two chains now end close together: revision B's top signed off at 10:53 and
revision A's at 11:21, whose run took 83 minutes on cores 3-6 (68 in P52),
beside revision B's top run and the scan shift check until 11:09. Nothing
else ran on the machine during P55 but two short reads of the final
databases on cores 14 and 10-11 (the comparison and the pictures below).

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
hca_tag_bank     SIGNOFF PASS  yes           29             5               none    none
hca_bus_if       SIGNOFF PASS  yes           29             5               none    none
hca_bus_if_revb  SIGNOFF PASS  yes           30             4               none    none
hca_top          SIGNOFF PASS  yes           30             4               none    none
hca_top_revb     SIGNOFF PASS  yes           31             3               none    none
===============  ============  ============  =============  ==============  ======  =======

===============  ==============  =============  =============  ========  =========  =============  ============  =============  =======  =================  ==============
configuration    setup slack ps  hold slack ps  worst slew ps  power mW  IR drop %  clock skew ps  placed cells  utilization %  die um2  router violations  DRC violations
===============  ==============  =============  =============  ========  =========  =============  ============  =============  =======  =================  ==============
hca_tag_bank     +11.58          +7.31          271.3          16.93     0.292      37.9           24533         55.8           11616    0                  0
hca_bus_if       +19.38          +5.17          312.3          21.38     0.292      49.9           46316         51.2           20460    0                  0
hca_bus_if_revb  +6.32           +3.00          298.5          20.78     0.819      61.4           46209         58.2           18005    0                  0
hca_top          +31.71          +9.02          284.2          100.35    0.285      41.9           29390         78.5           91520    0                  0
hca_top_revb     +46.38          +9.68          287.3          99.84     0.280      65.2           29599         78.3           88616    0                  0
===============  ==============  =============  =============  ========  =========  =============  ============  =============  =======  =================  ==============

The lines that ended each run:

.. code-block:: text

   SIGNOFF PASS hca_tag_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hca_bus_if: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hca_bus_if_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS hca_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

The mutants checks ran with the testbench's two directed cases of
``beed3c7``: 27 of 30 at every level; control 16 of 20 (tag bank), 17 of 20
(both bus interfaces, 15 in their P53 runs, and both tops). Revision A's top
reads setup +31.71 ps here and +31.72 ps in its ``--record`` run of P54 on
the same database (``-j 8`` there, ``-j 4`` here); every other figure in the
table equals the ``--record`` runs'.

Own checks
----------

Each step's log is ``build/logs/STEP.log``; the lines below are its
summaries.

.. code-block:: text

   check-settings    15 checked, 0 failed
   check-floorplan   tag bank 10 of 10, bus interface A 10 of 10 and B 11 of 11, top A 19 of 19 and B 20 of 20;
                     utilization at placement 53.5% (bank), 47.9% (A), 54.3% (B)
   top-pins-check    pins_check_top: 1748 pins, north, south and west in place, 596 east pins in order and at their heights
   checks-netlists   reset X: tag bank 10, bus interface 24, top 22 control outputs known after reset (401 cycles)
                     gate-sim hca_tag_bank,hca_bus_if,hca_top: 2 runs (stride, reset_core) PASS
   checks-databases  SLVT share: bank 12.5%, bus interface 16.0% (A) and 15.7% (B), tops 9.0% (2,636 and 2,650 cells)
                     scan shift, scan protocol held at 10000 ps: tag bank 11 chains (369 shift cycles each side
                     of a capture), bus interface A and B 26 chains (405), top A and B 84 chains (438)
   check-handoff     PASS handoff: hca_top and hca_top_revb at slow, typical and fast
                     clk insertion (rise) at slow 435.6-528.7 ps (A), 407.9-498.1 ps (B); port budgets from
                     482.1 ps (A) and 453.0 ps (B); worst setup +117.6 ps (A), +119.3 ps (B), hold +53.0 and +43.6 ps
   checks            IR split: 0.292% + 0.285% = 0.577% (bank and bus interface, A);
                     0.292% + 0.280% = 0.572% and 0.819% + 0.280% = 1.099% (B), at most 3%
                     flat timing, func and shift at SS and FF, both revisions PASS:
                       A func SS  setup +20.3 ps, hold +4.2 ps, clk 445.2-539.7 ps (skew 94.4), clk_axi 459.6-484.2 ps (24.6)
                       A func FF  setup +274.2 ps, hold +5.9 ps, clk 284.1-348.6 ps (skew 64.5), clk_axi 290.2-305.3 ps (15.1)
                       B func SS  setup +6.3 ps, hold +17.4 ps, clk 417.0-507.1 ps (skew 90.1), clk_axi 440.1-466.2 ps (26.1)
                       B func FF  setup +288.1 ps, hold +2.0 ps, clk 258.0-337.8 ps (skew 79.8), clk_axi 276.3-291.1 ps (14.8)

Same databases as the stage-target builds
-----------------------------------------

Every final database of P55 is byte-identical (``md5sum`` of
``6_final.odb`` and ``6_final.v``) to the one built earlier in the
project's tree by the flow's stage targets and signed off with ``--record``:
the tag bank and revision A's top to P53's, both bus interfaces to P53's
(release 1.0's, P52's), and revision B's top, with its second clock round,
to P54's. The top's netlist (``1_synth.v``) is identical too. The GDS files
have the same records but for their date stamps: a record-by-record reading
of both files found only the library's BGNLIB and each structure's BGNSTR
records different (for example 1 and 241 of 17,722,799 records in revision
A's top). The pictures of both tops' final databases, drawn again from P55
with ``flow/scripts/image_top.tcl``, equal P53's and P54's byte for byte, so
the README shows those files.

So ``make signoff`` builds what was signed off: no stage that the stage
targets ran is missing from it, and no ECO script or patch outside it is
needed.

What failed
-----------

Nothing: ``make signoff ended 2026-12-25 11:25:44 after 17128 s, failed:
none``. Every configuration ended in ``SIGNOFF PASS`` with the release
bars, the record check and the lock check included, and every own check
passed.
