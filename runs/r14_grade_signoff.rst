..
   ============================================================================
   r14_grade_signoff.rst
   Sign-off of both grades from clean checkouts
   ============================================================================

=============================================
Runs 27 to 30: sign-off of both grades
=============================================

Runs 27, 29 and 30 are whole sign-offs from a fresh clone, each with build/ linked to a new, empty
folder under /var/cache, on 15 cores with the sign-off run at six jobs and the flow at four
threads. Run 28 rebuilt the 1.47 GHz grade's layout alone. Runs 29 and 30 ran side by side. The
commands were::

    make signoff GRADE=tau_1600 SIGNOFF_ARGS="-j 6 --record"     # runs 27 and 29
    make flow                                                     # run 28
    make signoff                                                  # run 30

Run 27
======

Run 27 was made on commit a7b6845 (the flow of run 26). It started at 00:35:45 and ended at
01:10:26. Its layout equals run 26's file for file (the same 6_final.def), and its sign-off run
ended SIGNOFF FAIL: 27 checks passed, and power and IR drop failed, because the workload run kept
the testbench's own period of 680 ps while the grade signs off at 625 ps. ``make signoff`` stopped
there. Commit b497ad5 passes ``+period_ns=0.625`` to the workload run of the power check (the
testbench takes that plusarg). On run 27's build, ``signoff run signoff/tau_1600.toml --only
power,ir`` with that configuration then passed both: 168.5 mW at TT on the workload at 626 ps, and
1.45% of drop on VDD and 1.36% on VSS. The views, the path report, the setup terms and the LEF
comparison of the integration notes and the README were made on run 27's layout.

Run 28
======

Run 28 built the 1.47 GHz grade with ``make flow`` from a clean clone of commit 54a1a66, in which
the grade switch, the constraints' period variable and the hooks of the 1.6 GHz grade stand but
stay off for ``tau``. Its 6_final.def is byte-identical to that of release 1.1 (run 23), and the
Vt recovery report differs only in its two new lines (no cell swapped faster) and the run time.
The GDS differs in its time stamps.

Run 29
======

