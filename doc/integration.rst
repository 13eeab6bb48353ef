Integration notes
=================

Hokkaido-CA is delivered as one hard block in two revisions. Revision A is
440 x 220 um. Revision B is 426.8 x 220 um and leaves the east 13.2 um (3% of
the width) to the data-array neighbor's redundancy columns, which still await
the yield team's approval. The chip uses one of the two. Both have the same
netlist, the same pins on the north, south and west edges, and the same east
pins in the same order at the same heights. The port behaviour and the
registers are in the interface specification, and the design in the
specification.


Outline and pins
----------------

The origin is the block's southwest corner, and units are um.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - place in revision A
     - place in revision B
   * - north
     - ``core0_*`` to ``core3_*``
     - 220
     - M5
     - x 18 to 310
     - same coordinates
   * - south
     - ``fab_snp_*``, ``fab_presp_*``, ``fab_cresp_*``, ``fab_req_*``,
       ``fab_online``
     - 119
     - M5
     - x 20 to 300, under the banks
     - same coordinates
   * - south
     - ``fab_din_*``, ``fab_dout_*``
     - 534
     - M5
     - x 320 to 384.06
     - same coordinates
   * - east
     - ``da_rvalid``, ``da_rbeat``, ``da_rdata``, ``da_wvalid``,
       ``da_wbeat``, ``da_wdata``
     - 516
     - M4
     - x 440, y 26 to 174
     - x 426.8, same order and y
   * - east
     - ``da_b0_*`` to ``da_b3_*``
     - 80
     - M4
     - x 440, y 178 to 198
     - x 426.8, same order and y
   * - west
     - ``axi_*`` (with ``axi_aresetn``), ``rst_n``, ``clk_axi_en``,
       ``scan_en``, ``scan_in[83:0]``, ``scan_out[83:0]``
     - 278
     - M4
     - y 4 to 216
     - same coordinates
   * - south, at the southwest corner
     - ``clk``
     - 1
     - M5
     - x 8
     - same coordinates

North and south pins stay west of 384.12 um, revision B's 90% mark, in both
revisions, so the eastmost tenth of those edges is free for the east
neighbor's final size. The core pins end at 310 um in both revisions. The LEF
of each revision gives the exact shapes.

The block uses every layer up to M7, so chip-level wiring crosses it on M8 and
above only.


Scan
----

The block has 84 scan chains, each within one partition or the block's own
logic, and ``scan_en`` shifts all of them. The chains are built from SDFH
flops, which have only an inverted output, so the data inverts at every flop
of a chain. A chain
holds at most 400 flops, and the shift mode runs ``clk`` at 10 ns.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
   * - tag bank i (0 to 3), 11 each
     - 11 i + 10 to 11 i
   * - bus interface, 26
     - 69 to 44
   * - block's own logic, 14
     - 83 to 70


Clock
-----

``clk`` enters at the southwest corner from the cluster spine. Inside, a trunk
in the south band feeds the partitions, and the delays are measured flat from
the ``clk`` pin to every register:

- insertion delay at most 595 ps for ``clk`` and 714 ps for ``clk_axi``, the
  same as the cores and the data arrays,
- skew at most 100 ps.

The chip should therefore treat the block's ``clk`` pin like the clock pins of
the cores and the data arrays, and balance the spine to it in the same way.
``clk_axi`` is made inside the block and is not a pin. The functional mode runs
``clk`` at 1.25 ns and ``clk_axi`` at 2.5 ns, and the shift mode runs ``clk``
at 10 ns.


Divided-clock strobe
--------------------

``clk_axi`` is ``clk`` gated by the registered ``clk_axi_en``. The spine's
divider drives ``clk_axi_en`` and also clocks the AXI master, so both must keep
one phase. The spine launches the strobe high at ``clk`` edge n-2, the block
samples it high at edge n-1, and both the block's ``clk_axi`` and the master's
clock rise at edge n. In normal use the strobe is high every other cycle. The
specification, section Clocking, shows the waveform.

One cycle of error leaves the two copies in antiphase, and every AXI input
then fails. We ask the chip team to place this assertion in the chip-level
testbench, next to the block instance. ``axi_master_clk`` stands for the clock
that the spine gives the AXI master.

