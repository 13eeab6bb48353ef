Hokkaido-CA port and register specification
============================================

Hokkaido-CA keeps the L2 tags of one four-core cluster, answers the snoops of
the cluster fabric and steers the L2 data array on its east side. This note
gives what is seen at its ports and in its AXI4-Lite registers. The testbench
is written from it, so every rule below is meant to be checkable at the pins.

Conventions
-----------

We number cycles by the rising edge of ``clk`` at which a value is sampled.
"Sampled at edge n" means the value is on the pin during the period that ends
with edge n, launched by the driver at edge n-1. Every input is sampled by a
register of the agent, and every output comes from a register, so the agent
never answers in the cycle it samples.

Line addresses are 38 bits (physical address bits 43 to 6). Within a line
address ``a`` we use three fields:

====== ======== ==============================================
field  bits     use
====== ======== ==============================================
bank   a[1:0]   one of the four tag banks and data-array ports
set    a[9:2]   256 sets per bank
tag    a[37:10] 28-bit tag
====== ======== ==============================================

A bank holds 8 ways per set. The data array holds two 256-bit beats per way.
Beat 0 carries bytes 0 to 31 of the line.

The two-bit codes are:

============================== ============ ============= ============= ===========
port                           0            1             2             3
============================== ============ ============= ============= ===========
fab_snp_op, fab_req_op         FOP_READ     FOP_RFO       FOP_UPGRADE   FOP_CASTOUT
fab_presp_resp, fab_cresp_resp RESP_NULL    RESP_SHARED   RESP_MODIFIED RESP_RETRY
coreN_rsp_status               CST_HIT      CST_FILL      CST_RETRY     CST_ERROR
coreN_rsp_state (MESI state)   I            S             E             M
da_bN_op                       DA_CORE_READ DA_FILL_WRITE DA_AGENT_READ
============================== ============ ============= ============= ===========

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

=============== ==== ===== =====================================================
port            dir  width meaning
=============== ==== ===== =====================================================
clk             in   1     core clock
rst_n           in   1     core-domain reset, active low, synchronous to clk
clk_axi_en      in   1     phase strobe of the divided AXI clock
axi_aresetn     in   1     AXI-domain reset, active low, sampled on clk_axi
scan_en         in   1     scan shift enable, 0 in functional mode
scan_in         in   84    scan chain inputs
scan_out        out  84    scan chain outputs, 0 in RTL
=============== ==== ===== =====================================================

Core ports (north)
~~~~~~~~~~~~~~~~~~

There are four identical core ports, N = 0 to 3.

==================== ==== ===== ===============================================
port                 dir  width meaning
==================== ==== ===== ===============================================
coreN_req_valid      in   1     request valid
coreN_req_ready      out  1     request accepted when valid and ready are high
coreN_req_op         in   2     COP_READ (0) or COP_RFO (1), other codes illegal
coreN_req_addr       in   38    line address
coreN_req_id         in   4     request id, returned with the response
coreN_rsp_valid      out  1     response, one cycle, no back-pressure
coreN_rsp_id         out  4     id of the request
coreN_rsp_state      out  2     granted MESI state
coreN_rsp_status     out  2     CST_HIT, CST_FILL, CST_RETRY or CST_ERROR
==================== ==== ===== ===============================================

Fabric ports (south)
~~~~~~~~~~~~~~~~~~~~

