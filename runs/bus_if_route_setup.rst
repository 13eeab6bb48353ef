Bus interface setup after routing
=================================

Run P22 routed revision A of the bus interface on the frozen RTL (before the
check-enable change) with no setup margin in any stage. Detailed routing
ended with no violation, but the final stage's extraction read a setup miss
that global routing had not shown:

.. code-block:: text

   global route, after repair   setup WNS   +0.7 ps   TNS      0 ps   (global-route parasitics)
   final, extracted             setup WNS  -92.4 ps   TNS -9,127 ps   607 endpoints
   hold WNS +2.4 ps (fast), 46,554 cells, 51.1%

The worst paths run 22 stages from the transaction table's state registers
to ``u_table.stage_addr``. Reported through the same endpoint, the
extracted nets carry 10 to 15% more capacitance than the global-route
estimate (for example 12.9 against 10.8 fF and 16.3 against 14.8 fF), and the
launching register's output net 20.6 fF, so each stage lost a few
picoseconds. The routing stage uses a layer adjustment of 0.05 so that the
SRAMs' pin edges route, which also lets global routing take straighter
paths than the detailed router can.

Two changes followed:

- Setup is repaired to a margin in every stage of the bus interface: 50 ps at
  placement and after the tree, 100 ps at global route.
- A new ECO stage times the routed database on its extracted wires and swaps
  thresholds in place. The three thresholds share one footprint, so no wire
  changes. The resizer's own repair on the routed database could not be
  used: it stopped at RSZ-0074 (no global route for a 65-pin net) with global
  routes made again, and crashed in ``swapMaster`` without them.

On the P22 database the threshold swaps gave:

.. list-table::
   :header-rows: 1

   * - round
     - cells moved to SLVT
     - setup WNS (ps)
   * - before
     -
     - -92.4
   * - 0
     - 1,017
     - -27.4
   * - 1
     - 416
     - -24.2
   * - 2 to 4
     - 68
     - -24.2

The paths left are made of SLVT cells and registers, so swaps alone cannot
close P22. The runs after it start from the margins above. A first version
of the stage saved the database after extraction, which drops the router's
patches: sign-off of the bank then failed routing, DRC and LVS on the
missing patches. The stage now makes its swaps again on the routed database
in a session of its own.

Run P24 repeated P22 on the check-enable netlist with the margins. Global
route's repair reached +43.7 ps against its 100 ps margin (1,563 endpoints
still under it) and added 383 hold buffers. Detailed routing then needed more
iterations than P22 and held at 39 violations from the fourth to the sixth,
when it was stopped to rebuild the bus interface on its new floorplan
(clock pin inside the outline, east pins in bit order, shorter tree). So P24
gave no extracted figure; the rebuilt revisions A and B are the next
measurement.

Run P27 is revision A on the new floorplan and tree, with the margins. Global
route's repair reached +25.1 ps against its 100 ps margin and added 231 hold
buffers; detailed routing ended with no violation after 18 iterations. The
ECO stage read the extracted database and closed most of the rest:

.. code-block:: text

   extracted before: setup WNS -13.7 ps (slow), hold WNS -0.5 ps (fast)
   after 42 setup and 86 hold threshold swaps: setup WNS -0.7 ps, TNS -0.7 ps (slow), hold WNS 2.9 ps (fast)
   SLVT 7419 of 45999 cells, 16.1%

So the margins took the gap between global route and extraction from 93 ps to
about 39 ps on this netlist.

The whole sign-off run of P27 (``signoff run signoff/hca_bus_if.toml
--record``) passed 25 checks, slack among them, and failed two:

.. code-block:: text

   PASS  slack        36 of 36 items passed      setup +0.8 ps (SS), hold +2.9 ps (FF)
   FAIL  electrical   slew/func/SS: 23 pins over; worst u_table.g_backoff[48].entry_wake[9]_reg/SI 0.3443 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 105.47 ps (at most 60), u_table.g_backoff[3].entry_wake[3]_reg/CLK; 5 of 8841 pins over
   clock latency 282 ps, skew 68 ps, IR drop 0.29%, power 21.03 mW, no router or DRC violation

The 23 slow pins are scan connections from SDFHx1 outputs to far SI pins.
The ECO stage now moves the drivers of pins over 300 ps to SLVT: on the P27
database 30 drivers moved, no input pin stayed over 320 ps in the flow's
extraction, and setup and hold did not change. The five clock pins over
60 ps at the typical corner sit behind buffers of the tree; a threshold swap
cannot fix a buffer that is already SLVT, so that needs the tree stage.

A second whole run on the database with the slew swaps (30 drivers) gave
``SIGNOFF OPEN hca_bus_if``: 25 checks pass, clocks and electrical are open
through signoff/pending. One pin stayed over the slew limit, an output pin
(``_50477_/Y``, 0.3325 ns) that the step had not read; the step now reads
every signal pin. The stage's own closing report read -1,400 ps after the
slew swaps while the final stage's fresh extraction read -0.7 ps, so it now
reads the parasitics again before it reports. With both changes (32 slew
swaps) the third whole run gave ``SIGNOFF OPEN hca_bus_if``: 26 checks pass,
electrical among them, setup +1.8 ps at SS and hold +2.9 ps at FF, and only
clocks is open, on the five clock pins.

Revision B (P28), on the same settings in its 96.8 um outline, stood at
57.6% after the tree. Global route's repair ended at -16.0 ps of setup and
-2.0 ps of hold (790 hold buffers, some endpoints left), and detailed
placement then failed on one of the new buffers (DPL-0036, ``wire11269``).
Revision B needs less repair area: a smaller routing margin, or the
threshold swaps of the ECO stage in place of buffers, is the next attempt.

Run P29 repeated revision B with a 40 ps margin at global route. The repair
then added 39 buffers for setup and 41 for hold instead of several hundred,
but detailed placement failed on the same cell as in P28, ``wire11269``,
which the slew repair (``repair_design``, 553 buffers in 287 nets) had
inserted before any timing repair. So the failure is one buffer that lands
where the legalizer finds no site within its displacement limit, not the
amount of repair; where it lands and why was not examined before the stop.
