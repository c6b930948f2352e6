..
   ============================================================================
   r11_signoff.rst
   Whole sign-off of release 1.1 from a clean checkout, and its worst paths
   ============================================================================

===========================================================
Run 22: sign-off of release 1.1 from a clean checkout
===========================================================

Runs 21 and 22 are whole sign-offs from a fresh clone, each with build/ linked to a new, empty
folder under /var/cache, on 15 cores with the sign-off run at six jobs and the flow at four
threads. The command was::

    make signoff SIGNOFF_ARGS="-j 6 --record"

Run 21
======

Run 21 was made on commit 8ac4737 (the flow of record "Runs 16 to 20"). It started at 21:20:57 and
its sign-off run ended SIGNOFF FAIL: 27 checks passed, and the faults check caught 6 of the 7
planted faults. The planted clock-window fault put its delay cell on the first port register by
name, u_cand_in.input_data_q[0], which the new schedule clocks about 15 ps before the mean, so the
delay brought it only to +17.5 ps and the clock check passed. ``make signoff`` stopped there, so the
own checks after the sign-off run did not run. Commit 57c13c5 puts the delay cell on the port
register that the clock reaches latest at SS; ``signoff run --only faults`` on the layout of run 21
then caught all 7 (the delayed register went to +35.8 ps). Commit f737f5f, between the two runs,
changes only where the tree stage reads the chains, which a clean build reads alike.

Run 22
======

Run 22 was made on commit 57c13c5. It started at 21:59:35 and ended at 22:34:48 (35 min 13 s): synthesis and
the layout to the GDS took 5 min 47 s, and the sign-off run ended at 22:33:48. The clone lay beside
the locked limits, testbench and test vectors, so the lock check compared them (3 of 3). Every
step exited 0.

``--record`` renewed runs/signoff.csv, and the figures moved from those of run 14 for the reasons in
the record of runs 16 to 20: cell area 13,120.5 to 12,765.6 um² (3,450 fewer hold buffers), wire
length 589,223 to 574,553 um, power 155.90 to 155.04 mW, setup slack 24.4 to 16.4 ps and hold slack
9.1 to 6.3 ps. The other figures (throughput, cycles, cells after synthesis, die and core area,
period, endpoints and exceptions) did not move.

Verdict
-------

The verdict lines of the sign-off report are listed below, with the times at which each check
ended.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  lvs          7 of 7 items passed, 292 s
    PASS  crossings    6 of 6 items passed, 305 s
    PASS  rtl          6 of 6 items passed, 484 s
    PASS  bench        15 of 15 items passed, 484 s
    PASS  parasitics   3 of 3 items passed, 508 s
    PASS  electrical   13 of 13 items passed, 508 s
    PASS  slack        36 of 36 items passed, 511 s
    PASS  corners      11 of 11 items passed, 511 s
    PASS  power        4 of 4 items passed, 800 s
    PASS  routing      5 of 5 items passed, 813 s
    PASS  coverage     3 of 3 items passed, 921 s
    PASS  macros       11 of 11 items passed, 923 s
    PASS  ir           2 of 2 items passed, 1001 s
    PASS  exceptions   3 of 3 items passed, 1173 s
    PASS  constrained  19 of 19 items passed, 1173 s
    PASS  clocks       16 of 16 items passed, 1173 s
    PASS  sdc          21 of 21 items passed, 1174 s
    PASS  gatesim      22 of 22 items passed, 1249 s
    PASS  drc          3 of 3 items passed, 1563 s
    PASS  mutants      2 of 2 items passed, 1564 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 107 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_pct=99.91 bench_cycles=1.7972e+05 synth_cells=67331 die_area_um2=49239
      core_area_um2=46919 cell_area_um2=12766 wire_length_um=5.7455e+05 power_mw=155.04
      period_ns=0.68 setup_slack_ns=0.01637 hold_slack_ns=0.006318 timed_endpoints=78646
      exceptions=14 excepted_endpoints=352 max_delays_ns=0.68
    SIGNOFF PASS tau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The notes of the run say what the checks left out or estimated: paths, power and IR drop through
the SRAM macros rest on their typical-only views and the limits' macro power; LVS traced the GDS's
metal and vias to the cells' pins, since the kit has no LVS deck, and took the macros as their LEF
pins; the rule deck ran on 107 of the die's 532 windows, and 64,515 markers in 14 rules that stock
blocks also break were not judged; rtl and equiv compared with scan_en at 0 and left the scan
outputs out; one set of RC rules serves the slow and the fast corner; the activity comes from a run
without cell delays; crossings did not search the shift mode; nets with a non-default rule were
held to the LEF's spacing. The one surviving mutant is that of run 14, u_lane[1].next_cycle[0]
stuck at 0 in ``next_cycle >= 5'd10``, which changes no output.

