Hokkaido-CA specification
=========================

Hokkaido-CA is the L2 coherence agent of one four-core cluster of a server
processor. It keeps the L2 tags and their MESI state, tracks the cluster's
misses and castouts, answers every snoop of the cluster fabric inside the
protocol's window, and commands the data array on its east side, which holds
the L2 data. The chip has eight clusters with one agent each.

We build the agent in ASAP7 for 1.25 ns (800 MHz) at the SS corner (0.63 V,
100 C), with hold met at FF as well. It has 10 SRAMs and about 150,000 cells
in three levels:

- the tag bank (``hca_tag_bank``), about 22,700 cells and two 256x128 SRAMs,
  hardened once and placed four times,
- the bus interface (``hca_bus_if``), about 36,900 cells and two 64x256
  SRAMs,
- the top (``hca_top``), about 22,000 cells of its own, which places the
  partitions and owns every top-level port.

The plan estimated 114,000 cells in all. Section Size compares the two.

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

A foreign snoop takes the slot even when its cycle-1 compare finds an
in-flight miss, because a combined response in cycle 2 can take that entry
out of flight, and the snoop is then answered from the tags. A snoop retried
for the write queue (section Pending-snoop FIFO and write queue) gives its
slot to the oldest ready write.

Core lookups therefore wait behind every snoop and every ready write (section
Open points).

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
       parity, victim compare repeated, retry decision with any combined
       response that reaches the bank in the same cycle. The castout buffer
       and the priority-block table are compared in the bus interface in the
       same cycle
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
cycle 1, so cycle 2 gains one multiplexer per way.

The victim compare is done again in cycle 2, because a core lookup can
allocate a miss, and with it a victim, in the cycle in which the snoop makes
its cycle-1 compare. That compare misses the new victim, and the snoop would
be answered from the victim's old tag.

Tag writes
~~~~~~~~~~

Tag writes are fill installs, state changes at a combined response, and stores
that take a line from E to M. The SRAMs have no write mask, and a row read
long before its write is stale. A write therefore takes two slots. The first
reads the row again into a register, the next cycle merges the write's own
way into it, and a later slot writes the row back, two cycles after the read
at the earliest. Every write that commits is merged into the row copies of
the other writes still in this pipeline, and a commit takes the slot ahead of
a new read. The write queue, the miss buffer and the pending-snoop FIFO keep a
write as its set, way and new 32-bit entry, never as a copy of the row.

A store that hits E needs a write-queue entry for its change to M. A store
that finds the write queue at its high-water mark is replayed.

Every compare, for a snoop or a core lookup, sees the row overlaid with every
queued or in-pipeline write to its set, newest last. A store whose E to M write
is held back by snoops is then seen as M.

Replacement bits are hints. An update is merged into another write of the set,
or dropped when no slot is free.

Pending-snoop FIFO and write queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every snoop a bank receives, own snoops included, takes one entry of the
bank's pending-snoop FIFO at the end of cycle 2, so the head always belongs to
the next combined response. A foreign snoop that hits and changes the state
keeps its set, way and new state there. The combined response reaches the
bank in cycle 13 (cycle 1 plus 12) and frees the head. The FIFO has 16
entries, and with the combined response fixed at 12 cycles at most 12 are
held, so it cannot overflow and no snoop is retried for want of an entry.

A combined response other than retry moves the state change into the write
queue, and a retry drops it. A change is held in the FIFO until its combined
response and in the write queue until it is written, and every compare, for a
snoop, a lookup or a victim choice, sees it in either place. The write queue
has 16 entries and holds every tag write in age order. The oldest ready write
takes the next free slot, and a new change to a way that already has a queued
write updates that write in place.

A non-priority snoop is retried without an SRAM read, and its slot goes to
the oldest ready write, when any of these holds:

- 6 tag writes are queued or waiting in the FIFO for their combined response
  (the high-water mark),
- a write hold of a priority snoop is set (section Retry),
- a ready write has waited 4 cycles (the write age limit).

