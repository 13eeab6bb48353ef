Runs
====

One row for each flow run that decided something. WNS and TNS are setup at
the slow corner (SS, 5% derates, 40 ps uncertainty), hold is at the fast
corner (ideal clocks before the tree). Utilization counts cells, taps and
macros over the core. Each figure comes from the stage report named in the
row (``build/LEVEL/STAGE.rpt``), written by the flow's own scripts, not by
the sign-off command. Rows marked with a record have a short note beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - design state
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, utilization
     - record
   * - P1
     - hca_tag_bank
     - first RTL, 64 x 176 um
     - place
     - -8.2
     - -229
     - -6.3
     - not run
     - not run
     - 38,584 cells, 75.1%
     - sizes_and_floorplan
   * - P2
     - hca_bus_if
     - first RTL, 118 x 126 um
     - place
     - -354.1
     - -437,569
     - 14.5
     - not run
     - not run
     - 60,504 cells, 79.2%
     - sizes_and_floorplan
   * - P3
     - hca_tag_bank
     - MISS_DEPTH 16, clock gates, 64 x 176 um
     - place
     - 2.9
     - 0
     - -8.6
     - not run
     - not run
     - 22,665 cells, 56.7%
     - sizes_and_floorplan
   * - P4
     - hca_bus_if
     - 237 clock gates, 118 x 126 um
     - place
     - -558.2
     - -741,501
     - 2.2
     - not run
     - not run
     - 39,619 cells, 66.0%
     - bus_if_config_inputs
   * - P5
     - hca_tag_bank
     - 64 x 176 um
     - cts
     - -87.6
     - -395
     - 10.0
     - not run
     - not run
     - 25,669 cells, 52.7%
     - bank_lookup_gate
   * - P6
     - hca_tag_bank
     - 72 x 176 um
     - place
     - 4.0
     - 0
     - -8.3
     - not run
     - not run
     - 22,692 cells, 50.3%
     -
   * - P7
     - hca_bus_if
     - configuration inputs registered, 110 x 186 um
     - place
     - -0.1
     - -0.1
     - 11.1
     - not run
     - not run
     - 39,683 cells, 48.0%
     - bus_if_config_inputs
   * - P8
     - hca_bus_if
     - priority hold by match table, reops in parallel
     - place
     - 2.8
     - 0
     - 3.2
     - not run
     - not run
     - 46,463 cells, 51.7%
     - sizes_and_floorplan
   * - P9
     - hca_tag_bank
     - lookups registered at the port
     - cts
     - 46.1
     - 0
     - 10.0
     - not run
     - not run
     - 24,576 cells, 51.2%
     - bank_lookup_gate
   * - P10
     - hca_tag_bank
     - as P9
     - route, final
     - 43.8
     - 0
     - 3.8
     - none
     - 0 (router)
     - 24,578 cells, 51.2%
     -
   * - P11
     - hca_top A
     - placeholder partition views
     - place
     - -111.7
     - -36,600
     - -0.3
     - not run
     - not run
     - 23,894 own cells
     - top_clock_tree
   * - P12
     - hca_top A
     - placeholder partition views
     - cts
     - -132.8
     - -93,700
     - -320
     - not run
     - not run
     - 
     - top_clock_tree
   * - P13
     - hca_top B
     - placeholder partition views
     - cts
     - -51.6
     - -30,800
     - -290
     - not run
     - not run
     -
     - top_clock_tree
   * - P14
     - hca_tag_bank
     - frozen RTL
     - place
     - 50.2
     - 0
     - -8.1
     - not run
     - not run
     - 22,112 cells, 49.0%
     -
   * - P15
     - hca_tag_bank
     - frozen RTL, hold margin 5 ps
     - route, final
     - 24.6
     - 0
     - 1.7
     - none
     - 0 (router)
     - 24,714 cells, 51.1%
     - bank_signoff_hold
   * - P16
     - hca_bus_if A
     - frozen RTL, 110 x 186 um
     - place
     - 2.2
     - 0
     - 13.1
     - not run
     - not run
     - 41,196 cells, 47.9%
     -
   * - P17
     - hca_bus_if A
     - chains regrouped by clock leaf
     - cts
     - 0.6
     - 0
     - 9.8
     - not run
     - not run
     - 45,853 cells, 50.7%
     -
   * - P18
     - hca_bus_if B
     - frozen RTL, 96.8 x 186 um
     - place
     - 1.5
     - 0
     - -1.3
     - not run
     - not run
     - 41,349 cells, 54.5%
     -
   * - P19
     - hca_top A
     - tag bank views, placeholder bus interface, trunk and band taps
     - cts
     - -1.0
     - 
     - 0.6 (fast corner alone)
     - not run
     - not run
     -
     - top_clock_tree
   * - P20
     - hca_top A
     - as P19
     - global route
     - -17.4
     -
     - -180 (clk to clk_axi, two corners loaded)
     - 4,615
     - not run
     -
     - top_clock_tree
   * - P21
     - hca_tag_bank
     - frozen RTL, hold margin 10 ps at routing
     - final
     - 25.2 (sign-off 41.2)
     - 0
     - 4.2 (sign-off 2.3)
     - 0
     - 0
     - 24,779 cells, 51.2%
     - gatesim_reset_checks
   * - P22
     - hca_bus_if A
     - frozen RTL, no setup margin
     - final
     - -92.4
     - -9,127
     - 2.4
     - 0
     - 0
     - 46,554 cells, 51.1%
     - bus_if_route_setup
   * - P23
     - hca_tag_bank
     - check-enable RTL (6510fcc), ECO stage
     - final, whole sign-off
     - 11.4 (sign-off 11.4)
     - 0
     - 6.6 (sign-off 6.6)
     - 0
     - 0
     - 24,559 cells, 51.1%
     - gatesim_reset_checks
   * - P24
     - hca_bus_if A
     - check-enable RTL, setup margins 50/50/100 ps, old floorplan
     - detailed route, stopped
     - 43.7 (global route)
     - 0
     - 10.0 (global route)
     - 0
     - 39 after 5 iterations
     - 46,391 cells, 51.0% (tree)
     - bus_if_route_setup
   * - P25
     - hca_tag_bank
     - clock pin inside the outline (c94cc32), ECO stage
     - final, whole sign-off
     - 28.1 (sign-off 35.8)
     - 0
     - 5.6 (sign-off 5.6)
     - 0
     - 0
     - 24,540 cells, 51.1%
     - top_pin_access
   * - P26
     - hca_top A
     - bank views of P25, placeholder bus interface with its new pins
     - final
     - -58.2
     - -368.8
     - -31.1
     - 0
     - 0
     - 28,695 top cells
     - top_first_route
   * - P27
     - hca_bus_if A
     - new floorplan and tree (c94cc32), margins, ECO stage
     - final, whole sign-off
     - -0.7 (sign-off +0.8; extracted -13.7 before 42 swaps)
     - -0.7
     - 2.9 (-0.5 before 86 swaps)
     - 0
     - 0
     - 45,999 cells, 51.0%
     - bus_if_route_setup
   * - P28
     - hca_bus_if B
     - as P27, 96.8 x 186 um
     - global route, failed
     - -16.0 (global route)
     - -16.0
     - -2.0 (global route)
     - left to the router
     - not run
     - 57.6% after the tree
     - bus_if_route_setup, bus_if_revb_channel
   * - P29
     - hca_bus_if B
     - as P28 with a 40 ps global-route margin
     - global route, failed
     - -16.0 (global route)
     - -16.0
     - -2.0 (global route)
     - left to the router
     - not run
     - 57.6% after the tree
     - bus_if_route_setup, bus_if_revb_channel
   * - P30
     - hca_top A
     - views of P25 and P27, scan_out whole cycle in func
     - final, whole sign-off
     - 10.3 (sign-off -314.5 on scan_in)
     - 0
     - -43.0 (sign-off -27.7)
     - 0
     - 0
     - 27,944 top cells, 8.7% SLVT
     - top_signoff
   * - P31
     - hca_bus_if A
     - P27 with the clock ECO (buffer at the far registers)
     - final, whole sign-off
     - -1.1 (sign-off passes)
     - -1.1
     - 2.8 (sign-off passes)
     - 0
     - 0
     - 46,024 cells, 51.0%
     - clock_pin_slew_eco
   * - P32
     - hca_top A
     - P30's changes: scan budgets, tied entry bits, repair margins, ECO stage
     - final, ECO (364 hold buffers)
     - 36.5 (SS alone)
     - 0
     - -8.8 (FF alone)
     - 0
     - 0
     - 28,847 top cells, 8.5% SLVT
     - top_signoff
   * - P33
     - hca_top B
     - bank views of P25, placeholder bus interface with revision B's pins
     - final, ECO (107 hold buffers)
     - 28.9 (SS alone)
     - 0
     - 9.9 (FF alone)
     - 0
     - 0
     - 28,945 top cells, 8.3% SLVT
     - bus_if_revb_channel
   * - P34
     - hca_bus_if A
     - P27 with the clock ECO (buffer halfway along the long wires)
     - final, whole sign-off
     - -0.4 (sign-off passes)
     - -0.4
     - 2.0 (sign-off -0.3)
     - 0
     - 0
     - 46,024 cells, 51.0%
     - clock_pin_slew_eco
   * - P35
     - hca_bus_if A
     - P34 with hold swaps on cells with 50 ps of setup
     - ECO
     - -0.4
     - -0.4
     - 3.0
     - 0
     - 0
     - 46,024 cells
     - clock_pin_slew_eco
   * - P36
     - hca_bus_if A
     - clock buffer fed one tree level earlier
     - final (trial, not signed off)
     - -0.5
     - -0.5
     - -2.7
     - 0
     - 0
     - 46,024 cells
     - clock_pin_slew_eco
   * - P37
     - hca_tag_bank
     - P25 rebuilt from a clean build folder, bench of 2e189ca
     - final, whole sign-off (SIGNOFF PASS)
     - 28.1 (sign-off 35.8)
     - 0
     - 5.6 (sign-off 5.6)
     - 0
     - 0
     - 24,540 cells, 51.1%
     - none
   * - P38
     - hca_bus_if A
     - clock-gate copies for far registers (46 for 162), rebuilt from synthesis
     - final, whole sign-off (SIGNOFF PASS)
     - 19.4 (sign-off 19.4)
     - 0
     - 5.2 (sign-off 5.2)
     - 0
     - 0
     - 46,316 cells, 51.2%, 16.0% SLVT
     - clock_pin_slew_eco
   * - P39
     - hca_top A
     - views of P37 and P38, ECO with repeaters
     - place
     - 61.4
     - 0
     - -24.7 (ideal clock)
     - not run
     - not run
     - 25,643 top cells, 9.3% SLVT
     - top_signoff
   * - P39
     - hca_top A
     - as above
     - global route, then detailed route
     - -10.1 (global route)
     - -11.6
     - 0.9
     - 0
     - 0
     - 25,643 top cells
     - top_signoff
   * - P39
     - hca_top A
     - two ECO rounds, 582 hold buffers, 581 repeaters, full reroutes
     - final, GDS (no sign-off)
     - 25.7 (SS alone)
     - 0
     - -57.8 (FF alone)
     - 0
     - 0
     - 29,565 top cells, 8.2% SLVT
     - top_signoff
   * - P40
     - hca_bus_if B
     - SRAMs stacked on the west side, revision A's pins
     - place
     - 15.6
     - 0
     - -5.4
     - not run
     - not run
     - 41,572 cells, 54.6%
     - bus_if_revb_stack
   * - P40
     - hca_bus_if B
     - as above
     - cts
     - 4.9
     - 0
     - 4.2
     - not run
     - not run
     - 45,158 cells, 57.6%
     - bus_if_revb_stack
   * - P40
     - hca_bus_if B
     - as above
     - global route, repaired
     - -19.5
     - -19.5
     - 10.0
     - 0
     - 19,671 in the third iteration, stopped
     - 46,124 cells, 58.5%
     - bus_if_revb_stack
   * - P41
     - hca_top A
     - views of P37 and P38 with pin limits, flow of f96ea27
     - place, clock tree
     - 79.5 (place), 7.9 (tree)
     - 0
     - 9.7 (tree)
     - not run
     - not run
     - 26,456 top cells, 9.0% SLVT
     - top_rebuild_limits
   * - P41
     - hca_top A
     - as above
     - global route, repaired (detailed route stopped)
     - -196.2
     - -196.2
     - 5.4
     - 324
     - not run
     - 26,456 top cells and repair
     - top_rebuild_limits
   * - P41b
     - hca_top A
     - north taps beside the partitions, resistance-aware layers, flow of 4a5ff52
     - global route, repaired
     - 2.1
     - 0
     - 3.8
     - 0
     - not run
     - as above
     - top_rebuild_limits
   * - P41b
     - hca_top A
     - as above
     - detailed route, first ECO round
     - 54.7 (routed), 32.9 (after round 1)
     - 0
     - -57.7 (routed), -0.2 (after round 1)
     - 0
     - 0 (route), 0 (round 1)
     - 458 hold buffers, 18 repeaters
     - top_rebuild_limits
   * - P41b
     - hca_top A
     - second ECO round, 583 hold buffers and 55 repeaters in all, full reroutes
     - final, GDS
     - 14.9 (SS alone)
     - 0
     - -7.8 (FF alone)
     - 0
     - 0
     - 30,196 top cells, 8.1% SLVT
     - top_rebuild_limits
   * - P42
     - hca_top A
     - P41b's tree, M8 open at no capacity in the global route
     - global route, repaired
     - 2.3
     - 0
     - 3.5
     - 0
     - not run
     - as P41b
     - top_long_nets_m7
   * - P42
     - hca_top A
     - as above
     - detailed route, stopped in iteration 57
     - not read
     - not read
     - not read
     - 0
     - 19 (M6 shorts, M5 spacing), stuck from iteration 10
     - as above
     - top_long_nets_m7
   * - P41c
     - hca_top A
     - P41b's second round, 35 long nets rerouted on M7, no cell moved
     - wire ECO, stopped
     - not read
     - not read
     - not read
     - 0
     - router stopped (checkConnectivity) on untouched nets
     - as P41b
     - top_long_nets_m7
   * - P43
     - hca_bus_if B
     - placement density 0.55 (0.62 in P40)
     - global route, repaired; detailed route stopped in iteration 2
     - -35.8
     - -153.6
     - not read (760 hold buffers)
     - 0
     - 42,135, 21,281
     - 57.8% after the tree
     - bus_if_revb_stack
   * - P45
     - hca_tag_bank
     - P37 rebuilt from an empty build folder on a new machine, flow of 72c8012
     - final, whole sign-off (SIGNOFF PASS)
     - 28.1 (sign-off 35.8)
     - 0
     - 5.6 (sign-off 5.6)
     - 0
     - 0
     - 24,540 cells, 51.1%
     - none
   * - P45
     - hca_bus_if A
     - P38 rebuilt from an empty build folder on a new machine, flow of 72c8012
     - final, whole sign-off (SIGNOFF PASS)
     - 19.4 (sign-off 19.4)
     - 0
     - 5.2 (sign-off 5.2)
     - 0
     - 0
     - 46,316 cells, 51.2%, 16.0% SLVT
     - none
   * - P45
     - hca_top A
     - rebuilt from synthesis on P45's views; M8 at no capacity and M7 blocked along the partitions' obstruction edges
     - global route, repaired
     - 2.2
     - 0
     - 4.2
     - 0
     - not run
     - 29,531 top cells
     - top_long_nets_m7
   * - P45
     - hca_top A
     - as above
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 0 after 15 iterations (22 minutes, eight threads)
     - as above
     - top_long_nets_m7
   * - P45
     - hca_top A
     - as above
     - clock round: 18 delay buffers before 15 taps and the clk_axi gate
     - 41.6 (extracted)
     - 0
     - -18.5 (extracted, 120 under 10 ps)
     - 0
     - 0
     - flat clock skew 123.6 to 86.3 ps at SS
     - top_long_nets_m7
   * - P45
     - hca_top A
     - as above
     - first hold round: 120 hold buffers, 6 repeaters on their wires, placed cells held
     - 41.7 (extracted)
     - 0
     - 9.2 (extracted, 6 under 10 ps)
     - 0
     - 0
     - no net over 290 ps
     - top_long_nets_m7
   * - P45
     - hca_top A
     - as above
     - second hold round (6 hold buffers), final, GDS, whole sign-off (SIGNOFF PASS)
     - -2.3 (sign-off 41.7)
     - -2.3
     - -4.6 (sign-off 10.0)
     - 0
     - 0
     - 29,681 top cells, 8.3% SLVT
     - top_signoff
   * - P46
     - hca_bus_if B
     - staggered SRAMs, revision A's pins and netlist
     - place
     - 26.4
     - 0
     - -7.4
     - not run
     - not run
     - 40,911 cells, 54.3%, 12.5% SLVT
     - bus_if_revb_stack
   * - P46
     - hca_bus_if B
     - as above
     - cts
     - 28.6
     - 0
     - 9.8
     - not run
     - not run
     - 45,418 cells, 57.7%
     - bus_if_revb_stack
   * - P46
     - hca_bus_if B
     - as above
     - routing stage, stopped in the detailed route's 46th iteration
     - 40.2 (global route, repaired)
     - 0
     - not read (418 hold buffers)
     - not read
     - 1, from the 33rd iteration
     - as above
     - bus_if_revb_stack
   * - P47
     - hca_bus_if B
     - P46 with the core straps' via stacks taken out 7 um in front of each SRAM's pin edge (commit 90b983c)
     - routing stage
     - 40.3 (global route, repaired)
     - 0
     - not read (440 hold buffers)
     - 0
     - 0, after 22 iterations (60 minutes, eight threads)
     - 58.1%
     - bus_if_revb_stack
   * - P47
     - hca_bus_if B
     - as above
     - ECO and final; sign-off run
     - 10.6 (SS)
     - 0
     - 5.2 (FF)
     - n/a
     - 0; sign-off DRC passes (38 windows)
     - 46,143 cells, 15.8% SLVT; SIGNOFF FAIL on electrical only (two scan inputs at 353.2 and 327.9 ps, limit 320); IR 0.82%
     - bus_if_revb_stack
   * - P47
     - hca_top B
     - on revision B's P47 views
     - global route, detailed route; clock round stopped
     - 3.8 (global route)
     - 0
     - 5.1 (global route)
     - 0
     - 0 after detailed route; clock round's route stopped at DRT-1231
     - clk skew 97.0 ps SS, 90.5 ps FF after the tree
     - bus_if_revb_stack
   * - P48
     - hca_bus_if B
     - P47 with the routing stage's slew repair to 224 ps (commit c0b8add)
     - routing stage to sign-off run
     - 6.7 (SS, sign-off 6.65)
     - 0
     - 3.3 (FF, sign-off)
     - 0
     - 0 after 16 iterations; sign-off DRC passes
     - 46,232 cells, 58.2%, 15.7% SLVT; SIGNOFF OPEN on electrical (read_entry[87]_reg/SI 348.1 ps at SS); IR 0.82%
     - bus_if_revb_stack
   * - P49
     - hca_bus_if B
     - P48 with the ECO stage's slew step and a route retried after DRT-1231 (commit c98db5b)
     - ECO stage to sign-off run
     - 6.7 (SS, sign-off 6.47)
     - 0
     - 3.3 (FF, sign-off)
     - n/a
     - 0 after the slew step's 4 iterations; sign-off DRC passes
     - 46,233 cells, 58.2%, 15.7% SLVT; SIGNOFF PASS, worst slew 299.6 ps at SS; IR 0.82%
     - bus_if_revb_stack
   * - P49
     - hca_top B
     - on revision B's P49 views (commit c98db5b)
     - global route, detailed route
     - 6.1 (global route)
     - 0
     - 4.8 (global route)
     - 0
     - 0 after 7 iterations
     - clk skew 118.8 ps SS, 103.8 ps FF after the tree (flow's view-based report)
     - top_revb_signoff
   * - P49
     - hca_top B
     - as above
     - clock and two hold rounds, final; sign-off run
     - 30.4 (SS, sign-off 30.86)
     - 0
     - 9.70 (FF, sign-off)
     - n/a
     - 0 after each round (each hold round's first session stopped at DRT-1231 and its second ended clean); sign-off DRC passes
     - 30,457 top cells, 8.0% SLVT; SIGNOFF PASS, worst slew 289.7 ps; IR 0.274%; flat clk skew 127.3 ps at SS (limit 100, own check fails), 94.9 ps at FF
     - top_revb_signoff
   * - P50
     - hca_bus_if B
     - P49 with the clock round's copied driver (ECO_CLOCK_CLONE, commit d182cab)
     - ECO stage to sign-off run
     - 6.3 (SS, sign-off 6.32)
     - 0
     - 3.0 (FF, sign-off)
     - n/a
     - 0 after the clock round's 19 iterations; sign-off DRC passes
     - 46,209 cells, 58.2%, 15.7% SLVT; SIGNOFF PASS (28 checks, frozen included); IR 0.82%; own span in the die 84.0 ps at SS (P49 104.3)
     - top_revb_skew
   * - P50
     - hca_top B
     - on P50's views, rising-edge views, no partition probe buffer, trunk nets at twice the spacing (commit ef1e09a)
     - floorplan to sign-off run
     - 21.5 (SS, sign-off 21.40)
     - 0
     - 9.89 (FF, sign-off)
     - 0
     - 0 after 10 iterations and after each round (each hold round's first session stopped at DRT-1231)
     - 30,022 top cells, 8.1% SLVT; SIGNOFF PASS (29 checks); IR 0.336%; flat clk skew 100.6 ps at SS (limit 100, own check fails), 82.7 ps at FF
     - top_revb_skew

   * - P51
     - hca_top B
     - P50 with a 25 ps partition delay cell in the tree's balancing (commit cf840b7)
     - tree to sign-off run
     - 15.0 (SS, sign-off 14.98)
     - 0
     - 9.50 (FF, sign-off)
     - 0
     - 0 after 14 iterations and after each round (the clock round's and the second hold round's first sessions stopped at DRT-1231)
     - 30,050 top cells, 8.1% SLVT; SIGNOFF PASS (29 checks); IR 0.356%; flat clk skew 88.6 ps at SS, 81.2 ps at FF (own check passes)
     - top_revb_skew

   * - P52
     - all five configurations
     - release build: one make signoff from a clean checkout (commit edac503), every final database byte-identical to P45's (revision A) and P50's and P51's (revision B)
     - synthesis to sign-off runs with the release bars, own checks and hand-off
     - as P45, P50 and P51 (sign-off: tag bank +35.81, bus interface +19.38 and +6.32, top +41.68 and +14.98)
     - 0
     - sign-off: +5.57, +5.17, +3.00, top +10.00 and +9.50
     - 0
     - 0 (sign-off DRC passes at every level)
     - SIGNOFF PASS with the release bars at all five configurations; every own check passes (flat clk skew 91.6 ps A and 88.6 ps B at SS); make signoff 20,164 s, failed: none
     - release_build

   * - P53
     - hca_tag_bank, hca_bus_if A and B
     - release 1.1: RTL repairs with priority holds, 66 x 176 um banks (commit 7488e8a); bus interfaces from release 1.0's sources
     - synthesis to sign-off runs (--record)
     - bank +20.8 at its final stage (sign-off +11.58); bus interfaces as P52 (sign-off +19.38 and +6.32)
     - 0
     - sign-off: bank +7.31, bus interfaces +5.17 and +3.00
     - 0
     - 0 (sign-off DRC passes at every level)
     - bank 21,941 cells at placement, 53.5%, 11.8% SLVT; SIGNOFF PASS; bus interfaces SIGNOFF FAIL on the mutants' control bar alone (13 of 20)
     - release_1_1
   * - P53
     - hca_top A and B
     - 416 and 402.8 x 220 um tops on the 66 um banks (commit 7488e8a); ECO rounds with the DRT-1231 retry in both revisions (a803460)
     - synthesis to sign-off runs (--record)
     - final stage +11.1 (A), +1.5 (B); sign-off B +51.48; flat SS +20.3 (A), +6.3 (B)
     - 0
     - sign-off B +9.45; flat +4.2 (A), +4.5 (B) at FF
     - 0
     - 0 after each round (A's first hold round stopped at DRT-1231 and its second session ended clean)
     - 29,390 (A) and 29,599 (B) top cells, 9.0% SLVT; B SIGNOFF OPEN (levels); A's run killed out of memory after 24 checks passed, no verdict; flat clk skew 94.4 ps (A) and 107.8 ps (B, own check fails) at SS
     - release_1_1
   * - P54
     - hca_top A
     - P53's database, judged alone with the bus interfaces' PASS reports in place
     - sign-off run (--record)
     - sign-off +31.72; flat SS +20.3
     - 0
     - sign-off +9.02; flat +4.2 (SS), +5.9 (FF)
     - 0
     - 0 (sign-off DRC passes)
     - SIGNOFF PASS (29 checks); IR 0.285%; 100.35 mW; flat clk skew 94.4 ps (SS), 64.5 ps (FF)
     - release_1_1
   * - P54
     - hca_top B
     - P53's routed top with a second clock round before the hold rounds (commit 53b3a2f)
     - second clock round to sign-off run (--record)
     - final stage +13.9; sign-off +46.38; flat SS +6.3
     - 0
     - sign-off +9.68; flat +2.0 at FF
     - 0
     - 0 after each round (no DRT-1231); sign-off DRC passes
     - 29,599 top cells, 9.0% SLVT; 4 delay buffers, then 314 and 6 hold buffers; SIGNOFF PASS (30 checks); IR 0.280%; 99.84 mW; flat clk skew 90.1 ps (SS), 79.8 ps (FF), own check passes
     - release_1_1

   * - P55
     - all five configurations
     - release 1.1 build: one make signoff from a clean checkout (commit c7a0d15), every final database byte-identical to P53's (tag bank, bus interfaces, top A) and P54's (top B)
     - synthesis to sign-off runs with the release bars, own checks and hand-off
     - as P53 and P54 (sign-off: tag bank +11.58, bus interfaces +19.38 and +6.32, top +31.71 and +46.38)
     - 0
     - sign-off: +7.31, +5.17, +3.00, top +9.02 and +9.68
     - 0
     - 0 (sign-off DRC passes at every level)
     - SIGNOFF PASS with the release bars at all five configurations (29, 29, 30, 30, 31 checks); every own check passes (flat clk skew 94.4 ps A and 90.1 ps B at SS); make signoff 17,128 s, failed: none
     - release_build_1_1

Bench runs that decided something are in ``hit_phase_throughput.rst``.
``signoff.csv`` holds the main figures of each level's last whole sign-off run
and is written by ``signoff run ... --record``.
