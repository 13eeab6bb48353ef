Gate-level runs from random starts
==================================

Run P21 rerouted the tag bank with a 10 ps hold margin in the routing stage
and was the first level to go through a whole ``signoff run``
(``signoff run signoff/hca_tag_bank.toml``, RTL of commit f6dfc82). Every
layout and timing check passed, and the hold miss at the fast corner of run
P15 was gone:

.. list-table::
   :header-rows: 1

   * - figure
     - P15 (timing and layout only)
     - P21 (whole run)
   * - setup, SS
     - +35.0 ps
     - +41.2 ps
   * - hold, FF
     - -1.2 ps
     - +2.3 ps
   * - clock latency and skew, SS
     - not recorded
     - 255 ps, 38 ps
   * - static IR drop
     - 0.29%
     - 0.29%
   * - power (workload, TT)
     - 16.89 mW
     - 16.89 mW

Three checks failed and one was open:

.. code-block:: text

   FAIL  structure    fail constant_output: bq_entry[4]
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed3, ones: %Error: hca_bi_inq.sv:110:
           Assertion failed in hca_tb.dut.u_bus_if.g_bank[1].u_queue
   ERROR record       runs/signoff.csv has no row for hca_tag_bank
   OPEN  mutants      21 of 30 caught

The gate-level check starts every register at random or at all ones. The
bank's netlist passed from the first two random starts, but the bus
interface and the top, which that check keeps in RTL, stopped at their own
assertions in the first two cycles (``[1000]`` and ``[2000]`` in the logs).
Each level's reset reaches its logic through a register (``core_reset_n`` at
the top, ``reset_n`` and ``rst_q`` in the partitions), and a register that
powers up high lets the checks act on unknown state before the port's reset
arrives. A first fix, which enabled the checks at the first low reset, still
failed from the third random start: the top's two reset registers can power
up as low, high, low.

The fix is ``hca_check_enable``, which enables a module's assertions once its
reset has been low for four consecutive cycles, longer than any run of
power-up values before the port's reset arrives. Synthesis drops the
assertions and with them this logic. With it, the bank's gate-level check
passed 20 of 20 on the P21 netlists (``--only design,bench,gatesim``), and
design and bench passed too.

``bq_entry`` is five bits wide for a miss buffer of up to 32 entries, so at
MISS_DEPTH 16 its top bit is constant. It is listed under ``[[allow]]`` with
that reason. The record row is written by the next whole run.

The RTL change moves the netlists of every level, since the synthesis
results depend on the order in which cells are read. All levels were
therefore synthesized and built again from commit 6510fcc, and P21's figures
describe the previous netlist only.
