# Hokkaido-CA

Hokkaido-CA is the L2 coherence agent of one four-core server cluster. It keeps
the cluster's L2 tags in four interleaved tag banks, answers every snoop of the
ordered, retry-based cluster fabric within its seven-cycle window, tracks the
cluster's misses and castouts, and steers the L2 data array beside it. It is
built in ASAP7 for 1.25 ns at the slow corner (SS, 0.63 V, 100 C) as three
levels: the tag bank `hca_tag_bank` (hardened once, placed four times), the
bus interface `hca_bus_if`, and the top `hca_top`, with ten SRAMs in all.

![Revision A of the top after detailed routing and its two ECO rounds, run P41b (density map, partitions in red; written by flow/scripts/image_top.tcl with TOP_IMAGE_STAGE=6_final)](runs/hca_top_p41b_final.png)

**The design is not signed off.** Both partitions are: the tag bank (run
P37) and revision A of the bus interface (run P38) end their whole sign-off
runs in `SIGNOFF PASS`. The top is not. The partitions' timing views now
limit the slew on their pins, so the top's repair buffers the long nets into
them. Rebuilt on those views (run P41b), the top routes with no overflow and
no violation, and two ECO rounds take it to GDS with setup +14.9 ps (SS) but
hold -7.8 ps (FF) on one input port path (+5.1 ps in sign-off) and 21 pins
over the 320 ps slew limit. Its whole sign-off run fails only on
those 21 pins (`electrical`, open) and on a stale pending row for `slack`,
which passes alone; 27 checks pass, `levels` among them
([runs/top_signoff.rst](runs/top_signoff.rst)). The long nets run 180 um on
M3 in the gaps between the tag banks, because the global router gives M7 no
capacity over a partition while M7 is its top layer. Three attempts to put
them on M7 over the banks (runs P42 and P41c) did not end in a routed
database ([runs/top_long_nets_m7.rst](runs/top_long_nets_m7.rst)). The flat
clock skew is 133.8 ps at SS (limit 100). Revision B of the bus interface,
with its SRAMs stacked on the west side, has not routed: the band beside its
castout RAM lacks vertical tracks
([runs/bus_if_revb_stack.rst](runs/bus_if_revb_stack.rst)), so revision B of
the top is routed on a placeholder (run P33). The open items stand in
[signoff/pending](signoff/pending).

The figures below come from the runs named in [runs/runs.rst](runs/runs.rst).
The tag bank's P37 and the bus interface's P38 were built from an empty build
folder by the flow of commit `1e4c3ef` and signed off with the bench of
`2e189ca`; their views were written again by the flow of `f96ea27`, which
adds the pin limits. The top's P41b was built by the flow of commit `4a5ff52`
on those views. The top's P32 was built by the flow of commit `6726db6` on the
bus interface's views of run P27, and P30 by the flow of `83fedee` with the
scan budget of its run record. Flow figures are the flow's own reports unless
they say sign-off.

