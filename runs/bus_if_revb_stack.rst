Revision B of the bus interface: SRAMs stacked on the west side
================================================================

Revision B of the bus interface is 96.8 x 186 um and has revision A's
netlist. With both SRAMs in the north corners, as in revision A, the channel
between their pin edges is 28 um wide, and global routing overflowed at its
mouth (runs P28 and P29, ``bus_if_revb_channel.rst``), since the 1,042 SRAM
pins of both RAMs face that channel. The routing stage then spent three hours
in slew repair on the congested route and failed in detailed placement.

Floorplan
---------

Run P40 stacks both SRAMs down from the north edge on the west side, the
castout RAM below the fill RAM, both mirrored so that their pins face east.
Each RAM then has its own 47 um pin edge, and the logic east of the stack is
60 um wide.

.. list-table::
   :header-rows: 1

   * - SRAM
     - orientation
     - x (um)
     - y (um)
   * - ``u_fill.u_fill_ram.u_ram``
     - MY
     - 3.08 to 36.33
     - 137.86 to 184.66
   * - ``u_dout.u_castout_ram.u_ram``
     - MY
     - 3.08 to 36.33
     - 88.90 to 135.70

The castout RAM is the lower one because it is written from the lower east
pins (``dr_*``, 10 to 71 um) and read out to the south pins (``dout_*``).
The gap between the RAMs is 2.16 um, as in the tag bank.

Revision A's west pins lie between 81 and 136 um, so 295 of the 352 west
pins are behind the stack. The SRAMs block M1 to M4 only, so these nets rise
to M5 and M6 at the pin and cross over the RAMs. The stack therefore stands
2 um (one halo) in from the core edge, which leaves the pins 3 um of routing
space before the RAM's obstruction.

Pins
----

The top requires revision B's north, south and west pins at revision A's
coordinates and its east pins at revision A's heights. ``place_pins`` does
not keep them: on the floorplan of the commit this branch starts from, it put
revision B's fabric data outputs (``dout_*``) up to 20 um from revision A's.
Revision B therefore copies every pin from revision A's floorplan database
(``FLOORPLAN_PIN_REFERENCE``), and the east pins move to the new edge. The
east pins keep revision A's span, 10 to 135.85 um, wherever the SRAMs are.

The clock pin is copied too. At the middle of revision B's south edge
(48.4 um) it would sit one track from two fabric data pins, which take every
other M5 track there, and the top's pin access needs the tracks beside the
clock pin free. Revision A's clock pin at 55.02 um lies in the 1 um gap that
revision A left for it, 6.6 um east of revision B's middle. The top's trunk
gives each partition clock pin a driver below the pin wherever it lies, so at
375 um in the top it is now the same in both revisions.

``make check-floorplan-hca_bus_if_revb`` (new) passes 12 of 12 on the P40
placement, among them ``revision_b/pins: 0 pins moved`` against revision A's
floorplan. It failed as intended on two bad inputs: one west pin moved two
tracks (``FAIL revision_b/pins: 1 pins moved {bq_valid[0]}``, now a case in
``checks-fail``) and the castout RAM turned to R0 (``FAIL macros/...``).

Results
-------

.. code-block:: text

   place   setup WNS 15.6 ps, TNS 0.0 ps (slow), hold WNS -5.4 ps (fast, ideal clock), utilization 54.6%
   cts     setup WNS 4.9 ps, TNS 0.0 ps (slow), hold WNS 4.2 ps (fast), utilization 57.6%, cells 45158
   route   repair_design: Inserted 527 buffers in 293 nets (343 slew violations)
           repair_timing -setup: final WNS -19.462 ps, TNS -19.5 ps, 38 buffers, 544 resized (evt_prio)
           repair_timing -hold: Inserted 386 hold buffers, final WNS 10.007 ps
           detailed_placement: Total Placement Failures: 0

