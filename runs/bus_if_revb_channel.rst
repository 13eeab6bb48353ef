Revision B of the bus interface: the channel between its SRAMs
==============================================================

Runs P28 and P29 took revision B of the bus interface (96.8 x 186 um) from
its tree to global routing. Both stopped in the routing stage's detailed
placement after the global-route repair:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire11269
   [ERROR DPL-0036] Detailed placement failed.

The stage took three hours before it failed (4 threads), most of it in the
slew repair on a congested global route (``GRT-0115``).

The congestion report of P28 and the macro placement of both revisions
were read. Every one of the 74 overflowing global-route cells (111 tracks
over) lies between y 130 and 140 um and x 30 and 69 um, which is the mouth
of the channel between the two SRAMs, just below their south edges at
137.9 um. Both SRAMs sit on the north edge with their pins facing that
channel (the fill buffer's RAM mirrored on the west, the castout buffer's
RAM on the east), so about 1,000 SRAM nets leave through it.

.. list-table::
   :header-rows: 1

   * - revision
     - fill RAM (x, um)
     - castout RAM (x, um)
     - channel between them
     - channel less the 2 um halos
   * - A (110 um wide)
     - 1.08 to 34.33
     - 75.62 to 108.87
     - 41.3 um
     - 37.3 um
   * - B (96.8 um wide)
     - 1.08 to 34.33
     - 62.39 to 95.64
     - 28.1 um
     - 24.1 um

Revision B loses the whole 13.2 um of width from that channel, which leaves
about 1,160 vertical tracks on M3 and M5 for the SRAM nets and the logic
between the RAMs. The failing buffer is one of the slew repair's wire
buffers, which are placed along such nets. The diagnosis run that was to
print its location was stopped after two hours in the same repair, so its
location was not read.

The architecture foresees revision B as 104.8 um wide and taller, which the
top's floorplan does not leave room for. A fix has to give the SRAM pins
their width back, for example by stacking the two RAMs on the west side
with their pins facing east, so that each RAM has its own escape. That is a
new floorplan of revision B and a new placement, which was not run. Revision
B of the bus interface therefore has no routed database, views or GDS, and
revision B of the top is routed on a placeholder with revision B's real pins
(run P33).
