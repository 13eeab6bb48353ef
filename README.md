# Hokkaido-CA, release 1.1 (not signed off)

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
| ![Revision A of the top, final database of run P53](runs/hca_top_p53_final.png) | ![Revision B of the top, final database of run P53](runs/hca_top_revb_p53_final.png) |

Both pictures show the final databases of run P53 (placement density of the
top's own cells, partitions in red), written by `flow/scripts/image_top.tcl`
with `TOP_IMAGE_STAGE=6_final`.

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
The figures below come from run P53 ([runs/release_1_1.rst](runs/release_1_1.rst)):
RTL, flow and tops at commit `7488e8a`, the testbench's directed case of
`a803460` in the bus interfaces' and tops' runs, and revision A's ECO rounds
with the route retry of that commit. P53 was built in the project's tree by
the flow's stage targets and judged by `signoff run --record` on each
configuration; it is not one `make signoff` from a clean checkout.

**Release 1.1 is not signed off.** The tag bank ends in `SIGNOFF PASS`.
Revision B's top ends in `SIGNOFF OPEN` (29 checks passed, levels open)
Revision A's top run passed 24 checks (slack, electrical, power, IR, LVS, bench and coverage among them) and was then killed by the machine's out-of-memory killer while its mutants, gate-level, DRC and levels checks ran beside five other runs; it was not repeated, so revision A has no verdict. Both tops' levels check is open because the bus interfaces' runs
that they read ended `SIGNOFF FAIL`: the first on the mutants' control bar
(13 of 20 caught, 14 needed), the repeated ones, with a new directed case
that catches two of the survivors, only on the pending row for that bar,
which the case had made stale. A third run of each bus interface, into a folder of its own, ended in `SIGNOFF PASS` (15 of 20 control mutants), but the tops had read the earlier runs. Revision B's flat clock skew is
107.8 ps at SS, over the 100 ps limit. [signoff/pending](signoff/pending)
lists both.

## Targets and results of run P53

Figures from the sign-off command's reports in `build/signoff/NAME/` and the
project's own checks, as the last column says.

| target | specification | measured in P53 | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | tag bank PASS (28 checks); top B OPEN (29 passed, levels open); top A no verdict (run killed out of memory after 24 checks passed); bus interfaces FAIL on the mutants check alone in the first and repeated runs, PASS in the third (28 and 29 checks) | `signoff run --record`, one run per configuration |
| snoops per kcycle | at least 1,000 | 1,000 | bench, test=workload |
| core lookups per kcycle | at least 3,000 | 3,000 | bench, test=workload |
| lines per kcycle on each 256-bit path | at least 500 | 500 on all four | bench, test=workload |
| partial response after the snoop | at most 7 cycles | 6 | bench, test=workload |
| coverage, lines and branches | at least 90% | bank 97.8/96.7, bus interface 94.7/91.9 | coverage check, eleven runs |
| mutants caught, general (control) | 26 of 30 (14 of 20) | bank 27 (16); bus interface 27 (13) in the first run and 27 (15) in the third, with the directed case; top (CI run of `a803460`) passed | mutants check |
| setup slack at SS | at least 0 | bank +11.6, bus interface +19.4 (A) and +6.3 (B), top (flat +20.3) (A) and +51.5 (B) ps | slack check |
| hold slack at every corner | at least 0 | bank +7.3, bus interface +5.2 (A) and +3.0 (B), top (flat +4.2) (A) and +9.5 (B) ps | slack check |
| slew | at most 320 ps | worst 271.3 (bank), 312.3 (bus interface A), 298.5 (B), within limits (electrical check passed) (top A), 286.5 ps (top B) | electrical check |
| clock skew, flat | at most 100 ps | clk 94.4 ps at SS and 64.5 ps at FF (A); **107.8 ps at SS (fails)** and 81.0 ps at FF (B); clk_axi 24.6 and 15.1 ps (A), 25.8 and 14.7 ps (B) | check_flat_timing.sh |
| clk insertion delay, flat | at most 595 ps | 539.7 ps at SS, 348.6 at FF (A); 507.1 and 337.8 ps (B) | check_flat_timing.sh |
| clk_axi insertion delay, flat | at most 714 ps | 484.2 ps at SS (A), 441.3 ps (B) | check_flat_timing.sh |
| static IR drop | 1.5% per level, 3% summed | bank 0.292%, bus interface 0.292% (A) and 0.819% (B), top (ir check passed) (A) and 0.280% (B); summed through the bus interface (ir check passed)SUM (A) and 1.099% (B) | ir check, check_ir_split.tcl |
| power at 1.25 ns, typical corner | reported | top (power check passed) (A) and 99.8 mW (B), partitions included; bank 16.9, bus interface 21.4 (A) and 20.8 mW (B) | power check |
| die area | tag bank 11,616, bus interface 20,460, top 91,520 um2 | 11,616; 20,460 (A) and 18,004.8 (B); 91,520 (A) and 88,616 (B) | goals check |
| utilization at placement | bank 54%, bus interface 50% (56% in B) | bank 53.5%, bus interface 47.9% (A) and 54.3% (B) | check-floorplan |
| outline | about two to one | 1.89 (A) and 1.83 (B) to one, read as within 10% | check-floorplan |
| north and south pins west of revision B's 90% mark | 362.52 um | 362.46 um | check-settings, check-floorplan |
| SLVT share | at most 32% | bank 12.5%, bus interface 16.0% (A) and 15.7% (B), tops 9.0%, final databases | check_slvt.tcl |
| scan chains | at most 400 flops | every chain shifts with the tester protocol held: 11 (bank), 26 (bus interface), 84 through each top | check-scan-shift |
| reset | no X on a control output after reset | 12 (bank), 24 (bus interface), 22 (top) control outputs known after reset | check_reset_x.tcl |
| hand-off views | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC | written for both revisions and read back at slow, typical and fast (worst port setup +117.6 ps A, +128.8 ps B at slow) | make handoff, check-handoff |

## What is closed and what is open

Closed in P53:

- RTL repairs of the five defects above, with their testbench cases; all
  eleven runs pass.
- The tag bank at 66 x 176 um: `SIGNOFF PASS`, die-area goal met.
- Both tops at the die-area goals, built through GDS; revision A's flat
  timing passes in both modes at SS and FF; floorplan, settings, pins, SLVT,
  scan shift, reset X, gate-level runs (stride and core reset on the final
  netlists), IR split and the hand-off read-back pass.
- The specification's lock copied in; `signoff lock` prints `LOCK PASS`,
  and every P53 run's lock check passed.

Open:

- Revision B's flat clk skew, 107.8 ps at SS against 100 ps (81.0 ps at FF
  passes); the clock round had predicted 83.0 ps. Not yet worked on.