Both global routes of the routing stage, before and after the repair, ended
with no overflowing gcell, and the stage now runs without
``-allow_congestion``. Before that, trial global routes outside the flow,
with the stage's layers and adjustment, ran on a first placement of the same
stack whose clock pin still stood at the middle. On the placed database they
needed 10 extra iterations to clear the overflow and after the tree 17, and
usage after the tree was 61% on M3, 44% on M5 and 7% on M6.

.. list-table::
   :header-rows: 1

   * - run
     - SRAMs
     - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - utilization
   * - P28
     - north corners
     - global route, repaired
     - -16.0
     - -16.0
     - -2.0
     - 74 gcells, 111 tracks
     - not run (DPL-0036)
     - 57.6% after the tree
   * - P40
     - west stack
     - place
     - 15.6
     - 0
     - -5.4 (ideal clock)
     - not run
     - not run
     - 54.6%
   * - P40
     - west stack
     - cts
     - 4.9
     - 0
     - 4.2
     - not run
     - not run
     - 57.6%
   * - P40
     - west stack
     - global route, repaired
     - -19.5
     - -19.5
     - 10.0
     - 0
     - 19,671 in iteration 2, stopped
     - 58.5%

The one endpoint left under zero at global route is the output
``evt_prio`` (west edge, 121.5 um), whose register cannot stand next to its
pin behind the stack. In the trial global route of the first placement
(-76.8 ps with ideal clocks) the worst paths ran from the fill buffer's hold
select to the ``dw_data`` registers and from the agent id to the backoff
table, neither of them at the SRAMs.

Detailed routing started from the repaired global route (``5_1_grt.odb``)
and was stopped in its third iteration (19,671 violations at 30% of it),
about 1.7 hours in, to free the cores for revision A's sign-off runs. Its
iterations
against revision A's on the same flow and thread count (the routing run of
revision A that was going on beside it):

.. code-block:: text

   iteration       revision B (P40)    revision A
   0               40,993              27,977
   1               19,279               7,923
   2               19,671 at 30%,       6,984
                   stopped
   3                                    705

Each iteration took about 33 minutes. Revision B carries more violations on
M4 to M6 (M4 eolKeepOut 1,891 and M6 30 after iteration 1), the layers on
which the west pins' nets cross the stack, and its cells fill 58.5% of the
core against 51% in revision A. Where the violations lie was not read, since
the router writes its report only at the end. Revision A needed a fourth
iteration to fall under a thousand and ended with none after the router's
guide iterations, so the stopped run tells nothing yet: whether this
floorplan routes clean is not known, and revision B still has no routed
database.

The placed layout is in ``hca_bus_if_revb_place.png``.

Routing capacity beside the castout RAM
---------------------------------------

A second detailed route from P40's ``5_1_grt.odb`` ran about 26 minutes an
iteration at four threads and went 40,993, 19,279, 20,268, ... 1,861 (tenth
iteration), 1,575 and 1,054 (fourteenth), mostly M3 eolKeepOut, short and
spacing, when it was stopped after five hours. It still fell
by about 30% an iteration, which puts its end some eight to ten hours in.

The global route's usage per gcell shows why. Beside the castout RAM
(y 85 to 115 um) the stack blocks M3 over the west 38 um, so vertical nets
there have M3 over x 38.3 to 95.7 um (about 1,590 tracks) and M5 (about
1,920), where revision A has about 5,250 at that height. About 2,400 to 2,700
nets cross that band (2,459 at y = 100 um), 92% of them between standard
cells rather than to pins.

.. list-table:: Usage in the band y 85 to 115 um, flow's global route (adjustment 0.05)
   :header-rows: 1

   * - layer
     - revision B (P40)
     - revision A
   * - M3
     - 86.8%
     - 71.5%
   * - M5
     - 82.2%
     - 61.0%
   * - M4
     - 54.4%
     - 36.7%
   * - M6
     - 40.6%
     - 23.5%

