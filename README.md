# Hokkaido-CA, release 1.0

Hokkaido-CA is the L2 coherence agent of one four-core server cluster. It keeps
the cluster's L2 tags in four interleaved tag banks, answers every snoop of the
ordered, retry-based cluster fabric within its seven-cycle window, tracks the
cluster's misses and castouts, and steers the L2 data array beside it. It is
built in ASAP7 for 1.25 ns at the slow corner (SS, 0.63 V, 100 C) as three
levels: the tag bank `hca_tag_bank` (hardened once, placed four times), the
bus interface `hca_bus_if`, and the top `hca_top`, with ten SRAMs in all.
The top comes in two revisions with the same logic and the same pins:
revision A, 440 x 220 um, and revision B, 426.8 x 220 um, which leaves the
east 13.2 um to the data-array neighbor's redundancy columns. The chip uses
one of the two.

**This commit is release 1.1 under way, and is not signed off.** It
repairs five defects of release 1.0's RTL (a priority snoop's state change
lost when a bank's tag write queue overflowed, a priority snoop retried for
want of an intervention slot, a configuration reset by an AXI reset just
after a core reset, and CNT_REQ, CNT_PRIO and CNT_LOOKUP counting away from
their port events), each with a testbench case that fails on release 1.0, and
shrinks the tag bank to 66 x 176 um and the tops to 416 x 220 um (A) and
402.8 x 220 um (B) for the specification's die-area goals. Its layouts and
sign-off runs are being built. Every figure and picture below is still
release 1.0's (run P52 at commit `edac503`) and holds for that commit, not for
this one.

| revision A, 440 x 220 um | revision B, 426.8 x 220 um |
|---|---|
| ![Revision A of the top, final database of run P52](runs/hca_top_p45_final.png) | ![Revision B of the top, final database of run P52](runs/hca_top_revb_p52_final.png) |