Own checks
----------

The project's own checks after the sign-off run gave the lines below (excerpts).

::

    pass  clk insertion at slow 305.0 to 351.3 ps, limit 300 to 380
    pass  clk spread at fast 24.9 ps, limit 60
    pass  clk spread at slow 46.3 ps, limit 60
    pass  clk port registers at fast -13.4 to +5.8 ps from the mean, limit 25
    pass  clk port registers at slow -19.3 to +2.8 ps from the mean, limit 25
    SCAN SHIFT PASS: 16 chains, 1267 cycles
    reset_sim: PASS, 6 runs (0.4 s)
    vt_mix: PASS slvt   1.2% of cells, at most 25.0%
    vt_mix: PASS rvt   92.7% of cells, at least 35.0%
    vt_mix: figure cells 76217 rvt_pct 92.7 lvt_pct 6.1 slvt_pct 1.2 leakage_tt_cells_uw 32.62 leakage_tt_macros_uw 1546.8
    vt_mix: figure cells 76217 rvt_pct 82.1 lvt_pct 15.5 slvt_pct 2.4 leakage_tt_cells_uw 54.70 leakage_tt_macros_uw 1546.8
    utilization: PASS utilisation_pct 63.3, target 63.0 +- 3.0
    utilization: figure utilisation_pct 64.2 (not judged at this stage)
    check_layout: PASS
    pass  every signal net with two or more pins is routed
    pass  router violations 0
    pass  setup slack after routing 7.2 ps
    pass  hold slack after routing 3.1 ps

The second vt_mix line is the layout before Vt recovery, reported and not judged.

Hold buffers by class
=====================

Hold buffers of each endpoint class at each stage of run 22 (4_, 5_ and 6_hold_classes.rpt), with
those of release 1.0 (run 14, the same as run 13 in the record of the hold repair):

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree, 1.0
     - After the tree, 1.1
     - After global route, 1.0
     - After global route and routed, 1.1
     - Worst hold at FF, routed, 1.1 (ps)
   * - SRAM inputs
     - 3,815
     - 1,752
     - 3,824
     - 1,769
     - +13.8
   * - Chain paths
     - 218
     - 203
     - 575
     - 301
     - +3.1
   * - Port inputs
     - 1,126
     - 749
     - 1,291
     - 800
     - +9.4
   * - Port outputs
     - 0
     - 0
     - 0
     - 0
     - +38.2
   * - Other
     - 250
     - 283
     - 1,102
     - 472
     - +13.2
   * - All
     - 5,409
     - 2,987
     - 6,792
     - 3,342
     - +3.1

The routed layout adds no hold buffer to the global route's. After global routing the repair
began with 59 ends under the margin (worst -2.0 ps, with the macro clocks back at their built
choices), and its rounds added 186, 131, 34 and 2 buffers; the fourth changed neither the count
(2) nor the worst slack (+9.7 ps), so the rounds stopped, and the two ends left got a buffer each.
The setup repair did not run, since setup stood at +0.1 ps at global route. The median hold slack
of the SRAM inputs at FF on the routed layout is +53.2 ps (+71.0 ps in release 1.0).

Figures against release 1.0
===========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 14)
     - Run 22
     - Source
   * - Hold buffers
     - 6,792
     - 3,342
     - flow, 6_hold_classes.rpt
   * - Placed cells, without taps and fill
     - 79,676
     - 76,217
     - sign-off (placed_cells)
   * - Cell area
     - 13,120.5 um²
     - 12,765.6 um²
     - sign-off
   * - Wire length
     - 589,223 um
     - 574,553 um
     - sign-off
   * - Cell power of the workload run at TT (clock)
     - 60.2 mW (12.3 mW)
     - 59.4 mW (12.4 mW)
     - sign-off, power_mw less macro_power_mw (clock_power_mw)
   * - Cell leakage at TT, before and after recovery
     - 105.30 and 56.90 uW
     - 54.70 and 32.62 uW
     - own check vt-mix
   * - Power of the workload run
     - 155.90 mW
     - 155.04 mW
     - sign-off

Cell power fell by 0.9 mW and leakage after recovery by 24.3 uW. The clock's share rose by 0.08 mW,
for the tap buffers and the larger clock gates of the schedule. The power splits as 87.353 mW
internal, 20.115 mW switching, 1.574 mW leakage and the limits' 46.0 mW of macro power; by cell
kind, 12.418 mW clock, 33.509 mW sequential, 13.464 mW combinational and 95.650 mW macros, of
which 49.65 mW is what their Liberty views give.