With an adjustment of 0.30 on every layer, closer to what the detailed
router can use, all overflow is vertical and lies at y 85 to 110 um across
the whole width: 22,668 after the routing stage's repair (M3 12,187, M5
10,322) against 1,640 in revision A, and 4,991 against 49 at placement. With
M2 and M3 at 0.30 and M4 to M6 at 0.05 the global route of P40 still
overflowed after 31 extra iterations, so no setting of the global router
moves the demand elsewhere.

Run P43 spread the cells (placement density 0.55 for revision B, 0.62
before). At placement the overflow at 0.30 fell from 4,991 to 4,337 and the
cells in the band from 55 to 85% to 40 to 60%, but the tree and the repair
took it back: setup -21.9 ps after the tree, -35.8 ps after the routing
stage's repair with 760 hold buffers (386 in P40), M3 at 88.2% in the band,
and detailed routing at 42,135 and 21,281 violations in its first two
iterations (about 31 minutes each). It was stopped in its third, and the
setting was not kept. A stack 2 um further from the west edge gave more
overflow at placement (5,429), and would break the floorplan check's
2 um keep-out.

The band needs roughly a fifth less vertical demand: a floorplan or
placement that sends fewer nets between the south and north halves past
the castout RAM, or a detailed route left to run for most of a day.

Staggered SRAMs (placement study)
---------------------------------

Most of the nets that cross the band are the two RAMs' 256-bit write paths
(fabric data to the fill RAM, 245 nets, and ``dr_data_q`` to the castout
RAM, 218 nets) and the castout table (about 750 nets). The write pins lie in
the middle of each RAM's pin edge, well above their sources, the east
``dr_*`` pins (y 10 to 71 um) and the south fabric pins. A study at placement
(global-route probe at adjustment 0.30 on M2 to M6, outside the flow) gave:

.. list-table::
   :header-rows: 1

   * - floorplan
     - probe overflow
     - band y 85 to 115, M3 / M5
     - placed setup WNS (ps)
     - utilization
   * - P40, west stack at the north edge
     - 4,991
     - 2,281 / 2,643
     - 15.6
     - 54.6%
   * - fill RAM below in that stack
     - 7,668
     - 3,143 / 3,623
     - 7.1
     - 54.7%
   * - stack at the south edge, 5.4 um up
     - 348
     - 70 / 260
     - 24.2
     - 54.3%
   * - staggered: castout RAM south-west facing east, 5.4 um up; fill RAM
       north-east facing west
     - 50
     - 0 / 0
     - 26.4
     - 54.3%

Revision A reads 49 on the same probe. After a clock tree built by hand on
the staggered floorplan the probe read 500 (P40: 20,355), setup +28.6 ps
and hold +9.8 ps. The staggered floorplan is not in the flow yet: it needs
the floorplan script's macro placement, the floorplan check's macro rules
and the specification's floorplan section changed, and a detailed route.

Staggered SRAMs in the flow (P46)
---------------------------------

The staggered floorplan went into the flow (commit ``407556c``): the
floorplan script places the castout RAM one halo off the west edge and
5.4 um up, mirrored, and the fill RAM in the north-east corner, and the
floorplan check holds each RAM to its corner and orientation (11 of 11 pass
on the placed database; a copy with the castout RAM turned to MX fails
``macros/u_dout.u_castout_ram.u_ram``). Run P46 built revision B from revision
A's netlist with it, four threads:

- placement: setup +26.4 ps, hold -7.4 ps (ideal clocks), 54.3%
  utilization, 12.5% SLVT, the same figures as the study's;
- clock tree: setup +28.6 ps, hold +9.8 ps, 57.7%;
- routing stage: the repair took setup from -36.3 to +40.2 ps with 246
  buffers for slew and 418 for hold; the detailed route then went 28,367,
  9,928, 8,795, 2,360, 1,588, ... 106 (iteration 14), 25 (20), 4 (22),
  1 (33) violations, and stood at 1 through the 45th iteration; the last
  ones took about 20 minutes each. It was stopped in the 46th, two and a half
  hours in, to give its cores to the top. P40 stood at 1,054
  after 14 iterations in five hours. The router writes its report only at the
  end, so the last violation's place and kind were not read.

