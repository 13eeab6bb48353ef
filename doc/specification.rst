Hokkaido-CA specification
=========================

Hokkaido-CA is the L2 coherence agent of one four-core cluster of a server
processor. It keeps the L2 tags and their MESI state, tracks the cluster's
misses and castouts, answers every snoop of the cluster fabric inside the
protocol's window, and commands the data array on its east side, which holds
the L2 data. The chip has eight clusters with one agent each.

We build the agent in ASAP7 for 1.25 ns (800 MHz) at the SS corner (0.63 V,
100 C), with hold met at FF as well. It is about 114,000 placed cells and
10 SRAMs in three levels:

- the tag bank (``hca_tag_bank``), about 20,000 cells and two 256x128 SRAMs,
  hardened once and placed four times,
- the bus interface (``hca_bus_if``), about 24,000 cells and two 64x256 SRAMs,
- the top (``hca_top``), about 10,000 cells of its own, which places the
  partitions and owns every top-level port.

The core clock ``clk`` and the AXI4-Lite clock ``clk_axi`` (half rate, gated
from ``clk``) are the only clocks, and there is no asynchronous domain. What is
seen at the ports and in the registers is given in the interface
specification.


Addresses and tag entries
-------------------------

Physical addresses are 44 bits and lines are 64 bytes. Ports carry the line
address ``addr[43:6]`` (38 bits). Inside a bank the bank bits are implied, and
an address is ``{tag, set}`` (36 bits).

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - bank
     - ``addr[7:6]``
     - one of four tag banks, interleaved on line address
   * - set
     - ``addr[15:8]``
     - 256 sets in each bank
   * - tag
     - ``addr[43:16]``
     - 28 bits, stored in the way entry

A way entry is 32 bits. It holds the tag (28 bits), the MESI state (2), a
replacement bit (1) and an even parity bit over the entry (1). Four entries
make one 128-bit SRAM row. SRAM A holds ways 0 to 3 and SRAM B ways 4 to 7 of
the same set, so a lookup reads all eight ways in one cycle. An all-zero entry
is invalid and has correct parity, which is what the clear after reset writes.


Fabric protocol as the agent sees it
------------------------------------

- The fabric is one ordered address bus. Every request, the agent's own
  included, comes back on the snoop channel, at most one a cycle and with no
  back-pressure. A request's place in the global order is the cycle its snoop
  is delivered.
- A transaction id is ``{agent[2:0], tag[5:0]}``. The agent knows its own
  snoops by the agent field, which equals its AGENT register.
- Each agent drives a partial response (null, shared, modified, retry) for
  every snoop. The fabric samples it 6 cycles after it sampled the snoop. The
  protocol allows 7, and we keep one cycle for a repeater stage that layout
  may need.
- The combined response of each transaction reaches every agent 12 cycles
  after its snoop, in snoop order. It is retry if any partial was retry, else
  modified, else shared, else null.
- Own tags 0 to 31 are reads, RFOs and upgrades, and tag N owns fill-buffer
  line N. Tags 32 to 63 are castouts and own castout-buffer line N-32. A read
  is issued only with its fill line reserved, so fill data never waits for
  room.
- A miss entry is in flight from the cycle its own snoop reaches the bank
  until its install is done, or until a retry combined response sends it to
  backoff. An entry that waits to issue or backs off is not in flight, and its
  request is ordered after every snoop delivered before its own.
- A castout entry is in flight from its allocation until its data has left on
  ``fab_dout_*``.
- A modified intervention is read from the data array after the combined
  response and sent on ``fab_dout_*`` with the requester's transaction id. The
  memory controller takes the same beats, so M goes to S without a castout.


Tag bank
--------

Slot arbiter
~~~~~~~~~~~~

Each bank has one SRAM slot a cycle (both SRAMs are read together). The slot
goes to the snoop first, then to the oldest pending tag write, then to a core
lookup. The top's router picks the lookup round robin over the four cores and
sends at most one a cycle to each bank. Own snoops take no slot, because they
are answered from the miss and castout entries.

Snoop path
~~~~~~~~~~

