Own checks on their bad inputs
==============================

``make checks-fail`` plants one fault for each of the project's own checks and
passes only if every check fails on it. Run on the placed partitions and the
placed top of revision A, it passed; each check printed:

.. code-block:: text

   FAIL scan chain 4: scan_in[4] to scan_out[4] expected after 304 cycles, plain; no delay up to 336 cycles fits
   FAIL online unknown in 401 cycles after reset, first at cycle 16
   FAIL SLVT share hca_tag_bank: 22112 of 22112 cells, 100.0% (at most 32%)
   FAIL IR drop hca_tag_bank with hca_top: 1.720% + 1.400% = 3.120% (at most 3.0%)
   FAIL flat timing hca_top func SS: build/checks/cases/flat/hca_tag_bank/parasitics/SS.spef is missing, ...
   FAIL top/north_span: core pins end at 390.0 um, limit 312.0
   FAIL partitions/layers: signals to M7, clocks to M6, limit M6
   FAIL macros/u_sram_a.u_ram: R0 at x 17.8, wanted MY on the west edge

The constraint check was run by hand on an SDC whose snoop-port pattern
matches nothing, and its rule has been added to ``checks-fail`` since:

.. code-block:: text

   FAIL sdc/warnings: 1 warnings while reading the SDC
   FAIL timing/check_setup: 1 lines of findings

On the real builds the same checks passed: SLVT 12.2%, 11.5% and 12.5% at
placement, the floorplan check 10 of 10 on each partition and 19 of 19 (A) and
20 of 20 (B) on the top, the constraint check 9 of 9 on the placed bank. The
IR-drop split and flat timing have not run on real sign-off output, because
no level other than the tag bank has a routed database yet.

Two checks came later. The view stage stops with FLW 60 when a block's
shapes pass its outline, since the abstract's obstructions would then cover
its edge pins. On the routed bus interface of run P22, whose clock pin lay
past the outline, it printed ``[ERROR FLW-0060] shapes reach 0.000 -0.200
110.000 184.703, past the outline`` (runs/top_pin_access.rst). ``make gate-sim`` failed on a bank netlist with
one output buffer made an inverter (``tests/cases/checks/gate_sim_invert.sed``),
and that case is in ``checks-fail`` (runs/gate_level_runs.rst). The scan
shift check passed on the bank's final database of run P23 (11 chains, 368
shift cycles).

On the top's P41b the SLVT check passed on the final databases of P37, P38
and P41b (9.6%, 16.0% and 8.1%), and the scan shift check of the top passed
through all 84 chains with the partitions' final netlists (438 shift cycles).
Flat timing is in ``flat_timing.rst``, and the IR-drop split of revision A
(0.582% and 0.604% summed) in ``top_signoff.rst``.

The view stage now writes slew and load limits into each partition's
Liberty view and stops when it cannot. Its limit step, run alone in tclsh on
a copy of the bank's P37 slow view, wrote the same 146 inputs and 138 outputs
as the flow, stopped with ``FLW-61 ... has no load table template`` when the
load templates were renamed, and with ``FLW-62 ...: 0 inputs and 138 outputs
took limits`` when no pin read as an input.

``make checks-fail`` then ran whole, on P41b's sign-off outputs and the
partitions' P37 and P38 databases, and passed: every case failed as intended,
among them the three bad-SPEF cases of flat timing (``parasitics on every
driver with a load (0 without, 4 in part, 965 drivers without a load)`` at SS
in shift mode, ``(1 without, 3 in part, ...)`` at FF, and ``clk_axi insertion
delay 956.2 ps at most ... limit 714 ps``). Its revision B pin case reads
revision B's placed database, which a build folder without revision B lacks,
so the first run stopped there until that database was linked in.

``make checks-fail`` ran whole again at commit ``b28a386`` (the flow of
``06f9110``), on a build folder that holds revision A's P45 and revision B's
P49 levels, and passed (exit 0): every case failed as intended,
the scan protocol and hand-off cases included. The lines it printed:

.. code-block:: text

   FAIL scan chain 8: scan_in[8] to scan_out[8] expected after 304 cycles, plain; before capture no delay up to 336 cycles fits; ...
   FAIL online unknown in 401 cycles after reset, first at cycle 16
   FAIL SLVT share hca_tag_bank: 22025 of 22025 cells, 100.0% (at most 32%), build/checks/cases/hca_tag_bank_slvt.odb
   FAIL IR drop hca_tag_bank with hca_top: 1.720% + 1.400% = 3.120% (at most 3.0%)
   FAIL flat timing hca_top func SS: build/checks/cases/flat/hca_tag_bank/parasitics/SS.spef is missing, ...
   FAIL flat timing hca_top shift SS: parasitics on every driver with a load (0 without, 4 in part, 965 drivers without a load)
   FAIL flat timing hca_top shift FF: parasitics on every driver with a load (1 without, 3 in part, 965 drivers without a load)
   FAIL flat timing hca_top func SS: clk_axi insertion delay 922.6 ps at most (axi_rdata[19]_reg/CLK), 431.8 ps at least, 88 registers, limit 714 ps
   FAIL top/north_span: core pins end at 390.0 um, limit 312.0
   FAIL partitions/layers: signals to M7, clocks to M6, limit M6
   FAIL macros/u_sram_a.u_ram: R0 at x 17.8, wanted MY on the west edge
   FAIL revision_b/pins: 1 pins moved {bq_valid[0]}
   FAIL macros/u_dout.u_castout_ram.u_ram: MX at x 36.330, -41.400 um up, wanted MY within 2.0 um of the west edge, 5.4 um up
   FAIL sdc/warnings: 1 warnings while reading the SDC, see build/hca_tag_bank/check_constraints_sdc.log
   FAIL gate-sim hca_tag_bank test=stride: BENCH FAIL 31 errors in stride, first ERROR cycle 453: ...
   FAIL lef-liberty pins hca_top slow: 1 in Liberty not in LEF (fab_snp_valid)
   FAIL rtl ports hca_top slow: 1 in RTL missing from LEF (fab_snp_valid)
   FAIL revision pins hca_top_revb slow: 1 pins moved or missing (fab_snp_valid), 596 east pins in revision A's order
   FAIL scan protocol hca_tag_bank: scan_en or scan_in changed at 3680125 ps, and clk rose at 3681250 ps, 1250 ps after the launch edge, where the multicycle needs 10000 ps
