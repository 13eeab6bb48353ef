# Hokkaido-CA, release 1.1

Hokkaido-CA is the L2 coherence agent of one four-core server cluster. It keeps
the cluster's L2 tags in four interleaved tag banks, answers every snoop of the
ordered, retry-based cluster fabric within its seven-cycle window, tracks the
cluster's misses and castouts, and steers the L2 data array beside it. It is
built in ASAP7 for 1.25 ns at the slow corner (SS, 0.63 V, 100 C) as three
levels: the tag bank `hca_tag_bank` (hardened once, placed four times, 66 x
176 um), the bus interface `hca_bus_if`, and the top `hca_top`, with ten SRAMs
in all. The top comes in two revisions with the same logic and the same pins:
revision A, 416 x 220 um, and revision B, 402.8 x 220 um, which leaves the
east 13.2 um to the data-array neighbor's redundancy columns. The chip uses
one of the two.

| revision A, 416 x 220 um | revision B, 402.8 x 220 um |
|---|---|
| ![Revision A of the top, final database of run P55](runs/hca_top_p53_final.png) | ![Revision B of the top, final database of run P55](runs/hca_top_revb_p54_final.png) |

The pictures show the final databases of run P55, drawn from them again and
byte-identical to the pictures of P53 (revision A) and P54 (revision B):
placement density of the top's own cells, partitions in red, written by
`flow/scripts/image_top.tcl` with `TOP_IMAGE_STAGE=6_final`.