Cycle 0 is the clock edge at which the top samples ``fab_snp_*``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - snoop path
   * - 0
     - Top input register at the south edge, fan-out to the four banks and the
       bus interface
   * - 1
     - Bank input register. Compare with the miss entries' lines and with
       their victims (MISS_DEPTH x 36 bits each), set compare with the queued
       tag writes, SRAM address
   * - 2
     - SRAM read (218 ps). Overlay of queued writes, 8-way tag compare and
       parity, retry decision with any combined response that reaches the bank
       in the same cycle. The castout buffer and the priority-block table are
       compared in the bus interface in the same cycle
   * - 3
     - Bank partial-response register
   * - 4
     - Top merge register (four banks and the bus interface)
   * - 5
     - Top output register, sampled by the fabric at edge 6

Cycle 2 is the long one. The SRAM's access time comes from its typical-only
model, which sign-off derates by 10% (240 ps). With the compare and the retry
decision, cycle 2 needs about 750 ps of 1,250 ps. This is an estimate, and it
predates the victim compare and the write overlay. Both are prepared in
cycle 1, so cycle 2 gains one multiplexer per way. First synthesis measures it.

Tag writes
~~~~~~~~~~

Tag writes are fill installs, state changes at a combined response, and stores
that take a line from E to M. The SRAMs have no write mask, and a row read
long before its write is stale. A write therefore takes two slots. The first
reads the row again, which is held in a register. The second writes it back
with the write's own way merged in, after a bypass from the writes still in
flight to the same set. The write queue, the miss buffer and the pending-snoop
FIFO keep a write as its set, way and new 32-bit entry, never as a copy of the
row.

Every compare, for a snoop or a core lookup, sees the row overlaid with every
queued or in-pipeline write to its set, newest last. A store whose E to M write
is held back by snoops is then seen as M.

Replacement bits are hints. An update is merged into another write of the set,
or dropped when no slot is free.

Pending-snoop FIFO and write queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A foreign snoop that hits and would change the state puts its set, way and new
entry in the bank's pending-snoop FIFO. The entry is written at the end of
cycle 2 and leaves when its combined response reaches the bank in cycle 13
(cycle 1 plus 12). It is held for cycles 3 to 13, which is 11 cycles, so one
snoop a cycle needs at least 11 entries. We size the FIFO at 16. A combined
response other than retry moves the entry to the write queue, and a retry drops
it.

Seven FIFO entries are kept for priority snoops, one for each other agent,
because an agent has at most one priority request outstanding. Non-priority
snoops may hold 9. Snoops spread evenly over the banks keep about 3 entries in
each, and a stream that hits one bank every cycle (a 256-byte stride) is
retried once 9 are held.

When the write queue passes its high-water mark, the bank answers the next
non-priority snoop with retry without reading the SRAM and gives that slot to
the oldest write. The same holds when the FIFO is full for non-priority
snoops. The mark leaves 7 entries free, one for the state change of a priority
snoop from each other agent. This keeps a snoop stream that lands on one bank
from losing an invalidation.

Miss buffer
~~~~~~~~~~~

Each bank has MISS_DEPTH miss entries (24 planned, 16 to 32 accepted). The
5-bit entry index on the partition messages sets the upper bound of 32. Miss
entry addresses sit in flops and are compared with every snoop and every core
lookup. An entry holds:

- set, install way and the new 32-bit entry (the state is set at the combined
  response or the fill),
- the fabric op (read, RFO or upgrade), and the core and id to answer,
- the victim's tag, whether the victim is dirty, and whether its castout data
  has left,
- the lost-copy flag of an upgrade,
- its state (waiting to issue or backing off, in flight, waiting for its
  fill, installing).

A lookup that misses, or an RFO that hits S, allocates an entry and picks a
victim way, invalid first, else by the replacement bits. From then on the
victim's line is out of the tags' logical view. The bank sends ``BQ_MISS`` and,
for a dirty victim, ``BQ_CASTOUT`` right after it. The own snoop makes the
entry in flight. Its combined response sends it back to waiting (retry),
installs M at once (upgrade), or lets it wait for ``fill_done`` and then
install with a two-slot write. The core gets ``CST_FILL`` and the bank issues
``DA_CORE_READ``. The bank never holds two entries for one line, and a full
buffer answers the core ``CST_RETRY``.