Both pictures show the final databases of run P52 (placement density of the
top's own cells, partitions in red), written by `flow/scripts/image_top.tcl`
with `TOP_IMAGE_STAGE=6_final`; revision A's drawing equals P45's file byte
for byte, since P52's database is the same.

**Release 1.0 is commit `b081586`.** Its figures come from
run P52: one `make signoff` from a fresh clone with an empty build folder at
commit `edac503`, whose RTL, flow and configurations release 1.0 keeps (the
commits after it change only records, documents and a summary script that
reads the sign-off reports). P52 built
every level of both revisions, ran the sign-off command with its release
bars (`signoff run --release`) on each of the five configurations, the
project's own checks and the hand-off views with their read-back, in
20,164 s (5 h 36 min) ([runs/release_build.rst](runs/release_build.rst)).
**Both revisions are signed off from this one clean build**: all five
configurations end in `SIGNOFF PASS` with the release bars, and the
project's own checks pass on its outputs: flat timing with clock skew and
insertion delay in both revisions and both modes at SS and FF, the IR-drop
split, the SLVT share, scan shift with the tester protocol held, reset X,
gate-level runs, floorplan, revision B's pins, the settings, and the
hand-off read-back at three corners. Every final database of P52 is
byte-identical to the one that signed its level off before (P45 for
revision A, P50 and P51 for revision B). What is not signed off is under
"Open" below; [signoff/pending](signoff/pending) is empty.

RTL freeze: commit `8a3b806`, 2026-12-20. After it an RTL change needs a
reason from a report, a review or a failing test. One such change followed:
commit `6510fcc` enables the assertions only after a held reset, because the
sign-off gate-level check starts registers at random
([runs/gatesim_reset_checks.rst](runs/gatesim_reset_checks.rst)).

## Targets and results of the release build

Every figure below is run P52's (commit `edac503`), from the sign-off
command's reports in `build/signoff/NAME/` or the project's own checks that
`make signoff` ran, as the last column says.

| target | specification | measured in P52 | source |
|---|---|---|---|
| sign-off, release bars | SIGNOFF PASS at every level | PASS at all five: tag bank (28 checks), bus interface A (28) and B (29, frozen included), top A (29, levels included) and B (30, frozen and levels included); the record check's figures equal runs/signoff.csv | `signoff run --release`, five runs |
| snoops per kcycle | at least 1,000 | 1,000 | bench, test=workload |
| core lookups per kcycle | at least 3,000 | 3,000 | bench, test=workload |
| lines per kcycle on each 256-bit path | at least 500 | 500 on all four | bench, test=workload |
| partial response after the snoop | at most 7 cycles | 6 | bench, test=workload |
| coverage, lines and branches | at least 90% | top 96.8/95.4, bank 97.8/96.7, bus interface 94.7/92.3 | coverage check, eleven runs |
| mutants caught, general (control) | 26 of 30 (14 of 20) | top 27 (17), bank 27 (16), bus interface 27 (14) | mutants check |
| setup slack at SS | at least 0 | bank +35.8, bus interface +19.4 (A) and +6.3 (B), top +41.7 (A) and +15.0 (B) ps | slack check |
| hold slack at every corner | at least 0 | bank +5.6, bus interface +5.2 (A) and +3.0 (B), top +10.0 (A) and +9.5 (B) ps | slack check |
| slew | at most 320 ps | worst 260.8 (bank), 312.3 (bus interface A), 298.5 (B), 288.7 (top A), 289.7 ps (top B) | electrical check |
| clock skew, flat | at most 100 ps | clk 91.6 ps at SS and 68.1 ps at FF (A), 88.6 and 81.2 ps (B); clk_axi 26.0 and 15.8 ps (A), 23.5 and 13.3 ps (B) | check_flat_timing.sh, one corner per session |
| clk insertion delay, flat | at most 595 ps | 525.2 ps at SS, 346.9 at FF (A); 516.9 and 346.3 ps (B) | check_flat_timing.sh |
| clk_axi insertion delay, flat | at most 714 ps | 457.8 ps at SS, 293.6 at FF (A); 464.1 and 289.2 ps (B) | check_flat_timing.sh |
| static IR drop | 1.5% per level, 3% summed | bank 0.270%, bus interface 0.292% (A) and 0.819% (B), top 0.324% (A) and 0.356% (B); summed through the bus interface 0.616% (A) and 1.175% (B) | ir check, check_ir_split.tcl |
| power at 1.25 ns, typical corner | reported | top 100.2 mW (A) and 99.5 mW (B), partitions included; bank 16.9, bus interface 21.4 (A) and 20.8 mW (B) | power check |
| die area (goal at RTL freeze) | tag bank 12,672, bus interface 20,460, top 96,800 um2 | 12,672; 20,460 (A) and 18,004.8 (B); 96,800 (A) and 93,896 (B) um2 | goals check |
| utilization at placement | bank 54%, bus interface 50% (56% in B) | bank 49.0%, bus interface 47.9% (A) and 54.3% (B) | check-floorplan |
| channels between partitions | at most 12 um | 2 um between banks, 10 um to the bus interface | floorplan of the top |
| north and south pins west of revision B's 90% mark | 384.12 um | 384.06 um | check-settings, check-floorplan |
| SLVT share | at most 32% | bank 9.6%, bus interface 16.0% (A) and 15.7% (B), top 8.3% (A) and 8.1% (B), final databases | check_slvt.tcl on the final databases |
| scan chains | at most 400 flops | longest 374; 11 chains (bank), 26 (bus interface), 84 through the top; every chain shifts with the tester protocol held | scan_chains.txt, check-scan-shift |
| reset | no X on a control output after reset | every control output known after reset: 12 (bank), 24 (bus interface), 22 (top), 401 cycles watched | check_reset_x.tcl |
| cells | about 114,000 | 4 x 22,369 + 38,239 + 23,651 = 151,366 synthesized | synthesis of each level |
| hand-off views | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC | written for both revisions; read back at slow, typical and fast: pins of LEF, Liberty and RTL agree, arcs from clk, limits, port budgets met (worst setup +78.9 ps A, +86.2 ps B at SS), revision B's pins at revision A's places and order | make handoff, check-handoff |

## What is closed and what is open

Closed in release 1.0:

- Specification, interface specification, integration notes and the design
  review table in [doc/](doc/), with the floorplan changes and their reasons.
- Murphi models of the fabric messages (three agents) and of the tag-bank
  pipeline, clean with every rule on; each rule has a switch whose
  counterexample was reproduced (`make model`).
- RTL of every level at full size, MISS_DEPTH 16 from the measured cell count,
  frozen; the self-checking testbench with a reference model and eleven runs,
  every run passing and the workload meeting every throughput goal; the
  mutant bars met at every level.
- Both revisions built, signed off and handed off by one `make signoff` from a
  clean checkout (P52): `SIGNOFF PASS` with the release bars for all
  five configurations (tag bank, bus interface A and B, top A and B), the
  `die_area_um2` goals in.
- The project's own checks on P52's outputs: flat timing across the
  hierarchy with skew and insertion delay in both modes at SS and FF, the
  IR-drop split, the SLVT share, scan shift with the tester protocol
  asserted, reset X, floorplan and revision B's pins, the settings check, and
  the hand-off read-back. Each of them fails on its bad input
  (`make checks-fail`, [runs/own_checks.rst](runs/own_checks.rst)).
- Revision B freezes against revision A in its sign-off configurations
  (`[frozen]`: ports, logic, pins, pin order, with the rewired scan chains
  and the moved east pins excepted and their reasons).
- The hand-off of each revision (`build/handoff/hca_top`,
  `build/handoff/hca_top_revb`): GDS with the partitions merged in, LEF,
  Liberty at slow, typical and fast (a session each), netlists, SPEF and SDC
  by mode with numeric clock references; [doc/integration.rst](doc/integration.rst)
  describes them.

Open:

- `make signoff` took 5 h 36 min in P52, inside one session's six hours but
  not well inside: the partitions' sign-off runs share three cores one after
  the other and revision A's top waits for them (the record names the
  chain); a CI rehearsal shared three of its cores for 51 minutes.
