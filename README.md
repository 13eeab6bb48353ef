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
| ![Revision A of the top, final database of run P53](runs/hca_top_p53_final.png) | ![Revision B of the top, final database of run P54](runs/hca_top_revb_p54_final.png) |

The pictures show the final databases of runs P53 (revision A) and P54
(revision B): placement density of the top's own cells, partitions in red,
written by `flow/scripts/image_top.tcl` with `TOP_IMAGE_STAGE=6_final`.

Release 1.0 is commit `b081586` (run P52). Release 1.1 repairs five defects
of release 1.0's RTL and shrinks the tag banks and the tops to the
specification's die-area goals:

- A bank lost a priority snoop's state change when a stream of priority
  upgrades overflowed its tag write queue, and retried an agent's first
  priority snoop for want of an intervention slot once another agent held
  two. Each bank now keeps a write hold and an intervention hold per agent
  (interface specification, Answers to foreign snoops).
- An AXI reset just after a core reset reset the configuration registers;
  both pins are now sampled at the same `clk_axi` edge.
- CNT_REQ and CNT_PRIO counted requests that the fabric had not accepted, and
  CNT_LOOKUP and CNT_HIT counted at the bank rather than at the core port;
  all four now count at their port events.
- The tag bank is 66 x 176 um (11,616 um2, 53.5% at placement) and the tops
  are 416 x 220 um (91,520 um2) and 402.8 x 220 um (88,616 um2).

Each repair has a testbench case that fails on release 1.0 and passes now.

**Release 1.1 is signed off at all five configurations** by `signoff run
--record` (one run each): the tag bank, both bus interfaces and revision A's
top from run P53 ([runs/release_1_1.rst](runs/release_1_1.rst)), revision
B's top from run P54, which took P53's database from its routing on with a
second clock round (same record). Every verdict is `SIGNOFF PASS`,
`signoff/pending` is empty, and every own check passes, revision B's flat
clock skew included (90.1 ps at SS). The release bars (`signoff run
--release`, one run each at commit `3d1e2a0`, into `build/signoff_release/`)
end in `SIGNOFF PASS` at all five configurations too. The databases were built
in the project's tree by the flow's stage targets (commits `7488e8a` to
`53b3a2f`); release 1.1 has not been built by one `make signoff` from a clean
checkout. The figures below come from the sign-off runs' reports and the own
checks on those databases, run at commits `4672a25` to `3d1e2a0` (the
`--release` runs at `3d1e2a0`); later commits change the records, this file
and the testbench, which gained two directed cases in `beed3c7` (see Open).

## Targets and results of release 1.1

Figures from the sign-off command's reports in `build/signoff/NAME/` and the
project's own checks, as the last column says. "A" and "B" are the
revisions; the bus interfaces' databases are release 1.0's (their sources
did not change), judged again in P53.