The 10 entries above the mark are kept for one priority snoop of each other
agent (7), which the priority holds enforce, and for the changes that arrive
while the registered count catches up. The mark alone keeps a snoop stream on one bank (a 256-byte stride) from
overflowing the queue and losing an invalidation. The age limit is needed as
well, because fewer writes than the mark would otherwise wait behind a snoop
in every cycle without bound, and lookups of their ways would replay all that
time. With a limit of 4, a ready write gets both its slots within 11 cycles,
and at most one snoop in five is retried for it.

Miss buffer
~~~~~~~~~~~

Each bank has MISS_DEPTH miss entries. MISS_DEPTH is 16, the smallest depth
accepted (16 to 32, with 24 planned), for the reason given in section Size.
The 5-bit entry index on the partition messages sets the upper bound of 32.
Miss entry addresses sit in flops and are compared with every snoop and every
core lookup. An entry holds:

- set, install way and the new 32-bit entry (the state is set at the combined
  response or the fill),
- the fabric op (read, RFO or upgrade), and the core and id to answer,
- the victim's tag, whether the victim is dirty, and whether its castout data
  has left,
- the lost-copy flag of an upgrade,
- its state (waiting to issue or backing off, in flight, waiting for its
  fill, installing).

A lookup that misses, or an RFO that hits S, allocates an entry. A miss picks
a victim way, an invalid way first, else by the replacement bits. It never
takes a way that another miss entry holds, a way with a queued tag write, or
a way with a snoop's state change waiting for its combined response, and the
lookup is replayed when no way qualifies. An upgrade keeps the way of its
shared copy, also after it is reissued as an RFO. From allocation on, the
victim's line is out of the tags' logical view. The bank sends ``BQ_MISS`` and,
for a dirty victim, ``BQ_CASTOUT`` right after it. The own snoop makes the
entry in flight. Its combined response sends it back to waiting (retry),
installs M at once (upgrade), or lets it wait for ``fill_done`` and then
install with a two-slot write. The core gets ``CST_FILL`` and the bank issues
``DA_CORE_READ``. The bank never holds two entries for one line, and a full
buffer answers the core ``CST_RETRY``.

Note that the whole agent has only 32 fill lines and 32 castout lines. At most
32 reads are on the fabric at once, and entries beyond that wait to issue.

Core lookups and replays
~~~~~~~~~~~~~~~~~~~~~~~~

A core lookup is compared with the miss entries' lines, with their victims,
and by set and way with the state changes in the pending-snoop FIFO and the
queued tag writes. A lookup is replayed:

- after the install, for a line that has a miss entry or is a victim,
- after the change has been written, for a match in the FIFO or the write
  queue,
- after 15 cycles, for a store or a miss while a snoop in its first two
  cycles is on its set or the lookup before it changed a tag of its set, or
  while the bank's queue of messages to the bus interface has room for fewer
  than two, and for a store while the write queue is at its high-water mark,
- after 15 cycles, for a miss that finds no way to take (section Miss
  buffer).

The bank holds four replayed lookups. A lookup that must be replayed while
all four slots are taken is answered CST_RETRY.

The compare holds until the change is written, not only until its combined
response, because the SRAM keeps the old state in between. A lookup that read
M there while M to S waits in the queue would let a store take the line with
another agent holding it S.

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
  and is compared with every snoop and every outgoing request.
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
  bank ``DA_CORE_READ`` commands, placed with its port registers in the east
  band,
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
   * - 6 tag writes are queued or waiting for their combined response, a
       write hold is set, or a ready tag write has waited 4 cycles
     - non-priority snoops
   * - the line is M here and no non-priority intervention slot is free, or
       an intervention hold is set
     - non-priority snoops
   * - the line has a retried priority request of another agent in the
       priority-block table
     - non-priority snoops other than castouts
   * - the bank has a write or intervention hold set for the snoop's agent
     - priority snoops

An in-flight miss or castout retries priority snoops too, because that entry
is ordered first or holds the only copy. A miss entry lets a priority castout
through because a castout passes ownership to nobody, and the colliding miss
is itself retried by the castout entry.

