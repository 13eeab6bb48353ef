Long nets of the top on M7
==========================

P41b left 21 pins of the top over the 320 ps slew limit at SS after its two
ECO rounds (worst ``wire8151/A``, 515.9 ps). Most of them are inputs of the
long-wire buffers that the routing stage's repair put at the south and north
edges of the partitions, whose nets cross the die from north to south.

Cause
-----

The nets were read from P41b's final database (wires by layer from the
database, slew and capacitance from its extracted parasitics):

.. code-block:: text

   pin            slew (ps)   net         wire (fF)   route
   wire8151/A     515.9       net10521    37.6        M3 181.0 um, M2 35.7 um, x = 162 um
   wire8123/A     398.6       net10535    30.4        M3 181.7 um, x = 237 um
   wire10552/A    357.8       net8104     28.5        M3 181.0 um, x = 163 um
   wire10478/A    420.5       net10465    47.1        M5 187.3 um

Each runs 180 um on M3 or M5 in a gap between two tag banks, about 2 um
wide, where M3's 36 ohm/um and the coupling to its neighbours give several
times the slew of the same length on M7 (12.5 ohm/um). The global route had
given these nets M7 guides, but in the gaps, not over the banks: while M7 is
its top layer, the global router gives M7 no capacity over a partition (560k
M7 resources against 1.13M with M8 allowed, ``top_rebuild_limits.rst``), so
every north-to-south net shares a few gap columns, and the detailed router
moved the crowded ones down to M3 and M5. Before that, the global route's
estimate read these pins at 107 to 180 ps.

