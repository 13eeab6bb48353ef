First flat timing on final netlists
===================================

``flow/check/check_flat_timing.sh`` ran for revision A on the final
netlists and extracted parasitics of the tag bank (P25), the bus interface
(P34) and the top (P32), each taken from a sign-off run's output folder
(``SIGNOFF_DIR=build/flat_a``), one sta session for each mode and corner.
It failed in all four sessions:

.. code-block:: text

   func SS   setup +0.6 ps, hold +18.2 ps
             clk insertion 423.9 to 600.2 ps (limit 595), skew 176.2 ps (limit 100)
             clk_axi insertion 881.7 to 926.1 ps (limit 714), skew 44.4 ps
   func FF   setup +249.3 ps, hold -8.8 ps (TNS -44.3 ps)
             clk insertion 291.4 to 416.9 ps, skew 125.5 ps
             clk_axi insertion 599.3 to 626.4 ps, skew 27.1 ps
   shift     setup passes; hold -8.8 ps at FF
   every session: 974 drivers without parasitics

What it shows:

- The hold miss is the top's own (-8.8 ps at FF), the same path as in the
  top's flow report after its ECO stage.
- The latest clk register, 600.2 ps at SS, is one of the bus interface's
  registers behind the clock ECO's new buffers, which sign-off's port skew
  check also flags (354 ps inside the block).
- 974 drivers have no parasitics. That is about the number of partition
  output ports (654 on the bus interface, the rest on the four banks), so they
  are taken to be the drivers of nets that cross a partition boundary, whose
  two halves come from different SPEF files. This was not confirmed, and
  those nets are timed without wire load here, which flatters the paths
  across the boundaries.
- clk_axi reads 882 to 926 ps from the clk port, where sign-off's clock
  check of the top read a mean of 467 ps at SS. The difference is about the
  clk latency up to the clock gate, so the script probably counts that
  latency twice. This was not resolved, and the clk_axi figures here are
  not taken as measured.

Revision B was not run, since its bus interface has no final netlist.

Second version of the script
----------------------------

Both weaknesses above were traced and fixed in ``check_flat_timing.tcl``.
It ran on copies of the sign-off outputs of the tag bank (P37) and the bus
interface (P38) and on the top's flow outputs of P39 (``6_final.v`` and
``6_final.spef``, given to both corners), with ``SIGNOFF_DIR`` pointing at the
copies.

- The drivers without parasitics were not boundary nets. All 967 of them
  drive no load: 862 clock-tree dummy loads (``clkload*``, no output net),
  70 tie cells left without a load and 35 unused input ports. ``read_spef
  -path`` already adds a partition's port net to the network of the net
  outside, joined at the hierarchical pin, and no driver was partly
  annotated. Such drivers are now listed in the work folder and every other
  driver must be annotated.
- A coupling capacitor on a partition's port node was dropped as belonging
  to another net, 4 to 5% of the inner half (``evt_hit[0]`` read 0.799 fF of
  wire against 0.858 fF in the two files). The files are now read with
  ``-keep_capacitive_coupling``. The second read after the SDC doubled every
  partition network (8.55 fF against 4.28 fF on one clock leaf) and was
  removed.
- ``report_clock_latency`` adds clk_axi's source latency (394.3 ps at the
  gate's output) to arrivals that already hold it. The script now takes each
  register clock pin's own arrival. A hold path to ``axi_rresp[1]_reg``
  reads 470.0 ps at its clock pin, as the script does.

.. code-block:: text

   func SS   setup +5.9 ps, hold -35.4 ps
             clk 441.2 to 589.0 ps (skew 147.8), clk_axi 442.3 to 470.0 ps (27.6)
   func FF   setup +228.8 ps, hold -57.8 ps (TNS -1317.3 ps)
             clk 301.6 to 423.2 ps (skew 121.6), clk_axi 298.3 to 316.1 ps (17.8)
   shift     setup passes; hold -35.4 ps (SS), -57.8 ps (FF)
   every run: 0 drivers with a load unannotated, 967 drivers without a load

The misses are the design's own (P39's hold after its ECO, and the flat clk
skew). The FF figures here rest on SS extraction, since each level's FF and SS
files are the same extraction. ``checks-fail`` makes three bad SPEF sets from
the sign-off folders (the inner half of a boundary net removed, both halves
removed, two clock leaves made 1000 times as resistive) and passes only if the
script fails on each. Skew is the latest late arrival less the earliest early
one with derates removed, which keeps about 15 ps of the clock gate's arc
spread that sign-off's midpoint leaves out.

Run on P41b
-----------

``flow/check/check_flat_timing.sh hca_top hca_tag_bank hca_bus_if`` on the
sign-off outputs of P37, P38 and the top's P41b (``build/signoff``):

.. code-block:: text

   func SS   FAIL  setup -3.5 ps (TNS -20.7 ps), hold +18.3 ps
                   clk 375.4 to 514.4 ps (skew 139.0, limit 100), clk_axi 396.4 to 422.4 ps (25.9)
   func FF   PASS  setup +297.7 ps, hold +3.2 ps
                   clk 246.9 to 332.9 ps (skew 86.0), clk_axi 254.6 to 270.5 ps (15.9)
   shift SS  PASS  hold +18.3 ps
   shift FF  PASS  hold +3.2 ps
   every run: every driver with a load annotated, 965 drivers without a load

The setup miss is on the core ports' inputs (``core3_req_valid`` to
``g_core[3].u_port.u_input_fifo.entry[0][42]_reg``). The SDC refers each
port budget to the register whose clock arrival lies nearest the mean of all
registers it finds. Flat, that mean includes the partitions' registers, which
stand later than the top's, so the flat run gives those inputs a later
external delay than sign-off does (setup +39.2 ps there). The skew miss is the top's own registers standing
early, as in the flow's clock report.
