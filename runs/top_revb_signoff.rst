Revision B of the top on P49's views (P49)
==========================================

Revision B of the top was rebuilt by ``make top-revb-final`` (flow of
commit ``c98db5b``) on the views of revision B's bus interface from run P49
and the tag bank's views from run P45, from placement on (the floorplan
database was unchanged), then run through ``signoff run
signoff/hca_top_revb.toml --record`` and the project's own checks.

Flow
----

.. code-block:: text

   tree           flat clk skew by the flow's view-based report 118.8 ps SS, 103.8 ps FF
   global route   no overflow; before repair setup -21.6 ps, hold -12.8 ps;
                  after repair setup +6.1 ps (SS), hold +4.8 ps (FF)
   detailed route 10,441  908  465  39  35  35  0 violations (7th iteration)
   clock round    38 delay buffers in front of the taps, predicted skew 111.1 ps;
                  incremental route 3,363  159  73  10  10  0
   hold round 1   214 endpoints under 10 ps (worst -18.4 ps): 214 hold buffers and 3 repeaters;
                  first session stopped at DRT-1231 on
                  g_core[2].u_port.g_response[0].u_fifo.entry[2][2]_reg/SI, the second
                  (that pin's net unrouted) ended 7,100  458  184  6  5  5  0
   hold round 2   13 endpoints under 10 ps (worst +8.6 ps): 13 hold buffers; first session
                  stopped at DRT-1231 on g_lookup[3].u_issue.u_arbiter.last_q[1]_reg/SE,
                  the second ended 1,233  114  28  8  8  0
   final          30,457 top cells, SLVT 8.0%; setup +30.4 ps (SS); the multi-corner final
                  report reads hold -31.8 ps on scan_en into clk_axi registers, a path that
                  sign-off's modes hold by case analysis and time one corner at a time

The retry of ``drt_retry.tcl`` thus ran in both hold rounds of this run,
once each, and each second session ended with no violation.

Sign-off
--------

``signoff run signoff/hca_top_revb.toml --record``: **SIGNOFF PASS**, 29
checks pass; not applicable: frozen, antenna, rebuilt, faults, record.

.. code-block:: text

   setup +30.86 ps (SS), hold +9.70 ps (FF), 25,284 endpoints
   worst slew 289.7 ps at SS (wire10897/A, limit 320)
   clock skew 69.9 ps, port skew 46.8 ps, clock-pin slew 30.3 ps (sign-off's figures)
   IR drop 0.274%, power 99.6 mW, DRC, LVS, equivalence, gate-level runs, bench,
   coverage, mutants, levels

Own checks
----------

.. code-block:: text

   check_flat_timing.sh hca_top_revb hca_tag_bank hca_bus_if_revb (one corner a session)
     func SS   setup +6.5 ps, hold +6.6 ps; clk insertion 557.7 ps at most
               (u_bus_if/read_addr[524]_reg/CLK), 430.4 ps at least, 27,352 registers
               FAIL clk skew 127.3 ps, limit 100 ps
               clk_axi insertion 515.1 ps, skew 24.3 ps
     func FF   setup +275.3 ps, hold +4.8 ps; clk insertion 374.5 ps, skew 94.9 ps;
               clk_axi 324.7 ps, skew 14.0 ps
     shift SS  hold +6.6 ps;  shift FF  hold +4.8 ps
   check_ir_split.tcl   tag bank 0.270% + top 0.274% = 0.544%;
                        bus interface 0.819% + top 0.274% = 1.093% (at most 3%)   PASS
   check_slvt.tcl       top 8.0%, bus interface 15.7% (revision B)                PASS
   check_scan_shift_top.sh   84 chains, 438 shift cycles                          PASS
   check_scan_shift.tcl      bus interface revision B, 26 chains                  PASS

The layout picture ``hca_top_revb_p49_final.png`` is P49's final database
(``flow/scripts/image_top.tcl`` with ``TOP_IMAGE_STAGE=6_final``).

So revision B of the top passes the sign-off command and every own check
but one: the flat clk skew at SS is 127.3 ps against the specification's
100 ps (revision A: 91.6 ps). It stays open on the pending list.

Why the flat skew misses
------------------------

The flat check takes the latest late arrival and the earliest early
arrival over every register of the die, without derates. The latest are
the bus interface's ``read_addr[507]``, ``[515]``, ``[524]`` and ``[528]``
(557.1 to 557.7 ps late) and bank 2's entry registers (557.1 ps); the
earliest are the top's command FIFOs and core response registers on
``clock_tap_north_07`` (430.4 ps early, 447.4 ps late).

- The bus interface of revision B has little room of its own: alone, on its
  sign-off parasitics at SS and without derates, its registers span
  256.3 ps (earliest early) to 353.4 ps (latest late), 97 ps. Its views'
  clock-tree paths, which carry the constraints' 5% derates, span 217 to
  328 ps (111 ps), against 188 to 270 ps (82 ps) in revision A. Its four
  latest registers are the ones behind the buffer that its clock round
  added for their clock-pin slew (59.1 to 60.2 ps at TT, limit 60), which
  put them about 20 ps after the next (332.7 ps).
- The top's clock round reads the partitions' spans from those views, so it
  predicted 111.1 ps at best, and set its window from 484.9 ps (the latest,
  569.9 ps, less 85). Its analysis session run again outside the flow on
  P49's last ECO database (``eco_top.tcl``, clock kind, from ``5_4_eco``,
  nothing applied) reads every tap inside the window except one:
  ``clock_tap_north_07``, whose registers read 439.3 to 444.0 ps, where
  the round had read 464.4 to 468.8 ps before giving it one delay buffer
  (BUFx4). That tap came out about 25 ps earlier with the buffer than
  without it; the feed to it stayed on M7 (195.8 um of it before the round,
  199.6 um after, read from the databases). Why the buffer made it earlier
  was not read. The same session would now give it two more buffers. In the
  flat check its registers are the earliest of the die (430.4 ps early,
  447.4 ps late).
- The top's tree reaches the banks' clock pins at 293 to 307 ps at SS,
  against 272 to 276 ps in revision A, so bank 2's latest registers come
  with the bus interface's.

Trial of a second clock round
-----------------------------

Outside the flow, on a copy of P49's last ECO database (``5_4_eco.odb``),
the clock round was run once more: its analysis (``eco_top.tcl``, clock
kind, fast then slow session) and its apply step
(``eco_top_apply_retry.tcl``, eight threads) as the flow runs them.

.. code-block:: text

   analysis   window from 486.4 ps; 8 taps below it: clock_tap_north_03 and
              clock_tap_north_07 2 buffers each, 6 taps 1 each (10 delay buffers)
   apply      10 cells placed, 952 nets routed again; detailed route
              ... 78  34  0 violations, no DRT-1231
   analysis   again on the result: every tap inside the window;
              clock_tap_north_07 487.9 to 492.5 ps (439.3 to 444.0 before),
              earliest of the die now the bus interface's view, 460.3 ps;
              predicted skew 111.1 ps (the bus interface's own derated span)

This time the two buffers on ``clock_tap_north_07`` lifted it by 48.6 ps.
The trial was not carried further: no hold analysis or hold round after it,
no final stage, no sign-off run and no flat check, so what it gives for the
flat skew is not known.

One attempt in the flow so far. What could address it, none of it run in
the flow: a second clock round for revision B's top after its hold rounds
(the trial above, then a hold round), a window measured as the flat check
measures (early arrivals for the earliest, no derates), and in the bus
interface a clock-pin slew fix that resizes the leaf's driver instead of
adding a stage.

Not run
-------

- Revision B's top rebuilt after a change for the skew, and a second
  attempt at it.
- ``make signoff`` whole (it would stop at the flat timing check).
