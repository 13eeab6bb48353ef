First sign-off run of the top
=============================

Run P30 took revision A of the top from synthesis to GDS on the real views
of both partitions: the tag bank of run P25 and the bus interface of run
P27, each written one corner a session. The top's ``scan_out`` ports were
given the whole functional cycle in func for this run (see below). Then
``signoff run signoff/hca_top.toml`` ran in full on the final database.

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

Rebuild on the signed-off partitions
------------------------------------

Run P39 rebuilt revision A of the top from synthesis on the views of the tag
bank of P37 and the bus interface of P38, each written one corner a session.

.. code-block:: text

   place        setup +61.4 ps (SS), 25,643 top cells, 9.3% SLVT
   cts          setup +22.1 ps, hold +9.7 ps
   global route overflow 0; setup -10.1 ps (SS), hold +0.9 ps (FF)
                clk flat: 441.5 to 529.6 ps at SS (skew 88.0), 278.7 to 354.7 ps at FF (76.0)
   route        0 DRC markers

The bus interface's registers now span 447.6 to 529.7 ps at SS behind the
top's clock pin, against 96 ps of spread in P32, and the flat skew on the
global route's estimates is under the 100 ps target for the first time on
real views. The routed and extracted figure is not measured yet.

The ECO stage now lists, in its slow session, every net whose slowest pin
is over 290 ps of slew once extracted, and gives each a repeater halfway
between its driver and its loads. The first round found 381 such nets and
356 hold endpoints under 10 ps (worst -7.8 ps at FF). The nets are nearly
all partition inputs, for example:

.. code-block:: text

   Net net6287   Wire capacitance: 79.479   Total capacitance: 80.807
     place6301/Y output (BUFx4_ASAP7_75t_L) (87, 22)
     u_bus_if/bq_tid[4] input (hca_bus_if) 1.328 (320, 126)
   ^ u_bus_if/bq_tid[4] (hca_bus_if)   slew 1438.6 ps, wire delay 478.6 ps

   max slew (report_check_types, same session)
   input835/Y   limit 320.00   slew 321.39   -1.39 (VIOLATED)

``report_check_types`` lists only the top's own pins, and sign-off's
electrical check of P32 did too, so the SDC's 320 ps limit reaches no pin of
a partition, and the routing stage's repair left these nets alone. The path
above still meets setup by 403 ps, because the partition's view clips the
input slew to its table, but each partition was signed off on the input
budget of a BUFx4 at its pin. Those slews break that budget, which the
partitions' own sign-off cannot see and flat timing would.

The round's repeaters landed where their midpoints fell, often over a
partition, and legalisation moved some by up to 90 um. The incremental
detailed route, with the wires of every cell within 2 um of a new or moved
one opened (about 10,000 violations in its first pass), then stopped after
40 minutes with ``DRT-1231`` on ``g_core[3].u_port.g_queue[2].u_fifo.entry[1][20]_reg/SI``.
A round that adds repeaters now opens every signal net but the clock's and
routes them again from the new global route, which the sign-off command's
closing notes report as about 20 minutes with slack within 7 ps; the second
round then takes what the reroute moved. That rerun routed clean:

.. code-block:: text

   round 1   356 hold buffers (HB4xp67_ASAP7_75t_R), 381 repeaters, 1143 cells placed or moved,
             30884 nets routed again; detailed route 0 violations after 16 minutes a first iteration
   round 2   analysis of the round-1 database (extracted, each corner alone):
             219 endpoints under 10 ps of hold, worst -53.0 ps at FF
               g_array[3].u_command.u_fifo.entry[1][12]_reg/SI (109 in the data-array command
               FIFOs, 80 in the core port FIFOs, 13 at bus-interface pins)
             setup WNS +57.2 ps (SS); 200 nets still over 290 ps, worst 863 ps at u_bus_if/scan_in[20]

The repeaters sped up the paths into the partitions, and the rerouted clock
nets of moved cells shifted the north taps' registers again, so hold is now
worse than before the round. A single repeater also leaves the longest scan
nets over the limit. The second round then ran to the end, and the top was written to its final
database and GDS:

.. code-block:: text

   round 2   226 hold buffers, 200 repeaters, 895 cells placed or moved, 31283 nets routed again;
             detailed route 0 violations
   final     setup WNS +25.7 ps (SS), hold WNS -57.8 ps, TNS -1273.8 ps (FF), each corner alone
             g_array[0].u_command.u_fifo.entry[0][10]_reg to ...entry[1][12]_reg
   slew      eco_repeater_2879743/A 484 ps, clock_tap_north_08/A 434 ps (limit 320)
   clk flat  451.9 to 579.8 ps at SS (skew 127.8), 304.1 to 418.1 ps at FF (114.0)