Note that the whole agent has only 32 fill lines and 32 castout lines. At most
32 reads are on the fabric at once, and entries beyond that wait to issue.

.. note::

   The measured cell count of the bank at MISS_DEPTH = 24, and the depth we
   keep, are added here after first synthesis.

Core lookups and replays
~~~~~~~~~~~~~~~~~~~~~~~~

A core lookup is compared with the miss entries' lines, with their victims,
and with the pending-snoop FIFO by set and way. A lookup that matches is
replayed:

- after the install, for a line that has a miss entry or is a victim,
- after the combined response has been written, for a FIFO match.

A new miss to a line that is still in the castout buffer is issued only after
that castout's data has left.

Parity
~~~~~~

While CTRL[0] is set, every SRAM read checks the parity of the ways it reads.
An error is reported to the top's PARITY register with its bank, set and way,
and a core lookup that meets one is answered ``CST_ERROR``.


Bus interface
-------------

The bus interface holds the fabric transaction table, the castout and fill
buffers, the intervention queues, the priority-block table and the reissue
scheduler.

- The transaction table has 64 entries, indexed by own tag. Each holds the
  address, op, bank and miss entry, retry count and backoff.
- The castout buffer keeps its 32 addresses in flops and compares them with
  every snoop in the same cycles as the banks. The 32-line fill buffer and the
  castout buffer each use one 64x256 SRAM (32 lines of two beats).
- Each bank has an intervention queue of 12 slots.
- The priority-block table has one entry for each agent, this one included,
  and is compared with every snoop.
- The reissue scheduler arbitrates new requests and expired backoffs onto
  ``fab_req_*`` and holds the 16-bit backoff LFSR.

A single-port buffer that is written and read for every line carries only one
line in four cycles, so the SRAMs are overflow stores and data normally passes
straight through:

- A castout is requested on the fabric together with its miss. Its victim is
  read from the data array once its combined response allows, and sent
  straight to ``fab_dout_*``. It waits in the castout SRAM only when
  ``fab_dout_*`` is busy.
- Fill data passes from ``fab_din_*`` to ``da_wdata`` when the array port is
  free and the victim's castout has read the old line. Otherwise it waits in
  its reserved fill line. A fill also waits while its way has an intervention
  that has not read the array yet.
- An intervention is read from the array with ``DA_AGENT_READ`` and sent on
  ``fab_dout_*``. Read data reaches the bus interface 6 cycles after its
  command (the top's output register, the array's 4 cycles, the top's input
  register).


Top
---

The top holds:

- the core router, with one queue for each core and bank, so a core that is
  blocked on one bank still issues to the others,
- the snoop and combined-response fan-out and the partial-response merge,
- the data-array command multiplexer, in which bus-interface commands win over
  bank ``DA_CORE_READ`` commands,
- the AXI4-Lite registers and the event counters,
- the ``clk_axi`` gate and the reset pipelines,
- a register or buffer at every top-level port, in the band at its pin.


Partition messages
------------------

Every partition port is driven and captured by a register inside its
partition. Flow control between partitions is by credits, each a one-cycle
pulse that returns one slot.

Bank to bus interface, on each bank's ``bq_*`` channel (58 wires):

.. list-table::
   :header-rows: 1

   * - ``bq_kind``
     - sent when
     - ``bq_addr``
     - ``bq_way``
     - other fields
   * - ``BQ_MISS``
     - a miss entry is allocated
     - line of the miss
     - install way
     - ``bq_entry``, ``bq_op`` (read, RFO or upgrade), ``bq_tid[0]`` set
       when the victim's ``BQ_CASTOUT`` follows in the next cycle
   * - ``BQ_CASTOUT``
     - right after ``BQ_MISS``, for a dirty victim
     - victim line
     - victim way
     - ``bq_entry`` of the miss
   * - ``BQ_INTERVENTION``
     - a combined response other than retry for a snoop answered modified
     - intervened line
     - its way
     - ``bq_tid``, the requester's id
   * - ``BQ_REOP``
     - an own upgrade snoop is answered retry because its copy was lost
     - line
     -
     - ``bq_entry``, to be reissued as RFO

