Top-level clock tree with placeholder partition views
=====================================================

Runs P11 to P13 of the run table, on placeholder views of the partitions
(their outlines and pin sides, a 280 ps own tree at the slow corner).

At placement every failing path in revision A was a scan path: ``scan_en``
from its west pin to scan-enable pins in the east band, about 440 um away,
against the 625 ps budget that the flow applies at the functional period.
Sign-off holds ``scan_en`` at 0 in the functional mode and times it at 10 ns
in the shift mode, so this is a question of how the flow constrains it, and
it is open.

The tree was built with the stock builder over the top's own registers and a
trunk along the south band to each partition's clock pin:

.. code-block:: text

   slow corner
     clk       4849 top registers: 463.9 to 625.3 ps, mean 551.7
     flat: earliest 184.6 ps, latest 625.3 ps, skew 440.7 ps

After balancing with delay chains the flat skew was 212 ps (A) and 161 ps (B),
and the latest register was at 693 ps (A), against limits of 100 ps and
595 ps. Hold repair stopped at its buffer limit (RSZ-0060). The top's own
registers lie in a ring of bands around the partitions, and a single stock
tree gives about 500 um of wire to each sink. The next attempt builds taps in
each band from the trunk and runs the builder only below the taps. None of
these figures is signed off; they rest on placeholder views.

Second attempt (P19, P20), on the tag bank's routed views and a placeholder
bus interface: a root buffer and two repeaters to the middle of the die, a
three-level equal-arm trunk to eight nodes along the south band, and 20 to 22
band taps under which ``clock_tree_synthesis -clk_nets`` builds the leaves.

.. list-table::
   :header-rows: 1

   * - revision, corner
     - top clk registers (ps)
     - clk_axi (ps)
     - bank registers (ps)
     - flat skew (ps)
   * - A, slow
     - 550 to 598
     - 575 to 576
     - 531 to 628
     - 97.6
   * - A, fast
     - 342 to 410
     - 435
     - 344 to 399
     - 94
   * - B, slow
     - 551 to 576
     - 567 to 570
     - 517 to 608
     - 91.5

Skew now holds, but clk still reaches 603 to 628 ps at the banks' registers
against 595 ps: the banks' own trees take 264 ps and the trunk about 340 ps.
The trunk needs fewer or stronger stages; this stays open with that figure.
Global route of revision A then left 4,615 overflow, all in the east band,
because the placeholder bus interface has its write data pins below its read
data pins and the top's east pins have them the other way round. The real
bus interface's abstract decides that order.
