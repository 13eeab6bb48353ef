Release 1.1 build P53: RTL repairs, 66 um tag banks and 416 um tops
===================================================================

Run P53 builds release 1.1 at commit ``7488e8a``: every level of both
revisions, in the project's tree on a machine of 15 cores and 47 GB, by the
flow's stage targets (``make hca_bus_if-views``, the revision B build of the
bus interface, ``make hca_tag_bank-views``, ``make top-synth``, ``make
top-final`` and ``make top-revb-final``) with the core sets of ``make
signoff``, then ``signoff run ... --record`` on each of the five
configurations and the project's own checks. It is not one ``make signoff``
from a clean checkout, which takes longer than the time that was left: the
bus interfaces were started from the release 1.0 sources at 17:48, while the
RTL repairs were written, since the repairs leave their sources as they were.

RTL repairs
-----------

Five defects of release 1.0 (commit ``b081586``) broke the interface
specification with legal input. Each has a testbench case that fails on
release 1.0 and passes on release 1.1 (``tests/cases/bench_runs.rst``).

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - repair
     - run and release 1.0's failure
   * - a priority snoop's state change lost under a stream of priority
       upgrades (seven agents, each the next request two cycles after the
       last combined response)
     - a tag write costs three SRAM slots and the stream brings one every
       second cycle; the entries kept above the high-water mark held one
       burst of seven, not a stream, and the queue appended over an occupied
       entry
     - priority holds: an agent's priority snoop that queues a change sets
       its write hold, and its next priority snoop is retried without a read
       while it is set; any write hold counts as the high-water mark, and the
       holds clear when no write is queued or waiting
     - resources: ``Assertion failed in hca_tb.dut.u_bank3`` (the append
       check); without assertions ``core 3 READ line 00000b0117 hit in S,
       model holds I``
   * - a priority snoop retried for want of an intervention slot
     - a slot is freed only when its intervention has read the array, so an
       agent that sends its next priority request right after the last
       combined response holds two of the seven kept slots
     - the intervention hold, set when an agent's priority snoop is answered
       modified, cleared when all slots are free; any hold closes the slots
       to non-priority snoops
     - resources: ``first priority READ of an agent that holds nothing in
       the bank: line 00000b465d answered retry, expected modified``
   * - the configuration reset by an AXI reset just after a core reset
     - ``axi_aresetn`` was compared with ``rst_n`` registered twice on
       ``clk``
     - both pins sampled at the same ``clk_axi`` edge
     - reset_axi: ``AGENT after an AXI reset just after a core reset (phase
       0) (004) reads 00000000, expected 00000005``
   * - CNT_REQ and CNT_PRIO counting requests the fabric had not accepted
     - the events came from the bus interface's table, ahead of the top's
       request buffer
     - counted at the ``fab_req`` handshake in the top
     - registers: ``CNT_REQ with fab_req_ready held low (034) reads
       00000005, expected 00000000``
   * - CNT_LOOKUP counting at the bank's lookup, which a snoop stream holds
       off, and so outside CTRL[1]; CNT_HIT at the bank's response, up to 16
       cycles before the port
     - the bank raised the events
     - counted at core-port acceptance and at the core response port; the
       bank's ``evt_lookup`` and ``evt_hit`` outputs are removed
     - registers: ``CNT_LOOKUP 40 cycles after four lookups accepted behind
       a snoop stream (028) reads 00000000, expected 00000004``

The bus interface's ``evt_req`` and ``evt_prio`` outputs are left open at
the top, so that the bus interface's sources and layout stay those of
release 1.0.

The first version of the holds followed each agent's write from the snoop
FIFO into the write queue and its intervention from the slot to its credit,
and released each at once, a retry combined response included. It added
about 100 flops and placed the 66 um bank at 54.7%, over the specification's
54%:

.. code-block:: text

   cells 23264, cell area 3208.6 um2, taps 47.0 um2, macros 2809.0 um2, core 11081.2 um2
   utilization 54.7% (target 54%)