Every bank keeps room for one tag write and one intervention of each other
agent's priority snoops. The fabric allows one priority request per agent, but
the agent may send its next one right after the combined response of the last,
while the bank still holds that snoop's write or intervention. The bank
therefore keeps a write hold and an intervention hold per agent. A priority
snoop that queues a state change sets its agent's write hold, and one answered
modified sets its intervention hold. A priority snoop of an agent with a hold
set is retried without an SRAM read, and its slot goes to the oldest ready
write. Any write hold also counts as the high-water mark, and any intervention
hold closes the slots to non-priority snoops, so the queue and the slots drain
with no new work but the other agents' priority snoops, one each. The write
holds clear together when no tag write is queued or waiting for its combined
response, the intervention holds when all 12 slots are free. Any other
priority snoop finds its room free, so it is never retried for want of a slot
or queue entry.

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
included, in cycle 1 and again in cycle 2. A dirty victim is answered retry
until ``co_left`` reports that its data has left. After that, and at once for a clean victim, it is answered null
and no tag write is queued. Without this a foreign RFO could be answered
modified from the old tag, and the intervention would send the new line's
data under the victim's address, or the FIFO would write the victim's
invalidation over the new tag.

Lost shared copy
~~~~~~~~~~~~~~~~

An upgrade entry that is waiting or in backoff does not protect its line. When
a foreign RFO or upgrade of the line is answered other than retry here, the
entry's lost-copy flag is set, whatever that snoop's combined response. The
own upgrade snoop is then answered retry and the bank sends ``BQ_REOP``, and
the bus interface reissues the entry as an RFO after its backoff. The entry is
not in flight, so it retries nobody, and the retry counts toward the eight
that raise the priority bit. Without the flag, the unchanged upgrade would
later be granted ownership with no data.

Interventions and their slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank answers modified only after reserving one of its 12 intervention slots
in the bus interface. Seven are kept for priority snoops, one for each other
agent, and a non-priority snoop that finds only those is answered retry. An
agent's priority snoop is retried while its intervention hold is set, so the
seven cover the other agents at all times (section Retry). A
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

A requester receives the line's value at its combined response, which is its
place in the order. Memory supplies it after a null or shared response, and
after a modified response the intervention reads the array when it is sent.
The message model checks that every fill then installs the last written
value.

Priority requests
~~~~~~~~~~~~~~~~~

After its eighth retry a request is reissued with ``fab_req_prio`` set. An
agent has at most one priority request outstanding, and a second request that
reaches its eighth retry stays in backoff until the first has its combined
response other than retry.

The priority bit alone does not end a retry loop, because the in-flight misses
of other agents retry it, and two other agents can take turns. So once a
priority request of agent A has been retried, every agent, A included, answers
retry to non-priority snoops of that line from agents other than A, castouts
excepted, until A's request has a combined response other than retry. A's own
snoops are never blocked. The bus interface keeps this in its priority-block
table:

.. list-table::
   :header-rows: 1

   * - event
     - table entry of agent A
   * - combined response retry for a priority read, RFO or upgrade of A
     - set, with the line and A's transaction id
   * - combined response other than retry for A's transaction id
     - cleared
   * - no priority snoop from A for 4,096 cycles, A not being this agent
     - cleared
   * - snoop of that line from another agent
     - retry for non-priority snoops other than castouts
   * - own request to that line, ready to issue
     - held back unless it is a priority request

The last row keeps every other agent from issuing a non-priority request to
the line until the entry clears. The bus interface checks it in an issue stage
between the scheduler's pick and ``fab_req_*``: the picked request's line is
compared with the eight entries as they stand after that cycle's combined
response, and a held request goes back to ready without counting a retry. Without it, an agent that keeps being retried
by the table reaches the priority bit itself, and its priority request then
retries A's again.

The timeout clears the entries of an agent that has gone offline. The fabric
drops that agent's request, and without the timeout every non-priority request
to the line would be retried for good. The time is counted in steps of 512
cycles, so an entry clears between 4,097 and 4,608 cycles after the last
priority snoop from its agent. A live requester is snooped again well inside
that, since its longest backoff window is 1,024 cycles. The agent's own entry
is cleared only by its request's combined response other than retry, or by a
core reset.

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

