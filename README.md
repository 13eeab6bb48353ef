# Hokkaido-CA

Hokkaido-CA is the L2 coherence agent of one four-core server cluster. It keeps
the cluster's L2 tags in four interleaved tag banks, answers every snoop of the
ordered, retry-based cluster fabric within its seven-cycle window, tracks the
cluster's misses and castouts, and steers the L2 data array beside it. It is
built in ASAP7 for 1.25 ns at the slow corner (SS, 0.63 V, 100 C) as three
levels: the tag bank `hca_tag_bank` (hardened once, placed four times), the
bus interface `hca_bus_if`, and the top `hca_top`, with ten SRAMs in all.

![Revision B of the top at placement, partitions in red](runs/hca_top_revb_place.png)

**The design is not signed off.** No level has a `SIGNOFF PASS` yet. The
figures below come from commit `STATUS_COMMIT` and the runs named in
[runs/runs.rst](runs/runs.rst).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| snoops per kcycle | at least 1,000 | 1,000 | bench run test=workload |
| core lookups per kcycle | at least 3,000 | 3,000 | bench run test=workload |
| lines per kcycle on each 256-bit path | at least 500 | 500 on all four | bench run test=workload |
| partial response after the snoop | at most 7 cycles | 6 | bench run test=workload |
| slow-corner setup WNS, tag bank | 0 | +43.8 ps routed | flow run P10 (not sign-off) |
| fast-corner hold WNS, tag bank | 0 | +3.8 ps routed | flow run P10 (not sign-off) |
| utilization, tag bank | 54% | 50.3% placed, 51.2% routed | runs P6, P10 |
| utilization, bus interface | 50% (56% in revision B) | 51.7% placed before its last area cut | run P8 |
| channels between partitions | at most 12 um | 4 um | check-floorplan on the top |
| north and south pins west of revision B's 90% mark | 384.12 um | 384.06 um | check-floorplan, both revisions |
| SLVT share | at most 32% | 10 to 15% by level | check-slvt at placement |
| scan chains | at most 400 flops | longest 353 (top), 11/26/14 chains | scan_chains.txt, check-floorplan |
| clock insertion delay, skew | 595 ps clk, 714 ps clk_axi, 100 ps skew | 693 ps and 212 ps flat at the top, on placeholder views | run P12, open |
| static IR drop | 1.5% per level, 3% summed | not measured by sign-off yet | open |
| cells | about 114,000 | about 4 x 22,300 + 38,200 + 22,000 = 149,500 synthesized | synthesis of each level |

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes and the design
  review table in [doc/](doc/).
- Murphi models of the fabric messages (three agents) and of the tag-bank
  pipeline, run clean by `make model`; each protocol rule has a switch whose
  counterexample was reproduced.
- RTL of every level at full size, MISS_DEPTH 16 from the measured cell count.
- The self-checking testbench with a reference model and nine runs; the
  workload meets every throughput goal.
- Floorplans of both revisions from the reviewed plan, pins by edge, power grids,
  scan chains, and placement of every level; the tag bank routed to a final
  database and GDS with no router violations.

Open (each also stands in `signoff/pending` with its figure):

- Sign-off has not been run in full at any level.
- The top's clock tree misses insertion delay and skew, and its hold repair
  ran out of buffers (runs P12, P13).
- The top's placement misses setup on `scan_en` paths at the functional period.
- Routing and GDS of the bus interface and the top, views of revision B's
  bus interface, flat timing, the IR-drop split.
- RTL freeze is not declared.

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
| `make top`, `make top-revb` | the top of revision A or B through the clock tree |
| `make check-floorplan`, `make check-settings`, `make checks` | the project's own checks |

A stage is redone when the content of its inputs changes. `build/` can be a link
to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, Tcl 8.6 and GNU make, with the ASAP7 platform files of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
Debian's `rumur` package, which it does not install.