=============== ==== ===== ====================================================
port            dir  width meaning
=============== ==== ===== ====================================================
fab_online      out  1     agent takes part in the fabric protocol
fab_snp_valid   in   1     snoop, at most one per cycle, no back-pressure
fab_snp_op      in   2     FOP_READ, FOP_RFO, FOP_UPGRADE or FOP_CASTOUT
fab_snp_addr    in   38    line address
fab_snp_tid     in   9     transaction id {agent[2:0], tag[5:0]}
fab_snp_prio    in   1     priority bit of the request
fab_presp_valid out  1     partial response, one per snoop
fab_presp_resp  out  2     RESP_NULL, RESP_SHARED, RESP_MODIFIED or RESP_RETRY
fab_cresp_valid in   1     combined response, one per snoop
fab_cresp_resp  in   2     combined response
fab_cresp_tid   in   9     transaction id of the snoop it answers
fab_req_valid   out  1     own request, held until accepted
fab_req_ready   in   1     fabric accepts the request
fab_req_op      out  2     FOP_READ, FOP_RFO, FOP_UPGRADE or FOP_CASTOUT
fab_req_addr    out  38    line address
fab_req_tid     out  9     {AGENT, tag}
fab_req_prio    out  1     priority bit
fab_din_valid   in   1     fill data beat
fab_din_tid     in   9     own tid of the read or RFO
fab_din_beat    in   1     beat number
fab_din_data    in   256   data
fab_dout_valid  out  1     castout or intervention data beat
fab_dout_tid    out  9     own castout tid, or the requester's tid
fab_dout_beat   out  1     beat number
fab_dout_data   out  256   data
=============== ==== ===== ====================================================

Data-array ports (east)
~~~~~~~~~~~~~~~~~~~~~~~

There is one command port per bank, N = 0 to 3, and one shared write and read
data path.

=============== ==== ===== ====================================================
port            dir  width meaning
=============== ==== ===== ====================================================
da_bN_valid     out  1     command for bank N
da_bN_op        out  2     DA_CORE_READ, DA_FILL_WRITE or DA_AGENT_READ
da_bN_set       out  8     set
da_bN_way       out  3     way
da_bN_core      out  2     receiving core of a DA_CORE_READ, else 0
da_bN_id        out  4     core request id of a DA_CORE_READ, else 0
da_wvalid       out  1     fill write data beat
da_wbeat        out  1     beat number
da_wdata        out  256   data
da_rvalid       in   1     agent read data beat
da_rbeat        in   1     beat number
da_rdata        in   256   data
=============== ==== ===== ====================================================

AXI4-Lite (west)
~~~~~~~~~~~~~~~~

The slave follows AXI4-Lite with a 12-bit byte address and 32-bit data. All
its ports are timed against ``clk_axi``.

=================================== ==== =====================================
port                                dir  meaning
=================================== ==== =====================================
axi_awvalid, axi_awaddr[11:0]       in   write address
axi_awready                         out
axi_wvalid, axi_wdata[31:0],        in   write data and byte strobes
axi_wstrb[3:0]
axi_wready                          out
axi_bvalid, axi_bresp[1:0]          out  write response
axi_bready                          in
axi_arvalid, axi_araddr[11:0]       in   read address
axi_arready                         out
axi_rvalid, axi_rdata[31:0],        out  read data
axi_rresp[1:0]
axi_rready                          in
=================================== ==== =====================================

Clocks
------

``clk`` runs at 1.25 ns. ``clk_axi`` is ``clk`` gated inside the agent, at
half rate in normal use. The cluster's divider drives ``clk_axi_en`` and
clocks the AXI master with the same strobe, so both ends see the same
``clk_axi`` edges. The agent registers the strobe on ``clk`` with a flop that
no reset clears.

The phase rule is as follows. If the strobe is sampled high by the agent at
edge n-1, then ``clk_axi`` rises at edge n, in the agent and in the master
alike. The master launches its AXI outputs from that edge and the agent samples
them at the next ``clk_axi`` edge. The agent's AXI outputs change only just
after a ``clk_axi`` edge. ::

    edge         n-2   n-1    n    n+1   n+2   n+3
    clk          _/‾\_/‾\_/‾\_/‾\_/‾\_/‾\_/‾\_
    clk_axi_en   ___/‾‾‾‾‾\_____/‾‾‾‾‾\______   launched at n-2 and n
    sampled at         n-1         n+1
    clk_axi      ___________/‾\_______/‾\____   rises at n and n+2

The strobe need not be regular. A gap (two or more cycles low) simply stretches
the ``clk_axi`` period, and the rule above still decides every edge. A strobe
high in two consecutive cycles gives ``clk_axi`` at full rate, which the AXI
timing budget does not cover, so the divider never does it in functional mode.

Resets
------

