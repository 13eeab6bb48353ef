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

What we read from it:

- The hold miss is the top's own (-8.8 ps at FF), the same path as in the
  top's flow report after its ECO stage.
- The latest clk register, 600.2 ps at SS, is one of the bus interface's
  registers behind the clock ECO's new buffers, which sign-off's port skew
  check also flags (354 ps inside the block).
- 974 drivers have no parasitics. That is about the number of partition
  output ports (654 on the bus interface, the rest on the four banks), so we
  take them to be the drivers of nets that cross a partition boundary, whose
  two halves come from different SPEF files. This was not confirmed, and
  those nets are timed without wire load here, which flatters the paths
  across the boundaries.
- clk_axi reads 882 to 926 ps from the clk port, where sign-off's clock
  check of the top read a mean of 467 ps at SS. The difference is about the
  clk latency up to the clock gate, so the script probably counts that
  latency twice. This was not resolved, and the clk_axi figures here are
  not taken as measured.

Revision B was not run, since its bus interface has no final netlist.