- The tops' levels check, as above; judging the tops again with the bus interfaces' third runs in place was not done, and revision A's top has no verdict (its run was killed out of memory).
- Survivors 91, 94, 95, 102 and 108 of the bus interface have no catching
  test; the tag bank's run used the testbench before the directed case.
- The release bars (`signoff run --release`) were not run for release 1.1,
  and `make signoff` was not run from a clean checkout. It cannot pass while
  `signoff/pending` holds a row.
- One priority change closes a bank's write queue to non-priority snoops
  until it drains, and one priority intervention closes its slots; the
  repairs trade that throughput under priority traffic for a bank that fits
  54% at 66 um (per-agent tracking placed at 54.7%).
- The integration notes' clock, budget and power figures are release 1.0's
  (P52); P53's hand-off read-back figures are in the record.
- The SRAMs are timed from the kit's typical-only views at every corner, so
  every slack through them and the power and IR figures are estimates; the
  GDS holds the SRAMs as empty cells, because the kit ships no layout for
  them.
- The top's final stage renames nets that share an instance's name instead
  of the tree stage naming them apart.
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
last rehearsal, on a fresh clone of commit `a803460` with an empty HOME,
failed only in `ci-bus-if`, on the mutants' pending row that its own new case
had made stale; the row was removed in `fb2ac90`, and the rehearsal was not
repeated. Release 1.0's commands were run from fresh clones as a new user
would (`make ci`, `make signoff` in P52, and `make model` once `rumur` was
installed).

| command | what it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | the release build: every level of both revisions from a clean checkout, levels side by side on pinned cores, `signoff run --release` on each of the five configurations, the settings, floorplan and pin checks, the project's checks and the hand-off views with their read-back; each step's log in `build/logs/` and its time in `build/signoff_times.txt` (P52: 20,164 s (5 h 36 min)); the release bars refuse any row in `signoff/pending`, so it cannot pass while one stands |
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
(version 1.6d made P52's and P53's verdicts), and OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Tcl 8.6 and GNU
make, with the ASAP7 platform files of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`
package (`apt-get install rumur`), which it does not install.