Both resets are synchronous and active low. They can be asserted alone or
together. ``rst_n``, once sampled low, stays low for at least 2 ``clk``
cycles. At power-on both are asserted together, ``rst_n`` for at least 16
``clk`` cycles and ``axi_aresetn`` for at least 4 ``clk_axi`` edges inside that
time, with the strobe running.

Core reset
~~~~~~~~~~

Let rst_n be sampled low first at edge r. From edge r+4 on, while rst_n stays
low and afterwards until the tag clear ends, the agent holds low:
``coreN_req_ready``, ``coreN_rsp_valid``, ``fab_online``, ``fab_presp_valid``,
``fab_req_valid``, ``fab_dout_valid``, every ``da_bN_valid`` and ``da_wvalid``.
Between r and r+3 these outputs may still show a transfer begun earlier, and a
core request accepted there may be lost. The partial response to a snoop that
the fabric delivers during the tag clear is the one exception to the rule (see
Offline).

When rst_n rises each bank clears its 256 sets. This takes 256 cycles plus a
few of pipeline, and the agent then raises ``fab_online`` and the core
``req_ready`` outputs. We bound the whole interval from the first edge with
rst_n high to the first edge with ``fab_online`` high at 320 cycles.

A core reset clears all core-domain state: every tag becomes invalid, every
miss, castout, intervention, backoff and priority-block entry is dropped, and
the event counters become 0. Modified lines are lost, which is
why the cluster flushes the agent before a core reset in normal use. The
configuration registers keep their values and the AXI port stays usable, with
STATUS showing the reset and the clear.

The core reset ends in the first cycle in which ``fab_online`` is sampled
high. The core ``req_ready`` outputs rise in that cycle or at most two cycles
later, and a core request already waiting on ``coreN_req_valid`` is accepted
at the first edge with ready high. The fabric may deliver a snoop in the cycle
after ``fab_online`` was first sampled high. Both are answered from the
cleared tags.

AXI reset
~~~~~~~~~

