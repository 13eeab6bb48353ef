Lookup FIFO clock gates fed from the port
=========================================

Run P5 met setup at placement but missed it by 88 ps after the clock tree:

.. code-block:: text

   Startpoint: lkp_valid (input port clocked by clk)
   Endpoint: g_lookup_slot[3].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)

The lookup FIFO's slot gates took their enable from ``lkp_valid`` straight
from the port, with 1,000 ps of the cycle given to the outside. Once the tree
was built, each gate's clock arrived early at the gate, and the gating check
lost that much time. The lookup is now registered at the port, one cycle of
lookup latency more, which the six lookup credits cover. P9 met setup with
46 ps to spare and hold with 10 ps, and the routed bank (P10) kept 43.8 ps.