To read where they lie, P46's detailed route was run again outside the flow
from its ``5_1_grt.odb`` at eight threads with ``-droute_end_iter 30``. It
went through the same counts (28,367, 9,928, ... 4) and ended after 68
minutes with 4 violations, all at the fill RAM's south-west corner, below its
lowest read-data pins (the RAM spans x 62.39 to 95.64 um, y 137.86 to
184.66 um, pins on its west edge):

.. code-block:: text

   Metal Spacing          VDD and u_fill.ram_rdata[231]   M3  (56.21, 136.33)
   Metal Spacing          VDD and u_fill.ram_rdata[10]    M3  (61.61, 135.79)
   Lef58CutSpacingTable   _03913_ and _08129_             V4  (53.64, 137.98)
   Short                  ram_rdata[0] and ram_rdata[30]  M3  (61.78, 137.77)

Three of them are the read-data nets of the pins nearest the RAM's bottom,
on M3 beside VDD's M3 shapes there or each other; their routes were not read. Revision B still has no routed
database, views, GDS or sign-off. A next run would give those pins room, for
example by a wider keep-out or a routing blockage under that corner, and
read the route again.

Via stacks in front of the pin edges (P47)
-----------------------------------------

The rerun's database shows why the corner stuck. The core's M5 strap pairs
lie at 5.4 um pitch, and each drops a via stack (VIA23, VIA34, VIA45, with M3
and M4 landing pads) onto every rail it crosses, one every 0.54 um. The
pair at x 61.42 and 61.61 um runs through the fill RAM's halo, 0.8 to 1 um
west of the pin edge (x 62.39 um), and drops its stacks from the first rail
below the halo (y 135.8 um) down; the next pair, at 56.0 and 56.2 um, drops
them all along the pin edge. The 256 read-data pins sit on consecutive M4
tracks (48 nm pitch) from y 137.9 um up, and their loads lie south of the
RAM, so the nets of the lowest pins leave west on M4 and turn south at once,
through the columns of M3 pads. ``ram_rdata[0]`` and ``ram_rdata[30]`` both
came down the first free M3 track east of the 61.61 um pads (x 61.785 um),
which is the short; ``ram_rdata[10]`` and ``[231]`` touched the pads of
the two pairs.

The flow now takes those stacks out for revision B (``pdn_clear.tcl`` after
the grid, ``PDN_PIN_CLEAR = 7`` um from each pin edge and
``PDN_PIN_CLEAR_END = 10`` um past each end): 1,888 shapes, 241 stacks in
front of the fill RAM and 231 in front of the castout RAM. The M5 straps and
their M6 vias stay, and the rails there take their supply from the next
pair out (5.4 um further). Placement and the tree do not see the change and
came out as P46's (setup +26.4 and +28.6 ps, hold +9.8 ps after the tree).

Run P47 (commit ``90b983c``, routing stage at eight threads):

.. code-block:: text

   routing stage  repair: 257 slew buffers, setup +40.3 ps at global route, 440 hold buffers
   detailed route 28,552  9,246  8,163  2,256  1,683  1,404 ... 994 (9th)  739  513  260  142
                  83  63  17  17  7  6  4  4  0 (22nd iteration), 60 minutes
   clock round    no register clock pin over 55 ps
   ECO            extracted setup -62.0 ps, hold -0.3 ps; after 297 setup, 23 slew and 6 hold
                  threshold swaps setup +10.6 ps (SS), hold +5.1 ps (FF), 15.8% SLVT
   final          58.1% utilization, 46,143 cells