Run 29 was made on commit b497ad5. It started at 01:12:23 and ended at 01:48:35 (36 min 13 s),
and every step exited 0. Its layout equals run 27's, file for file. ``--record`` wrote the grade's
15 figures into runs/signoff.csv beside those of ``tau``, which stayed as they were. The verdict
lines of its sign-off run are listed below, with the times at which each check ended.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  lvs          7 of 7 items passed, 207 s
    PASS  crossings    6 of 6 items passed, 317 s
    PASS  electrical   13 of 13 items passed, 388 s
    PASS  parasitics   3 of 3 items passed, 390 s
    PASS  corners      11 of 11 items passed, 392 s
    PASS  slack        36 of 36 items passed, 392 s
    PASS  rtl          6 of 6 items passed, 451 s
    PASS  macros       11 of 11 items passed, 639 s
    PASS  bench        15 of 15 items passed, 840 s
    PASS  coverage     3 of 3 items passed, 914 s
    PASS  routing      5 of 5 items passed, 984 s
    PASS  power        4 of 4 items passed, 1090 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  exceptions   3 of 3 items passed, 1280 s
    PASS  constrained  19 of 19 items passed, 1280 s
    PASS  clocks       16 of 16 items passed, 1280 s
    PASS  sdc          23 of 23 items passed, 1281 s
    PASS  gatesim      22 of 22 items passed, 1350 s
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  mutants      2 of 2 items passed, 1617 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 105 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tau_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The notes of the run say what its checks left out or estimated, as for ``tau`` in run 22: paths,
power and IR drop through the SRAM macros rest on their typical-only views and the limits' macro
power; LVS traced metal and vias to the cells' pins; the rule deck ran on part of the die's
windows, and 66,100 markers in 14 rules that stock blocks also break were not judged; rtl and
equiv compared with scan_en at 0. The one surviving mutant is that of run 22, which changes no
output. The power run took the workload at 626 ps: 168.5 mW at TT, of which 103.9 mW in the
macros (the limits' 4.36 and 3.27 mW each, and their Liberty views), 13.4 mW in the clock and
1.6 mW leakage.

The own checks after the sign-off run gave the lines below (excerpts).

::

    pass  clk insertion at slow 303.0 to 345.3 ps, limit 300 to 380
    pass  clk spread at fast 28.9 ps, limit 60
    pass  clk spread at slow 42.3 ps, limit 60
    pass  clk port registers at fast -14.6 to +9.9 ps from the mean, limit 25
    pass  clk port registers at slow -16.1 to +15.7 ps from the mean, limit 25
    SCAN SHIFT PASS: 16 chains, 1267 cycles
    reset_sim: PASS, 6 runs (0.5 s)
    vt_mix: PASS slvt   3.2% of cells, at most 25.0%
    vt_mix: PASS rvt   90.1% of cells, at least 35.0%
    vt_mix: figure cells 77514 rvt_pct 90.1 lvt_pct 6.7 slvt_pct 3.2 leakage_tt_cells_uw 61.92 leakage_tt_macros_uw 1546.8
    vt_mix: figure cells 77514 rvt_pct 77.7 lvt_pct 16.5 slvt_pct 5.8 leakage_tt_cells_uw 95.70 leakage_tt_macros_uw 1546.8
    utilization: PASS utilisation_pct 63.7, target 63.0 +- 3.0
    utilization: figure utilisation_pct 64.4 (not judged at this stage)
    check_layout: PASS
    pass  every signal net with two or more pins is routed
    pass  router violations 0
    pass  setup slack after routing 6.3 ps
    pass  hold slack after routing 7.7 ps

The second vt_mix line is the layout before Vt recovery, reported and not judged. The sign-off
figures of the grade are 77,514 placed cells, 12,875.3 um² of cells, 566,534 um of wire, setup
+6.3 ps at SS and hold +4.9 ps at FF, 38.6 ps of clock skew and 16.2 ps of port skew.

Run 30
======

Run 30 was made on commit b497ad5 for ``tau``, side by side with run 29. It started at 01:12:25
and ended at 01:47:39 (35 min 14 s), and every step exited 0. Its sign-off run ended SIGNOFF PASS
with 30 checks passed and the record check comparing all 17 of its figures with runs/signoff.csv
(17 of 17 within 2%). Its figures equal run 22's: setup +16.4 ps at SS, hold +6.3 ps at FF, cell
area 12,766 um², wire length 574,553 um and 155.04 mW. The own checks passed with the figures of
run 22 (insertion 305.0 to 351.3 ps, port registers -19.3 to +2.8 ps at SS, 92.7% RVT and 1.2%
SLVT, 16 chains shifted). The 1.47 GHz grade is therefore signed off again on the scripts that
both grades share, and no figure of it moved.

Register groups before and after Vt recovery
============================================

The worst setup slack of the groups named in the grade's plan, at SS in the functional mode with
``scan_en`` held low, before and after the Vt recovery of the grade's layout (5_groups_func.rpt and
6_groups_func.rpt, ``make GRADE=tau_1600 path-report`` on run 27's layout; the wires of the final
extraction serve both).

.. list-table::
   :header-rows: 1

   * - Group
     - Before recovery (ps)
     - After recovery (ps)
   * - u_result_out.spare_valid_q (res_tready)
     - +4.6
     - +4.5
   * - Pooling accumulator, u_lane[*].u_pool.column[*]
     - +9.7
     - +9.0
   * - History broadcast into the lanes, u_lane[*].u_operand.difference[*]
     - +14.6
     - +13.4
   * - Result registers' clock gate enable, u_result_out.u_output_gate.u_icg
     - +17.8
     - +17.5
   * - Layer 2 carry-save product
     - +47.9
     - +21.1
   * - u_lane[*].u_scale.u_requant_out.increment_q
     - +62.7
     - +25.3
   * - History buffer item register, u_hist_buffer.item_data[*]
     - +90.0
     - +90.0

The recovery keeps the cells of the history broadcast and of the pooling accumulator at their Vt,
so neither reopens; the pooling accumulator loses 0.7 ps and the broadcast 1.2 ps through the
loads of swapped neighbours. Every other group ends at or above the recovery's 25 ps margin or
where it stood.

