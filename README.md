# Hokkaido-CA

Hokkaido-CA is the L2 coherence agent of one four-core server cluster. It keeps
the cluster's L2 tags in four interleaved tag banks, answers every snoop of the
ordered, retry-based cluster fabric within its seven-cycle window, tracks the
cluster's misses and castouts, and steers the L2 data array beside it. It is
built in ASAP7 for 1.25 ns at the slow corner (SS, 0.63 V, 100 C) as three
levels: the tag bank `hca_tag_bank` (hardened once, placed four times), the
bus interface `hca_bus_if`, and the top `hca_top`, with ten SRAMs in all.

![Revision B of the top at placement (density map), partitions in red](runs/hca_top_revb_place.png)

**The design is not signed off.** No level has a `SIGNOFF PASS` yet; the
open items stand in [signoff/pending](signoff/pending). The figures below come
from commit `bcae819` (flow) on the RTL frozen at `8a3b806`, and the runs named in [runs/runs.rst](runs/runs.rst);
flow figures are the flow's own reports unless they say sign-off.

RTL freeze: commit `8a3b806`, 2026-12-20. After it an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| snoops per kcycle | at least 1,000 | 1,000 | bench run test=workload |
| core lookups per kcycle | at least 3,000 | 3,000 | bench run test=workload |
| lines per kcycle on each 256-bit path | at least 500 | 500 on all four | bench run test=workload |
| partial response after the snoop | at most 7 cycles | 6 | bench run test=workload |
| coverage, lines and branches | at least 90% | top 96.8/95.2, bank 97.8/96.4, bus interface 94.6/92.2 | sign-off coverage check |
| mutants caught, general (control) | 26 of 30 (14 of 20) | top 24 (16), bank 21 (15), bus interface 24 (14) | sign-off mutants check; open |
| setup and hold, tag bank | 0 or better at SS and FF | setup +35.0 ps, hold -1.2 ps at FF on two inputs | sign-off timing of run P15; rerun with a larger hold margin under way |
| placed setup within 5% of the period | -62 ps or better | bank +50.2, bus interface +2.2 (A) and +1.5 (B); top -134.6, all on paths through the placeholder bus interface, its own paths +518 | runs P14, P16, P18, placement before P19; the top is open |
| utilization, tag bank | 54% | 49.0% placed, 51.1% routed | runs P14, P15 |
| utilization, bus interface | 50% (56% in revision B) | 47.9% placed (A), 54.5% placed (B) | runs P16, P18 |
| channels between partitions | at most 12 um | 4 um | check-floorplan on the top |
| north and south pins west of revision B's 90% mark | 384.12 um | 384.06 um | check-floorplan, both revisions |
| SLVT share | at most 32% | 10 to 15% by level, placed | check-slvt |
| scan chains | at most 400 flops | longest 364, chains 11 (bank), 26 (bus interface), 14 (top) | scan_chains.txt, check-floorplan |
| clock skew, flat | at most 100 ps | 97.6 ps (A), 91.5 ps (B) at SS | top CTS, run P19, placeholder bus interface |
| clk insertion delay, flat | at most 595 ps | 603 to 628 ps | run P19; open |
| clk_axi insertion delay | at most 714 ps | 575 ps | run P19 |
| static IR drop | 1.5% per level, 3% summed | tag bank 0.29% (sign-off); others not measured | sign-off layout check of run P15 |
| cells | about 114,000 | 4 x 22,432 + 38,120 + 23,259 = 151,107 synthesized | synthesis of each level, frozen RTL |

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes and the design
  review table in [doc/](doc/), with the floorplan change after first
  synthesis and its review.
- Murphi models of the fabric messages (three agents) and of the tag-bank
  pipeline, clean with every rule on; each rule has a switch whose
  counterexample was reproduced (`make model`).
- RTL of every level at full size, MISS_DEPTH 16 from the measured cell count,
  frozen.
- The self-checking testbench with a reference model and ten runs (6 s in
  all); every run passes and the workload meets every throughput goal.
- Floorplans of both revisions from the reviewed plan, pins by edge, power
  grids, scan chains, and placement of both partitions within 5% of the
  period.
- The tag bank routed to a final database, GDS and views, with no router
  violation; every sign-off timing and layout check but fast-corner hold
  passes on it.
- CI (`make ci`): lock, design, bench, coverage and mutants at every level,
  the tag bank's flow through placement with its constraint and floorplan
  checks, the settings check and an early sign-off of every level.

Open:

- Mutant bars at all three levels (survivors in `signoff/pending`).
- Fast-corner hold of the routed tag bank (-1.2 ps), being rerouted.
- The top's clk insertion delay (603 to 628 ps against 595), and its placed
  setup, which waits for the bus interface's real views.
- Routing of the bus interface (under way) and of the top (global route of
  revision A left 4,615 overflow against a placeholder bus interface); GDS,
  views and sign-off of both; revision B beyond placement.
- A whole `make signoff` from a clean checkout, flat timing and the IR-drop
  split, which need every level routed.
- The flow-only multicycle on `scan_en` and `scan_in` at the top rests on a
  written reason; sign-off's modes hold `scan_en` constant instead.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command's lock, design, bench and mutant checks at every level, the
flow through placement of the tag bank with the constraint and floorplan
checks, `signoff run --early` on every level, and the settings check.

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make model` | both Murphi models, five minutes at most each |
| `make hca_tag_bank-place`, `make hca_bus_if-final` | a partition to a stage (synth, floorplan, scan, pdn, place, cts, route, final, views) |
| `make top`, `make top-revb` | the top of revision A or B through the clock tree; `make top-grt`, `make top-route` route it |
| `make signoff` | every level from a clean checkout, then the sign-off command on each and the project's checks; it has not been run whole, and the top has no final stage yet |
| `make check-floorplan`, `make check-settings`, `make checks`, `make checks-fail` | the project's own checks, and each of them failing on its bad input |

A stage is redone when the content of its inputs changes. `build/` can be a link
to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, Tcl 8.6 and GNU make, with the ASAP7 platform files of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
Debian's `rumur` package, which it does not install.
