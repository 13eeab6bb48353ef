Integration notes
=================

Hokkaido-CA is delivered as one hard block, ``hca_top``, in two revisions.
Revision A is 416 x 220 um. Revision B is 402.8 x 220 um and leaves the east
13.2 um (3.2% of revision A's width) to the data-array neighbor's redundancy
columns, which still await the yield team's approval. The chip uses one of the
two. Both have the same logic, the same pins on the north, south and west
edges, and the same east pins in the same order at the same heights. The tag
banks are the same databases in both. The bus interface and the block's own
logic of revision B were placed and routed again, and their scan chains were
stitched again by location. The port behaviour and the registers are in the
interface specification, and the design in the specification.

The delivered figures are release 1.1's, from run P55: one ``make signoff``
from a clean checkout of commit ``c7a0d15``, which built every level, signed
each off with the sign-off command, and wrote the views below from its final
databases and read them back. Those databases are byte-identical to the
ones of runs P53 (tag banks, bus interfaces, revision A's top) and P54
(revision B's top, with its second clock round), which the tables below
name; P55's checks gave the same figures (the project's run records give
all three runs).


Delivered views
---------------

``make handoff`` writes each revision from its final databases into a folder
of its own, ``build/handoff/hca_top`` for revision A and
``build/handoff/hca_top_revb`` for revision B. Each folder holds the same
files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``hca_top.gds``
     - final layout with the partitions' layouts merged in. The kit's SRAMs
       are empty cells named ``fakeram_256x128`` and ``fakeram7_64x256``,
       because the kit ships no layout for them.
   * - ``hca_top.lef``
     - abstract with signal pins on M4 (west and east) and M5 (north and
       south), ``VDD`` and ``VSS`` on M7, obstructions on M1 to M7
   * - ``hca_top_slow.lib``, ``hca_top_typical.lib``, ``hca_top_fast.lib``
     - functional-mode timing models with the clock insertion, ``VDD`` and
       ``VSS`` as pg_pins, 320 ps max_transition on every input and 92.16 fF
       max_capacitance on every output
   * - ``hca_top.v``, ``hca_tag_bank.v``, ``hca_bus_if.v``
     - gate-level netlist of each level, with filler, decap and tap cells,
       which have no Liberty
   * - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - parasitics of each level. ASAP7 has one set of extraction rules, so
       the three corners hold the same extraction.
   * - ``hca_top_func.sdc``, ``hca_top_shift.sdc``
     - constraints of the functional and the shift mode, with numeric
       periods and port budgets

The models carry no OCV derate and no driving cell on any input, so the
chip's timing adds its own. Each output has one clock-to-output table, the
late delay, which the chip's timer also uses for hold.

``make check-handoff`` reads both folders back at slow, typical and fast. It
compares the LEF, Liberty and RTL pins, checks the arcs from ``clk``, the
limits and the port budgets, and holds revision B's pins to revision A's. On
the views of P55 (the same as P53's for revision A and P54's for revision B)
it passed at all six revision and corner pairs.


Outline and pins
----------------

The origin is the block's southwest corner, and units are um. The table
agrees with both revisions' abstracts.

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
     - x 18 to 286
     - same coordinates
   * - south
     - ``fab_snp_*``, ``fab_presp_*``, ``fab_cresp_*``, ``fab_req_*``,
       ``fab_online``
     - 119
     - M5
     - x 20 to 276, under the banks
     - same coordinates
   * - south
     - ``fab_din_*``, ``fab_dout_*``
     - 534
     - M5
     - x 296 to 362.46, under the bus interface
     - same coordinates
   * - east
     - ``da_rvalid``, ``da_rbeat``, ``da_rdata``, ``da_wvalid``,
       ``da_wbeat``, ``da_wdata``
     - 516
     - M4
     - x 416, y 26 to 174
     - x 402.8, same order and y
   * - east
     - ``da_b0_*`` to ``da_b3_*``
     - 80
     - M4
     - x 416, y 178 to 198
     - x 402.8, same order and y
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

North and south pins stay west of 362.52 um, revision B's 90% mark, in both
revisions, so the eastmost tenth of those edges is free for the east
neighbor's final size. The LEF of each revision gives the exact shapes.

The block uses every layer up to M7, so chip-level wiring crosses it on M8 and
above only.


Clock
-----

``clk`` enters at the southwest corner from the cluster spine. Inside, a trunk
in the south band feeds the partitions. The specification's targets are
measured flat from the ``clk`` pin to every register: insertion delay at most
595 ps for ``clk`` and 714 ps for ``clk_axi``, the same as the cores and the
data arrays, and skew at most 100 ps. The functional mode runs ``clk`` at
1.25 ns and ``clk_axi`` at 2.5 ns, and the shift mode runs ``clk`` at 10 ns.
``clk_axi`` is made inside the block and is not a pin.

The chip's tree should treat the block's ``clk`` pin like the clock pins of
the cores and the data arrays and balance the spine to it. The delivered
Liberty gives the insertion delay at the pin, for a rising clock from the pin
to the registers, with the partitions' trees included.

.. list-table::
   :header-rows: 1

   * - revision
     - run
     - ``clk`` insertion at SS
     - ``clk`` insertion at FF
     - flat ``clk`` skew, SS and FF
   * - A
     - P53
     - 435.6 to 528.7 ps
     - 280.0 to 347.4 ps
     - 94.4 and 64.5 ps
   * - B
     - P54
     - 407.9 to 498.1 ps
     - 253.5 to 334.1 ps
     - 90.1 and 79.8 ps

The insertion columns are the delivered Liberty's, as ``make check-handoff``
reads them (typical: 337.5 to 411.8 ps in revision A, 311.5 to 391.4 ps in
revision B). The skew column is the project's flat timing check. That check
reads about 10 ps more insertion (445.2 to 539.7 ps for revision A at SS,
417.0 to 507.1 ps for revision B), because its constraints put a BUFx4
driver on ``clk``. It gives ``clk_axi`` at most 484.2 ps at SS in revision A
and 466.2 ps in revision B.


Divided-clock strobe
--------------------

``clk_axi`` is ``clk`` gated by the registered ``clk_axi_en``. The spine's
divider drives ``clk_axi_en`` and also clocks the AXI master, so both must keep
one phase. The spine launches the strobe high at ``clk`` edge n-2, the block
samples it high at edge n-1, and both the block's ``clk_axi`` and the master's
clock rise at edge n. In normal use the strobe is high every other cycle. The
specification, section Clocking, shows the waveform.

One cycle of error leaves the two copies in antiphase, and every AXI input
then fails. The chip-level testbench should hold this assertion, next to the
block instance. ``axi_master_clk`` stands for the clock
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
The project's testbench derives its AXI master's clock by the same rule.

The timing models have no ``clk_axi``, because the model writer makes arcs
only for clocks on ports. The AXI ports' arcs are therefore on ``clk``, and
the chip must time them as two ``clk`` cycles, launched and captured on the
edges at which ``clk_axi`` rises in ``clk_axi_en``'s phase, with hold at the
launching edge. The delivered SDC keeps ``clk_axi`` as a generated clock of
the gate's output.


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
- The configuration registers take their reset values only at a ``clk_axi``
  edge at which both resets are sampled low, so a power-on reset must assert
  both over at least one such edge, with the strobe running. ``rst_n`` must
  stay low for at least 2 ``clk`` cycles. The interface specification,
  section Resets, gives the least lengths.

While ``fab_online`` is low the fabric must send the block no snoops, take its
partial responses as null, expect no data from it and drop its outstanding
requests.

A core reset loses every modified line the agent holds. In normal use the
cluster must flush the agent before it asserts ``rst_n``. The block has no
flush command of its own, so the flush procedure is the cluster's to define.


Scan
----

The block has 84 scan chains, each within one partition or the block's own
logic, and ``scan_en`` shifts all of them. The chains are built from SDFH
flops, which have only an inverted output, so the data inverts at every flop
of a chain. The longest chain holds 374 flops (the limit is 400).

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

The chains keep these bits in both revisions, but revision B's bus interface
and own logic were stitched again by location, so the order of flops inside
those chains differs. Scan patterns are therefore made for each revision from
its own netlist.

The scan protocol is a requirement on the tester and on the chip:

- The tester runs ``clk`` at the 10 ns shift period in both shift and
  capture.
- It changes ``scan_en`` and ``scan_in[83:0]`` only after a rising ``clk``
  edge, never on one, and the next rising edge comes no sooner than 10 ns
  after the edge before the change (eight ``clk`` or four ``clk_axi``
  functional periods). ``scan_en`` thus switches only between shift and
  capture, and at-speed capture, with pulses 1.25 ns apart, is not
  supported.
- The chip delivers ``scan_en`` and ``scan_in`` to the block's pins within
  their shift budget of 625 ps (see Port budgets).
- The chip keeps ``clk_axi_en`` alternating every ``clk`` cycle through shift
  and capture, as in functional mode, so that a capture pulse reaches
  ``clk_axi`` only in the AXI master's phase.

On its side, the block settles every scan-enable and first scan-input pin
within 10 ns of the launching edge and meets hold at that edge. These paths
are timed only in the flow, as multicycles of 8 ``clk`` and 4 ``clk_axi``
periods, because sign-off holds ``scan_en`` constant in each mode and so does
the delivered SDC. In the timing models ``scan_en`` is left free, and its
setup arc lies 1.07 ns (rising) after the ``clk`` edge at SS in revision A
and 1.17 ns in revision B (the slow models of P53 and P54). The chip takes that arc over
the 10 ns shift period.

``make check-scan-shift`` simulates this protocol on both revisions, asserts
it, and compares every chain before and after the capture. On P53 (revision
A) and P54 (revision B) it passed on both revisions: 84 chains through the block, 438 shift cycles on each side
of a capture, the protocol held at 10 ns.


Port budgets
------------

The input and output delays below are the part of the cycle used outside the
block. They are the specification's limits and the values in the delivered
SDC. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - functional mode
     - shift mode
   * - ``core0_*`` to ``core3_*``
     - north
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``fab_snp_*``, ``fab_presp_*``, ``fab_cresp_*``, ``fab_req_*``,
       ``fab_online``
     - south
     - ``clk``
     - 625 ps
     - 625 ps
   * - ``fab_din_*``, ``fab_dout_*``
     - south
     - ``clk``
     - 560 ps
     - 560 ps
   * - ``da_*``
     - east
     - ``clk``
     - 440 ps
     - 440 ps
   * - ``axi_*``, ``axi_aresetn``
     - west
     - ``clk_axi``
     - 1.25 ns
     - 1.25 ns
   * - ``rst_n``, ``clk_axi_en``, ``scan_en`` (inputs)
     - west
     - ``clk``
     - 625 ps
     - 625 ps
   * - ``scan_in[83:0]``, ``scan_out[83:0]``
     - west
     - ``clk``
     - 125 ps
     - 625 ps

``rst_n`` and ``clk_axi_en`` come from registers at the cluster's clock root,
so they get half the functional cycle and the block's first register stands
at the pin. In functional mode no register takes ``scan_in`` and nothing
outside samples ``scan_out``, so both leave the outside a tenth of the cycle
and stay timed.

Each budget counts from the clock pin of one named register of the block, the
one nearest the mean clock arrival at SS. In the timing models at SS the
``clk`` budgets then start 482.1 ps after the ``clk`` edge at the pin in
revision A (P53) and 453.0 ps in revision B (P54; 374.6 and 351.4 ps at
typical, 313.7 and 293.8 ps at fast).

.. list-table::
   :header-rows: 1

   * - revision
     - ``clk`` budgets from
     - ``clk_axi`` budgets from
   * - A (P53)
     - ``da_wdata[138]_reg/CLK``
     - ``axi_rdata[17]_reg/CLK``
   * - B (P54)
     - ``bus_din_data[148]_reg/CLK``
     - ``axi_arready_reg/CLK``

The SDC drives every input from a BUFx4_ASAP7_75t_R and loads every output
with 4 fF. Every port has a register or buffer of the block next to its pin.
Setup uncertainty is 40 ps and hold uncertainty 8 ps, and hold is met at FF
as well as SS.


Power
-----

The supply pins (``VDD``, ``VSS``) are M7 straps over the whole block. The
partitions inside route to M6 and the block's top level to M7. The block takes
up to 3% static IR drop on each rail from its M7 pins, 1.5% inside the
partitions and 1.5% in its own grid. The chip grid's drop to those pins adds
to that and must be budgeted at chip level.

The figures below are sign-off's, from the whole runs named in each row.
Power is that of the final netlist with its parasitics at the typical corner,
on the testbench's workload at 1.25 ns, with 4 mW for each tag SRAM and 3 mW
for each buffer SRAM. The block's figure includes its partitions at their own
runs' power. The IR drop is the worst rail of each level alone.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - power
     - static IR drop
   * - tag bank (each of four)
     - P53
     - 16.9 mW
     - 0.292%
   * - bus interface, revision A
     - P53 (release 1.0's database)
     - 21.4 mW
     - 0.292%
   * - bus interface, revision B
     - P53 (release 1.0's database)
     - 20.8 mW
     - 0.819%
   * - block, revision A
     - P53
     - 100.3 mW
     - 0.285%
   * - block, revision B
     - P54
     - 99.8 mW
     - 0.280%

The drops of a partition and of the block's own grid add on the way from the
M7 pins to a partition's cells. Summed by the project's IR split check, the
worst path from the pins takes 0.577% in revision A and 1.099% in revision B
(both through the bus interface), against 3%. Through a tag bank it takes
0.577% and 0.572%.


Figures that rest on typical-only SRAM models
---------------------------------------------

The kit gives the SRAMs inside the partitions a typical view only, and every
corner times them from it, with twice the usual derate (10%). Any figure that
rests on them is an estimate:

- the partitions' setup and hold slacks at SS and FF, and those of the flat
  timing check, because each bank's snoop path and the bus interface's
  buffers pass through an SRAM,
- the power and IR-drop figures, which take the SRAMs at 4 mW and 3 mW
  instead of a modelled power.

The ports are registered, so no arc of the delivered timing models passes
through an SRAM. The models say in their comment line that the SRAMs were
timed this way.


Not delivered or not signed off
-------------------------------

- The GDS holds the SRAMs as empty cells, because the kit ships no layout
  for them.
- The timing models cover the functional mode only. The shift mode is given
  by its SDC.
- Both revisions are carried until the east neighbor's redundancy columns
  are approved or refused.
