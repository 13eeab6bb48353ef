Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show, each with its failing
case (DR-1 to DR-11). A second set of cases was filed against the revised plan
(R2-1 to R2-6). The floorplan change that first synthesis called for was
reviewed the same way (R3-1 to R3-5). The Murphi models of the protocol found
six more cases that needed a new rule (F4, F6, P3, P5, P7 and P8, named as in
the specification, section Model checking). Every fix below is in the
specification.

The runs named here are ``make model``, the floorplan check, and the runs of
the top-level testbench (``+test=NAME``). The testbench runs exist, and which
of them pass is recorded in the README, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two agents' priority reads of one line, counted as on the bus from
       their handshakes, retry each other on every attempt. The agent's own
       snoop also hits its own entry.
     - serious
     - A miss entry is in flight only from the cycle its own snoop reaches the
       bank, and own snoops are never retried.
     - test=collide, test=priority, test=directed
   * - DR-2
     - Two clusters miss on one shared flag, and entries that only wait or back
       off retry each other's reissues. Both reach the eighth retry, about
       2,030 cycles of backoff for each miss.
     - serious
     - Only in-flight miss entries and castout entries retry.
     - test=collide, test=directed
   * - DR-3
     - An install built from the row copy read at allocation writes back a way
       that a later snoop invalidated, and the line can have two owners.
     - serious
     - Entries hold set, way and the new 32-bit entry. A write reads the row
       again, merges with the writes in flight and writes it back, two slots
       in all.
     - test=collide, test=directed, make model
   * - DR-4
     - A store hits a line in E while a remote RFO's change to I waits for its
       combined response, and both agents own the line.
     - serious
     - Lookups are compared with the pending-snoop FIFO by set and way and
       replayed after the change is written.
     - test=collide, test=directed
   * - DR-5
     - A fill passes into a dirty victim's way before the victim's retried
       castout has read it, and memory stores the new line under the victim's
       address.
     - serious
     - A fill waits in its fill line until the castout has read the victim.
       Lookups of a pending victim replay until the install, and a new miss to
       a line in the castout buffer waits until that data has left.
     - test=collide, test=directed
   * - DR-6
     - One snoop and three lookups take all four slots, and fills need half a
       slot more each cycle.
     - serious
     - Own snoops are answered without an SRAM read. Lookups are measured in a
       hit phase and line rates in a fill phase that uses 1.5 slots a cycle.
     - test=workload
   * - DR-7
     - RFO snoops in a 256-byte stride reach one bank every cycle, always win
       the slot, and the write queue overflows and loses an invalidation.
     - serious
     - Past a high-water mark the next snoop is retried without an SRAM read
       and its slot goes to the oldest write. The pending-snoop FIFO has 16
       entries, with room kept for priority snoops.
     - test=stride, also on the bank's final netlist (sign-off gate-level
       check of run P25)
   * - DR-8
     - A core reset right after a modified answer clears the intervention, and
       the requester's miss then retries every snoop of that line forever.
     - serious
     - While ``fab_online`` is low the fabric treats the agent as absent.
       Modified lines are lost in a core reset, so the cluster flushes first.
       Draining under reset was not taken.
     - test=reset_core, also on the bank's final netlist (sign-off gate-level
       check of run P25); the bus interface's and the top's final netlists
       are not built yet
   * - DR-9
     - A free-running divider can run one cycle off the AXI master's, and
       every AXI input then arrives on the capture edge.
     - serious
     - The spine's phase strobe ``clk_axi_en``, registered on ``clk`` by a
       register that no reset clears, enables the ``clk_axi`` gate.
     - every run (the AXI master's clock follows the strobe), test=reset_axi,
       test=registers
   * - DR-10
     - About 80 fabric data pins planned up to 388.8 um lay east of
       revision B's 90% mark (377.1 um on the first outline).
     - serious
     - North and south pins stay west of revision B's mark (362.5 um) in both
       revisions.
     - floorplan check (make check-floorplan)
   * - DR-11
     - With the bus interface on the south edge, its clock pin lay on the die
       boundary, 534 fabric data ports had no room for port buffers, and the
       clock took a 625 um detour (about 120 ps).
     - serious
     - The top keeps a band along every edge with pins, the bus interface
       starts at y 24, and a 10 um east band holds the data-array port
       buffers at the same heights in both revisions.
     - floorplan check (make check-floorplan)
   * - R2-1
     - A miss on Y takes way 3 from X (M). X's castout data leaves while Y
       backs off, a foreign RFO of X is then answered modified from the old
       tag, and the intervention sends Y's data as X (or the FIFO writes X
       invalid over Y's tag).
     - serious
     - Snoops are compared with the victims of outstanding misses. A dirty
       victim is retried until its data has left, and is then answered null
       with no tag write, as is a clean one.
     - test=directed, make model
   * - R2-2
     - A store's E to M write is held back by snoops. A foreign read meanwhile
       sees E, is answered shared, and the store is lost.
     - serious
     - Before the compare, the row is overlaid with every queued or
       in-pipeline write to the set, newest last.
     - test=directed, test=stride, make model
   * - R2-3
     - A and B upgrade one shared line. A's upgrade waits or backs off and
       loses its copy, and later the unchanged upgrade is granted ownership
       without data.
     - serious
     - A lost-copy flag in the miss entry. The own upgrade snoop is answered
       retry and the request is reissued as an RFO.
     - test=directed, make model
   * - R2-4
     - 224 foreign reads hit M lines. Interventions leave at one line per two
       cycles, so 112 wait against 32 castout lines, and a fill can overwrite
       a way before its intervention has read it.
     - serious
     - A bank reserves an intervention slot before it answers modified, or
       answers retry. 7 of the 12 slots are kept for priority snoops, and a
       fill to a way with an unread intervention waits.
     - test=directed, make model
   * - R2-5
     - The in-flight misses of two other agents take turns and retry a
       priority request each time it is snooped.
     - serious
     - Once a priority request has been retried, the other agents retry
       non-priority requests to that line, castouts excepted, until it
       completes.
     - test=priority, make model
   * - R2-6
     - The ``clk_axi_en`` strobe had no defined phase. One cycle of error puts
       the two ``clk_axi`` copies in antiphase and leaves the AXI inputs no
       time.
     - serious
     - The agent samples the strobe high at the ``clk`` edge before each
       ``clk_axi`` rising edge, two edges after the spine launched it. The
       specification shows it in a waveform.
     - every run (the testbench's AXI master derives its clock by the rule),
       chip-level assertion (integration notes)
   * - R3-1
     - First synthesis measured the bank at 22,665 placed cells (3,230 um2)
       with 16 miss entries and the bus interface at 36,902 cells
       (5,340 um2). On the first-cut outlines that is 56.7% for a 64 um bank
       and about 80% for the 118 x 126 um bus interface, against 54% and 50%.
     - serious
     - The bus interface takes the full partition height and 10 um of the
       north band (y 24 to 210), and the data-array command mux moves into
       the east band. The banks grew to 72 um in a 440 x 220 um die for
       release 1.0. They are now 66 um wide on a 68 um pitch (2 um channels),
       in a die of 416 x 220 um (402.8 um in revision B).
     - floorplan check (make check-floorplan) on every level
   * - R3-2
     - A 68 um bank, the first proposal, holds 53.2% at placement and 56.0%
       after another 10% of growth from the clock tree and hold buffers.
     - serious
     - MISS_DEPTH is 16. Release 1.0 took 72 um banks (50.1% at placement,
       52.8% after 10% growth). The limit applies at placement, and the
       66 um banks now place at 53.5%.
     - floorplan check
   * - R3-3
     - With 96 address registers swapped to scan flops (266 um2 more), a
       110 x 176 um bus interface reaches 51.4% after 15% growth.
     - serious
     - The bus interface is 186 um tall in both revisions (48.6% in A and
       55.4% in B after 15% growth).
     - floorplan check
   * - R3-4
     - Revision B's bus interface growing into the north band would sit under
       core pins allowed up to 384.1 um, leaving their registers a 10 um
       strip.
     - minor
     - Core pins and the core router stay west of 288 um in both revisions.
     - floorplan check (pins/north_span)
   * - R3-5
     - Fabric data pins from 312 um lie partly over the 316 to 320 channel,
       and 384.1 um is not on an M5 track, so the last pin's edge would touch
       revision B's 90% mark.
     - minor
     - Fabric data pins run from the bus interface's west edge to the last
       M5 track wholly west of the mark, now 296 to 362.46 um.
     - floorplan check (pins/fabric_data)
   * - F4
     - A priority read of A is retried, and the blocked agents B and C keep
       issuing non-priority requests. Retried by the table, they reach the
       priority bit themselves, get in flight and retry A's request again,
       a sixth distinct time in the message model.
     - serious
     - An agent issues no non-priority request to a line that its own
       priority-block table holds. Another agent's entry clears after
       4,096 cycles without a priority snoop from that agent, so an agent
       that went offline does not block the line for good.
     - make model, test=priority
   * - F6
     - C holds X in E and answers an RFO of A shared, queueing E to I. Before
       A's combined response C picks that way as the victim of a miss to Y,
       and the queued write then lands on Y's way.
     - serious
     - A miss never takes as victim a way with a pending snoop state change
       or a queued tag write.
     - make model, test=collide
   * - P3
     - A lookup picks a dirty victim in the cycle in which a snoop of that
       line makes its cycle-1 compare. The compare misses the new victim, and
       the snoop answers modified from the old tag after the data has left.
     - serious
     - The victim compare is repeated in cycle 2.
     - make model, test=directed, test=collide
   * - P5
     - A snoop of an M line is answered modified, and its M to S change has
       left the FIFO for the write queue. A lookup then reads M from the SRAM,
       and a store would take the line while another agent holds it S.
     - serious
     - Lookups are compared with the queued tag writes of their way until
       the writes are done, not only with the FIFO.
     - make model, test=directed, test=collide
   * - P7
     - One install is ready, below the high-water mark, and a snoop arrives
       in every cycle. The write never gets a slot, and lookups of its way
       replay all the while.
     - serious
     - A ready write that has waited 4 cycles makes the next non-priority
       snoop retry and takes its slot.
     - make model, test=stride
   * - P8
     - Snoops in three consecutive cycles each hit with a state change. The
       second and third see the FIFO one entry short, because the snoop in
       cycle 2 is not counted, and a FIFO of two overflows.
     - serious
     - Every snoop takes one of the 16 FIFO entries, of which at most 12 are
       held with the combined response at 12 cycles, so the FIFO cannot
       fill. The write queue keeps entries above its mark for the lag of its
       count.
     - make model, test=stride

Checked and holding:

- The snoop path's cycle 2 needs about 750 ps of 1,250 ps with the SRAM
  derated by 10%. This is an estimate on the SRAM's typical-only model, made
  before the victim compare and the write overlay were added.
- The IR-drop split (1.5% for each partition and 1.5% for the top) adds to
  the 3% limit.
- The 84 scan chains and the other west ports take 278 pins on the 220 um
  edge, 0.77 um apart.
- The south band carries about 470 wires against about 870 tracks on M4 and
  M6. This rests on one request channel per bank and is to be confirmed at
  the top's global route.