Bus interface to each bank:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``fill_done_valid``, ``fill_done_entry``
     - the fill of that miss entry is in the data array and the victim's
       castout, if any, has sent its data, so install now
   * - ``co_left_valid``, ``co_left_entry``
     - the castout of that entry's victim has sent its data
   * - ``iv_credit``
     - one intervention slot of this bank is free again
   * - ``bq_credit``
     - one input slot for this bank's messages is free again

Credits and their starting counts:

.. list-table::
   :header-rows: 1

   * - credit
     - held by
     - start
   * - ``bq_credit``
     - bank, for its messages to the bus interface
     - 4
   * - ``iv_credit``
     - bank, for intervention slots (7 kept for priority snoops)
     - 12
   * - ``lkp_credit``
     - top, for lookups into each bank
     - 6
   * - ``rsp_credit``
     - bank, for responses to each core
     - 4 per core
   * - ``da_credit``
     - bank, for data-array commands
     - 4
   * - ``req_credit``
     - bus interface, for own requests
     - 4

A bank keeps one of its four message credits for ``BQ_INTERVENTION``. A miss
with a dirty victim needs three free credits and one without needs two. Without
the reserve, misses that wait at the bus interface for a table entry can hold
every credit, and two agents then wait on each other's interventions.

The bus interface reports ``fill_done`` for a miss with a dirty victim only
once that castout's data has left. The bank protects the victim until the
install, so it cannot miss again on a line whose castout is still in the
buffer, and the bus interface needs no address compare at allocation.

The request credit loop through the top's port buffer takes four cycles, so
four credits are needed for one own request a cycle in the fill workload. With
two, the bus interface issued one request every four cycles.

The snoop, partial and combined responses move between the top and the
partitions on the cycles of the snoop path table. Each bank gets the combined
response of every snoop it received (own snoops included) 12 cycles after that
snoop, and the bus interface gets every combined response with its
transaction id.


Throughput
----------

Four banks give four SRAM slots a cycle. We measure the targets in two phases
of one workload run, and each figure comes from its own phase.

In the hit phase one foreign snoop arrives every cycle, spread evenly over the
banks. It uses one slot, and the other three serve core lookups that hit and
need no tag write. The snoops of this phase must miss in the tags or leave the
state as it is (a read of a line held S), because a state change costs two
more slots.

In the fill phase the agent's own reads and castouts fill the snoop channel,
one line each every two cycles. Own snoops need no slot. Each miss costs one
lookup slot and two install slots, so 1.5 of the 4 slots a cycle are used.
Each 256-bit path (``fab_din``, ``fab_dout``, ``da_wdata``, ``da_rdata``) then
moves one beat a cycle, which is one 64-byte line every two cycles and all that
the path can carry.

.. list-table::
   :header-rows: 1

   * - figure
     - phase
     - target
   * - ``snoops_per_kcycle``
     - hit
     - at least 1,000
   * - ``lookups_per_kcycle``
     - hit
     - at least 3,000
   * - ``lines_fab_in_per_kcycle``, ``lines_fab_out_per_kcycle``,
       ``lines_da_in_per_kcycle``, ``lines_da_out_per_kcycle``
     - fill
     - at least 500 each
   * - ``snoop_latency_max``
     - both
     - at most 7 cycles (6 by design)

The interface specification, section Throughput, says what each figure
counts.


Protocol rules
--------------

Snoop answers
~~~~~~~~~~~~~

A foreign snoop is answered from the tag state after the overlay of queued
writes. The new state is applied only when the combined response is not retry.

.. list-table::
   :header-rows: 1

   * - snoop
     - state here
     - partial
     - new state
   * - read
     - M
     - modified, with intervention
     - S
   * - read
     - E or S
     - shared
     - S
   * - RFO or upgrade
     - M
     - modified, with intervention
     - I
   * - RFO or upgrade
     - E or S
     - shared
     - I
   * - castout
     - any
     - null
     - unchanged
   * - any
     - I or no match
     - null
     - unchanged