The five worst setup paths after recovery, and the worst hold path of each mode, are listed below
(path report).

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - res_tready to u_result_out.spare_valid_q, setup at SS
     - +4.5
   * - u_lane[2].u_pool.column[169] to column[303], setup at SS
     - +9.0
   * - u_lane[2].u_pool.column[330] to column[471], setup at SS
     - +12.9
   * - u_lane[1].u_operand.operand_candidate[25] to difference[34], setup at SS
     - +13.4
   * - u_lane[1].u_layer1.u_csa_chunk cut register held[6] to the next stage's held[6], setup at SS
     - +14.5
   * - u_cand_buffer.g_lane[0].data_q[113] to u_lane[0].item_candidate[72], hold at FF, func
     - +7.7
   * - the same path, hold at FF, shift
     - +7.7

Sign-off reads the worst setup path, res_tready to spare_valid_q, at +6.3 ps, and its worst hold
path, u_loader.cand_write_data[61] into u_cand_mem[1]'s wd_in[61], at +4.9 ps at FF in both modes.
The res_tready path runs through three hold buffers (115 ps) that the hold repair put at the
register's input for its other, shorter inputs.

Against the 1.47 GHz grade
==========================

The figures are those of run 27 for the grade (power from its power run) and of run 22 for
``tau``, whose layout runs 23 and 28 reproduced.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tau``
     - ``tau_1600``
     - Source
   * - Placed cells, without taps and fill
     - 76,217
     - 77,514
     - sign-off (placed_cells)
   * - Cell area
     - 12,765.6 um²
     - 12,875.3 um²
     - sign-off
   * - Wire length
     - 574,553 um
     - 566,534 um
     - sign-off
   * - Hold buffers: SRAM inputs, chain paths, port inputs, other
     - 3,342: 1,769, 301, 800, 472
     - 2,448: 1,257, 229, 755, 207
     - flow, 6_hold_classes.rpt
   * - RVT, LVT, SLVT share after recovery
     - 92.7, 6.1, 1.2%
     - 90.1, 6.7, 3.2%
     - own check vt-mix
   * - RVT, LVT, SLVT share before recovery
     - 82.1, 15.5, 2.4%
     - 77.7, 16.5, 5.8%
     - own check vt-mix
   * - Cell leakage at TT, before and after recovery
     - 54.70 and 32.62 uW
     - 95.70 and 61.92 uW
     - own check vt-mix
   * - Cell power of the workload run at TT (clock)
     - 59.4 mW (12.4 mW)
     - 64.6 mW (13.4 mW)
     - sign-off, power_mw less macro_power_mw (clock_power_mw)
   * - Power of the workload run, macros included
     - 155.0 mW
     - 168.5 mW
     - sign-off
   * - Static IR drop, VDD and VSS
     - 1.37% and 1.22%
     - 1.45% and 1.36%
     - sign-off

The grade needs fewer hold buffers, mostly at the SRAM inputs (1,257 against 1,769), because its
macros are clocked 10 ps nearer the mean and its shorter clock period gave synthesis a different
netlist. Its cell power is 5.2 mW higher, of which 1.0 mW is the clock, at 680/625 of the
frequency, and its cell leakage is about twice that of ``tau`` for its LVT and SLVT cells.

The LEF comparison
==================

``make lef-compare`` compared the grade's tau.lef (run 27) with that of release 1.1 (run 23,
which run 28 reproduces)::

    compare_lef: PASS macro tau, size 271.782 x 181.17 um, origin 0.0 0.0, 709 pins in the same
    order with the same direction and use, 732 port shapes in the same places

``make lef-compare-negative`` moved res_tvalid's shape up by 0.144 um in a copy of the grade's LEF,
and the comparison failed on it alone::

    compare_lef: FAIL pin res_tvalid port shapes differ (reference M4 RECT 271698 106608 271782
    106632; candidate M4 RECT 271698 106752 271782 106776), in database units of 1000 per um
    compare_lef: FAIL differences: 1

Not checked
===========

Runs 29 and 30 ran side by side, which slows each but changes no result. The grade's plan asks
for the register group table of run 14; the table above names the groups of the plan and gives
every figure the path report shows for them.