- The SRAMs are timed from the kit's typical-only views at every corner, so
  every slack through them and the power and IR figures (4 mW and 3 mW per
  SRAM) are estimates; the GDS holds the SRAMs as empty cells, because the
  kit ships no layout for them.
- The lock check of P52's runs reads N/A, because the clone's parent folder
  holds no copy of the specification's lock; `signoff lock` in the project's
  tree printed `LOCK PASS` at the same configurations.
- Revision A keeps the tree settings it was signed off with; revision B's
  new clock settings were not tried on it.
- The top's final stage renames nets that share an instance's name instead
  of the tree stage naming them apart.
- A burst of 16 misses to one bank within four cycles, with the fabric
  accepting no request, answers CST_RETRY from the bank's four replay slots;
  the interface specification names that cause.
- Three pairs of near-duplicate files remain (the two SRAM models, the
  hand-off and partition view writers, the hand-off and flat timing check
  wrappers).

## How the levels closed

Each level was first signed off on its own, in runs built by the flow of its
time (records in [runs/runs.rst](runs/runs.rst)); P52 rebuilt them all at one
commit and gave the same final databases (byte-identical `6_final.odb` and `6_final.v`: P45 for the tag bank and revision A, P50 for revision B's bus interface, P51 for revision B's top).

- The tag bank and revision A of the bus interface closed first (P37, P38;
  again from an empty build folder on a new machine in P45). Registers far
  from their clock gate's others get a copy of the gate before the tree is
  built, which took the bus interface's port skew from 72 to 28.2 ps
  ([runs/clock_pin_slew_eco.rst](runs/clock_pin_slew_eco.rst)).
