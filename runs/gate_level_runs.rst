Gate-level runs of the testbench
================================

``make gate-sim`` builds the top-level testbench with Verilator on the
hierarchy, with each level named in ``GATE_LEVELS`` taken from its netlist and
the rest from RTL. By default all three levels come from their final netlists
(``build/LEVEL/6_final.v``), and ``GATE_NETLIST_LEVEL`` names another netlist
for a level. A netlist replaces every RTL file that defines one of its modules,
so the top's netlist keeps the partitions as instances of whichever view is in
the build. Cell functions are read from the ASAP7 Liberty files through Yosys,
the clock gates get a latch model and the SRAMs the fakeram models. There is
no delay. The testbench ties ``scan_en`` low, and the script fails if it no
longer does. Verilator starts every cell's state at zero (a register with only
an inverted output therefore starts at one), and the testbench's power-on
reset brings the registers to their reset values as in the RTL runs.

The default runs are the two review cases that need the netlists:

- ``test=stride`` (DR-7), RFO snoops to one bank at a 256-byte stride, which
  exercises the tag bank's write queue and high-water retry.
- ``test=reset_core,seed=3`` (DR-8), a core reset in mid-traffic, which
  exercises the top and the bus interface around ``fab_online``.

Usage
-----

.. code-block:: text

   make gate-sim                                   # all three final netlists
   make gate-sim GATE_LEVELS=hca_tag_bank          # bank netlist, RTL for the rest
   make gate-sim GATE_NETLIST_hca_bus_if=build/hca_bus_if/1_synth.v \
                 GATE_NETLIST_hca_top=build/hca_top/1_synth.v
   make gate-sim GATE_RUNS="test=collide,seed=1 test=priority"

A run is named as the sign-off command names it. Each run's log and a
``.cmd`` file that repeats it are kept in ``build/gatesim/LEVELS/``. The build
is reused while the command and the contents of its sources are unchanged.

Results
-------

The runs below used the testbench as committed in f6dfc82 (11 files, sha256
6db6c764b7aa as the script prints it), at most two threads, on an export of
the repository with the gate-level files added.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - sha256
   * - hca_tag_bank
     - ``build/hca_tag_bank/6_final.v``, after the reroute
     - 23d5c792f1f9
   * - hca_bus_if
     - ``build/hca_bus_if/1_synth.v``
     - 68fcca2a8430
   * - hca_top
     - ``build/hca_top/1_synth.v``
     - fdf34a39a5a2

.. list-table::
   :header-rows: 1

   * - levels from netlists
     - run
     - result
     - cycles
     - run time
     - build time
   * - hca_tag_bank (final)
     - stride
     - PASS
     - 3340
     - 0.4 s
     - 365 s
   * - hca_tag_bank (final)
     - reset_core, seed 3
     - PASS
     - 1936
     - 0.3 s
     -
   * - hca_tag_bank (final), hca_bus_if and hca_top (synthesized)
     - stride
     - PASS
     - 3340
     - 0.7 s
     - 573 s
   * - hca_tag_bank (final), hca_bus_if and hca_top (synthesized)
     - reset_core, seed 3
     - PASS
     - 1936
     - 0.5 s
     -

.. code-block:: text

   PASS gate-sim hca_tag_bank test=stride: stride: 3340 cycles, 13 core retries, 26 AXI transfers, latency max 6, 0.4 s
   PASS gate-sim hca_tag_bank test=reset_core,seed=3: reset_core: 1936 cycles, 0 core retries, 32 AXI transfers, latency max 6, 0.3 s
   PASS gate-sim hca_tag_bank,hca_bus_if,hca_top test=stride: stride: 3340 cycles, 13 core retries, 26 AXI transfers, latency max 6, 0.7 s
   PASS gate-sim hca_tag_bank,hca_bus_if,hca_top test=reset_core,seed=3: reset_core: 1936 cycles, 0 core retries, 32 AXI transfers, latency max 6, 0.5 s

Both runs print the same summary line on RTL, so the netlists take the same
number of cycles, retries and transfers. The bank netlist from before the
reroute (sha256 c1827dec456c) also passed both runs, on a later, uncommitted
state of the testbench. The run times are small beside the build, so all ten
runs of the testbench were also given through ``GATE_RUNS`` on the same two
builds. Every one passed, with the same summary line as on RTL, in 12.2 s
(bank netlist) and 20.1 s (three netlists) of simulation in all.

Without the bus interface and top final netlists the default target fails
and names them:

.. code-block:: text

   FAIL gate-sim hca_tag_bank,hca_bus_if,hca_top: netlist missing for hca_bus_if (build/hca_bus_if/6_final.v), hca_top (build/hca_top/6_final.v)

Bad input
---------

``tests/cases/checks/gate_sim_invert.sed`` turns the output buffer of the
bank's ``presp_resp[0]`` into an inverter of the same size, one cell in the
netlist (sha256 44dd1e2fdea4 from the final bank above). The stride run then
fails on the first snoop answer, and ``make checks-fail`` requires that line.
Through ``make gate-sim`` on the same netlist both runs fail and make stops:

.. code-block:: text

   FAIL gate-sim hca_tag_bank test=stride: BENCH FAIL 31 errors in stride, first ERROR cycle 453: snoop          READ line 0000140000 tid 180 at 447 answered shared (own snoop, allowed 0001), 0.1 s (log in build/checks/cases/gate_sim/test_stride.log)
   FAIL gate-sim hca_tag_bank test=reset_core,seed=3: BENCH FAIL 31 errors in reset_core, first ERROR cycle 453: snoop          RFO line 000001df21 tid 080 at 447 answered shared (own snoop, allowed 0001), 0.1 s (log in build/checks/cases/gate_sim/test_reset_core_seed_3.log)
   FAIL gate-sim hca_tag_bank: 2 of 2 runs failed

Not run
-------

- The bus interface and the top have no final netlist yet, so the default
  target (all three final netlists) has not passed. Their synthesized
  netlists stood in to test the substitution.
- The default target runs only stride and reset_core. The other eight runs
  were given by hand, once, as above.
- There is no timing in these runs, and no run with scan enabled.
- Other start states were tried by hand on the same builds, from all ones
  (``+verilator+rand+reset+1``) and from three random starts
  (``+verilator+rand+reset+2``, seeds 1 to 3). With all three levels from
  netlists both runs passed from every start. Where RTL levels remain, two
  RTL assertions fail at the first clock edge (1 ns), before the reset has
  reached them, because the level's ``rst_n`` comes from a register that the
  fill starts at one: ``hca_top_snoop.sv:155`` from all ones, and
  ``hca_bi_inq.sv:110`` from a random start (seed 3). The target itself runs
  from the zero start only.