The holds that clear together when the queue or the slots have drained need
16 flops, and the bank placed at 53.5% (53.6% with release 1.0's RTL). The
price is that one priority change closes the bank's write queue to
non-priority snoops until it has drained, which the interface specification
states.

Floorplan
---------

The tag bank is 66 x 176 um, the narrowest whole micron that keeps the
specification's 54% at placement, and the tops lose the four banks' saving,
24 um, with the bands, channels and bus interfaces as in release 1.0
(``sizes_and_floorplan.rst`` gives the derivation and the trial runs on
release 1.0's RTL).

Sign-off runs
-------------

Each configuration was judged by ``signoff run signoff/NAME.toml --record -j
3``, which also wrote its figures into ``signoff.csv``.

.. code-block:: text

   SIGNOFF PASS hca_tag_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hca_bus_if (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hca_bus_if_revb (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The bus interfaces' sources are release 1.0's and their final databases
give P52's figures (setup +19.38 and +6.32 ps, hold +5.17 and +3.00 ps). Their
mutant draw is the same as in release 1.0, which caught 14 of its 20 control
mutants. Two survivors, 97 and 107, break the reop check of one read-table
entry each (tags 9 and 15), and the only case that made an upgrade lose its
copy used one transaction, with a low tag. A directed case now loses 32
upgrades at once, so every tag is taken; it fails with either mutant (``tid
049 lost its line at its own snoop but was reissued as UPGRADE``) and passes
without one. The bus interfaces' runs are repeated with it.

The tag bank's figures against release 1.0's (P52):

.. list-table::
   :header-rows: 1

   * - figure
     - P52 (72 x 176 um)
     - P53 (66 x 176 um)
   * - utilization at placement
     - 49.0%
     - 53.5%
   * - setup slack at SS, sign-off
     - +35.81 ps
     - +11.58 ps
   * - hold slack, sign-off
     - +5.57 ps
     - +7.31 ps
   * - worst slew
     - 260.8 ps
     - 271.3 ps
   * - static IR drop
     - 0.270%
     - 0.292%
   * - power
     - 16.89 mW
     - 16.93 mW

Tops
----

Both tops were built with ``make top-final`` and ``make top-revb-final`` on
the new tag bank's views and release 1.0's bus interfaces. Global routing had
no overflow in either revision, and the clock round predicted a skew of 94.7
ps (A) and 83.0 ps (B). Revision A's first hold round stopped in its
detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin g_core\[3\].u_port.g_queue\[0\].u_fifo.entry\[0\]\[28\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin g_core\[2\].u_port.g_queue\[2\].u_fifo.entry\[0\]\[21\]_reg/D does not have access point
   Error: eco_top_apply.tcl, 314 DRT-1231

Revision A's rounds now route with the retry that revision B's have used
since P47 (``drt_retry.tcl``): the second session routed the two nets again
and ended clean. The ECO stage's settings are shared by both revisions'
stamps, so revision B's rounds ran again too, with the same result.

.. code-block:: text

   drt_retry: wires of net net7538 destroyed for g_core\[3\].u_port.g_queue\[0\].u_fifo.entry\[0\]\[28\]_reg/SE
   drt_retry: wires of net _06133_ destroyed for g_core\[2\].u_port.g_queue\[2\].u_fifo.entry\[0\]\[21\]_reg/D
   drt_retry: detailed route ended with 2 nets routed again for DRT-1231

At the final stage the flow's own report gives setup +11.1 ps (A) and +1.5 ps
(B) at SS; its hold estimate at FF (-61.1 and -55.1 ps) is the same kind of
figure as release 1.0's (-57.8 ps in P45), which the sign-off run's extracted
timing does not show.

The pending row and the bus interfaces' repeated runs
------------------------------------------------------

``signoff/pending`` listed the bus interfaces' control bar while their runs
were repeated with the directed case. The sign-off command reads the list
when a run starts, and both repeated runs met the bar and then failed on the
row itself:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 3903 s
           fail pending/control: nothing fails under the pending row hca_bus_if*:mutants:control: remove the row

The row was removed, and each bus interface was judged once more, into a
folder of its own (``--out``), since the tops' runs read
``build/signoff/hca_bus_if*``. Revision A's repeated run also left no
``report.json`` in ``build/signoff/hca_bus_if``, and revision A's top run that
read it stopped with ``ERROR power`` and ``ERROR ir`` (``there is no file
build/signoff/hca_bus_if/report.json``). That folder was restored from the
bus interface's first P53 run (same database), and revision A's top was
judged again.

The third runs, with the row removed, into ``build/signoff_p53c/NAME``:

.. code-block:: text

   SIGNOFF PASS hca_bus_if: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hca_bus_if_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
           control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The tops' runs had already read the folders of the earlier runs, so their
levels check stays open until the tops are judged again with these reports in
``build/signoff/hca_bus_if*``; that was not done in P53.

Own checks
----------

.. code-block:: text

   check-floorplan   tag bank 10 of 10, bus interface A 10 of 10 and B 11 of 11, top A 19 of 19 and B 20 of 20;
                     utilization at placement 53.5% (bank), 47.9% (A), 54.3% (B)
   check-settings    15 checked, 0 failed
   top-pins-check    pins_check_top: 1748 pins, north, south and west in place, 596 east pins in order and at their heights
   check-reset-x     tag bank 12, bus interface 24, top 22 control outputs known after reset (401 cycles)
   gate-sim          hca_tag_bank,hca_bus_if,hca_top: 2 runs (stride, reset_core) PASS
   check-slvt        bank 12.5%, bus interface 16.0% (A) and 15.7% (B), tops 9.0%
   check-scan-shift  PASS: 11, 26, 26, 84 and 84 chains, scan protocol held
   check-handoff     PASS handoff: hca_top and hca_top_revb at slow, typical and fast
   check-ir-split    B: 0.292% + 0.280% = 0.572% and 0.819% + 0.280% = 1.099%, at most 3%
   flat timing A     func SS setup +20.3 ps, hold +4.2 ps, clk 445.2-539.7 ps (skew 94.4), clk_axi skew 24.6 ps
                     func FF setup +274.2 ps, hold +5.9 ps, clk 284.1-348.6 ps (skew 64.5); shift passes
   flat timing B     func SS setup +6.3 ps, hold +17.4 ps, clk 399.2-507.1 ps (skew 107.8, limit 100: FAIL)
                     func FF setup +288.4 ps, hold +4.5 ps, clk 256.8-337.8 ps (skew 81.0); shift passes

Revision B's flat skew at SS is over its limit by 7.8 ps. The clock round
predicted 83.0 ps from the views at routing, and the latest register is in
the bus interface (``u_bus_if/read_way[8]_reg``, 507.1 ps), 108 ps after the
earliest. It stands in ``signoff/pending`` and was not worked on in P53.

Revision A's top run
--------------------

Revision A's top was judged again from 23:47 with ``-j 8``, beside revision
B's top run, the bus interfaces' third runs and the checks. It passed lock,
placement, size, grid, structure, design, crossings, electrical, parasitics,
slack, corners, LVS, routing, equivalence, macros, exceptions, clocks,
constrained, SDC, bench, power, coverage, RTL and IR, and was then stopped by
the kernel:

.. code-block:: text

   Out of memory: Killed process 7405 (python3) total-vm:10309236kB, anon-rss:5820372kB

Its mutants, gate-level, DRC, levels and goals checks did not end, and the
run was not repeated, so revision A's top has no verdict in P53 and
``runs/signoff.csv`` keeps its release 1.0 rows.

Run P54: both tops judged again, revision B's second clock round
----------------------------------------------------------------

P54 starts from P53's databases on the same machine (commit ``db0ec3d`` and
after). The bus interfaces' third-run reports were copied into
``build/signoff/hca_bus_if*``, where the tops' levels check reads them, and
the tops' levels row was taken out of ``signoff/pending``.

Revision A's top, P53's database unchanged, judged alone with ``-j 8``
(38 min, 7.0 GB at most in the sign-off process):

.. code-block:: text

   SIGNOFF PASS hca_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup +31.72 ps (SS), hold +9.02 ps (FF), IR 0.285%, 100.35 mW, clock skew 41.9 ps,
   port skew 18.1 ps, clock-pin slew 30.2 ps, mutants 90% (control 85%)

Revision B's flat skew. Every register's clock arrival was dumped from the
flat check's own session (func, SS, derates removed) and grouped by the top's
tap above it. All 370 registers under ``clock_tap_north_06`` lay from 399.2
to 422.4 ps, and every other side from 416.7 ps on, so this one tap made the
107.8 ps. The clock round had measured it at 404.5 to 410.2 ps and put one
BUFx4 (28 ps planned) in front of it. Its clock path before and after the
round, read on the round's input (``5_route`` with its extraction) and on
``6_final``:

.. code-block:: text

                                  before the round           after the round
   clock_feed_north_06 output     33.2 fF                    22.3 fF (now into the delay buffer)
   slew at the next input         169.3 ps (tap)             95.4 ps (buffer), 18.4 ps at the tap
   feed output to tap output      82.2 ps                    87.6 ps

The round destroys and routes the feed again, and the new route carried a
third less capacitance; with the buffer in front, the tap's input slew fell
from 169 to 18 ps, so the tap itself got 15 ps faster. The buffer gained 5 ps
instead of 28, as at ``clock_tap_north_07`` in P49. Revision B's top now runs
a second clock round (``5_2_2_eco``, commit ``53b3a2f``) on the first round's
routed and extracted result, before the hold rounds; revision A keeps one.

.. code-block:: text

   round 2   latest register 505.4 ps, earliest 408.2 ps, skew 97.2 ps, window from 430.4 ps
             one BUFx4 each in front of clock_tap_north_02, _north_06, _north_09 and the clk_axi gate
             predicted skew 83.0 ps; 4 cells placed, 431 nets routed again
   hold 1    314 endpoints under 10 ps (worst -8.3 ps), 314 hold buffers and 10 repeaters
   hold 2    6 endpoints under 10 ps (worst +8.5 ps), 6 hold buffers and 3 repeaters
   final     29,599 top cells, 9.0% SLVT; view-based flat skew 82.9 ps (slow), 74.5 ps (fast)

The round, both hold rounds and the final stage took 41 minutes, the sign-off run 36 minutes
(6.8 GB at most):

.. code-block:: text

   SIGNOFF PASS hca_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup +46.38 ps (SS), hold +9.68 ps (FF), IR 0.280%, 99.84 mW, clock skew 65.2 ps,
   port skew 47.1 ps, clock-pin slew 31.1 ps, mutants 90% (control 85%)

Flat check of revision B on the sign-off run's parasitics:

.. code-block:: text

   func SS   setup +6.3 ps, hold +17.4 ps; clk 417.0 to 507.1 ps (u_bus_if/read_way[8]_reg), skew 90.1 ps PASS;
             clk_axi 440.1 to 466.2 ps, skew 26.1 ps
   func FF   setup +288.1 ps, hold +2.0 ps; clk 258.0 to 337.8 ps, skew 79.8 ps; clk_axi skew 14.8 ps
   shift     hold +17.4 ps SS, +2.0 ps FF

The earliest registers are now the tag banks' (417.0 ps), which the round does
not delay, and the latest is still the bus interface's ``read_way[8]``. The
flat hold at FF, +2.0 ps, is 2.5 ps under P53's; the top's own sign-off hold
is +9.68 ps.

Own checks on the signed-off databases (``make checks``, ``make handoff``,
``make check-handoff``, after both tops' sign-off runs):

.. code-block:: text

   check-scan-shift  PASS: 11, 26, 26, 84 and 84 chains, scan protocol held at 10 ns
   check-reset-x     tag bank 10, bus interface 24, top 22 control outputs known after reset (401 cycles)
   check-slvt        bank 12.5%, bus interface 16.0% (A) and 15.7% (B), tops 9.0% (2,636 and 2,650 cells)
   check-ir-split    A: 0.292% + 0.285% = 0.577% (bank and bus interface); B: 0.292% + 0.280% = 0.572%,
                     0.819% + 0.280% = 1.099%; at most 3%
   flat timing A     func SS setup +20.3 ps, hold +4.2 ps, clk 445.2-539.7 ps (skew 94.4), clk_axi skew 24.6 ps
                     func FF setup +274.2 ps, hold +5.9 ps, clk 284.1-348.6 ps (skew 64.5); shift passes
   flat timing B     func SS setup +6.3 ps, hold +17.4 ps, clk 417.0-507.1 ps (skew 90.1), clk_axi skew 26.1 ps
                     func FF setup +288.1 ps, hold +2.0 ps, clk 258.0-337.8 ps (skew 79.8); shift passes
   check-handoff     PASS at slow, typical and fast for both revisions; clk insertion at slow 435.6-528.7 ps (A),
                     407.9-498.1 ps (B); clk budgets from 482.1 ps (A) and 453.0 ps (B); worst port setup
                     +117.6 ps (A) and +119.3 ps (B), hold +53.0 ps and +43.6 ps at slow

Release bars
------------

With ``signoff/pending`` empty, each configuration was judged once more with
the release bars at commit ``3d1e2a0``: ``signoff run signoff/NAME.toml
--release -j 4`` (``-j 5`` for the bus interfaces), each into
``build/signoff_release/NAME``, so that the ``--record`` runs' reports stay
where the tops' levels check reads them. The tag bank and both tops ran side
by side, then both bus interfaces. Each run's record check compared its
figures with ``signoff.csv``.

.. code-block:: text

   SIGNOFF PASS hca_tag_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        52 min
   SIGNOFF PASS hca_bus_if: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          44 min
   SIGNOFF PASS hca_bus_if_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults             44 min
   SIGNOFF PASS hca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                     75 min
   SIGNOFF PASS hca_top_revb: 31 passed; not applicable: antenna, rebuilt, faults                        75 min

The tag bank's release run is the first of its P53 database with the
testbench that holds the directed case of ``a803460``: mutants 27 of 30, 16
of 20 control, as in its ``--record`` run. The bus interfaces caught 27 of 30
and 15 of 20, the tops 27 of 30 and 17 of 20.

Directed cases after the release runs
-------------------------------------

Two directed cases were added after the release runs, for the bus
interface's control survivors (``tests/cases/bench_runs.rst``): a miss whose
victim's castout holds a different read tag, with a read of the victim right
after the miss's combined response, and three rounds of twenty-four RFOs with
modified victims while ``fab_req_ready`` is low. With them, ``signoff run
signoff/NAME.toml --only design,bench,coverage,mutants`` on a copy of the
tree passed at each level:

.. code-block:: text

   hca_tag_bank   bench 14 of 14, mutants 27 of 30, control 16 of 20
   hca_bus_if     bench 14 of 14, mutants 27 of 30, control 17 of 20 (was 15; 94 and 102 caught)
   hca_top        bench 14 of 14, mutants 27 of 30, control 17 of 20

Survivor 95 stays: the case catches a copy of the RTL with the whole arm
removed, but not the mutant, which drops only the arm's state update. The
eleven runs take about 8 s of simulation together. The full sign-off and
release runs were not repeated with the new cases.