.. code-block:: systemverilog

   // Strobe as the block samples it
   logic clk_axi_en_q;
   always_ff @(posedge clk)
     clk_axi_en_q <= clk_axi_en;

   // Toggles at every rising edge of the master's clock
   logic master_phase = 1'b0;
   always_ff @(posedge axi_master_clk)
     master_phase <= !master_phase;

   // The master's clock rises at edge n exactly when the strobe was high at n-1
   clk_axi_phase: assert property (
     @(posedge clk) disable iff (scan_en)
       (master_phase != $past(master_phase)) == $past(clk_axi_en_q)
   );

The check is meaningful from the third ``clk`` edge after the clock starts.
Our own testbench derives its AXI master's clock by the same rule.


Resets
------

Both resets are active low and synchronous.

- ``rst_n`` is timed against ``clk``. The block registers it twice and each
  partition once more. While it is low, and while the tags are cleared after
  it, no core request is accepted and ``fab_online`` is low. The clear takes
  256 cycles plus the reset pipeline after ``rst_n`` rises, and the interface
  specification bounds the whole interval at 320 cycles.
- ``axi_aresetn`` is timed against ``clk_axi`` as an AXI port. It ends the AXI
  handshakes in progress and touches nothing else.
- The configuration registers take their reset values only when both resets
  are low together, so a power-on reset must assert both, with the strobe
  running. The interface specification, section Resets, gives the least
  lengths.

While ``fab_online`` is low the fabric must send the block no snoops, take its
partial responses as null, expect no data from it and drop its outstanding
requests.

A core reset loses every modified line the agent holds. In normal use the
cluster must flush the agent before it asserts ``rst_n``. The block has no
flush command of its own, so the flush procedure is the cluster's to define.


Port budgets
------------

The input and output delays below are the part of the cycle used outside the
block. They are the specification's limits, and the delivered SDC sets them.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input and output delay
   * - ``core0_*`` to ``core3_*``
     - north
     - ``clk``
     - 500 ps
   * - ``fab_snp_*``, ``fab_presp_*``, ``fab_cresp_*``, ``fab_req_*``,
       ``fab_online``
     - south
     - ``clk``
     - 625 ps
   * - ``fab_din_*``, ``fab_dout_*``
     - south
     - ``clk``
     - 560 ps
   * - ``da_*``
     - east
     - ``clk``
     - 440 ps
   * - ``axi_*``, ``axi_aresetn``
     - west
     - ``clk_axi``
     - 1.25 ns
   * - ``rst_n``, ``clk_axi_en``, ``scan_*``
     - west
     - ``clk``
     - set in the delivered SDC, each with its reason

Every port has a register or buffer of the block next to its pin. Setup
uncertainty is 40 ps and hold uncertainty 8 ps, and hold is met at FF as well
as SS.


Power
-----

The supply pins (``VDD``, ``VSS``) are M7 straps over the whole block. The
partitions inside route to M6 and the block's top level to M7. The block takes
up to 3% static IR drop on each rail from its M7 pins, 1.5% inside the
partitions and 1.5% in its own grid. The chip grid's drop to those pins adds
to that and must be budgeted at chip level. The block's analysis assumes
4 mW for each of its eight tag SRAMs and 3 mW for each of its two buffer SRAMs.


Delivered views
---------------

For each revision the block's Makefile builds, from a clean checkout:

- GDS,
- LEF abstract,
- Liberty timing views for the slow and fast corners,
- the gate-level netlist,
- SPEF,
- SDC for the functional and the shift mode.

Timing that passes through the SRAMs rests on their typical-only model,
derated by 10%, and is an estimate.


Not delivered yet
-----------------

Both partitions are signed off, and revision A of the block is built to GDS,
netlist and SPEF, but the block itself is not signed off and its LEF abstract
and Liberty views are not written yet. In particular:

- revision A misses hold by 7.8 ps at the fast corner on one input port path
  and has 21 nets over the 320 ps slew limit, and its flat clock skew is
  134 ps against 100 ps,
- revision B's bus interface is not routed, so revision B of the block has
  no views,
- revision B waits for the approval of the east neighbor's redundancy columns,
  and both revisions are carried until then.