Worst paths of the final layout
===============================

``make path-report`` timed the routed layout in each mode, and the layout before Vt recovery with
the same wires in the functional mode. It ran on a working folder whose layout equals that of
runs 21 and 22 (3,342 hold buffers, the same flow figures; record "Runs 16 to 20").

Setup at SS
-----------

The five worst setup paths of the clk group, with the sign-off slack and the flow's:

.. list-table::
   :header-rows: 1
   :widths: 28 30 10 32

   * - Start
     - End
     - Slack, sign-off / flow (ps)
     - Limited by
   * - u_lane[0].shift_out[5]
     - u_lane[0].u_scale.u_requant_out.increment_q
     - +16.4 / +7.2
     - launch clock 356.2 ps, capture 299.6 ps, 54.2 ps of it given back by reconvergence
   * - u_lane[0].u_pool.restart_q[1]
     - u_lane[0].u_pool.column[311] (pooling accumulator)
     - +18.8 / +14.6
     - launch 362.2 ps, capture 303.2 ps, 37.0 ps given back
   * - u_lane[1].u_pool.restart_q[2]
     - u_lane[1].u_pool.column[471]
     - +20.1 / +16.8
     - launch 353.4 ps, capture 297.0 ps, 35.7 ps given back
   * - u_lane[0].u_pool.restart_q[0]
     - u_lane[0].u_pool.column[159]
     - +20.5 / +16.8
     - launch 357.8 ps, capture 303.4 ps, 37.0 ps given back
   * - u_lane[1].u_pool.product[42]
     - u_lane[1].u_pool.column[319]
     - +20.8 / +11.9
     - launch 350.1 ps, capture 297.0 ps, 44.0 ps given back

In each path the capture register sits on a clock leaf 50 to 57 ps earlier than the launching one.
The flow reads these paths 3 to 9 ps worse than sign-off does.

Hold at FF
----------

The worst hold path at sign-off, in both modes, is the chain hop from
u_lane[1].u_stage_layer2.info[5] to the SI pin of u_control.u_weight_store.g_model[1].layer2_q[2]
at +6.3 ps (+3.1 ps in the flow): the weight store's register sits on a leaf 29 ps later at FF.

Register groups
---------------

The register groups of run 14's table, with the worst setup slack at SS before and after the Vt
recovery (flow, the same wires), in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Register group
     - 1.0 before
     - 1.0 after
     - 1.1 before
     - 1.1 after
   * - Bank mux register (history broadcast source), u_hist_buffer.item_data
     - +108.1
     - +108.1
     - +128.7
     - +126.9
   * - History broadcast at the lanes, u_lane[*].item_value
     - +279.4
     - +279.4
     - +209.1
     - +209.1
   * - Layer 1 carry-save sum, last register level
     - +32.7
     - +24.2
     - +18.5
     - +18.3
   * - Layer 1 carry-save sum, first register level
     - +38.9
     - +24.3
     - +23.4
     - +23.3
   * - Layer 1 neuron sum, u_layer1.neuron_sum
     - +29.1
     - +26.0
     - +24.7
     - +24.6
   * - Pooling product sum, u_pool.product
     - +48.2
     - +25.6
     - +27.5
     - +25.2
   * - Candidate register, u_lane[*].item_candidate
     - +393.4
     - +393.4
     - +310.5
     - +255.4
   * - Layer 2 partial sum, u_layer2.sum
     - +68.7
     - +25.3
     - +46.9
     - +25.9
   * - Scheduler reservation count, reserve_words_q
     - +164.8
     - +57.0
     - +140.5
     - +42.2
   * - History macro enable, u_loader.hist_write_enable
     - +102.9
     - +28.7
     - +150.9
     - +38.4
   * - Pooling accumulator, u_pool.column
     - +34.6
     - +27.7
     - +11.8
     - +11.9
   * - Output requantization, u_requant_out.quotient_q
     - +84.8
     - +25.9
     - +21.1
     - +20.5

The recovery reopened no group. The groups that stood above the 25 ps margin before recovery keep
at least 25 ps after it; those under it lost at most 0.6 ps (output requantization, 21.1 to
20.5 ps), through the input loads of swapped cells beside their paths. The pooling accumulator stood at +11.8 ps before recovery, under that margin, so the
recovery left it as it was (+11.9 ps); it lost 23 ps against release 1.0 in the layout itself, where
its restart and product registers now sit on leaves 50 to 57 ps later than its column registers.
The history broadcast kept more than 120 ps at its source and 209 ps at the lanes.

Not run
=======

The typical corner was not timed by the flow; sign-off timed SS, TT and FF. Only the five worst
setup paths and one hold path per mode were read in full.
