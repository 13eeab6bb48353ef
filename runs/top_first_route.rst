First detailed route of the top
===============================

Run P26 took revision A of the top from synthesis to a detailed route, the
final stage and a GDS, on the tag bank's views of run P25 and a placeholder
bus interface. The placeholder has the pins of the rebuilt bus interface's
floorplan (east pins in bit order, clock pin inside the outline) and a stated
own tree of 280 ps (slow) and 170 ps (fast). Each corner was measured in a
session of its own (``clock_report_top.tcl``).

.. code-block:: text

   global route     overflow 0 after the first route and after repair, 440,966 um of wire
   pin access       #macroNoAp = 0, no DRT-0073 or DRT-0418
   detailed route   8,906 violations after iteration 0, 0 at iteration 16 (31 min, 4 threads)
   final            28,695 top cells, SLVT 13.0%

.. list-table::
   :header-rows: 1

   * - figure
     - global route, SS
     - global route, FF
     - final, SS
     - final, FF
   * - latest register (ps)
     - 529.0
     - 340.3
     - 564.5
     - 405.0
   * - earliest register (ps)
     - 446.2
     - 283.1
     - 445.9
     - 302.6
   * - flat skew (ps)
     - 82.7
     - 57.2
     - 118.5
     - 102.4
   * - setup WNS (ps)
     - +15.4
     -
     - -58.2
     - +97.1
   * - hold WNS (ps)
     - +16.3
     - +0.7
     - -29.9
     - -31.1

The first final run read 1,000+ STA-1652 warnings ("pin clock_trunk_0_1:140
not found") and left the clock trunk without parasitics, which read falsely
low (402.9 ps). ``add_buffer`` in the tree stage names each trunk net after
its buffer, so a SPEF node of that net was read as a pin of the instance. The
final stage now renames every net whose name equals an instance's before it
writes anything (63 nets); the clean fix belongs in the tree stage's net
names.

What the run shows:

- The east band routes once the bus interface's pins are in bit order
  (overflow 319 before, 0 now), and pin access works with the partitions'
  clock pins inside their outlines.
- Extraction moves the bank clock pins about 27 ps later and the latest top
  register 35 ps later than the estimates on which the tree was balanced, so
  flat skew rises from 83 to 119 ps. The balancing has to use extracted or
  global-route parasitics, or a narrower window.
- Hold misses on ``scan_in`` to the banks' ``scan_in`` pins (one BUFx2), whose
  clock pins moved with extraction; the routing stage's hold margin of 5 ps
  was too small.
- Setup misses on the bus interface's ``scan_out`` to the top's ``scan_out``
  pins, from the placeholder's 440 ps clock-to-output and 330 um to the west
  edge.

The GDS holds the bank's own GDS and leaves the bus interface an empty cell.
A ``signoff run signoff/hca_top.toml --only timing`` on this database read
the older bus-interface views of run P22 through the configuration, not the
placeholder, so its paths at the bus interface mean nothing; it also showed
151 slew and 7 capacitance misses. Nothing here is signed off, and revision B
was not run. The picture ``hca_top_final.png`` is written by
``flow/scripts/image_top.tcl`` with ``TOP_IMAGE_STAGE=6_final``.