RTL freeze: commit `8a3b806`, 2026-12-20. After it an RTL change needs a
reason from a report, a review or a failing test. One such change followed:
commit `6510fcc` enables the assertions only after a held reset, because the
sign-off gate-level check starts registers at random
([runs/gatesim_reset_checks.rst](runs/gatesim_reset_checks.rst)).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| snoops per kcycle | at least 1,000 | 1,000 | bench run test=workload |
| core lookups per kcycle | at least 3,000 | 3,000 | bench run test=workload |
| lines per kcycle on each 256-bit path | at least 500 | 500 on all four | bench run test=workload |
| partial response after the snoop | at most 7 cycles | 6 | bench run test=workload |
| coverage, lines and branches | at least 90% | top 96.8/95.4, bank 97.8/96.7, bus interface 94.7/92.3 | sign-off coverage check, eleven runs |
| mutants caught, general (control) | 26 of 30 (14 of 20) | top 90% (85%), bank 27 (16), bus interface 27 (14) | sign-off mutants check; top from P41b |
| tag bank, whole sign-off | SIGNOFF PASS | PASS: 27 checks pass; setup +35.8 ps (SS), hold +5.6 ps (FF), no DRC or router violation | run P37 |
| bus interface, whole sign-off | SIGNOFF PASS | revision A PASS: 27 checks pass; setup +19.4 ps (SS), hold +5.2 ps (FF), port skew 28.2 ps (limit 62.5), clock-pin slew 38.3 ps at TT (limit 60); revision B not routed in detail | run P38; runs P40, P28 |
| top, whole sign-off | SIGNOFF PASS | revision A FAIL on P41b: 27 checks pass (drc, lvs, equiv, gatesim, levels, clocks, ir, power 100.2 mW, setup +39.2 ps SS, hold +5.1 ps FF); electrical open on 21 pins over 320 ps (worst 515.9 ps); slack failed on a stale pending row and passes alone | run P41b (commit `4a5ff52`); P32 and P30 before |
| placed setup within 5% of the period | -62 ps or better | bank +52.9, bus interface +37.8 (A) and +15.6 (B), top +150.7 (A, real views) | runs P25, P32, P40 and the bus interface's rebuild, placement reports |
| utilization, tag bank | 54% | 49.0% placed, 51.1% routed | run P25 |
| utilization, bus interface | 50% (56% in revision B) | 47.9% placed (A), 51.2% routed (A), 54.6% placed (B) | placement reports, runs P38, P40 |
| channels between partitions | at most 12 um | 2 um between banks, 10 um to the bus interface | floorplan of the top |
| north and south pins west of revision B's 90% mark | 384.12 um | 384.06 um | check-floorplan, both revisions |
| SLVT share | at most 32% | bank 9.6%, bus interface 16.0%, top 8.1% (A) and 8.3% (B), routed | runs P37, P38, P41b, P33 |
| scan chains | at most 400 flops | longest 374, chains 11 (bank), 26 (bus interface), 14 (top) | scan_chains.txt |
| clock skew, flat | at most 100 ps | 133.8 ps at SS and 87.6 ps at FF over every register of the die after routing and ECO (P41b; P39 127.8 and 114.0, P32 147.7 and 108.5); 84.9 ps at SS at P41b's global route | runs P32, P39, P41b, one corner per session; open |
| clk insertion delay, flat | at most 595 ps | 516.8 ps at SS (P41b), 579.8 ps (P39) | runs P39, P41b, one corner per session |
| clk_axi insertion delay | at most 714 ps | 467.1 ps mean at SS (P30) | sign-off clocks check of P30 |
| static IR drop | 1.5% per level, 3% summed | tag bank 0.27%, bus interface 0.29%, top 0.31% (sign-off); 0.58% and 0.60% summed with the top | runs P37, P38, P41b, check_ir_split.tcl |
| cells | about 114,000 | 4 x 22,369 + 38,239 + 23,651 = 151,366 synthesized | synthesis of each level |

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes and the design
  review table in [doc/](doc/), with the floorplan changes and their reasons.
- Murphi models of the fabric messages (three agents) and of the tag-bank
  pipeline, clean with every rule on; each rule has a switch whose
  counterexample was reproduced (`make model`).
- RTL of every level at full size, MISS_DEPTH 16 from the measured cell count,
  frozen.
- The self-checking testbench with a reference model and eleven runs; every
  run passes and the workload meets every throughput goal. The mutant bars
  are met at every level; the bench checks the victim order and snoops
  during a core reset's tag clear, which caught two of the tag bank's
  survivors.
- The tag bank, signed off: `SIGNOFF PASS` on its whole run (P37), rebuilt
  from an empty build folder, with its clock pin inside its outline so that
  its abstract gives the top access to every pin.
- The bus interface, revision A, signed off: `SIGNOFF PASS` on its whole run
  (P38). Registers placed far from their clock gate's others now get a copy
  of the gate before the tree is built (46 copies), which took the port skew
  from 72 to 28.2 ps ([runs/clock_pin_slew_eco.rst](runs/clock_pin_slew_eco.rst)).
- The partitions' floorplans: clock pins on a track inside the outline, the
  bus interface's east pins in bit order facing the top, and a bus-interface
  tree of 290 ps and 55 ps spread at placement.
- Revision A of the top routed to GDS on the real views of both partitions,
  with a hold ECO stage on the routed database, no router violation and
  a first whole sign-off run (P30) whose lvs, drc, equiv, gatesim, mutants,
  coverage, ir and power pass ([runs/top_signoff.rst](runs/top_signoff.rst)).
- Revision B of the top routed to GDS on a placeholder bus interface with
  revision B's real pins (run P33): no router violation, setup +28.9 ps (SS)
  and hold +9.9 ps (FF), each corner alone.
- CI (`make ci`): lock, design, bench, coverage and mutants at every level,
  the tag bank's flow through placement with its constraint and floorplan
  checks, the settings check and an early sign-off of every level. The last
  rehearsal on a clean clone (commit `2eea17b`, empty HOME) passed in 1,744 s
  on seven cores.

Open:

- The bus interface, revision B: in revision A's floorplan global routing
  overflowed at the mouth of the 28 um channel between its two SRAMs (runs
  P28, P29, [runs/bus_if_revb_channel.rst](runs/bus_if_revb_channel.rst)),
  and with both SRAMs stacked on the west side (P40, P43) the band beside the
  castout RAM lacked vertical tracks and detailed routing did not end
  ([runs/bus_if_revb_stack.rst](runs/bus_if_revb_stack.rst)). The flow now
  staggers them: the castout RAM in the south-west corner, 5.4 um up,
  facing east, and the fill RAM in the north-east corner, facing west. Run
  P46 placed it with setup +26.4 ps (54.3%), built the tree with setup
  +28.6 ps and hold +9.8 ps, and its detailed route went from 28,367
  violations to 1 in 33 iterations (P40 stood at 1,054 after 14), but stayed
  at 1 through the 45th and was stopped. Revision B has no routed database,
  views, GDS or sign-off.
