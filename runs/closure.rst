How the levels closed
=====================

An account of how each level and each release came to be signed off, with
the run records that hold the detail. The README describes the design and
its results as they are now; the records below say how they were reached.

Release 1.1 against release 1.0
-------------------------------

Release 1.0 is commit ``b081586`` (run P52). Release 1.1 repairs five defects
of release 1.0's RTL and shrinks the tag banks and the tops to the
specification's die-area goals:

- A bank lost a priority snoop's state change when a stream of priority
  upgrades overflowed its tag write queue, and retried an agent's first
  priority snoop for want of an intervention slot once another agent held
  two. Each bank now keeps a write hold and an intervention hold per agent
  (interface specification, Answers to foreign snoops).
- An AXI reset just after a core reset reset the configuration registers;
  both pins are now sampled at the same ``clk_axi`` edge.
- CNT_REQ and CNT_PRIO counted requests that the fabric had not accepted, and
  CNT_LOOKUP and CNT_HIT counted at the bank rather than at the core port;
  all four now count at their port events.
- The tag bank is 66 x 176 um (11,616 um2, 53.5% at placement) and the tops
  are 416 x 220 um (91,520 um2) and 402.8 x 220 um (88,616 um2).

Each repair has a testbench case that fails on release 1.0 and passes now.

The repairs, their testbench cases and the first build of release 1.1
(run P53) are in ``release_1_1.rst``.

Closure of each level
---------------------

Each level of release 1.0 was first signed off on its own, in runs built by
the flow of its time (records in ``runs.rst``); P52 rebuilt them all at one
commit and gave the same final databases (byte-identical ``6_final.odb`` and
``6_final.v``: P45 for the tag bank and revision A, P50 for revision B's bus
interface, P51 for revision B's top). Release 1.1 was built the same way:
its levels were first judged on databases built by the flow's stage targets
(P53, P54), and P55 rebuilt them all by one ``make signoff`` at commit
``c7a0d15`` with byte-identical final databases (``release_build_1_1.rst``).

- The tag bank and revision A of the bus interface closed first (P37, P38;
  again from an empty build folder on a new machine in P45). Registers far
  from their clock gate's others get a copy of the gate before the tree is
  built, which took the bus interface's port skew from 72 to 28.2 ps
  (``clock_pin_slew_eco.rst``).
- Revision A of the top (P45): the routing stage's global router keeps M8 in
  its range at no capacity, so that long north-to-south nets take M7 over the
  banks, and M7 is blocked along each partition obstruction's side edges,
  where P42's detailed route had stuck at 19 shorts; a clock round puts delay
  buffers in front of the taps that extraction reads early (skew 123.6 to
  86.3 ps); the hold rounds hold the placed cells, put each repeater on its
  net's routed wire and route again only the nets at new cells
  (``top_long_nets_m7.rst``,
  ``top_signoff.rst``).
- Revision B of the bus interface: in revision A's floorplan global routing
  overflowed at the mouth of the channel between its two SRAMs (P28, P29),
  and with both SRAMs stacked on the west side detailed routing did not end
  (P40, P43). The flow staggers them, takes the core straps' via stacks out
  of a 7 um band in front of each SRAM's pin edge, repairs slew at the
  routing stage and buffers its one slow scan input in the ECO stage (P47 to
  P49, ``bus_if_revb_stack.rst``).
- Revision B of the top: an incremental detailed route that stops with
  ``DRT-1231`` runs again in a new session with the named pins' nets unrouted
  (``top_revb_signoff.rst``). Its flat clock
  skew took three attempts (127.3 ps at SS in P49, 100.6 in P50, 88.6 in
  P51): the bus interface's slow leaf gets a copy of its driver instead of a
  series buffer, the top's tree reads the views' rising edge only, leaves the
  banks unprobed, spaces its trunk nets and delays the banks with a 25 ps
  cell (``top_revb_skew.rst``).
- Release 1.1 (P53): the tag bank at 66 um placed at 53.5% once its priority
  holds were reduced to one bit per agent and kind (per-agent tracking placed
  at 54.7%); revision A's first hold round stopped at ``DRT-1231`` on the
  smaller floorplan, and both revisions' ECO rounds now route with the retry
  (``release_1_1.rst``).
- Release 1.1, revision B's top (P54): P53's flat skew of 107.8 ps came from
  one tap whose clock-round buffer gained 5 ps instead of 28, since the round
  routed the tap's feed again with a third less capacitance and the tap's
  input slew fell from 169 to 18 ps; a second clock round measures the first
  one's routed result and delays what is still early (90.1 ps).
- ``make signoff`` builds independent levels side by side on pinned cores and
  runs each sign-off as soon as its level is built; the ECO stages' repeated
  code lives once in ``flow/scripts/eco_procs.tcl``; revision B's
  configurations freeze its logic and pins against revision A's final
  databases (``[frozen]``); the scan shift check drives ``scan_en`` and
  ``scan_in`` by the tester protocol and asserts it.