- Core lookups have the lowest slot priority, and a snoop in every cycle on
  one bank holds that bank's lookups off without bound. This is by design,
  because the fabric spreads its snoops over the banks. A lookup on that bank
  waits for as long as such a stream lasts, and neither model bounds the
  wait.


Timing budgets
--------------

Partition ports are registered on both sides, and every top-level port has a
register or buffer of the top in the band at its pin. A route between
partitions, or from a partition to a port register of the top, therefore has
a whole cycle. From 1,250 ps we take 40 ps of setup uncertainty and up to 100 ps
of skew, which leaves 1,110 ps for clock-to-output, wire and setup, with the 5%
derates on top. The longest such routes are about 280 um (bank 0's channel to
the bus interface, and the bus interface's own request to its pins under the
banks).

The budgets at the top-level ports are the specification's limits, listed in
the integration notes, section Port budgets.


Size
----

First synthesis, and placement for the bank, measured every level above the
plan's estimate.

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - measured
     - from
   * - tag bank, each of four
     - 20,000 cells
     - 22,432 cells synthesized, 22,112 placed (3,077 um2)
     - synthesis and placement of the frozen RTL, MISS_DEPTH 16
   * - bus interface
     - 24,000 cells
     - 38,120 cells synthesized, 41,196 placed
     - synthesis and placement of the frozen RTL
   * - top, own logic
     - 10,000 cells
     - 23,259 cells
     - synthesis of the frozen RTL
   * - agent
     - 114,000 cells
     - 151,107 cells synthesized
     - 4 x 22,432 + 38,120 + 23,259

- The bank synthesized to 28,518 cells with 24 miss entries. Every entry
  adds a line and a victim compared with every snoop and lookup.
- The bus interface was 59,135 cells before its register groups were given
  clock gates, each of which replaces the hold multiplexer in front of every
  flop of its group.
- About 14,300 of the top's cells are in the north band. They are the core
  router's queues, one for each core and bank, and its response FIFOs.

MISS_DEPTH is 16, the smallest depth accepted, because the total is above the
plan even there. Nothing is padded and no function is cut. The floorplan
below is sized for these figures.


Floorplan
---------

Revision A
~~~~~~~~~~

The die is 416 x 220 um with its long side on the south (origin at the
southwest corner, units in um). We take the specification's "about two to one"
as within 10%, and the die is 1.89 to one (revision B 1.83). Every edge that
carries pins has a band of the top, because each port needs a register or
buffer of the top's own, and the top can cross a partition only vertically on
M7.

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
     - 16 to 416
     - 0 to 24
     - fabric pins and port registers, snoop fan-out, merge, bank to
       bus-interface channels, clock trunk
   * - bank i (0 to 3)
     - 16 + 68 i to 82 + 68 i
     - 24 to 200
     - tag bank
   * - channels
     - 2 wide between banks, 10 wide from bank 3 to the bus interface
     - 24 to 200
     - between neighbouring partitions, kept free of cells
   * - bus interface
     - 296 to 406
     - 24 to 210
     - SRAMs in its north corners (revision B: castout RAM in the south-west
       corner, fill RAM in the north-east corner), data path below them
   * - east band
     - 406 to 416
     - 24 to 220
     - data-array pins, the data-array command multiplexer and its port
       registers
   * - north band
     - 16 to 406
     - 200 to 220 (210 to 220 over the bus interface)
     - core pins and router, both west of 288