An own read installs E when its combined response is null and S when it is
shared or modified. An RFO and an upgrade get M, the upgrade without data. A
castout that is not retried sends its data.

Retry
~~~~~

A foreign snoop is answered retry when any of these holds. The decision uses
the miss entries' state after any combined response that reaches the bank in
the same cycle.

.. list-table::
   :header-rows: 1

   * - condition
     - snoops retried
   * - the line has an in-flight miss entry here
     - every snoop except a priority castout
   * - the line has a castout entry (allocation until its data has left)
     - every snoop, priority or not
   * - the line is the dirty victim of an outstanding miss, and its data has
       not left
     - every snoop
   * - the write queue is past its high-water mark, or the pending-snoop FIFO
       is full for non-priority snoops
     - non-priority snoops
   * - the line is M here and no non-priority intervention slot is free
     - non-priority snoops
   * - the line has a retried priority request of another agent in the
       priority-block table
     - non-priority snoops other than castouts

An in-flight miss or castout retries priority snoops too, because that entry
is ordered first or holds the only copy. A miss entry lets a priority castout
through because a castout passes ownership to nobody, and the colliding miss
is itself retried by the castout entry. A priority snoop is never retried for
want of a slot or queue entry, since every bank keeps room for one priority
snoop of each other agent.

Own snoops
~~~~~~~~~~

The agent's own snoop is answered null from its miss or castout entry,
without an SRAM read, and makes the entry in flight. The one exception is an
own upgrade whose shared copy was lost, which is answered retry (see Lost
shared copy).

Victims
~~~~~~~

A victim is out of the tags' logical view from the moment its miss picks it,
while its old tag stays in the SRAM until the install. Snoops are therefore
compared with the victims of every outstanding miss, waiting and backoff
included. A dirty victim is answered retry until ``co_left`` reports that its
data has left. After that, and at once for a clean victim, it is answered null
and no tag write is queued. Without this a foreign RFO could be answered
modified from the old tag, and the intervention would send the new line's
data under the victim's address, or the FIFO would write the victim's
invalidation over the new tag.

Lost shared copy
~~~~~~~~~~~~~~~~

An upgrade entry that is waiting or in backoff does not protect its line. When
a foreign RFO or upgrade invalidates the line's way at its combined response,
the entry's lost-copy flag is set. The own upgrade snoop is then answered retry
and the bank sends ``BQ_REOP``, and the bus interface reissues the entry as an
RFO after its backoff. Without the flag, the unchanged upgrade would later be
granted ownership with no data.

Interventions and their slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank answers modified only after reserving one of its 12 intervention slots
in the bus interface. Seven are kept for priority snoops, one for each other
agent, and a non-priority snoop that finds only those is answered retry. A
retry combined response returns the slot at once. Otherwise the slot is held
until the intervention has read the data array.

A slot is held for about 23 cycles at the least. That is 11 cycles to the
combined response, then the message, the array command and its 6-cycle read.
The 20 non-priority slots of the four banks then carry about 0.9 lines a
cycle, above the 0.5 that ``fab_dout`` carries, and one bank alone carries
about 0.2. This is derived from the pipeline here and is not measured. Without
the reservation, a burst of 224 foreign reads that hit M lines leaves 112
lines waiting against 32 castout lines.

A fill to a way whose intervention has not read the array yet waits, so the
intervention never reads the new line.

Priority requests
~~~~~~~~~~~~~~~~~

After its eighth retry a request is reissued with ``fab_req_prio`` set. An
agent has at most one priority request outstanding, and a second request that
reaches its eighth retry stays in backoff until the first has completed.

The priority bit alone does not end a retry loop, because the in-flight misses
of other agents retry it, and two other agents can take turns. So once a
priority request of agent A has been retried, every agent, A included,
answers retry to non-priority snoops of that line, castouts excepted, until A's
request completes. The bus interface keeps this in its priority-block table:

.. list-table::
   :header-rows: 1

   * - event
     - table entry of agent A
   * - combined response retry for a priority snoop of A
     - set, with the line and A's transaction id
   * - combined response other than retry for A's transaction id
     - cleared
   * - any snoop of that line
     - retry for non-priority snoops other than castouts