- Revision A of the top (P45): the routing stage's global router keeps M8 in
  its range at no capacity, so that long north-to-south nets take M7 over the
  banks, and M7 is blocked along each partition obstruction's side edges,
  where P42's detailed route had stuck at 19 shorts; a clock round puts delay
  buffers in front of the taps that extraction reads early (skew 123.6 to
  86.3 ps); the hold rounds hold the placed cells, put each repeater on its
  net's routed wire and route again only the nets at new cells
  ([runs/top_long_nets_m7.rst](runs/top_long_nets_m7.rst),
  [runs/top_signoff.rst](runs/top_signoff.rst)).
- Revision B of the bus interface: in revision A's floorplan global routing
  overflowed at the mouth of the channel between its two SRAMs (P28, P29),
  and with both SRAMs stacked on the west side detailed routing did not end
  (P40, P43). The flow staggers them, takes the core straps' via stacks out
  of a 7 um band in front of each SRAM's pin edge, repairs slew at the
  routing stage and buffers its one slow scan input in the ECO stage (P47 to
  P49, [runs/bus_if_revb_stack.rst](runs/bus_if_revb_stack.rst)).
- Revision B of the top: an incremental detailed route that stops with
  `DRT-1231` runs again in a new session with the named pins' nets unrouted
  ([runs/top_revb_signoff.rst](runs/top_revb_signoff.rst)). Its flat clock
  skew took three attempts (127.3 ps at SS in P49, 100.6 in P50, 88.6 in
  P51): the bus interface's slow leaf gets a copy of its driver instead of a
  series buffer, the top's tree reads the views' rising edge only, leaves the
  banks unprobed, spaces its trunk nets and delays the banks with a 25 ps
  cell ([runs/top_revb_skew.rst](runs/top_revb_skew.rst)).
- `make signoff` builds independent levels side by side on pinned cores and
  runs each sign-off as soon as its level is built; the ECO stages' repeated
  code lives once in `flow/scripts/eco_procs.tcl`; revision B's
  configurations freeze its logic and pins against revision A's final
  databases (`[frozen]`); the scan shift check drives `scan_en` and
  `scan_in` by the tester protocol and asserts it.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command's lock, design, bench and mutant checks at every level, the
flow through placement of the tag bank with the constraint and floorplan
checks, `signoff run --early` on every level, and the settings check. The
last rehearsal, on a fresh clone of commit `22f4fd8` (the same RTL, flow and
configurations as release 1.0) with an empty HOME on eight cores, passed in
1,179 s. As a new user would, `make ci` (that rehearsal), `make signoff`
(P52) and `make model` were run from fresh clones; `make model` passed once
`rumur` was installed.

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | the release build: every level of both revisions from a clean checkout, levels side by side on pinned cores, `signoff run --release` on each of the five configurations, the settings, floorplan and pin checks, the project's checks and the hand-off views with their read-back; each step's log in `build/logs/` and its time in `build/signoff_times.txt` (P52: 20,164 s (5 h 36 min)) |
| `make model` | both Murphi models, five minutes at most each |
| `make hca_tag_bank-place`, `make hca_bus_if-final` | a partition to a stage (synth, floorplan, scan, pdn, place, cts, route, eco, final, views); the eco stage buffers slow register clock pins, then makes threshold swaps |
| `make top`, `make top-revb` | the top of revision A or B through the clock tree; `make top-grt`, `make top-route`, `make top-eco` and `make top-final` route it, delay early clock taps in a clock round, repair its hold and long nets in two hold rounds and write its GDS (`make top-revb-final` for revision B) |
| `make handoff`, `make check-handoff` | each revision's GDS, LEF, Liberty at three corners, netlists, SPEF and SDC in `build/handoff/`, and their read-back as an integrator would |
| `make check-floorplan`, `make check-settings`, `make checks`, `make checks-fail` | the project's own checks, and each of them failing on its bad input |
| `make gate-sim` | the stride and core-reset runs on the final netlists of all three levels together |

A stage is redone when the content of its inputs changes. `build/` can be a link
to a cache folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(version 1.6d made P52's verdicts), and OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Tcl 8.6 and GNU
make, with the ASAP7 platform files of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`
package (`apt-get install rumur`), which it does not install.