- The top, revision A. Its last whole sign-off run (P32) failed on hold
  (-8.8 ps at FF, 8 endpoints), slew on two long nets (worst 367 ps) and
  levels. P39 showed that no limit reached the partitions' pins (381 nets of
  up to 1.5 ns into them); the views now carry one, and with the north clock
  taps kept off the partitions and resistance-aware layer assignment the
  rebuild P41b routes with no overflow, setup +2.1 ps and hold +3.8 ps on the
  global route ([runs/top_rebuild_limits.rst](runs/top_rebuild_limits.rst)).
  Extraction after detailed routing then finds 440 endpoints under 10 ps of
  hold (worst -57.7 ps) and 18 long nets. Each ECO round with repeaters
  routes every signal net again, which makes new long nets, so two rounds end
  at 21 pins over 320 ps (worst 515.9 ps); sign-off reads setup +39.2 ps
  and hold +5.1 ps, and fails the run on those pins alone. Those nets run
  180 um on M3 in the gaps between the banks, since the global router gives
  M7 over a partition capacity only with M8 in its range. With M8 open at no
  capacity in the routing stage (P42) the crossings moved onto M7 over the
  banks and the global route read the same slack, but the detailed route
  stood at 19 violations from its tenth iteration to its 57th and was
  stopped. A wire-only ECO of the 35 long nets on P41b (P41c) stopped in the
  detailed router on untouched nets after a full global route, and got no
  guides from an incremental one
  ([runs/top_long_nets_m7.rst](runs/top_long_nets_m7.rst)).
- Flat clock skew over every register of the die: 133.8 ps at SS after
  P41b's ECO (target 100 ps), 84.9 ps on its global route. The top's tree is
  balanced on estimated wires, and extraction reads its taps' registers 40
  to 60 ps earlier, while the partitions' insertion comes from their views.
  Each tap's own registers spread by 10 ps or less (two taps by 41 and
  38 ps). By the analysis of P41b's route, one or two delay buffers in front
  of 13 taps and the clk_axi gate, as an ECO on the routed database followed
  by a hold round, leave a window of 85 ps below the latest register; the
  ECO was not applied, so no skew after it was measured.
- The top, revision B: no routed bus-interface views, so no sign-off run.
- Flat timing: the script now annotates every driver that has a load and
  measures clk_axi from each register's own clock arrival
  ([runs/flat_timing.rst](runs/flat_timing.rst)). On P41b's sign-off
  outputs it fails at SS only: setup -3.5 ps on core port inputs, whose
  budget's reference register moves later when timed flat, and clk skew
  139.0 ps. FF and shift pass.
- A whole `make signoff` from a clean checkout. Its partition half was run
  in this form: both partitions were built from an empty build folder and
  signed off (P37, P38). The top was rebuilt from synthesis and run through
  sign-off by hand (P41b); revision B was not, nor its IR-drop split.
- The flow-only multicycle on `scan_en` and `scan_in` at the top rests on a
  written reason; sign-off's modes hold `scan_en` constant instead.
- The ECO stages repeat the partitions' filler list and the top's rerouting
  code (`duplicates` lists them), and the top's final stage renames nets that
  share an instance's name instead of the tree stage naming them apart.
- A burst of 16 misses to one bank within four cycles, with the fabric
  accepting no request, answers CST_RETRY from the bank's four replay slots;
  the interface specification now names that cause.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command's lock, design, bench and mutant checks at every level, the
flow through placement of the tag bank with the constraint and floorplan
checks, `signoff run --early` on every level, and the settings check.

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make model` | both Murphi models, five minutes at most each |
| `make hca_tag_bank-place`, `make hca_bus_if-final` | a partition to a stage (synth, floorplan, scan, pdn, place, cts, route, eco, final, views); the eco stage buffers slow register clock pins, then makes threshold swaps |
| `make top`, `make top-revb` | the top of revision A or B through the clock tree; `make top-grt`, `make top-route`, `make top-eco` and `make top-final` route it, repair its hold and long nets in two ECO rounds and write its GDS (`make top-revb-final` for revision B) |
| `make signoff` | every level from a clean checkout, then the sign-off command on each and the project's checks; it has not been run whole |
| `make check-floorplan`, `make check-settings`, `make checks`, `make checks-fail` | the project's own checks, and each of them failing on its bad input |
| `make gate-sim` | the stride and core-reset runs on the final netlists of all three levels together |

A stage is redone when the content of its inputs changes. `build/` can be a link
to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, Tcl 8.6 and GNU make, with the ASAP7 platform files of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
Debian's `rumur` package, which it does not install.