Backoff
~~~~~~~

A retried own request waits a random backoff before it is reissued. After its
n-th retry the window is 2^min(B+n, 10) cycles, where B is the BACKOFF
register (4 after power-on), and the wait is drawn uniformly from 0 to the
window less one. The draw comes from one 16-bit LFSR in the bus interface
(x^16 + x^14 + x^13 + x^11 + 1, seeded at reset with 16'hACE1 XOR the agent
id, so that agents reset together do not back off in step). With B = 4 the
windows are 32, 64, 128, 256, 512 and then 1,024 cycles, and the mean wait
before the priority reissue is 2,032 cycles (2.5 us).

Offline
~~~~~~~

``fab_online`` is low while the core domain is in reset or clearing its tags.
The fabric then sends no snoops, takes the agent's partials as null, expects no
data from it and drops its outstanding requests. A reset of the core domain
alone therefore loses the agent's modified lines, and in normal use the
cluster flushes the agent first. We did not drain before the clear, because
the modified lines are lost without a flush either way, and draining would
keep logic running under an asserted reset.

Open points
~~~~~~~~~~~

- A table entry is cleared only by its request's completion. If agent A goes
  offline with the request outstanding, the fabric drops it and the entry
  stays, so non-priority requests to that line proceed only by reaching the
  priority bit themselves.


Timing budgets
--------------

Partition ports are registered on both sides, and every top-level port has a
register or buffer of the top in the band at its pin. A route between
partitions, or from a partition to a port register of the top, therefore has
a whole cycle. From 1,250 ps we take 40 ps of setup uncertainty and up to 100 ps
of skew, which leaves 1,110 ps for clock-to-output, wire and setup, with the 5%
derates on top. The longest such routes are about 300 um (bank 0's channel to
the bus interface, and the bus interface's own request to its pins under the
banks).

The budgets at the top-level ports are the specification's limits, listed in
the integration notes, section Port budgets.


Floorplan
---------

Revision A
~~~~~~~~~~

The die is 440 x 220 um with its long side on the south (origin at the
southwest corner, units in um). Every edge that carries pins has a band of the
top, because each port needs a register or buffer of the top's own, and the
top can cross a partition only vertically on M7.

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
     - contents
   * - west band
     - 0 to 16
     - 0 to 220
     - AXI registers, ``clk_axi`` gate, reset pipelines, scan ports
   * - south band
     - 16 to 440
     - 0 to 24
     - fabric pins and registers, snoop fan-out, merge, bank to bus-interface
       channels, clock trunk
   * - bank i (0 to 3)
     - 16 + 74 i to 80 + 74 i
     - 24 to 200
     - tag bank, 54% utilization
   * - channels
     - 10 wide
     - 24 to 200
     - between banks, and from bank 3 to the bus interface
   * - bus interface
     - 312 to 430
     - 24 to 150
     - 50% utilization, SRAMs along its north edge
   * - northeast region
     - 312 to 430
     - 160 to 200
     - data-array command multiplexer
   * - east band
     - 430 to 440
     - 24 to 200
     - data-array pins and their buffers
   * - north band
     - 16 to 440
     - 200 to 220
     - core ports and router

Along x, the west band, four banks and four channels take
16 + 4 x 64 + 4 x 10 = 312 um, and the bus interface (118 um) and the east band
(10 um) make up the 440. Along y, the south band (24 um), the banks (176 um)
and the north band (20 um) make up the 220. Horizontal top-level wiring runs
only in the bands, which sets their depths. The channels are 10 um, within the
specification's 12 um.

Bank area
~~~~~~~~~

A bank is 64 x 176 um. Its two 256x128 SRAMs (16.72 x 84 um each) stack on its
west side, 168 of the 176 um, and are mirrored so their pins face east into the
47.3 um of logic beside them. The banks are tall because the SRAMs stack, and
that puts each bank between the core ports above and the fabric below.

Of the bank's 11,264 um2 the SRAMs take 2,809, which leaves 8,455 um2. At 54%
it holds about 4,570 um2 of cells, or 0.23 um2 for each of the estimated
20,000 cells. First synthesis checks that figure.