Two rounds of full reroutes made the top worse than P32. The reroutes
opened the clock nets of every moved cell, so the feed of tap ``north_08``
above the bus interface now reads 434 ps of slew, and the data-array command
FIFOs under it miss hold by up to 57.8 ps. Repeaters legalised far from
their midpoints leave their own inputs over the limit. P39 was not signed
off; the ECO approach, not the partitions, is what failed here, and P32
remains the top's last whole sign-off run.

The fix belongs before the ECO stage. Not done: a slew limit on the partitions' input pins in the top's own
constraints, so that the routing stage buffers these nets, with its
estimates and before the hold repair, instead of the ECO stage; repeaters
placed off the partitions' outlines rather than where legalisation puts
them; clock nets kept out of the ECO's reroute.

Sign-off of P41b
----------------

``signoff run signoff/hca_top.toml -j 7 --record`` on P41b's final database
(the top of ``top_rebuild_limits.rst``, on the views of P37 and P38 with pin
limits):

.. code-block:: text

   SIGNOFF FAIL hca_top (not signed off): 27 passed; failed: slack;
   open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` passes now that both partitions have SIGNOFF PASS, as do lvs,
drc, equiv, gatesim (22 of 22), bench, coverage, mutants (90% general, 85%
control), clocks, routing, ir (0.31%) and power (100.2 mW). Setup is +39.2 ps
at SS and hold +5.1 ps at FF in both modes; the flow's -7.8 ps came from its
final report, which times both corners in one session.

``slack`` failed only because the pending file still held a row for it, and
a row under which nothing fails is a failure. The row was removed and
``signoff run signoff/hca_top.toml --only slack --out
build/signoff_only/hca_top_slack`` then passed 30 of 30 items. ``electrical``
stays open on 21 pins over 320 ps at SS (worst ``wire8151/A`` 515.9 ps), made
by the ECO's full reroutes. Sign-off read the clock skew at port registers as
93.4 ps and the port skew as 49.3 ps.

The IR-drop split (``check_ir_split.tcl hca_top hca_tag_bank hca_bus_if``)
passed on these reports: 0.270% + 0.312% = 0.582% with the tag bank and
0.292% + 0.312% = 0.604% with the bus interface (at most 3%, 1.5% a level).

Sign-off of P45
---------------

P45 rebuilt every level of revision A on a new machine from an empty build
folder: the partitions by the flow of ``72c8012``, the top by the flow of
``1380bb5`` (``top_long_nets_m7.rst``). The partitions' whole runs
(``signoff run signoff/hca_tag_bank.toml --record``, and the same for
``hca_bus_if``) ended in ``SIGNOFF PASS`` with P37's and P38's figures:
setup +35.8 and +19.4 ps, hold +5.6 and +5.2 ps.

The top's first whole run (``signoff run signoff/hca_top.toml --record``)
failed only on the pending row ``hca_top:electrical``, under which nothing
failed any more. The row was removed and the whole run repeated
(``--out build/signoff/hca_top_whole``):

.. code-block:: text

   SIGNOFF PASS hca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +41.7 ps at SS and hold +10.0 ps at FF over 25,284 timed endpoints;
no pin over 320 ps (worst ``u_bus_if/bq_addr[48]`` 288.7 ps at SS) and none
over 23.04 fF (worst 15.9 fF); port skew 37.3 ps on clk (limit 62.5) and
2.7 ps on clk_axi; clock-pin slew 35.9 ps at TT (limit 60); power
100.18 mW; static IR drop 0.324%; mutants 27 of 30 (17 of 20 control);
gatesim 22 of 22; drc on 194 of 968 windows. The figures in ``signoff.csv``
come from the first run, and the second run's ``record`` check compared its
own with them (21 of 21).

The project's checks on the same outputs, all passing:

- ``check_flat_timing.sh hca_top hca_tag_bank hca_bus_if``: at SS setup
  +20.3 ps, hold +16.4 ps, clk insertion 433.6 to 525.2 ps (27,352 registers,
  limit 595), clk skew 91.6 ps, clk_axi 431.8 to 457.8 ps, skew 26.0 ps; at FF
  hold +4.2 ps, clk skew 68.1 ps, clk_axi skew 15.8 ps; shift passes at both.
- ``check_ir_split.tcl hca_top hca_tag_bank hca_bus_if``: 0.270% + 0.324% =
  0.594% and 0.292% + 0.324% = 0.616% (at most 3%).
- ``check_slvt.tcl``: tag bank 9.6%, bus interface 16.0%, top 8.3% (at most 32%).
- ``check_scan_shift.tcl`` on both partitions and ``check_scan_shift_top.sh``
  on the top with its partitions flat: 11, 26 and 84 chains shift.

Not run on P45: revision B at any level, the gate-level bench runs of
``make gate-sim`` (sign-off's gatesim ran), ``make checks-fail`` as a whole
(its new revision B case was run alone) and ``make signoff`` in one piece.