``axi_aresetn`` is sampled on ``clk_axi`` edges. From the second ``clk_axi``
edge with it sampled low, and while it stays low, the agent drives
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` low. A handshake in progress is dropped without a response. The
configuration registers, the event counters and all of the core domain keep
running and keep their values. In the first ``clk_axi`` cycle with
``axi_aresetn`` high the master may present a new read and a new write, and
they complete normally.

Configuration registers take their reset values at a ``clk_axi`` edge at
which ``rst_n`` and ``axi_aresetn`` are both sampled low, and at no other.

Core ports
----------

Requests follow valid and ready. A request is accepted at an edge where
``coreN_req_valid`` and ``coreN_req_ready`` are both high. Once valid is
raised, op, addr and id are held until accepted. A core keeps at most one
request in progress per id, and an id is free again once the response has been
received and, for CST_HIT and CST_FILL, the line has been delivered by the
data array. Ready may be low at any time, since requests queue per core and
bank inside the agent.

Each accepted request gets exactly one response, a single-cycle pulse on
``coreN_rsp_valid``. Responses on one port can come out of request order, and
there is at most one per cycle. The outcomes are:

=========== ========== ========= =============================================
request     line state status    granted state and side effects
=========== ========== ========= =============================================
READ        S          CST_HIT   S, no state change
READ        E or M     CST_HIT   E, no state change
READ        I          CST_FILL  E or S after an own READ (see below)
RFO         M          CST_HIT   M
RFO         E          CST_HIT   M, the tag is written E to M
RFO         S          CST_FILL  M after an own UPGRADE
RFO         I          CST_FILL  M after an own RFO
any         any        CST_RETRY I, nothing done, the core sends it again
op 2 or 3   any        CST_ERROR I, nothing done
any         any        CST_ERROR I, on a tag parity error in the lookup
=========== ========== ========= =============================================

A READ is granted S or E only. A READ that hits a modified line is granted E,
since the dirty data stays in the data array and the agent keeps the line M.
CST_RETRY is given only when a resource is exhausted: a miss entry, for a
lookup that must allocate one, or the bank's four replay slots, for a lookup
that must be replayed for a cause listed in the specification, section Core
lookups and replays, while all four hold earlier lookups. Every CST_HIT and
CST_FILL response is paired with exactly one DA_CORE_READ on the line's bank,
carrying its set, way, core and id. The order of the response and this command
is free, and both fall within 32 cycles of each other.

A lookup to a line that has an own miss in progress, a state change waiting
for its combined response, or that is the victim of an own miss, does not
complete until that has finished. It is then answered from the new state.
Note that two cores missing on one line therefore give one fabric request, and
the second core is answered CST_HIT after the install.

Fabric protocol
---------------

The fabric is one ordered address bus. Every request, the agent's own
included, is delivered on the snoop channel, and the cycle in which a snoop is
sampled is its place in the global order. The agent recognizes its own
snoops by ``fab_snp_tid[8:6]`` equal to the AGENT register.

Timing of a transaction
~~~~~~~~~~~~~~~~~~~~~~~

For a snoop sampled at edge s:

* The partial response is sampled by the fabric at edge s+6. The protocol
  allows s+7, and one cycle is kept in reserve. Partial responses come in snoop
  order, one for each snoop and never otherwise.
* The combined response is sampled by the agent at edge s+12, with the
  snoop's tid. It is retry if any agent answered retry, else modified if any
  answered modified, else shared if any answered shared, else null.
* Fill data of an own READ or RFO with a combined response other than retry
  starts at edge s+13 or later. Its beat 0 and beat 1 are delivered in that
  order, with gaps allowed, and the beats of two transactions never
  interleave. An UPGRADE gets no data.

Own requests
~~~~~~~~~~~~

The agent holds ``fab_req_valid`` and the request fields stable until an edge
with ``fab_req_ready`` high. The fabric delivers each accepted request once as
a snoop with the same tid, at edge t+2 or later after acceptance at edge t, in
the order the agent's requests were accepted.

The tid is ``{AGENT, tag}``. Tags 0 to 31 are used by READ, RFO and UPGRADE,
tags 32 to 63 by castouts. A tag stays with its transaction through every
reissue and is not used again until the transaction is complete: a READ or RFO
after its last fill beat, an UPGRADE after its combined response, and a
castout after its last data beat. At most one own READ, RFO or UPGRADE per
line is in progress.

Outcome of the combined response of an own request:

========== =========================== =======================================
request    combined response           outcome
========== =========================== =======================================
READ       null                        install E after the fill
READ       shared or modified          install S after the fill
RFO        not retry                   install M after the fill
UPGRADE    not retry                   state M, no data
CASTOUT    not retry                   the line is sent on fab_dout
any        retry                       backoff, then reissue
========== =========================== =======================================

The core then receives CST_FILL with the installed state. The fill data goes to
the data array with DA_FILL_WRITE to the way chosen for the line. A modified
victim is sent out by a castout, requested on the fabric together with the
miss. A clean victim leaves silently.

The victim is chosen among the eligible ways of the set, those that no other
own miss holds and that have no state change waiting to be written. It is the
lowest-numbered eligible way that is invalid, else the lowest-numbered one
whose replacement mark is clear, else the lowest-numbered one. A miss that
finds no eligible way waits until one frees. The marks follow these rules:

* The tag clear clears every mark.
* An install sets the mark of its way. A core lookup that hits sets the mark
  of its way later, or not at all when lookups of other sets follow closely.
* Ways 0 to 3 and ways 4 to 7 form two groups. When new marks would leave all
  four ways of a group marked, the group keeps only the new marks.

For example, misses sent one at a time to a set that nothing else touches
after the clear take ways 0 to 7 and then ways 0, 1, 2, 0, 1, 3, 0, 1, 2 and
so on.

The agent answers its own snoop null without reading the tags. The exception
is an own UPGRADE that has lost its copy. An UPGRADE loses its copy when a
foreign RFO or UPGRADE snoop of its line is answered other than retry by this
agent while the UPGRADE is not in flight (see In flight), whatever that
snoop's combined response. A snoop that this agent answers retry cannot take
the line, but the agent may still count it, so the next own snoop of the
UPGRADE may then be answered either way. Its own snoop is then answered retry, so the whole transaction is
retried and the retry counts toward the eight below, and its next issue is an
RFO. A lost UPGRADE answered retry is not in flight, so it retries no snoop.
An UPGRADE whose copy is lost while it backs off, after its own snoop, can be
reissued as UPGRADE (and then retried by its own answer) or directly as RFO.
Note that a foreign invalidating snoop sampled while the core request waits in
the agent, before the UPGRADE is requested, may or may not count, because the
bank allocates the miss at a time the ports do not show.

Backoff and priority
~~~~~~~~~~~~~~~~~~~~

After the n-th retry combined response of a request, sampled at edge c, the
agent draws a delay uniformly from a window of W = 2^min(B+n,10) cycles, where
B is BACKOFF[3:0], and presents the request again. ``fab_req_valid`` is first
high again at an edge between c+1 and c+W+8. A reissue that finds other own
requests on ``fab_req`` may follow them, but the port is never idle for 8
cycles in a row after c+W+8 while the request still waits. The draw is
pseudo-random, and its generator and seed are internal. Castouts and upgrades
reissued as RFO follow the same rule. The one exception is the hold of the
priority-block table below: a request held there is presented within 8 cycles
of the later of c+W and the edge at which the last entry holding its line
cleared.

After the eighth retry every further issue of that request has
``fab_req_prio`` high. The agent has at most one own priority request
outstanding, from its first priority issue until a combined response other
than retry. A second request that reaches its eighth retry in that time waits
and is issued with the priority bit after that combined response.

The agent keeps a priority-block table with one entry per agent, its own
included:

* A retry combined response for a priority READ, RFO or UPGRADE of agent A,
  sampled at edge c, sets A's entry to that line and tid from edge c on. A
  priority CASTOUT sets nothing.
* A combined response other than retry for the same tid clears it.
* The entry of another agent also clears when no priority snoop of that agent
  has been sampled for a while. With p the edge of the last one, the entry
  holds at every edge up to p+4,096 and has cleared at every edge after
  p+4,608. This frees the line of a requester that has gone offline, whose
  requests the fabric drops. The own entry clears only by its combined
  response or a core reset.

While an entry holds a line, non-priority snoops of the line from agents
other than A are answered retry (see below), and the agent presents no
non-priority READ, RFO or UPGRADE of its own to that line. At the port this
means that such a request never first appears on ``fab_req`` after an edge
at or after c+6 at which ``fab_req_valid`` was low. A request handed to the
port earlier may still go out once the requests ahead of it are accepted,
because up to four own requests queue for ``fab_req_ready``. Own castouts are never held,
since the entry would otherwise keep the castout and the priority request
that it retries waiting on each other.

In flight
~~~~~~~~~

The retry rules depend on which own entries are in flight.

* An own READ, RFO or UPGRADE is in flight from its own snoop until its install
  is done, or until a retry combined response sends it to backoff. While it
  waits for ``fab_req_ready``, waits for its own snoop, or backs off, it is not
  in flight, and it is ordered after every snoop delivered before its own.
  A lost UPGRADE answered retry at its own snoop is not in flight either.
* A castout is in flight from the miss that chose its victim until its last
  data beat has left on ``fab_dout``.

A combined response takes effect for the retry decision of a snoop sampled at
edge s if it was sampled at edge s+1 or earlier. This covers a combined
response that reaches the agent in the same cycle as the retry decision.

Answers to foreign snoops
~~~~~~~~~~~~~~~~~~~~~~~~~

A foreign snoop is answered retry, priority or not, when its line:

* has an own READ, RFO or UPGRADE in flight, except that a priority CASTOUT
  snoop is answered as if there were none,
* has a castout in flight, or is the modified victim of an own miss whose data
  has not left yet.

A non-priority snoop is answered retry also when:

* the priority-block entry of another agent than the snoop's holds the line
  (this holds for READ, RFO and UPGRADE snoops, not for CASTOUT),
* the line is modified here and no intervention slot is free, or an
  intervention hold is set (see below),
* the bank's tag write queue is at its high-water mark, or a write hold is
  set (see below),
* a ready tag write of the bank has waited 4 cycles (the write age limit).
  The bank then answers the next non-priority snoop retry without reading its
  tags and gives that snoop's slot to the write, as for the high-water mark.

Otherwise the answer comes from the line's state, taken after every tag write
already queued, including a store's E to M and the state changes of earlier
snoops whose combined response took effect as above.

========= ========== =========== ========== ============
state     READ       RFO         UPGRADE    CASTOUT
========= ========== =========== ========== ============
I         null       null        null       null
S         shared, S  shared, I   shared, I  null
E         shared, S  shared, I   shared, I  null
M         modified,  modified,   modified,  null
          S          I           I
========= ========== =========== ========== ============

The new state is written only if the combined response is not retry. A line
that is the clean victim of an own miss counts as I from the miss onwards, and
a modified victim counts as I once its castout data has left.

Each bank keeps room for one tag write and one intervention of each of the
seven other agents' priority snoops. An agent can send its next priority
request right after the combined response of its last one, before the bank has
written that tag or read that line, so the bank sets a hold for the agent:

* a write hold when its priority snoop is answered with a state change
  (shared or modified),
* an intervention hold when its priority snoop is answered modified.

While the agent's hold is set in a bank, its priority snoops of that bank are
answered retry without a tag read. While any write hold is set, the bank
answers non-priority snoops and replays stores as at the high-water mark, and
while any intervention hold is set, it answers non-priority snoops of modified
lines retry as when no slot is free. The write holds clear together once the
bank has no tag write queued or waiting for its combined response, and the
intervention holds once all its slots are free. Otherwise a priority snoop is
never retried for want of a slot or a queue entry. The holds clear in a
bounded time, so every priority request completes, and no state change whose
combined response is not retry is lost.

Interventions
~~~~~~~~~~~~~

A snoop answered modified whose combined response is not retry owes an
intervention. The agent reads the line with DA_AGENT_READ after the combined
response and sends both beats on ``fab_dout`` with the requester's tid. The
memory controller takes the same beats. Each bank has 12 intervention slots,
of which 7 are kept for priority snoops, one for each other agent (see Answers
to foreign snoops), so at most 5 non-priority modified
answers per bank are outstanding between the partial response and the
array read. A slot of a retried transaction is freed by its combined response.

Data leaves on ``fab_dout`` as beat 0 then beat 1 in consecutive cycles.
Castouts and interventions share the port in any order. There is no
back-pressure.

Offline
~~~~~~~

While ``fab_online`` is low the fabric delivers no snoops and no fill data,
treats the agent's partial responses as null, expects no data from it and
drops its outstanding requests. After a core reset the fabric sends the first
snoop in the cycle after it samples ``fab_online`` high.

A foreign non-priority snoop that arrives anyway during the tag clear, sampled
at edge s at least 4 edges after the first edge with rst_n high, is answered
null at s+6, whatever the line's state before the reset. The agent expects its
combined response at s+12 as usual. Such a snoop changes no state and owes no
data, and CNT_SNOOP counts it. Note that ``fab_presp_valid`` is then high while
``fab_online`` is low.

Fabric obligations
~~~~~~~~~~~~~~~~~~

The agent relies on these properties of the rest of the fabric:

* A requester keeps its own request in flight as above and retries later
  snoops to the line. Of two transactions to one line whose snoops are 10 or
  fewer cycles apart, the later one gets a retry combined response unless the
  earlier one did.
* Each agent has at most one priority request outstanding, from its first
  priority issue until its combined response other than retry, as for the
  agent's own.
* Other agents apply the priority rule above to this agent's requests.

Data array
----------

Each bank port carries at most one command per cycle. DA_CORE_READ can be
issued on every bank in every cycle. DA_FILL_WRITE and DA_AGENT_READ each use
the shared data path, so each is issued at most once in any two consecutive
cycles over all banks.

* DA_FILL_WRITE sampled at edge k has its beat 0 on ``da_w*`` sampled at k and
  beat 1 at k+1.
* DA_AGENT_READ sampled at edge k is answered by the array with beat 0 on
  ``da_r*`` sampled at k+4 and beat 1 at k+5. The latency is exactly 4. The
  array reads both beats when it samples the command, so a DA_FILL_WRITE to
  the same way from edge k+1 on does not change the data returned.
* DA_CORE_READ sends the line from the array straight to the named core.

A fill never overwrites a way before every castout and intervention owed by its
old line has read it, and a fill waits in the agent's fill buffer for that. A
new miss to a line whose castout data has not left is issued only after it has
left.

Registers
---------

The registers are 32 bits at byte offsets. Address bits 1 to 0 are ignored and
``axi_wstrb`` is honoured. Unmapped addresses answer SLVERR, reads returning 0
and writes ignored. Mapped addresses answer OKAY. Bits not listed read as 0 and
ignore writes.

====== =============== ========= ============================================ ===========
offset name            access    fields                                       reset
====== =============== ========= ============================================ ===========
0x000  ID              RO        0x48434101                                   
0x004  AGENT           RW        [2:0] agent id, the source field of own      0
                                 tids, written only while no own request,
                                 castout or fill is in progress
0x008  CTRL            RW        [0] parity check enable,                     0x3
                                 [1] event counters enable
0x00C  BACKOFF         RW        [3:0] backoff base exponent B                0x4
0x010  PARITY          RW1C, RO  [3:0] sticky error per bank (RW1C),          0
                                 [15:8] set, [18:16] way, [21:20] bank of the
                                 last error (RO)
0x014  STATUS          RO        [0] fab_online, [1] tag clear in progress
0x020  CNT_SNOOP       counter   foreign snoops received                      0
0x024  CNT_SNOOP_RETRY counter   retry partial responses on fab_presp         0
0x028  CNT_LOOKUP      counter   core requests accepted with a legal op       0
0x02C  CNT_HIT         counter   responses CST_HIT                            0
0x030  CNT_MISS        counter   miss entries allocated (READ, RFO, UPGRADE)  0
0x034  CNT_REQ         counter   own fabric requests accepted, reissues and   0
                                 castouts included
0x038  CNT_REQ_RETRY   counter   own requests with a retry combined response  0
0x03C  CNT_PRIO        counter   own requests accepted with the priority bit  0
====== =============== ========= ============================================ ===========

The counters are 32 bits, wrap, count only while CTRL[1] is set, and belong to
the core domain, so a core reset clears them. A write to a counter clears it,
whatever its data and strobes. A counter event in the same cycle as the clear
may be kept or lost. A counter counts an event within 8 cycles of the port
cycle that shows it. CNT_HIT counts a hit at some edge from the request's
acceptance to its response, and CNT_MISS a miss from its lookup's acceptance
to the miss's first fabric request. CNT_SNOOP_RETRY counts the merged partial
responses that are retry, whichever unit gave them, the lost UPGRADE's answer
to its own snoop included. With counting enabled and no snoop between its
sampling and its partial response, it equals the number of retry answers on
``fab_presp`` since it was last cleared. STATUS[1] is high from the rise of
rst_n until the tag clear ends.

The AXI slave accepts one write and one read at a time. Write address and data
may come in either order or together. The response follows both, and a read's
data follows its address, each within 16 ``clk_axi`` cycles. A read and a write
of one register at the same time are ordered freely.

Tag parity
~~~~~~~~~~

Each way entry carries even parity over its tag, state and replacement bit.
With CTRL[0] set, a lookup or snoop that reads a way with bad parity sets the
bank's sticky bit and the location fields, and a core lookup that meets it is
answered CST_ERROR. The tags are written only by the agent, which always writes
correct parity, and the ports offer no way to corrupt them. Parity errors are
therefore not testable at the ports. The testbench checks the register side
only: that no error is ever flagged in traffic with CTRL[0] set, that the
write-one-to-clear and read-only fields behave as listed, and that CTRL[0]
reads back.

Where requests meet
-------------------

The cases below collect, for every resource or line that two requests can
reach at once, the outcome or the statement that the order is free.

Snoop and own miss
    A foreign snoop sampled after the own snoop of a miss to its line, while
    the miss is in flight, is answered retry. One sampled before the own snoop,
    or while the miss waits for the fabric or backs off, is answered from the
    tags, and the miss is then ordered after it. The agent never retries its
    own snoop, except the lost UPGRADE above, and a lost UPGRADE retries no
    snoop.

Snoop and castout
    A snoop to a line with a castout in flight is answered retry, priority or
    not, until the castout's last data beat. Taking that beat at edge d, a
    snoop sampled at d-4 or earlier is answered retry and one sampled at d+6
    or later is answered null. Between these, either answer is correct.

Snoop and victim
    A modified victim follows the castout rule. A clean victim is answered
    null from the miss onwards, with no state change and no data owed.

Snoop and pending snoop
    A snoop to a line whose earlier snoop still waits for its combined response
    is answered from the state before that change. The fabric obligation above
    makes one of the two retry, so one change at most is written.

Combined response and retry decision
    The rule "sampled at s+1 or earlier" above decides every case, including
    the combined response that retires an in-flight miss, the one that sets or
    clears the priority rule, and one that writes a snoop's state change.

Own request and priority-block entry
    A non-priority READ, RFO or UPGRADE to a line that an entry holds waits
    until the entry clears, by the combined response or the timeout, and is
    then presented within 8 cycles, or within c+W+8 if that is later. A
    priority request and a castout are not held.

Own UPGRADE and invalidating snoop
    A foreign RFO or UPGRADE answered while the UPGRADE is in flight is
    retried and takes nothing. One answered other than retry while the
    UPGRADE waits, backs off, or was itself answered retry as lost makes the
    next own snoop of the UPGRADE retry, whatever the foreign snoop's
    combined response.

Core lookup and snoop
    A core lookup and a snoop to one line are ordered by the bank, and the
    order is free. The outcome is always that of one order. If a store's
    lookup is first, its E to M write is queued and the snoop sees M and answers
    modified. If the snoop is first, the lookup waits until its change is
    written: a retried snoop leaves the line as it was, and an invalidating one
    turns the store into an own RFO.

Core lookup and own miss or victim
    A lookup to a line with an own miss waits for the install and is answered
    from the new state. A lookup to a victim waits for the install that
    replaces it and then misses, and its fabric request follows the castout's
    last data beat.

Two core lookups
    Lookups of different cores to one bank are served round robin, and their
    order is free. Lookups of one core to one bank keep their order.

Data-array ports
    On one bank port the order of DA_CORE_READ, DA_FILL_WRITE and DA_AGENT_READ
    is free, except that a fill follows the reads owed by the way's old line.

Fabric data out
    Castout and intervention beats use ``fab_dout`` in any order. A line is
    never sent in two interleaved halves.

Counters and clears
    The outcome of a counter event near a write clear is given under
    Registers.

Reset and traffic
    A core reset drops every transfer begun before it, including owed
    interventions. An AXI reset drops the handshake in progress and nothing
    else.

Throughput
----------

The agent takes one snoop every cycle with no back-pressure. With snoops
spread evenly over the banks and core lookups that hit without a tag write, it
completes three lookups per cycle. With own reads and castouts filling the
snoop channel, it moves one line every two cycles on each 256-bit path:
``fab_din``, ``fab_dout``, ``da_w*`` and ``da_r*``.

The testbench's workload run measures these in two phases and prints, per 1000
cycles of its own phase:

=========================== ===== ================================================
figure                      phase counted
=========================== ===== ================================================
snoops_per_kcycle           hit   partial responses to foreign snoops
lookups_per_kcycle          hit   responses CST_HIT
lines_fab_in_per_kcycle     fill  lines received on fab_din
lines_fab_out_per_kcycle    fill  lines sent on fab_dout
lines_da_in_per_kcycle      fill  lines received on da_r*
lines_da_out_per_kcycle     fill  lines sent on da_w*
snoop_latency_max           both  largest snoop to partial response delay, cycles
=========================== ===== ================================================