With M8 given to the global router at no capacity (adjustment 1.0), M7
keeps its resources over the partitions, and the router used them. On the
same clock tree database (P41b's ``4_cts.odb``), counting the guides longer
than 20 um of the nets whose pins lie both south and north of the banks:

.. code-block:: text

   global route            M7 resources   M7 over partitions   M7 in gaps or outside   M5 over partitions
   M2-M7 (P41b)            379,911        1,624 um             7,358 um                253 um
   M2-M8, M8 at 1.0 (P42)  804,675        6,847 um             3,022 um                0

Overflow stayed at zero, and after repair the global route read setup
+2.3 ps and hold +3.5 ps (P41b +2.1 and +3.8).

First attempt: M8 in the routing stage (P42)
--------------------------------------------

Run P42 used that setting in the routing stage (the flow of commit
``b78da7a`` with the routing stage's global route changed, a change not
kept). Its global route is the one in the table above. Its detailed route went
9,730, 917, 461, 69, 54 and 26 violations in its first iterations and then
stood at 19 to 22 (M6 shorts, two M5 spacing) from the tenth iteration to
the 57th, two hours in, where P41b's route reached 0 after 13. It was
stopped, and since the router writes its report only at the end, where the
19 lie was not read. The setting was taken out of the routing stage again,
and P41b's databases up to its second ECO round stand.

A trial of the ECO's incremental route on P41b's routed database (18
repeaters, wires opened only around new cells) stopped with ``DRT-1231`` on
``g_core[1].u_port.g_queue[3].u_fifo.entry[0][18]_reg/SE`` after its
second iteration (3,567 and 122 violations, 30 minutes), as P32's had. The
ECO rounds therefore still route every signal net again.

Second and third attempts: a wire-only ECO (P41c)
-------------------------------------------------

A third ECO stage (``5_4_eco``, after P41b's two rounds, on the flow of
``b78da7a``) was tried next. It
extracted the routed database, took every net with a pin over
``TOP_ECO_SLEW_LIMIT`` (290 ps) at SS, removed their wires and routed them
again with M8 open at no capacity, moving no cell and keeping every other
wire. It found 35 nets on P41b's second round (297.7 to 515.9 ps).

- Full global route. The global router routes only nets without wires, and
  with no other demand in its view it put ``net10521`` back on M3 in its gap.
  With M3 and M5 also at no capacity for this route, 26 of the 35 nets got
  M7 guides of 94 to 189 um. The detailed router then stopped in its first
  iteration with ``checkConnectivity break`` on nets that were not touched
  (``_00001_``, ``core1_req_valid`` and others, whose wires from the second
  round leave their guides, for example an M3 segment of ``_00001_``, whose
  guides are M1 and M2) and a segmentation fault.
- Incremental global route (``-start_incremental``, the nets' wires removed
  and a pin of each connected again, ``-end_incremental``). The router
  reported ``Routed nets: 0`` and the 35 nets had no M7 guide, so the
  detailed route was stopped before it began.

The stage was not kept in the flow, and P41b's databases stand as the top's
result. The long nets stay open (``hca_top:electrical``): what limits them is
that the global router sees M7 over the partitions only with M8 in its
layer range, the detailed router did not converge with that setting in the
routing stage (P42), and it cannot take up a routed top again for a few
nets. A next attempt would keep M8 in the routing stage's global route and
find and mend the violations that P42's detailed route left.

Clock skew on the same databases
--------------------------------

The top's flat clock skew (133.8 ps at SS on P41b, limit 100) comes from its
taps: read one corner alone on P41b's final database and parasitics, each
tap's registers spread by 10 ps or less, except ``clock_tap_south_3``
(434.8 to 476.3 ps) and ``clock_tap_west_2`` (410.1 to 448.0 ps), but the
taps lie between 383.0 (``clock_tap_north_10``) and 465.7 ps
(``clock_tap_north_08``), against the partitions' 448.2 to 516.8 ps. The tree
balanced them to within 47 ps on estimated wires (444.8 to 491.5 ps); the
long feeds to the east and north taps read 40 to 60 ps faster once
extracted. A tap-by-tap delay ECO on the routed database was written and
its analysis run on P41b's detailed route (latest register 534.5 ps there):
13 taps and the clk_axi gate would take one or two 28 ps delay buffers
(BUFx4) in front of them, for a window of 85 ps below the latest register,
with each tap's launch paths keeping 30 ps of setup. It needs a hold round
after it and has not been applied.

Where P42's last violations lie
-------------------------------

P42's detailed route was run again from its ``5_1_grt.odb`` outside the flow,
at eight threads, to its fifteenth iteration (9,730, 917, ... 26, then 21
violations). Every violation left is an M6 short on bank 3's east edge
(x 308.5 to 308.886 um, y 106 to 156 um), between a top net and the bank's
obstruction or its M6 supply pins. The bank's obstructions end 1.08 um
inside its outline (x 308.886), inside a gcell (308.37 to 308.94). The
global router runs such a net down M7 in that gcell and turns it east on M6
there, toward the bus interface's west pins, so the detailed router lands
the M6 via inside the obstruction (``net10396``: M7 at x 308.6 from y 25 to
106.6, then M6 to the bus interface).

- Guides widened by one gcell away from each partition edge (1,385 boxes
  added) did not help: the detailed route from the same database kept 16 of
  the same M6 shorts after 20 iterations (38 minutes at eight threads). The
  router kept M7 at x 308.5 to 308.6 over the bank.
- An M7 blockage from 0.6 um inside each side edge of a partition's
  obstruction to 0.1 um outside it, set ahead of the routing stage's global
  route, was written next. It was started as run P44 and stopped in its
  global route when the session ended, so it is not measured.

On that partial route the ECO stage's analysis (extracted, SS) found 6 nets
over 290 ps (worst 408.2 ps at ``u_bus_if/bq_entry[4]``), where P41b's route
had 35 over 290 ps ahead of its rounds, with setup +39.0 ps and 341 hold
endpoints under 10 ps (worst -27.1 ps at FF). Its clock analysis gives the
latest register at 530.8 ps and 13 taps and the clk_axi gate one or two
delay buffers each. These figures come from a database with 21 open
violations and were not signed off.

Fourth attempt: M7 blocked at the partition edges (P45)
-------------------------------------------------------

Run P45 rebuilt every level from an empty build folder on a new machine
(P44's databases were lost with the old one). The partitions came out as P37
and P38, to the picosecond. The top's routing stage now keeps M8 in the
global router's range at no capacity, and blocks M7 from 0.6 um inside to
0.1 um outside each side edge of every partition's M6 obstruction, over its
height (ten blockages, ``grt_top.tcl``, commit ``6fc36f8``):

- global route: no overflow; before repair setup -12.3 ps and hold -13.1 ps,
  after it +2.2 ps and +4.2 ps (P42: +2.3 and +3.5);
- detailed route: 9,937, 842, 466, 46, 38, 38, 5, ... 2, then 0 violations
  in the fifteenth iteration, 16 minutes of routing at eight threads (P42:
  19 left from the tenth iteration to the 57th). Wire by layer: M2 77.2 mm,
  M3 79.3 mm, M4 100.0 mm, M5 28.1 mm, M6 79.7 mm, M7 34.8 mm.

Extracted at SS, the routed top had setup +42.0 ps, 110 endpoints under
10 ps of hold at FF (worst -14.6 ps) and six nets over 290 ps:
``u_bus_if/bq_entry[4]`` 439.9, ``bq_entry[9]`` 409.1, ``wire8049/A``
330.7, and three from 290.0 to 298.8 ps. The two worst are bank outputs to
the bus interface's west pins: ``bq_entry[4]`` leaves bank 0's south edge
and runs 250 um east on M6 in the south band and 91 um north on M5 in the
channel beside the bus interface (338 um of pin span), driven only by the
bank's output cell.

The ECO rounds
~~~~~~~~~~~~~~

A clock round now comes first (``eco_clock_top.tcl``): at SS, each tap and
the clk_axi gate whose registers lie more than 85 ps below the die's latest
register gets delay buffers of about 28 ps (BUFx4) in front of it, no more
than keep it at or below the latest, and no more than its launch paths pay
for with 30 ps of setup left. On P45's route it read the latest register at
527.6 ps (bus interface) and the earliest at 404.0 ps (``clock_tap_north_10``),
skew 123.6 ps, and put 18 buffers in front of 15 taps and the gate
(``clock_tap_north_01`` got one, with 59.3 ps of launch setup). Routed again
(1,580 nets at the new cells and beside them, 0 violations), the skew read
86.3 ps at SS on the next round's extraction, as predicted (84.6 ps).

The first hold round in the form P41b used (repeaters halfway between the
driver and the loads' centre, every signal net routed again) then made
things worse: 12 nets over 290 ps after it (worst 472.5 ps), hold -89.8 ps
on 295 endpoints and setup -1.9 ps. The hold misses came from the delay
buffer in front of ``clock_tap_north_07``, 192.7 ps at FF. Holding every
placed cell while the new ones were legalised, and routing only nets at
new cells and beside them (6,557 nets), gave 10 nets over 290 ps (worst
494.5 ps, the second half of ``bq_entry[4]``, whose repeater had been put
at (162, 66) um in the 2 um gap between two banks), hold -42.4 ps and
setup -2.3 ps. The hold misses again came through ``clock_tap_north_07``
(141.6 ps in its delay buffer's stage at FF): that tap's feed runs 189 um
on M3 up the channel beside the bus interface, so its wire delay does not
scale with the cells' from SS to FF. Both forms were stopped after their
first round.

The round now puts each repeater on its net's routed wire, where the wire
lies as far from the driver as from its slowest load (for ``bq_entry[4]``
at (235.8, 18.3) um in the south band), and leaves the neighbours' clock
nets and their nets spanning more than 40 um unrouted (commit ``1380bb5``).

With that flow the rounds ran from the routed database again:

- clock round: the same 18 buffers, 18 cells placed, 1,374 nets routed again,
  0 violations after five iterations; the next round's extraction read setup
  +41.6 ps and 120 endpoints under 10 ps of hold at FF (worst -18.5 ps);
- first hold round: 120 hold buffers and 6 repeaters (``bq_entry[4]``'s at
  (235.8, 18.3) um and ``bq_entry[9]``'s at (272.6, 19.0) um in the south
  band, the others in the channel beside the bus interface), 126 cells
  placed, 5,637 nets routed again, 0 violations after seven iterations;
  extracted after it, setup +41.7 ps, 6 endpoints under 10 ps of hold
  (worst +9.2 ps) and no net over 290 ps;
- second hold round: 6 hold buffers, 725 nets, 0 violations.

The final stage's own report (both corners in one session) reads setup
-2.3 ps and hold -4.6 ps; its clock report, one corner a session, reads a
flat skew of 85.7 ps at SS and 69.8 ps at FF. Sign-off of the final
database passes every check (``top_signoff.rst``): setup +41.7 ps, hold
+10.0 ps, worst slew 288.7 ps at ``u_bus_if/bq_addr[48]``. The tap feed
of ``clock_tap_north_07`` still runs 189 um on M3 after the clock round,
and the flat skew at FF stays within the limit with it (68.1 ps).

Not run
-------

- A tap feed kept off M3: the clock's layers are M4 to M7 in the global
  route, but ``clock_feed_north_07``, routed on M7 in the routing stage, came
  out on M3 from the clock round's route. Why was not read.
- Revision B of the top with the edge blockage and the new ECO rounds.
