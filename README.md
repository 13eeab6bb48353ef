# Hokkaido-CA

Hokkaido-CA is the L2 coherence agent of one four-core server cluster. It keeps
the cluster's L2 tags in four interleaved tag banks, answers every snoop of the
ordered, retry-based cluster fabric within its seven-cycle window, tracks the
cluster's misses and castouts, and steers the L2 data array beside it. It is
built in ASAP7 for 1.25 ns at the slow corner (SS, 0.63 V, 100 C) as three
levels: the tag bank `hca_tag_bank` (hardened once, placed four times), the
bus interface `hca_bus_if`, and the top `hca_top`, with ten SRAMs in all.

![Revision A of the top after detailed routing, run P26 (density map, partitions in red; the bus interface is a placeholder with its real pins)](runs/hca_top_final.png)

**The design is not signed off.** No level has a `SIGNOFF PASS` yet. The tag
bank passes every sign-off check but mutants (`SIGNOFF OPEN`, run P25); the
bus interface (revision A) is open only on the clock pins' slew (`SIGNOFF OPEN`, run P27); the top is open. The open items stand in
[signoff/pending](signoff/pending). The figures below come from the runs named in
[runs/runs.rst](runs/runs.rst): the tag bank's P25, the bus interface's P27
and the top's P26 were built from commit `299fc44` (RTL of `6510fcc`), with
the top's final stage of `fdf8f8f` and the bus interface's ECO stage of
`d72b282`. Flow figures are the flow's own reports
unless they say sign-off.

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
| mutants caught, general (control) | 26 of 30 (14 of 20) | top 27 (17), bank 25 (16), bus interface 27 (14) | sign-off mutants check; the bank is open |
| tag bank, whole sign-off | SIGNOFF PASS | OPEN: 26 checks pass, mutants open; setup +35.8 ps (SS), hold +5.6 ps (FF), no DRC or router violation | run P25, commit `c94cc32` |
| placed setup within 5% of the period | -62 ps or better | bank +52.9, bus interface +37.8 (A) and +25.3 (B); top with placeholder views in its runs | run P25 and the bus interface's rebuild, placement reports |
| bus interface, whole sign-off | SIGNOFF PASS | revision A OPEN: 26 checks pass, setup +1.8 ps (SS), hold +2.9 ps (FF), no DRC or router violation; clocks open, 5 of 8,841 register clock pins over 60 ps of slew at TT (worst 105.5 ps); revision B fails legalization on one slew-repair buffer | run P27 (third sign-off run, commit `d72b282`), runs P28, P29 |
| utilization, tag bank | 54% | 49.0% placed, 51.1% routed | run P25 |
| utilization, bus interface | 50% (56% in revision B) | 47.9% placed (A), 54.8% placed (B) | placement reports of the rebuild |
| channels between partitions | at most 12 um | 2 um between banks, 10 um to the bus interface | floorplan of the top |
| north and south pins west of revision B's 90% mark | 384.12 um | 384.06 um | check-floorplan, both revisions |
| SLVT share | at most 32% | bank 9.6% routed; 10 to 15% by level, placed | run P25, check-slvt |
| scan chains | at most 400 flops | longest 364, chains 11 (bank), 26 (bus interface), 14 (top); the bank's final chains shift | scan_chains.txt, check-scan-shift on P23 |
| clock skew, flat | at most 100 ps | 118.5 ps at SS and 102.4 ps at FF after routing (82.7 and 57.2 ps on placement estimates) | run P26, placeholder bus interface, one corner per session; open |
| clk insertion delay, flat | at most 595 ps | 564.5 ps at SS after routing, with a placeholder bus interface (280 ps own tree); the rebuilt bus interface's tree is 290 ps at placement | run P26; open until the real bus interface is in |
| clk_axi insertion delay | at most 714 ps | 469.8 ps (placeholder), 488.9 ps (real views of P22) | top CTS, one corner per session |
| static IR drop | 1.5% per level, 3% summed | tag bank 0.27%, bus interface 0.29% (sign-off); the top not measured | runs P25, P27 |
| cells | about 114,000 | 4 x 22,369 + 38,239 + 23,259 = 151,024 synthesized | synthesis of each level |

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
  are met at the top and the bus interface.
- The tag bank through routing, ECO, GDS and views, with every sign-off check
  but mutants passing (run P25), its clock pin inside its outline so that its
  abstract gives the top access to every pin.
- The partitions' floorplans: clock pins on a track inside the outline, the
  bus interface's east pins in bit order facing the top, and a bus-interface
  tree of 290 ps and 55 ps spread at placement.
- CI (`make ci`): lock, design, bench, coverage and mutants at every level,
  the tag bank's flow through placement with its constraint and floorplan
  checks, the settings check and an early sign-off of every level.

Open:

- The tag bank's mutant bar (25 of 30): the five survivors are listed in
  `signoff/pending` with the reason no port shows them.
- The bus interface: revision A is routed with views and GDS, and its
  sign-off is open only on clocks (run P27): 5 register clock pins are over
  60 ps of slew at the typical corner, behind SLVT tree buffers, which needs
  the tree stage. Revision B fails detailed placement after global-route
  repair on one slew-repair buffer (runs P28, P29). Revision B failed detailed placement after global-route repair at
  57.6% utilization (run P28) and is being routed again with a 40 ps margin.
- The top: revision A is routed with no DRC marker and has a GDS (run P26),
  but on a placeholder bus interface, and it misses timing once extracted
  (setup -58.2 ps on the bus interface's `scan_out` paths, hold -31.1 ps on
  `scan_in` to the banks, flat skew 118.5 ps): the tree must be balanced on
  routed parasitics and hold repaired with more margin. Revision B of the top
  and every sign-off run of the top are open.
- A whole `make signoff` from a clean checkout, flat timing and the IR-drop
  split, which need every level routed.
- The flow-only multicycle on `scan_en` and `scan_in` at the top rests on a
  written reason; sign-off's modes hold `scan_en` constant instead.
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
| `make hca_tag_bank-place`, `make hca_bus_if-final` | a partition to a stage (synth, floorplan, scan, pdn, place, cts, route, eco, final, views) |
| `make top`, `make top-revb` | the top of revision A or B through the clock tree; `make top-grt`, `make top-route` and `make top-final` route it and write its GDS |
| `make signoff` | every level from a clean checkout, then the sign-off command on each and the project's checks; it has not been run whole, and the top has no final stage yet |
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
