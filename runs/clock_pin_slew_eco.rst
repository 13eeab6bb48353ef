Clock-pin slew of the bus interface, fixed by an ECO
====================================================

The third sign-off run of P27 left the bus interface open only on clocks:
five register clock pins over sign-off's 60 ps of slew at TT.

.. code-block:: text

   slew/func/TT: 105.47 ps (at most 60), u_table.g_backoff[3].entry_wake[3]_reg/CLK; 5 of 8841 pins over

The five nets were read on the final database. Each pin is a register placed
far from the rest of its clock gate's registers, where placement put it for
its data, so one leaf buffer drives a long wire to it:

.. list-table::
   :header-rows: 1

   * - register
     - slew at TT (ps)
     - leaf buffer at (um)
     - register at (um)
   * - ``u_table.g_backoff[3].entry_wake[3]``
     - 105.5
     - (46, 110)
     - (48, 8)
   * - ``u_table.g_backoff[3].entry_wake[0]``
     - 104.0
     - (46, 110)
     - (47, 17)
   * - ``block_addr[253]``
     - 85.2
     - (66, 33)
     - (29, 79)
   * - ``u_table.g_backoff[26].entry_wake[5]``
     - 81.8
     - (52, 118)
     - (49, 20)
   * - ``u_snoop.block_tag[29]``
     - 63.1
     - (61, 26)
     - (8, 69)

The leaf buffers are already SLVT BUFx12f, so a threshold swap cannot help;
the wire itself is slow. The ECO stage now starts with two sessions of its
own before the threshold swaps:

- ``eco_clock.tcl`` extracts the routed block and lists every register clock
  pin over ``ECO_CLOCK_SLEW`` (50 ps) at TT. Slow pins of one net within
  ``ECO_CLOCK_REACH`` (15 um) of each other share a new buffer, placed at
  their centre. It also lists hold buffers for the moved registers' data
  pins (below).
- ``eco_clock_apply.tcl`` inserts the buffers (SLVT BUFx4) on the routed
  database, legalises, opens the wires of every net that a new or moved cell
  touches, and routes again with the detailed router, which keeps the other
  nets' wires.

The first routed trial (P31a) fixed the slew (the five pins read 12 to 23 ps
at TT) but moved those registers' clocks 3 to 63 ps later, which left one
scan path into ``entry_wake[3]`` at -56.2 ps of hold at FF. The second trial
repaired hold in the same session on placement estimates; the router then
started from scratch (28,725 violations after its first pass, against 261)
and was stopped. Placement estimates also gave only 4 to 16 ps of clock
shift, against 3 to 63 ps routed. The stage now assumes
``ECO_CLOCK_SHIFT`` = 65 ps for every moved register and gives each data pin
with 100 ps of setup to spare enough BUFx2 hold buffers (12 ps each at FF)
to keep 15 ps of hold; the apply session makes no timing query, and the
router keeps the untouched wires.

Whole sign-off runs of the bus interface after the ECO:

.. list-table::
   :header-rows: 1

   * - run
     - new buffer
     - worst clock-pin slew, TT
     - port skew at SS (limit 62.5 ps)
     - hold at FF
     - verdict
   * - P31
     - beside the far registers
     - passes
     - 81.1 ps, ``entry_wake[5]`` at 363 ps against a mean of 282 ps, 4 registers
     - passes
     - OPEN (clocks)
   * - P34
     - halfway along the wire
     - 56.5 ps
     - 71.9 ps, ``block_addr[253]`` at 354 ps, 3 registers
     - -0.3 ps, ``scan_in[24]`` to ``block_addr[253]_reg/SI``
     - FAIL (slack), clocks open

In P34 the scan input kept 96 ps of setup, under the 100 ps that the
threshold swaps ask of a cell before they slow it for hold, so the bus
interface now lets cells with 50 ps of setup take hold swaps
(``ECO_HOLD_SETUP_KEEP``). On P34's clock ECO that took the pin from -0.3 to
+5.7 ps (flow, FF alone, run P35); P35 was not signed off.

A third attempt (P36, routed trial only) took the new buffers' clock from
the leaf buffer's input, one tree level earlier, halfway between that net's
driver and the registers. The slew stayed low (25 to 41 ps at SS), but
``block_addr[253]`` still took its clock 344 ps after the edge on the early
(0.95) derate at SS, no earlier than in P34, and hold fell to -2.7 ps after
the swaps, so it was not taken further. The flow keeps P34's placement of
the buffer.

Three placements of the buffer have left these registers 72 to 81 ps after
the block's mean arrival. They lie about 100 um from the rest of their
clock gate's registers, where placement put them for their data, and any
clock route that long costs more than the 62.5 ps that sign-off allows. The
fix belongs before the tree: keep each gate's registers together in
placement, or give far registers a clock gate of their own. Both mean
placing and routing the bus interface again, which was not run.

Run P38 gave those registers a clock gate of their own. Before the tree is
built, ``cts.tcl`` now copies a clock gate for every group of its registers
that lies more than ``CTS_GATE_CLONE_REACH`` (50 um in the bus interface) from
the median of the gate's registers, places the copy at the group's centre
and feeds it the gate's clock, enable and test enable. Sign-off's
equivalence check proves clock gates as enables, so the copies change no
function. On the rebuilt placement the step made 46 copies for 162
registers, among them ``u_snoop.g_block[6]`` (``block_addr[253]``) and
``u_table.g_backoff[3]`` (``entry_wake``):

.. code-block:: text

   clone u_table.g_backoff\[3\].u_gate.u_icg_clone10 of u_table.g_backoff\[3\].u_gate.u_icg:
     2 of 14 registers, at 47.4 12.2 um, gate's median 48.5 141.5 um
   gate clones: 46, registers moved to them: 162
   trim: 8 buffers; latest register 269.3 ps (slow, placement estimate)
   eco_clock: 0 clock nets with pins over 50 ps

The clock ECO then found no register clock pin over 50 ps at TT, so it added
nothing. The first whole sign-off run of P38 passed clocks, port skew
included, and failed only because the pending rows for clocks and hold no
longer had anything under them; the rows were removed and the run repeated
(see the run table).

The tag bank has no pin over 50 ps, so its ECO stage saves the routed
database unchanged.
