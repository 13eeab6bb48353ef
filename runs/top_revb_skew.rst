Revision B's flat clock skew (P50, P51)
=======================================

Run P49 signed revision B off at every level, but the project's flat timing
check read 127.3 ps of clk skew at SS across the die (limit 100 ps). These
runs rebuilt revision B's bus interface from its ECO stage and revision B's
top from its floorplan, with the fixes below, in a copy of the build
(revision A's partitions from P45 as before).

Where P49's skew came from
--------------------------

Every register's early and late clock arrival was dumped from the flat check's
own session (func, SS, derates removed) and grouped by level:

.. code-block:: text

   P49, SS     earliest early   latest late    span
   top              430.4          517.4       87.0
   u_bank0..3   481.4..495.2   542.9..557.1    ~62 each
   u_bus_if         453.4          557.7      104.3

- The bus interface alone spread over 104.3 ps. Its four latest registers
  (``read_addr[507]``, ``[515]``, ``[524]``, ``[528]``, 557.1 to 557.7 ps)
  sit behind the buffer that its clock round put in series for their
  clock-pin slew; the next latest read 536.9 ps.
- The banks came 36 ps later than in revision A because the top's balancing
  gives every side a probe buffer in its first round. The banks were only
  14.7 ps short of the window, under half of a partition's 40 ps step, which
  the rule otherwise leaves alone. The window itself came from the bus
  interface's view, whose fall-edge table reads 15.5 ps later than its rise
  table, though every register takes the rising edge.
- ``clock_tap_north_07`` came out 25 ps earlier with its delay buffer than
  without it. Its clock path read on ``5_route`` and on ``5_2_eco`` shows
  why: the 196 um feed from ``clock_feed_north_07`` was first routed on M7
  at x = 311.2 um with 38.8 fF (slew 227.9 ps at the tap, wire 67.6 ps).
  The clock round destroyed and routed that net again, now at x = 300.4 um
  with 20.3 fF (slew 75.2 ps, wire 21.5 ps). The same length on the same
  layer with half the capacitance means the first route ran beside another
  wire. The round's estimate of one buffer was lost in the change of route.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - level
     - change
     - commit
   * - bus interface B
     - a slow leaf gets a copy of its driver beside the slow registers, fed
       from the driver's input (``ECO_CLOCK_CLONE``), instead of a buffer in
       series
     - ``d182cab``
   * - top B
     - partitions' views read for the rising clock only; no probe buffer on a
       partition in the first balancing round; trunk, feed and branch nets
       at twice the layer spacing on M4 to M7 (39 nets); the clock round's
       window 75 ps
     - ``ef1e09a``
   * - top B
     - a partition's delay cell in the balancing is a BUFx12f of about 25 ps
       instead of a BUFx4 of about 40 ps
     - ``cf840b7``

Revision A keeps its signed-off tree: each change sits behind a setting of
revision B (``ECO_CLOCK_CLONE`` in the bus interface's revision B block,
``TOP_CTS_*_B`` and ``TOP_ECO_CLOCK_SKEW_B`` in ``flow/top.mk``).

P50: the first two commits
--------------------------

Bus interface B, ECO stage to sign-off:

.. code-block:: text

   clock round   clkeco_0 at (70.1, 133.2), a copy of clkbuf_2_3__f_u_table.g_read[13].entry_clk,
                 drives read_addr[507], [515], [524], [528]; route 54 54 48 28 ... 8 4 1 0 (19 iterations)
   ECO           extracted setup -64.5 ps, hold -3.6 ps; after 290 setup and 8 hold swaps
                 setup +6.5 ps (SS), hold -0.5 ps (FF, flow's estimate), 15.7% SLVT
   slew step     one repeater in front of read_entry[87]_reg/SI (348.1 ps), as in P49
   views         max clock tree path 291.9 ps rise at SS (P49: 312.7 ps)
   sign-off      SIGNOFF PASS, 28 checks (frozen now runs and passes), setup +6.32 ps SS,
                 hold +3.01 ps FF, IR 0.819%, 20.78 mW, clock-pin slew 38.9 ps

Top B, floorplan to sign-off:

.. code-block:: text

   tree          39 trunk nets at twice the spacing; banks 14.5 ps short of the window, left;
                 60 delay buffers; view-based flat skew 89.9 ps SS, 76.3 ps FF
   global route  no overflow; setup +1.0 ps, hold +5.2 ps after repair
   detail route  11,034  904  498  61  45  38  38  1  1  0 violations
   clock round   window from 439.0 ps, 34 delay buffers, predicted 92.5 ps;
                 route 2,923  164  85  1  1  0
   hold rounds   334 hold buffers and 6 repeaters (first session stopped at DRT-1231,
                 the second ended 0); then 7 hold buffers (the same, then 0)
   final         setup +21.5 ps, 30,022 top cells, 8.1% SLVT; view-based flat skew 93.1 ps SS
   sign-off      SIGNOFF PASS, 29 checks (frozen passes), setup +21.40 ps SS, hold +9.89 ps FF,
                 IR 0.336%, 99.51 mW, clock skew 61.0 ps, port skew 40.4 ps

Flat check (``check_flat_timing.sh hca_top_revb hca_tag_bank hca_bus_if_revb``):

.. code-block:: text

   func SS   setup +6.3 ps, hold +2.5 ps; clk insertion 516.7 ps at most
             (u_bus_if/read_way[8]_reg), 416.0 ps at least; FAIL clk skew 100.6 ps
   func FF   setup +278.9 ps, hold +1.7 ps; insertion 346.0 ps, skew 82.7 ps
   shift     hold +2.5 ps SS, +1.7 ps FF

.. code-block:: text

   P50, SS     earliest early   latest late    span
   top              427.3          507.0       79.7
   u_bank0..3   416.0..418.6   477.4..479.5    ~61 each
   u_bus_if         432.7          516.7       84.0

The bus interface's own spread fell from 104.3 to 84.0 ps, and the tap of
P49's case no longer moved. The banks, left 14.5 ps short of the window,
now came 16 ps before the bus interface's earliest register, which set the
skew at 100.6 ps, 0.6 ps over. A partition is delayed in steps of a BUFx4
in front of its clock pin (about 40 ps), too coarse for that gap, hence the
third commit.

P51: all three commits
----------------------

Top B rebuilt from its tree on P50's views.

.. code-block:: text

   tree          banks delayed by one BUFx12f each (u_bank0 464.6 to 477.0 ps in the
                 balancing), 64 delay buffers; view-based flat skew 82.3 ps SS, 76.0 ps FF
   detail route  10,725  972  466  61  42  40  39  39  2  2  2  2  2  0 violations
   clock round   window from 440.3 ps, 32 delay buffers, predicted 79.0 ps; the first
                 session stopped at DRT-1231 and the second routed 3,195  162  72  4  4  0
   hold rounds   361 hold buffers and 4 repeaters, route 6,549 ... 4  0; then 12 hold
                 buffers (first session stopped at DRT-1231, the second ended 0)
   final         setup +15.0 ps (SS), 30,050 top cells, 8.1% SLVT; view-based flat skew
                 79.1 ps SS, 75.8 ps FF

P51 reached its GDS (flow of commit ``cf840b7``) and was then run through
the sign-off command and the project's checks:

.. code-block:: text

   sign-off      SIGNOFF PASS, 29 checks (frozen included), setup +14.98 ps SS, hold +9.50 ps FF,
                 IR 0.356%, 99.53 mW, clock skew 58.3 ps, port skew 31.9 ps, clock-pin slew 31.7 ps
   flat, func SS setup +6.3 ps, hold +17.3 ps; clk insertion 516.9 ps at most
                 (u_bus_if/read_way[8]_reg), 428.3 ps at least; clk skew 88.6 ps (PASS);
                 clk_axi 464.1 ps, skew 23.5 ps
   flat, func FF setup +272.0 ps, hold +3.6 ps; insertion 346.3 ps, clk skew 81.2 ps (PASS);
                 clk_axi 289.2 ps, skew 13.3 ps
   flat, shift   hold +17.3 ps SS, +3.6 ps FF
   IR split      tag bank 0.270% + top 0.356% = 0.626%; bus interface 0.819% + 0.356% = 1.175%  PASS
   SLVT          top 8.0%, bus interface 15.7% (check_slvt.tcl's counts)                         PASS
   scan shift    84 chains of the top with its partitions flat, scan protocol held         PASS

The banks' delay cell closed the 16 ps gap: the die's earliest register is
now at 428.3 ps against 416.0 ps in P50, and the latest stays the bus
interface's ``read_way[8]`` (516.9 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - bus interface's own span, SS
     - flat clk skew, SS
     - flat clk skew, FF
     - top sign-off
   * - P49
     - 104.3 ps
     - 127.3 ps (fail)
     - 94.9 ps
     - PASS, setup +30.86 ps, hold +9.70 ps
   * - P50
     - 84.0 ps
     - 100.6 ps (fail)
     - 82.7 ps
     - PASS, setup +21.40 ps, hold +9.89 ps
   * - P51
     - 84.0 ps (P50's views)
     - 88.6 ps (pass)
     - 81.2 ps
     - PASS, setup +14.98 ps, hold +9.50 ps

Not run
-------

- On P50: the top's scan shift, SLVT and IR split checks (the bus
  interface's scan shift passed on P50, 26 chains with the scan protocol
  held). The IR split from the sign-off figures is 0.819% + 0.336% = 1.155%.
- Revision A with these settings; it keeps P45's tree.