| target | specification | measured (P53; revision B's top P54) | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS at all five: tag bank (28 checks), bus interfaces (28 and 29, third runs of P53), tops (29 and 30); with the release bars 29, 29, 30, 30 and 31 checks | `signoff run --record` and `signoff run --release`, one run each per configuration |
| snoops per kcycle | at least 1,000 | 1,000 | bench, test=workload |
| core lookups per kcycle | at least 3,000 | 3,000 | bench, test=workload |
| lines per kcycle on each 256-bit path | at least 500 | 500 on all four | bench, test=workload |
| partial response after the snoop | at most 7 cycles | 6 | bench, test=workload |
| coverage, lines and branches | at least 90% | bank 97.8/96.7, bus interface 94.7/91.9, top 96.8/95.3 | coverage check, eleven runs |
| mutants caught, general (control) | 26 of 30 (14 of 20) | bank 27 (16); bus interface 27 (15), 27 (17) with the two later directed cases; tops 27 (17) each | mutants check |
| setup slack at SS | at least 0 | bank +11.6, bus interface +19.4 (A) and +6.3 (B), top +31.7 (A) and +46.4 (B) ps; flat +20.3 (A) and +6.3 (B) ps | slack check, check_flat_timing.sh |
| hold slack at every corner | at least 0 | bank +7.3, bus interface +5.2 (A) and +3.0 (B), top +9.0 (A) and +9.7 (B) ps; flat +4.2 (A) and +2.0 (B) ps | slack check, check_flat_timing.sh |
| slew | at most 320 ps | worst 271.3 (bank), 312.3 (bus interface A), 298.5 (B), 284.2 (top A), 287.3 ps (top B) at SS | electrical check |
| clock skew, flat | at most 100 ps | clk 94.4 ps at SS and 64.5 ps at FF (A), 90.1 and 79.8 ps (B); clk_axi 24.6 and 15.1 ps (A), 26.1 and 14.8 ps (B) | check_flat_timing.sh |
| clk insertion delay, flat | at most 595 ps | 539.7 ps at SS, 348.6 at FF (A); 507.1 and 337.8 ps (B) | check_flat_timing.sh |
| clk_axi insertion delay, flat | at most 714 ps | 484.2 ps at SS (A), 466.2 ps (B) | check_flat_timing.sh |
| static IR drop | 1.5% per level, 3% summed | bank 0.292%, bus interface 0.292% (A) and 0.819% (B), top 0.285% (A) and 0.280% (B); summed through the bus interface 0.577% (A) and 1.099% (B) | ir check, check_ir_split.tcl |
| power at 1.25 ns, typical corner | reported | top 100.3 (A) and 99.8 mW (B), partitions included; bank 16.9, bus interface 21.4 (A) and 20.8 mW (B) | power check |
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

- RTL repairs of the five defects above, with their testbench cases; all
  eleven runs pass.
- Every configuration at `SIGNOFF PASS`, by `--record` and by the release
  bars, with the die-area goals met; the specification's lock copied in,
  `signoff lock` prints `LOCK PASS`.
- Revision B's flat clock skew (107.8 ps at SS in P53): one tap's delay
  buffer had gained 5 ps instead of 28 once its feed was routed again, and a
  second clock round on the routed result closed it at 90.1 ps.
- Own checks on the signed-off databases: flat timing of both revisions in
  both modes at SS and FF, floorplan, settings, pins, SLVT, scan shift, reset
  X, gate-level runs, IR split and the hand-off read-back.

Open:

- `make signoff` was not run from a clean checkout for release 1.1 (P52's
  took 5 h 36 min for release 1.0).
- Two directed cases added after the release runs (commit `beed3c7`)
  catch the bus interface's control survivors 94 and 102; `signoff run
  --only design,bench,coverage,mutants` with them passed at the tag bank, the
  bus interface and the top (bus interface control 17 of 20, was 15). The
  full sign-off and release runs were not repeated with them. Survivor 95 is
  not explained, and 91 and 108 change only a time and a draw that the
  specification leaves free (tests/cases/bench_runs.rst, Mutants left).
- Revision B's flat hold at FF is +2.0 ps, with the partitions flat (the
  top's own sign-off reads +9.68 ps).
- One priority change closes a bank's write queue to non-priority snoops
  until it drains, and one priority intervention closes its slots; the
  repairs trade that throughput under priority traffic for a bank that fits
  54% at 66 um (per-agent tracking placed at 54.7%).
- The SRAMs are timed from the kit's typical-only views at every corner, so
  every slack through them and the power and IR figures are estimates; the
  GDS holds the SRAMs as empty cells, because the kit ships no layout for
  them.
- The top's final stage renames nets that share an instance's name instead
  of the tree stage naming them apart. The final stage's own report reads
  both corners in one session, so its hold figure at FF (-61.1 ps in A,
  -80.3 ps in B, on `clk_axi`) takes the slow corner's `clk_axi` latency; the
  sign-off runs and the ECO rounds read one corner a session.
- The header comment of `flow/scripts/eco_top_apply_retry.tcl` still says
  that revision A runs without the retry; both revisions use it since P53,
  and the comment was left so that the signed-off ECO stages' inputs stay
  unchanged.
- A burst of 16 misses to one bank within four cycles, with the fabric
  accepting no request, answers CST_RETRY from the bank's four replay slots;
  the interface specification names that cause.
- Three pairs of near-duplicate files remain (the two SRAM models, the
  hand-off and partition view writers, the hand-off and flat timing check
  wrappers).

## How the levels closed

Each level of release 1.0 was first signed off on its own, in runs built by the flow of its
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
- Release 1.1 (P53): the tag bank at 66 um placed at 53.5% once its priority
  holds were reduced to one bit per agent and kind (per-agent tracking placed
  at 54.7%); revision A's first hold round stopped at `DRT-1231` on the
  smaller floorplan, and both revisions' ECO rounds now route with the retry
  ([runs/release_1_1.rst](runs/release_1_1.rst)).
- Release 1.1, revision B's top (P54): P53's flat skew of 107.8 ps came from
  one tap whose clock-round buffer gained 5 ps instead of 28, since the round
  routed the tap's feed again with a third less capacitance and the tap's
  input slew fell from 169 to 18 ps; a second clock round measures the first
  one's routed result and delays what is still early (90.1 ps).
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
last rehearsal, on a fresh clone of commit `beed3c7` with an empty HOME,
passed in 13 min 18 s. Release 1.0's commands were run from fresh clones as a new user
would (`make ci`, `make signoff` in P52, and `make model` once `rumur` was
installed).

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | the release build: every level of both revisions from a clean checkout, levels side by side on pinned cores, `signoff run --release` on each of the five configurations, the settings, floorplan and pin checks, the project's checks and the hand-off views with their read-back; each step's log in `build/logs/` and its time in `build/signoff_times.txt` (P52: 20,164 s (5 h 36 min)); the release bars refuse any row in `signoff/pending`, so it cannot pass while one stands |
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
(version 1.6d made the verdicts of P52, P53 and P54), and OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Tcl 8.6 and GNU
make, with the ASAP7 platform files of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`
package (`apt-get install rumur`), which it does not install.
