First sign-off run of the top
=============================

Run P30 took revision A of the top from synthesis to GDS on the real views
of both partitions: the tag bank of run P25 and the bus interface of run
P27, each written one corner a session. The top's ``scan_out`` ports were
given the whole functional cycle in func for this run (see below). We then
ran ``signoff run signoff/hca_top.toml`` in full on the final database.

.. code-block:: text

   SIGNOFF FAIL hca_top (not signed off): 22 passed; failed: structure,
   crossings, slack, electrical, sdc, constrained, record; open: levels

Passing checks include lvs, drc (on 194 of 968 windows), equiv, gatesim
22/22, bench, coverage, mutants, routing, clocks, ir and power (99.7 mW with
each partition at its own run's figure). ``levels`` is open because neither
partition has a passing report, and ``record`` because the top had no row
in ``runs/signoff.csv`` yet.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
     - change
   * - structure
     - ``axi_bresp[0]``, ``axi_rresp[0]`` constant
     - responses are OKAY or SLVERR only
     - listed under ``[[allow]]`` with that reason
   * - crossings, constrained
     - ``u_bank*.bq_entry[4]`` read as asynchronous, four bus-interface
       endpoints unconstrained
     - the bank ties bit 4 of its entry index to 0 (MISS_DEPTH 16), which
       its timing view has no arc for
     - ``set_case_analysis 0`` on those partition pins in the top's SDC
   * - slack, setup
     - -314.5 ps, ``scan_in[54]`` to ``u_bus_if/scan_in[10]``, 24
       endpoints
     - the partitions' views check their ``scan_in`` pins whatever
       ``scan_en`` is, against half a cycle left by the port budget
     - ``scan_in`` and ``scan_out`` leave the outside 125 ps in func, with
       the reason in the SDC and the sign-off configuration
   * - slack, hold
     - -27.7 ps at FF, command FIFO of the data-array mux, 6 endpoints
     - tap ``north_08`` above the bus interface reads 60 to 80 ps later at
       FF once extracted than on the estimates the tree was balanced on
     - new ECO stage at the top (``eco_top.tcl``): hold buffers on routed
       endpoints under 10 ps
   * - sdc
     - ``scan_out`` output delay of 0
     - sign-off wants a positive budget
     - 125 ps, as above
   * - electrical
     - 67 pins over 0.32 ns at SS (worst 513 ps), 6 over 92 fF (worst
       112 fF), ``clock_delay_236887/A`` 334 ps at TT
     - the ``scan_in`` port buffers drive 300 um and more to the
       partitions' pins, which the global-route estimates had passed
     - the routing stage's repair keeps 40% slew and 25% capacitance
       margin (``TOP_ROUTE_SLEW_MARGIN``, ``TOP_ROUTE_CAP_MARGIN``)

Flow figures of P30 (``6_final.rpt`` and the one-corner clock reports):
setup +10.3 ps at SS, hold -43.0 ps at FF before the ECO stage. The ECO
stage put 184 hold buffers on 183 endpoints and the router finished with no
violation; the final stage then read setup +14.6 ps (SS) and hold +7.6 ps
(FF), each corner alone. The first ECO analysis listed 782 endpoints,
because it read the SDC before the extracted parasitics and the port
budgets then counted from a late register; the ECO scripts, the final
stage and the clock report now read the SDC again once the parasitics are
in.

The flat clock figures did not improve: clk reaches registers from 441.0 to
587.1 ps at SS (skew 146.1 ps) and 302.2 to 408.8 ps at FF (106.6 ps). The
latest registers are the bus interface's, whose own tree spans 209.5 to
305.7 ps at SS, and the two north taps above it, fed by 200 um wires across
it. The project's skew target (100 ps over every register of the die) stays
open.

Run P32 rebuilt the top with these changes, from synthesis, on the same
partition views. At global route it read setup -39.7 ps and hold +5.1 ps in
the flow's two-corner session; after detailed routing the ECO stage found
364 endpoints under 10 ps of extracted hold (worst -7.2 ps) and gave each a
hold buffer. Its first detailed route stopped with ``DRT-1231`` on a
register's ``SI`` pin beside a new buffer, which the closing notes of the
sign-off command describe. The stage now also opens the wires of every cell
within 2 um of a new or moved one (6,324 nets here); the router then
finished with no violation, but the rerouted nets moved hold again.

.. code-block:: text

   P32 final, each corner alone     setup +36.5 ps (SS), hold -8.8 ps (FF)
   clk, flat                        433.4 to 581.1 ps at SS (skew 147.7), 297.0 to 405.5 ps at FF (108.5)

P32's whole sign-off run (``signoff run signoff/hca_top.toml --record``):

.. code-block:: text

   SIGNOFF FAIL hca_top (not signed off): 26 passed; failed: slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - check
     - P30
     - P32
   * - structure, crossings, constrained, sdc
     - fail
     - pass
   * - setup (SS)
     - -314.5 ps (scan_in)
     - +36.5 ps
   * - hold (FF)
     - -27.7 ps, 6 endpoints
     - -8.8 ps, 8 endpoints (core port FIFOs, ``SI`` pins)
   * - slew over 0.32 ns at SS
     - 67 pins, worst 513 ps
     - 2 pins, ``wire6855/A`` 367 ps, ``input822/Y`` 321 ps
   * - capacitance
     - 6 pins over
     - passes
   * - levels
     - open
     - fail: the bus interface's P34 report says FAIL

lvs, drc, equiv, gatesim, bench, coverage, mutants, ir, power (99.8 mW),
clocks and routing pass in both. The top's figures are now in
``runs/signoff.csv``. A second round of the hold ECO, without the wide
reroute, and a repeater on the two long nets are the next steps; neither was
run.