Along x, the west band, four 66 um banks on a 68 um pitch, three 2 um
channels and one of 10 um take 16 + 4 x 66 + 3 x 2 + 10 = 296 um, so the bus
interface starts at 296 um, where the fabric data pins begin. It is 110 um
wide, and the east band takes the last 10 um. The wide channel carries the
bank-to-bus-interface messages that climb to the bus interface's west pins
(about 350 wires), which a 4 um channel could not hold at global route. Along
y, the south band (24 um), the banks (176 um) and the north band (20 um) make
up the 220 um. The bus interface is 186 um tall and takes 10 um of the north
band, which is free there because the core pins and the router stay west of
288 um, 2 um past bank 3's east edge. Every partition origin is rounded to the
48 nm grid that the M4 and M5 tracks share, or the router finds no access to
the partitions' pins. Horizontal top-level wiring runs only in the bands, which
sets their depths. The channels carry no cells and are well within the
specification's 12 um.

The banks are tall because their two SRAMs stack, and that puts each bank
between the core ports above it and the fabric below. The data-array command
multiplexer sits in the east band, between the bus interface's command
outputs and the data-array pins, so the die has no region for it of its own.

Partition utilization
~~~~~~~~~~~~~~~~~~~~~

Utilization is taken at placement, as cells, taps and SRAMs over the core
area inside the partition's 1.08 um row margin. The bank's cell area is that
of its placement in the 66 um outline (21,954 cells), and the bus interface's
come from the runs of section Size.

.. list-table::
   :header-rows: 1

   * - partition
     - outline (um)
     - core (um2)
     - SRAMs (um2)
     - cells (um2)
     - utilization
     - limit
   * - tag bank
     - 66 x 176
     - 11,081
     - 2,809
     - 3,073
     - 53.5%
     - 54%
   * - bus interface, revision A
     - 110 x 186
     - 19,799
     - 3,112
     - 5,340 synthesized, 6,311 placed
     - 43.1%, 48.0%
     - 50%
   * - bus interface, revision B
     - 96.8 x 186
     - about 17,380
     - 3,112
     - 6,311 placed in revision A
     - about 54.6%
     - 56%

Taps add 47 um2 in a bank and 72 um2 in the bus interface. The bank's and the
revision A bus interface's placement runs report the same 53.5% and 48.0%.
The bus interface grows from 5,340 to 6,311 um2 of cells at placement, by its
scan flops and timing repair. Revision B's bus interface has not been placed
yet, so its figure is an estimate from revision A's placed cells. Before the
limit, a bank has room for 2% more cell area, and the bus interface 6% in
revision A and 4% in revision B. The bank is the narrowest whole micron that
stays within its limit, since at 65 um the same cells would fill more than
54%.

In a bank the two 256x128 SRAMs (16.72 x 84 um each) stack against the west
edge, 170 um of the 174 um core height with the gap between them, and are
mirrored so that their pins face east into the logic beside them. In the bus
interface the two 64x256 SRAMs (33.25 x 46.8 um each) sit in its north
corners with their pins facing each other, and the data path runs south from
the gap between them to the fabric data pins. Revision B's outline narrows
that gap from 41 to 28 um, too little for the 1,042 SRAM pins that escape
through it. Stacked on the west side instead, the SRAMs left the band beside
the castout RAM with too few vertical tracks for the nets that cross it, and
detailed routing did not end. So in revision B the SRAMs are staggered: the
castout RAM stands in the south-west corner, 2 um in from the core's west edge
and 5.4 um up from its south edge, mirrored so that its pins face east, and
the fill RAM in the north-east corner with its pins facing west. Each RAM's
write pins then face their sources (the east data-array pins for the castout
RAM, the south fabric pins for the fill RAM), and the band between the two
keeps its vertical tracks. The west pins behind the castout RAM cross it on
M5 and M6, which the SRAMs leave free.

No bank lies in the east 13.2 um of the die (the banks end at 286 um), so the
bank database serves both revisions unchanged.

Top bands
~~~~~~~~~

The north band west of 288 um is 272 x 20 um and holds the core router. A
trial placement of revision A on the 66 um banks, with release 1.0's RTL, put
about 2,330 um2 of cells in the north band west of the bus interface
(280 x 20 um), 42% of that area.