The first pass of the clock round, at the common threshold of 50 ps, found
one leaf whose register clock pins read 50.3 to 50.9 ps at the typical
corner (sign-off's limit is 60 ps). Its buffer and 23 hold buffers went in
at the fill RAM's south-west corner, and the round's incremental detailed
route stopped with ``DRT-1231`` (no access point) on the SE pin of
``read_addr[1033]_reg``, 30 um away, whose cell and nets no change had
touched (its net ``net6191`` kept its wires; why the router took it up was
not read). Revision B's round now starts at 55 ps, and these pins stay
under the sign-off run's slew check.

Sign-off of P47
~~~~~~~~~~~~~~~

``signoff run signoff/hca_bus_if_revb.toml --record`` on P47's final
database: SIGNOFF FAIL, 26 checks passed, one failed (electrical). Setup
+10.6 ps (SS), hold +5.2 ps (FF), power 20.78 mW, IR drop 0.818% on VSS and
0.798% on VDD (revision A: 0.59%; the worst point is the fill RAM's clock
buffer at its north-west corner, 59.9 um, inside the cleared band), LVS, DRC
(38 of 190 windows), equivalence, gate-level runs and mutants pass. The
electrical check fails on two scan inputs at SS, in both modes:

.. code-block:: text

   slew/func/SS   co_link[64]_reg/SI     353.2 ps (at most 320), driven by read_entry[9]_reg/QN, 95 um away
                  read_entry[87]_reg/SI  327.9 ps, driven by dout_data[170]_reg/QN

Both drivers are SLVT flops already, so the ECO stage's threshold swaps
cannot help. A slew step (``eco_slew.tcl`` and ``eco_slew_apply.tcl``: one
buffer halfway between the driver and its far slow pins, legalised, the nets
of new and moved cells routed again) found five nets over 300 ps. It was
tried three times outside the flow on P47's ``5_2_eco.odb``: with all fill
taken out and placed again, with only the fill around each new buffer taken
out, and with ``pin_access`` run before the route. Each time the incremental
detailed route reached 117 to 255 violations at 60% of its first iteration
and stopped with ``DRT-1231`` on ``read_addr[1033]_reg/SE``, the same pin as
in the clock round's first pass; where those violations lie was not read,
since the router writes its report only at the end. The step is in the flow
behind ``ECO_SLEW_BUFFER``, which no level sets.

Slew repair at the routing stage (P48)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On P47's routing-stage database the placement estimate of the two slow
scan inputs read 259.5 ps (``co_link[64]_reg/SI``) and 251.0 ps
(``read_entry[87]_reg/SI``), so extraction read them 31 to 36% above the
estimate, past the routing stage's repair target of 256 ps (20% under the
limit). Revision B now repairs to 30% under it, 224 ps
(``ROUTE_SLEW_MARGIN = 30``, commit ``c0b8add``). Run P48 rebuilt the
routing stage and what follows:

.. code-block:: text

   routing stage  repair: 260 slew violations, 319 buffers in 165 nets, setup +40.2 ps, 435 hold buffers
   detailed route 28,360  9,032  8,051  1,918 ... 823 (9th)  438  332  100  68  68  68  0 (16th iteration)
   clock round    one leaf at 59.1 to 60.2 ps: a buffer and 24 hold buffers; its incremental route
                  ended with 0 violations (no DRT-1231 this time)
   ECO            extracted setup -64.3 ps, hold -3.6 ps; after 290 setup and 7 hold swaps
                  setup +6.7 ps (SS), hold -0.5 ps (FF, flow's estimate), 15.7% SLVT, 58.2%

``signoff run signoff/hca_bus_if_revb.toml`` on P48: SIGNOFF OPEN, 27
checks pass (setup +6.65 ps, hold +3.3 ps, IR 0.819%, power 20.78 mW, DRC,
LVS, record 21 of 21), and electrical stays open on one pin:
``read_entry[87]_reg/SI`` 348.1 ps at SS (P47: 327.9 ps), 315.9 ps at TT.
``co_link[64]_reg/SI`` is no longer over. This is the third attempt at the
slew that missed (swaps, the slew step, the repair margin); the pin stays on
the pending list with its figure. Its hop from ``dout_data[170]_reg`` and
why it read slower in P48 were not read.

Slew step with a retried route (P49)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slew step's trials on P47 stopped at ``DRT-1231``, and so did revision
B's top clock round. A trial on the top's P47 database showed what serves:
routed again in the same session after the error, with the pin's net
(``_02171_`` on ``_40370_/SI``) unrouted, the clock round stood at 98
violations from its 4th iteration to its 44th and ended so; run again in a
new session with that net unrouted from the start, it ended with 0
violations in 5 iterations. The flow now has ``drt_retry.tcl``: after
``DRT-1231`` the step writes the pins the router names to a list and stops,
and the Makefile runs the step again in a new session, at most four times,
with those pins' nets unrouted before the detailed route (commit
``c98db5b``). Revision B's top ECO rounds and revision B's slew step run so;
revision A's levels keep their stamps.