Release 1.1 is commit `c7a0d15`. Run P55, one `make signoff` from a clean
checkout of that commit ([runs/release_build_1_1.rst](runs/release_build_1_1.rst)),
built every level of both revisions to GDS, ECOs included, ran the sign-off
command with the release bars on each of the five configurations and the
project's own scripts on what it built, and ended with `make signoff ended
2026-12-25 11:25:44 after 17128 s, failed: none`: every verdict is `SIGNOFF PASS`,
`signoff/pending` is empty, and every own check passes. Commits after
`c7a0d15` change only the run records and the documents. Release 1.0 is
commit `b081586` (run P52); what release 1.1 changed, and how each level
closed, is in the run records ([runs/closure.rst](runs/closure.rst)).

## Targets and results of release 1.1

Figures from run P55: the sign-off command's reports (`signoff run
--release`, `build/signoff/NAME/`) and the project's own checks that `make
signoff` ran, as the last column says. "A" and "B" are the revisions.

| target | specification | measured (P55) | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS at all five with the release bars: tag bank (29 checks), bus interfaces (29 and 30), tops (30 and 31) | `signoff run --release` in `make signoff` |
| snoops per kcycle | at least 1,000 | 1,000 | bench, test=workload |
| core lookups per kcycle | at least 3,000 | 3,000 | bench, test=workload |
| lines per kcycle on each 256-bit path | at least 500 | 500 on all four | bench, test=workload |
| partial response after the snoop | at most 7 cycles | 6 | bench, test=workload |
| coverage, lines and branches | at least 90% | bank 97.8/96.7, bus interface 94.7/91.9, top 96.8/95.3 | coverage check, eleven runs |
| mutants caught, general (control) | 26 of 30 (14 of 20) | bank 27 (16); bus interfaces 27 (17) each; tops 27 (17) each | mutants check |
| setup slack at SS | at least 0 | bank +11.6, bus interface +19.4 (A) and +6.3 (B), top +31.7 (A) and +46.4 (B) ps; flat +20.3 (A) and +6.3 (B) ps | slack check, check_flat_timing.sh |
| hold slack at every corner | at least 0 | bank +7.3, bus interface +5.2 (A) and +3.0 (B), top +9.0 (A) and +9.7 (B) ps; flat +4.2 (A) and +2.0 (B) ps | slack check, check_flat_timing.sh |
| slew | at most 320 ps | worst 271.3 (bank), 312.3 (bus interface A), 298.5 (B), 284.2 (top A), 287.3 ps (top B) at SS | electrical check |
| clock skew, flat | at most 100 ps | clk 94.4 ps at SS and 64.5 ps at FF (A), 90.1 and 79.8 ps (B); clk_axi 24.6 and 15.1 ps (A), 26.1 and 14.8 ps (B) | check_flat_timing.sh |
| clk insertion delay, flat | at most 595 ps | 539.7 ps at SS, 348.6 at FF (A); 507.1 and 337.8 ps (B) | check_flat_timing.sh |
| clk_axi insertion delay, flat | at most 714 ps | 484.2 ps at SS (A), 466.2 ps (B) | check_flat_timing.sh |
| static IR drop | 1.5% per level, 3% summed | bank 0.292%, bus interface 0.292% (A) and 0.819% (B), top 0.285% (A) and 0.280% (B); summed through the bus interface 0.577% (A) and 1.099% (B) | ir check, check_ir_split.tcl |
| power at 1.25 ns, typical corner | reported | top 100.35 (A) and 99.84 mW (B), partitions included; bank 16.9, bus interface 21.4 (A) and 20.8 mW (B) | power check |
| die area | tag bank 11,616, bus interface 20,460, top 91,520 um2 | 11,616; 20,460 (A) and 18,004.8 (B); 91,520 (A) and 88,616 (B) | goals check |
| utilization at placement | bank 54%, bus interface 50% (56% in B) | bank 53.5%, bus interface 47.9% (A) and 54.3% (B) | check-floorplan |
| outline | about two to one | 1.89 (A) and 1.83 (B) to one, read as within 10% | check-floorplan |
| north and south pins west of revision B's 90% mark | 362.52 um | 362.46 um | check-settings, check-floorplan |
| SLVT share | at most 32% | bank 12.5%, bus interface 16.0% (A) and 15.7% (B), tops 9.0%, final databases | check_slvt.tcl |
| scan chains | at most 400 flops | longest 374; every chain shifts with the tester protocol held: 11 (bank), 26 (bus interface), 84 through each top | check-scan-shift |
| reset | no X on a control output after reset | 10 (bank), 24 (bus interface), 22 (top) control outputs known after reset | check_reset_x.tcl |
| hand-off views | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC | written for both revisions and read back at slow, typical and fast (worst port setup +117.6 ps A, +119.3 ps B at slow) | make handoff, check-handoff |

## What is closed and what is open

Closed:

- Release 1.1 signed off by one `make signoff` from a clean checkout (run
  P55, commit `c7a0d15`): `SIGNOFF PASS` with the release bars at all five
  configurations, the die-area goals met, every own check passing, and the
  hand-off views written and read back. Each run's lock check compared the
  specification's lock (`LOCK PASS`), and `signoff/pending` is empty.
- P55's final databases are byte-identical to those that the stage targets
  had built and signed off before (P53 and P54), so `make signoff` builds
  what is signed off.
- The testbench's two directed cases for the bus interface's control
  mutants 94 and 102 are in P55's sign-off runs.

Open:

- Bus interface mutants without a catching test: control 95 (not
  explained: a directed case catches a copy of the RTL with the whole arm
  removed, but not the mutant, which drops only the arm's state update),
  and 91 and 108, which change only a time and a draw that the
  specification leaves free (tests/cases/bench_runs.rst, Mutants left).
- Revision B's flat hold at FF is +2.0 ps, with the partitions flat (the
  top's own sign-off reads +9.68 ps).
- One priority change closes a bank's write queue to non-priority snoops
  until it drains, and one priority intervention closes its slots; this
  trades throughput under priority traffic for a bank that fits 54% at 66
  um (per-agent tracking placed at 54.7%).
- The SRAMs are timed from the kit's typical-only views at every corner, so
  every slack through them and the power and IR figures are estimates; the
  GDS holds the SRAMs as empty cells, because the kit ships no layout for
  them.
- The top's final stage renames nets that share an instance's name instead
  of the tree stage naming them apart. The final stage's own report reads
  both corners in one session, so its hold figure at FF (-61.1 ps in A,
  -80.3 ps in B, on `clk_axi`) takes the slow corner's `clk_axi` latency; the
  sign-off runs and the ECO rounds read one corner a session.
- The header comment of `flow/scripts/eco_top_apply_retry.tcl` says that
  revision A runs without the retry; both revisions use it. It is left as
  it is, because the ECO stages' stamps hold the script's text and a change
  would build new databases.
- A burst of 16 misses to one bank within four cycles, with the fabric
  accepting no request, answers CST_RETRY from the bank's four replay slots;
  the interface specification names that cause.
- Three pairs of near-duplicate files remain (the two SRAM models, the
  hand-off and partition view writers, the hand-off and flat timing check
  wrappers).

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command's lock, design, bench and mutant checks at every level, the
flow through placement of the tag bank with the constraint and floorplan
checks, `signoff run --early` on every level, and the settings check. The
last rehearsal, on a fresh clone of commit `bc4b3e1` with an empty HOME,
passed in 13 min 42 s. The commands were run from fresh clones as a new user
would: `make ci`, `make signoff` (P55 for release 1.1) and `make model`
(release 1.0, once `rumur` was installed).

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | the release build: every level of both revisions from a clean checkout, levels side by side on pinned cores, `signoff run --release` on each of the five configurations, the settings, floorplan and pin checks, the project's checks and the hand-off views with their read-back; each step's log in `build/logs/` and its time in `build/signoff_times.txt` (P55: 17,128 s, 4 h 45 min); the release bars refuse any row in `signoff/pending`, so it cannot pass while one stands |
| `make model` | both Murphi models, five minutes at most each |
| `make hca_tag_bank-place`, `make hca_bus_if-final` | a partition to a stage (synth, floorplan, scan, pdn, place, cts, route, eco, final, views); the eco stage buffers slow register clock pins, then makes threshold swaps |
| `make top`, `make top-revb` | the top of revision A or B through the clock tree; `make top-grt`, `make top-route`, `make top-eco` and `make top-final` route it, delay early clock taps in a clock round (two rounds in revision B), repair its hold and long nets in two hold rounds and write its GDS (`make top-revb-final` for revision B) |
| `make handoff`, `make check-handoff` | each revision's GDS, LEF, Liberty at three corners, netlists, SPEF and SDC in `build/handoff/`, and their read-back as an integrator would |
| `make check-floorplan`, `make check-settings`, `make checks`, `make checks-fail` | the project's own checks, and each of them failing on its bad input |
| `make gate-sim` | the stride and core-reset runs on the final netlists of all three levels together |

A stage is redone when the content of its inputs changes. `build/` can be a link
to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(version 1.6d made the verdicts of P55), and OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Tcl 8.6 and GNU
make, with the ASAP7 platform files of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`
package (`apt-get install rumur`), which it does not install.