The south band is busiest just west of the bus interface, where every bank
channel has joined it. Its 24 um give 500 tracks on M4 (48 nm pitch) and 375 on
M6 (64 nm pitch), about 870 in all after the band's edges. The wires crossing
that point are about 470:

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
   * - bus-interface scan chains (26), scan enable and reset
     - 54
   * - total
     - 471

This uses 54% of the tracks. It rests on one request channel per bank and is
to be confirmed at the top's global route.

Pins
~~~~

North and south pins keep their coordinates in revision B, so they stay west of
revision B's 90% mark, 0.9 x 402.8 = 362.52 um, in both revisions (revision
A's own mark is at 374.4 um). Each pin is placed on a routing track, and the flow
stops when two pins of one span are closer than two tracks.

.. list-table::
   :header-rows: 1

   * - ports
     - edge, layer
     - span (um)
     - pins
     - pitch (um)
   * - ``core0_*`` to ``core3_*``
     - north, M5
     - x 18 to 286
     - 220
     - 1.22
   * - ``fab_snp_*``, ``fab_presp_*``, ``fab_cresp_*``, ``fab_req_*``,
       ``fab_online``
     - south, M5
     - x 20 to 276
     - 119
     - 2.17
   * - ``fab_din_*``, ``fab_dout_*``
     - south, M5
     - x 296 to 362.46
     - 534
     - 0.125 (2.6 tracks)
   * - ``da_r*``, ``da_w*``
     - east, M4
     - y 26 to 174
     - 516
     - 0.287 (6 tracks)
   * - ``da_b0_*`` to ``da_b3_*``
     - east, M4
     - y 178 to 198
     - 80
     - 0.253 (5.3 tracks)
   * - ``axi_*``, ``rst_n``, ``clk_axi_en``, ``scan_*``
     - west, M4
     - y 4 to 216
     - 278
     - 0.765
   * - ``clk``
     - south, M5
     - x 8
     - 1
     -

- The fabric data pins lie below the bus interface, so the 256-bit paths go
  straight up into it. 362.46 um is the last M5 track whose pin lies wholly
  west of revision B's mark.
- The core pins and the router stay west of 288 um in both revisions. East of
  it the bus interface reaches into the north band and would leave the core
  pins' registers a 10 um strip.
- The other fabric pins lie under the banks.
- The scan ports take 168 of the west pins.

Revision B
~~~~~~~~~~

Revision B gives up the east 13.2 um (3.2% of 416) for the east neighbor's
redundancy columns, so the die is 402.8 x 220 um. The netlist and the bank
databases stay as in revision A, and the bus interface and the top are placed
and routed again.

- The east band moves with the edge to 392.8 to 402.8 um. East pins keep their
  order and their y coordinates.
- The bus interface becomes 96.8 x 186 um (x 296 to 392.8, y 24 to 210). It
  keeps revision A's height, which revision B needs to stay within its 56%.
- North, south and west pins keep their coordinates, checked against
  revision A. None of them lies over the east 13.2 um.


Clocking
--------

``clk`` enters at the southwest corner from the cluster spine, far from the
east-side loads. The top builds a trunk along the south band to each
partition's clock pin at the middle of its south edge (x = 49, 117, 185 and
253 um for the banks, 351 um for the bus interface). Revision B of the bus
interface keeps revision A's clock pin, 6.6 um east of its own middle,
because revision A's fabric data pins take every other track there. The
trunk taps are balanced against the partitions' own insertion delays.
Measured flat, the targets at every register are:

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
- The configuration registers take their reset values only at a ``clk_axi``
  edge at which both resets are sampled low, as at power-on.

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
top-level ports are 84 wide.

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

The protocol was checked in Murphi before the tag bank's RTL was written, with
two models at the smallest size at which requests collide. ``hca_fabric`` is a
model of the fabric messages, and ``hca_bank_pipe`` one of a tag bank's
pipeline, cycle by cycle. ``make model`` translates both with rumur, compiles
the verifiers with ``-O2 -mcx16``, and runs each on two threads with deadlock
detection. It fails on an error, on a run longer than 300 s, or on a log
without the verifier's "No error found".

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``hca_fabric``
     - 1,499,118
     - 3,959,862
     - 54 s
   * - ``hca_bank_pipe``
     - 2,207,597
     - 22,902,754
     - 131 s