No bank lies in the east 3% of the die, so the bank database serves both
revisions unchanged.

Bus-interface area
~~~~~~~~~~~~~~~~~~

In revision A the bus interface is 118 x 126 um. Its two 64x256 SRAMs
(33.25 x 46.8 um each) sit along its north edge with their pins facing the
logic, and the data path lies below them, close to the fabric data pins. Of
its 14,868 um2 the SRAMs take 3,112, which leaves 11,756 um2. At 50% it holds
about 5,880 um2 of cells, or 0.24 um2 for each of the estimated 24,000 cells.

South band
~~~~~~~~~~

The south band is busiest just west of the bus interface, where every bank
channel has joined it. Its 24 um give 500 tracks on M4 (48 nm pitch) and 375 on
M6 (64 nm pitch), about 870 in all after the band's edges. The wires crossing
that point are about 460:

.. list-table::
   :header-rows: 1

   * - group
     - wires
   * - four bank channels (58 message wires and 14 return wires each)
     - 288
   * - snoop to the bus interface
     - 52
   * - combined response to the bus interface
     - 12
   * - own request from the bus interface to its pins, with its credit
     - 52
   * - bus-interface partial response, event pulses and configuration
     - 13
   * - bus-interface scan chains, scan enable and reset
     - 42
   * - total
     - 459

This rests on one request channel per bank and is to be confirmed at global
route.

Pins
~~~~

North and south pins keep their coordinates in revision B, so they stay west of
revision B's 90% mark, 0.9 x 426.8 = 384.1 um, in both revisions (revision A's
own mark is at 396 um).

- The 534 fabric data pins (267 each for ``fab_din_*`` and ``fab_dout_*``) sit
  on the south edge below the bus interface, from 312 to 384 um. That is
  0.135 um or 2.8 M5 tracks a pin, and the 256-bit paths go straight up into
  the bus interface. The last pin leaves only 0.1 um to the mark.
- The other 119 fabric pins lie under the banks.
- The 220 core pins spread along the north band west of the mark.
- The 596 data-array pins lie on the east edge from y 24 to 200, about 0.3 um
  or 6 M4 tracks a pin.
- The 246 AXI4-Lite, reset, strobe and scan pins lie on the west edge. The
  84 chains alone take 168 of them.
- ``clk`` enters at the southwest corner.

Revision B
~~~~~~~~~~

Revision B gives up the east 13.2 um (3% of 440) for the east neighbor's
redundancy columns, so the die is 426.8 x 220 um. The netlist and the bank
databases stay as in revision A, and the bus interface and the top are placed
and routed again.

- The east band moves with the edge to 416.8 to 426.8 um. East pins keep their
  order and their y coordinates, and the band spans the same heights.
- The bus interface becomes 104.8 um wide (312 to 416.8). To keep the same
  11,756 um2 beside its SRAMs at 50% it grows north to 142 um (y 24 to 166).
  At the 56% that revision B allows, 130 um would do, so 12 um of height are
  in hand.
- The northeast region keeps the 10 um gap and becomes 104.8 x 24 um
  (y 176 to 200).
- North, south and west pins keep their coordinates, checked against
  revision A.


Clocking
--------

``clk`` enters at the southwest corner from the cluster spine, far from the
east-side loads. The top builds a trunk along the south band to each
partition's clock pin at the middle of its south edge (x = 48, 122, 196 and
270 um for the banks, 371 um for the bus interface in revision A and 364.4 um
in revision B). The trunk taps are balanced against the partitions' own
insertion delays. Measured flat, the targets at every register are:

- insertion delay at most 595 ps for ``clk`` and 714 ps for ``clk_axi``,
  matching the cores and the data arrays,
- skew at most 100 ps.

``clk_axi`` comes from an integrated clock gate in the west band
(``hca_clock_gate``). Its enable is ``clk_axi_en_q``, the input ``clk_axi_en``
registered on ``clk`` by a register that no reset clears. ``clk_axi_en`` is a
phase strobe from the cluster spine's divider, which also clocks the AXI
master, so both ends see the same ``clk_axi`` edges and a core reset cannot
shift them. ``clk_axi`` is high for the high phase of one ``clk`` cycle in two
(2.5 ns period, 25% duty). The AXI ports are timed against it.