Revision B now sets the slew step (``ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_SL``,
``ECO_SLEW_FILL_WINDOW = 3``, limit 300 ps at SS by the flow's extraction).
Run P49 (flow ``c98db5b``) rebuilt the ECO stage from P48's routing-stage
database; the clock round and the swaps gave P48's figures again, and the
slew step found one input over 300 ps:

.. code-block:: text

   eco_slew       read_entry[87]_reg/SI 348.1 ps, on _07880_ from dout_data[170]_reg/QN
   eco_slew_apply ecoslew_010148 (BUFx4, SLVT) at (46.3, 86.7) um, 74 fill cells out, 3 cells
                  placed or moved, 7 nets routed again
   detailed route 100  26  8  0 (4th iteration, 4.4 minutes at eight threads), no DRT-1231

The same step on a copy of P48's ECO database, before it went into the flow,
gave the same report, and the flow's extraction of that result read the
worst input pin at 299.6 ps (``place5222/A``).

``signoff run signoff/hca_bus_if_revb.toml --record`` on P49, after the
pending row for electrical was removed (a first run said that nothing failed
under it): **SIGNOFF PASS**, 27 checks pass. Setup +6.47 ps (SS), hold
+3.32 ps (FF), worst slew 299.6 ps at SS (``place5222/A``, limit 320),
clock skew 82.6 ps, port skew 55.6 ps, clock-pin slew 39.0 ps, IR drop
0.819%, power 20.78 mW, 46,233 cells, 58.2%, DRC, LVS, equivalence,
gate-level runs, bench, coverage and mutants. The project's scan-shift check
on P49's final database passes all 26 chains. The layout picture
``hca_bus_if_revb_final.png`` is P49's final database.

Revision B of the top on P47's views (P47)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B of the top on P49's views, to sign-off, is in
``top_revb_signoff.rst``.


``make top-revb-final`` with revision B's new views: the tree read clk skew
97.0 ps at SS and 90.5 ps at FF (flat); the global route had no overflow and
after repair setup +3.8 ps (SS) and hold +5.1 ps (FF); the detailed route
ended with 0 violations. The clock round then chose its delay buffers
(predicted skew 91.1 ps) and its incremental detailed route stopped with
``DRT-1231`` on ``_40370_/SI`` at 60% of the first iteration (106 to 208
violations open). Revision A's top passed the same round in P45. Revision B
of the top therefore has no ECO, final database or sign-off run.

Not run
-------

- The retry in the slew step: P49's slew step met no ``DRT-1231``. In
  revision B's top on P49's views it ran once in each hold round
  (``top_revb_signoff.rst``).
- Where the incremental route's open violations lie, and why its pin access
  loses ``read_addr[1033]_reg/SE`` and ``_40370_/SI``.
- ``make checks-fail`` as a whole.
- A design review of the changed floorplan and grid.
- The utilization target of 56% holds at placement (54.3%), where the check
  reads it. After the tree and the repairs revision B stands at 57.7% and
  58.2%.