The figures are from one ``make model`` run with every rule of the models
switched on, which took 3 min 24 s with both compiles. Each rule has a switch
in its model, and with that switch off the model finds the counterexample
listed under Counterexamples.

Message model
~~~~~~~~~~~~~

The message model has three agents, which are symmetric, and one line that
takes three data values, plus one value that stands for another line's data in
a reused way. An own request waits (to issue or in backoff), is sent, is in
flight from its own snoop, and fills. A snoop reaches every agent at once, at
most two transactions lie between a snoop and its combined response, and the
combined responses come in snoop order. A castout entry is in flight from its
allocation until its data has left. A victim is modeled as a miss to another
line: the victim is chosen, cast out if M, its way is filled with the other
line's data, and the other line is installed.

It checks:

- a single owner (M or E here excludes every other valid copy),
- data (every valid copy holds the last written value, clean copies match
  memory, and a fill installs the last written value),
- order (at most one write is ordered and not yet performed, and no read is
  performed ahead of a write ordered before it),
- that every request can still complete from every state reached,
- that a priority request is retried by at most five distinct transactions.
  With three agents the check fails at four.

A message that the receiving state does not expect is an error: a combined
response or data for an entry in the wrong phase, a castout snoop that hits a
valid copy, an upgrade granted without a shared copy, a tag write to an
invalid line, and a second intervention for one line.

The model leaves out the address decode and the banks, every resource limit
(intervention slots, the room kept for priority snoops, a full miss buffer or
queue), the offline state and resets, the backoff windows (a backoff is any
delay) and AXI. With one line, the rule of at most one priority request per
agent is never tested. The priority bit is raised after two retries instead
of eight. The retry count only raises the bit, and a retried non-priority
request changes nothing else, so the lower count only shortens the traces. A
run with eight retries on an earlier version of the model with the same rules
explored 9,965,229 states without error in 260 s. It is not part of
``make model``.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model has one set of two ways, three lines, two miss entries, a
pending-snoop FIFO of two, one E to M store write, the combined response two
cycles after the bank input register, a high-water mark of two ready writes,
and a write age limit of two cycles. One step is one clock cycle, and core
lookups, fill completions and castout data leaving arrive between cycles. A
foreign read or RFO of any line can arrive in every cycle, and own snoops
arrive for waiting misses. Combined responses are free, except that a snoop
this bank answered retry is retried, and an own read is granted E or S.

It models the snoop's cycles 1 and 2 (compares, early retry, SRAM read,
overlay of queued writes, same-cycle combined response, FIFO entry), the slot
arbiter, the write queue with its read, merge and write pipeline and bypass,
and core lookups with their compares, replays and victim choice. It checks:

- that every snoop answered from the tags sees the state that the message
  model gives this agent at that moment, so no invalidation is lost and no
  second owner appears, and the same for every lookup that is not replayed,
- that after the queue drains the tags hold that reference state, with every
  line held in exactly one way,
- that no FIFO or queue overflows,
- that a ready tag write gets its slot within three cycles (the check fails
  at two).

The bounded write wait stands in for a deadlock check, because the clock rule
is always enabled. A liveness run took 225 s on a smaller configuration and is
not part of ``make model``.

The model leaves out parity, replacement bits, core responses and credits,
the data array, interventions and their slots, priority snoops and the room
kept for them, the castout buffer's compare, upgrade and castout snoops, the
full 12-cycle depth, and the wait of core lookups, which is not bounded. It
keeps two miss entries, because the lost install (P4) needs two installs in
flight. With one entry it would run in about 75 s.

Counterexamples
~~~~~~~~~~~~~~~