The strobe's phase is fixed. The spine launches ``clk_axi_en`` high at edge
n-2, the agent samples it high at edge n-1, and ``clk_axi`` rises at edge n,
together with the AXI master's copy. One cycle of error would put the two
copies in antiphase and leave the AXI inputs no time.

::

                    n-2     n-1     n       n+1     n+2     n+3     n+4
                    +---+   +---+   +---+   +---+   +---+   +---+   +---+
  clk              -+   +---+   +---+   +---+   +---+   +---+   +---+   +---
                      +-------+       +-------+       +-------+       +-----
  clk_axi_en (pin) ---+       +-------+       +-------+       +-------+
                              +-------+       +-------+       +-------+
  clk_axi_en_q     -----------+       +-------+       +-------+       +-----
                                    +---+           +---+           +---+
  clk_axi          -----------------+   +-----------+   +-----------+   +---

The integration notes give the assertion that holds the chip to this rule. In
the shift mode the gate's test enable (``scan_en``) passes every ``clk`` edge.


Resets
------

Both resets are synchronous and active low.

- ``rst_n`` resets the core domain. The top registers it twice in the west
  band and sends it to the partitions, which register it once more. While it
  is low and while the tags are cleared, no core request is accepted,
  ``fab_online`` is low, and the agent issues no request, data or data-array
  command. After it rises each bank clears its 256 sets in 256 cycles, both
  SRAMs together, and ``fab_online`` and the core readies rise when all four
  banks have finished. The event counters clear. The configuration registers
  keep their values, and the AXI port stays usable.
- ``axi_aresetn`` resets the AXI domain and is sampled on ``clk_axi``. It ends
  the handshakes in progress and leaves the configuration, the counters and
  the core domain as they were.
- The configuration registers take their reset values only when both resets
  are low together (power-on).

``clk_axi_en_q`` is cleared by neither reset, so the ``clk_axi`` phase never
moves. The port behaviour around each reset, cycle by cycle, is in the
interface specification, section Resets.


Scan
----

Full scan uses SDFH flops. They have only QN, so the chains invert. An odb
script swaps them in after synthesis, because the tools' scan replacement
fails on this kit, and chains are stitched by location. Each chain holds at
most 400 flops and stays inside one partition or the top. The chains are
declared as RTL ports (``scan_in``, ``scan_out``, ``scan_en``), and the
top-level ports are 68 wide.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - top-level bits
     - most flops, with 10% margin
   * - bank 0 to 3
     - 11 each
     - 10:0, 21:11, 32:22, 43:33
     - 3,960 each (3,683 measured)
   * - bus interface
     - 26
     - 69:44
     - 10,400 (9,157 measured)
   * - top
     - 14
     - 83:70
     - 5,600 (4,937 measured)

The plan had 10, 20 and 8 chains. The counts were fixed at first synthesis
so that the measured flop count plus 10% fits in chains of 400, and the flop
counts above are those of that synthesis. The shift mode runs ``clk`` at
100 MHz, and a chain of 400 loads in 4 us.


Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - rails and straps
     - supply pins
   * - tag bank, bus interface
     - M1 and M2 rails, M5 and M6 straps
     - M6
   * - top
     - M5 and M6 straps in its own regions, M7 straps over the whole die
     - M7

The partitions route to M6 and the top to M7. The top's M7 straps cross the
partitions and reach their M6 pins. Static IR drop is limited to 3% of each
rail, and since the drops of the levels add, we give 1.5% (9.45 mV at 0.63 V)
to each partition and 1.5% to the top. The analysis takes 4 mW for each tag
SRAM (8 mW, 12.7 mA in a bank) and 3 mW for each buffer SRAM (6 mW in the bus
interface), with the logic's power from the workload run's activity.


Model checking
--------------

The protocol is checked in Murphi before the tag bank's RTL, with one model of
the messages and one of the tag-bank pipeline cycle by cycle, run by
``make model``. Their results, the decisions they forced and what each model
leaves out are added here when the models have run.
