First synthesis against the first-cut floorplan
===============================================

Runs P1, P2, P3 and P8 of the run table.

The first RTL of both partitions came out far above the plan's sizes:

.. code-block:: text

   hca_tag_bank placed, mode func
   cells 38584, cell area 5201.9 um2, taps 47.0 um2, macros 2809.0 um2, core 10734.3 um2
   utilization 75.1% (target 54%)

   hca_bus_if placed, mode func
   cells 60504, cell area 8186.2 um2, taps 45.6 um2, macros 3112.2 um2, core 14323.5 um2
   utilization 79.2% (target 50%)

Most of the excess was enable multiplexers in front of payload registers that
are written once at allocation, because the ASAP7 library has no flop with an
enable. Clock gates (``hca_clock_gate``) went on those registers, 57 in the
bank and 237 in the bus interface, and MISS_DEPTH went to 16, the smallest
value that the specification accepts, since the total stayed above the planned
114,000 cells even there.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - hca_tag_bank (synthesis)
     - 28,518 cells at depth 24
     - 22,295 cells, 2,832 um2 at depth 16
   * - hca_bus_if (synthesis)
     - 59,135 cells, 7,314 um2
     - 38,204 cells, 5,345 um2

Even then the first-cut outlines were too small (P3: 56.7% in a 64 um bank),
so the floorplan was changed and reviewed (design review rows R3-1 to R3-5):
72 um banks on a 76 um pitch with 4 um channels, and a bus interface of
110 x 186 um (96.8 x 186 um in revision B). P8 then showed the priority hold's
match table pushing the bus interface to 51.7%; the hold moved to an issue
stage and the area fell back to 5,345 um2 in synthesis. The bus interface
has not been placed again since that change.