Each line gives the failure that the model finds with the rule switched off.
F1, F2, F3, F5, P1, P2, P4 and P6 reproduce cases of the design review, and
F4, F6, P3, P5, P7 and P8 led to new rules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - id
     - rule
     - failure without it
   * - F1
     - snoops compared with victims
     - A clean victim, whose way already holds another line's data, answers
       shared from its old tag, and the queued change brings it back over
       the new line.
   * - F2
     - lost upgrade answered retry
     - An upgrade whose copy was invalidated before its own snoop is granted
       M with no data.
   * - F3
     - priority-block table
     - The in-flight requests of other agents, one after another, retry a
       priority request without bound.
   * - F4
     - no non-priority issue to a blocked line
     - Blocked agents keep issuing, reach the priority bit themselves, and
       retry the first priority request a sixth time.
   * - F5
     - fill waits for the way's intervention
     - The intervention reads the new line's data and sends it under the old
       address.
   * - F6
     - no victim with a pending snoop change
     - A snoop's queued change to I lands on the way that now holds the new
       line.
   * - P1
     - snoop compare overlays queued writes
     - A snoop reads E while the store's E to M write waits, answers shared,
       and the store is lost.
   * - P2
     - snoops compared with victims
     - A snoop answers modified for a dirty victim whose data has already
       left.
   * - P3
     - victim compare repeated in cycle 2
     - A victim allocated in the snoop's cycle 1 escapes the compare, and the
       snoop answers modified from the old tag.
   * - P4
     - write bypass
     - A later write commits its older row copy and erases an install.
   * - P5
     - lookups compared with queued writes
     - A lookup reads M while M to S waits in the queue, so a store could
       take M while another agent holds S.
   * - P6
     - same-cycle combined response in the overlay
     - A second snoop misses the change that the first one's combined
       response makes in the same cycle.
   * - P7
     - write age limit
     - One ready write, below the high-water mark, waits without bound
       behind a snoop in every cycle.
   * - P8
     - FIFO-full test counts the snoop in cycle 2
     - Three snoops in consecutive cycles each allocate, and a FIFO of two
       overflows.

P8 does not arise in the hardware's FIFO, which cannot fill (section
Pending-snoop FIFO and write queue). The same lag is covered in the write
queue's count by the entries kept above the high-water mark.

Decisions
~~~~~~~~~

The plan left these points open. The models fixed them, and they are rules of
the design, given in full in the sections named.

- D1. A lost upgrade is answered retry at its own snoop and is not in flight,
  so it retries nobody. It is reissued as an RFO, and the retry counts toward
  the eight (Lost shared copy).
- D2. A priority-block entry for agent A is set at a retry combined response
  of A's priority read, RFO or upgrade, and cleared at its combined response
  other than retry, or when no priority snoop has come from A for 4,096
  cycles and A is another agent. It
  retries non-priority snoops of its line from other agents, castouts
  excepted, and A's own snoops are never blocked (Priority requests).
- D3. A requester receives the line's value at its combined response, from
  memory after a null or shared response, and otherwise from the
  intervention, which reads the array when it is sent (Interventions and
  their slots).
- D4. An agent issues no non-priority request to a line that its own
  priority-block table holds (Priority requests).
- D5. A miss never takes as victim a way with a snoop's state change waiting
  for its combined response (Miss buffer).
- D6. A snoop's state change is held in the pending-snoop FIFO until its
  combined response and in the write queue until it is written, and every
  compare sees it in either place. The queue is in age order and the oldest
  ready write goes first (Pending-snoop FIFO and write queue).
- D7. A foreign snoop takes the SRAM slot even when its cycle-1 compare finds
  an in-flight miss (Slot arbiter).
- D8. A tag write reads its row, merges its way in the next cycle and writes
  the row two cycles after the read at the earliest. Each commit is merged
  into the other writes' row copies and goes ahead of a new read (Tag
  writes).
- D9. A miss takes an invalid way first and never a way that another miss
  entry or a queued tag write holds. An upgrade keeps its way, also as an RFO
  (Miss buffer).
- D10. A store that finds the write queue at its high-water mark is replayed
  (Tag writes).
- D11. A ready tag write that has waited 4 cycles, the write age limit, makes
  the next non-priority snoop retry and takes its slot, besides the
  high-water mark (Pending-snoop FIFO and write queue).
