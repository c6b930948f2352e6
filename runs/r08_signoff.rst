..
   ============================================================================
   r08_signoff.rst
   Whole sign-off from a clean checkout, and the worst paths of the final layout
   ============================================================================

================================================
Run 14: sign-off from a clean checkout
================================================

Run 14 is the whole sign-off of commit f14d0dd from a fresh clone, with build/ linked to a new,
empty folder. It rebuilt synthesis, the layout, equivalence and the whole sign-off run, and then
ran the project's own checks. Its flow figures equal those of run 13 (the same commit's layout
inputs, at a pinned four threads), and they are the figures of the final layout below.

Command and run time
====================

The command was the following, on 15 cores, with the sign-off run at six jobs and the flow at four
threads::

    make signoff SIGNOFF_ARGS="-j 6 --record"

It started at 07:28:07 and ended at 08:02:50 (34 min 43 s): synthesis and the layout to the GDS
took 5 min 45 s, equivalence 17 s and the sign-off run 27 min 59 s. The layout check, the
routed-database check and the flow gate, which ``make signoff`` runs since commit f0a8758, were
run right after it in the same clone on the same results, and passed.

``--record`` renewed runs/signoff.csv. Its figures moved from those of run 8 because the chains are
now reordered after the tree and hold is repaired as described in the record of the hold repair:
cell area 13,312.7 to 13,120.5 um² (fewer hold buffers), hold slack 6.5 to 9.1 ps, setup slack
24.8 to 24.4 ps, power 155.84 to 155.90 mW and wire length 563,792 to 589,223 um (the chains now
run leaf by leaf, and their hops are longer).

Verdict
=======

The verdict lines of the sign-off report are listed below, with the times at which each check
ended. The notes between them are in the run's report and are summarised after the lines.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 295 s
    PASS  crossings    6 of 6 items passed, 303 s
    PASS  rtl          6 of 6 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 365 s
    PASS  equiv        6 of 6 items passed, 422 s
    PASS  electrical   13 of 13 items passed, 482 s
    PASS  parasitics   3 of 3 items passed, 483 s
    PASS  slack        36 of 36 items passed, 486 s
    PASS  corners      11 of 11 items passed, 486 s
    PASS  macros       11 of 11 items passed, 521 s
    PASS  power        4 of 4 items passed, 678 s
    PASS  bench        15 of 15 items passed, 782 s
    PASS  ir           2 of 2 items passed, 837 s
    PASS  routing      5 of 5 items passed, 1097 s
    PASS  clocks       16 of 16 items passed, 1164 s
    PASS  exceptions   3 of 3 items passed, 1164 s
    PASS  constrained  19 of 19 items passed, 1164 s
    PASS  sdc          21 of 21 items passed, 1165 s
    PASS  gatesim      22 of 22 items passed, 1224 s
    PASS  mutants      2 of 2 items passed, 1562 s
    PASS  drc          3 of 3 items passed, 1566 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 112 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_pct=99.91 bench_cycles=1.7972e+05 synth_cells=67331 die_area_um2=49239
      core_area_um2=46919 cell_area_um2=13120 wire_length_um=5.8922e+05 power_mw=155.9 period_ns=0.68
      setup_slack_ns=0.024414 hold_slack_ns=0.009111 timed_endpoints=78646 exceptions=14
      excepted_endpoints=352 max_delays_ns=0.68
    SIGNOFF PASS tau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check compared nothing in this run, since it wrote the record. The release run compares
its figures with this record.

The notes of the run say what the checks left out or estimated: paths, power and IR drop through
the SRAM macros rest on their typical-only views and on the limits' macro power; LVS traced the
GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and took the macros as their
LEF pins; the rule deck ran on 107 of the die's 532 windows, and 64,923 markers in 14 rules that
stock blocks also break were not judged; rtl and equiv compared with scan_en at 0 and left the
scan outputs out; one set of RC rules serves the slow and the fast corner; the activity comes from
a run without cell delays, so glitch power is left out; crossings did not search the shift mode.
One mutant survives, u_lane[1].next_cycle[0] stuck at 0 in ``next_cycle >= 5'd10``, which changes
no output.

Own checks
==========

The project's own checks after the sign-off run gave the lines below (excerpts).

::

    pass  clk insertion at slow 315.8 to 357.6 ps, limit 300 to 380
    pass  clk spread at fast 20.5 ps, limit 60
    pass  clk spread at slow 41.8 ps, limit 60
    pass  clk port registers at fast -2.1 to +10.5 ps from the mean, limit 25
    pass  clk port registers at slow -3.3 to +15.5 ps from the mean, limit 25
    SCAN SHIFT PASS: 16 chains, 1267 cycles
    reset_sim: PASS, 6 runs (0.4 s)
    vt_mix: PASS slvt   2.6% of cells, at most 25.0%
    vt_mix: PASS rvt   94.5% of cells, at least 35.0%
    vt_mix: figure cells 79676 rvt_pct 94.5 lvt_pct 2.9 slvt_pct 2.6 leakage_tt_cells_uw 56.90 leakage_tt_macros_uw 1546.8
    vt_mix: figure cells 79676 rvt_pct 81.3 lvt_pct 13.0 slvt_pct 5.7 leakage_tt_cells_uw 105.30 leakage_tt_macros_uw 1546.8
    utilization: PASS utilisation_pct 63.3, target 63.0 +- 3.0
    check_layout: PASS
    pass  router violations 0
    pass  setup slack after routing 24.2 ps
    pass  hold slack after routing 9.0 ps

The second vt_mix line is the layout before Vt recovery (``leakage-before``), which is reported and
not judged against the limits.

Worst paths of the final layout
===============================

``make path-report`` timed the routed database (6_final.odb with 6_final.spef) in each mode, and
the database before Vt recovery (5_3_fillcell.odb) with the same wires, in the functional mode. Its
reports are 6_groups_func.rpt, 6_groups_shift.rpt and 5_groups_func.rpt under the flow's reports.
It ran on the results of run 14.

Setup at SS, functional mode
----------------------------

The five worst setup paths of the clk group are listed below. All five are in the layer-1
carry-save tree of the 64-input neuron sums, from one register level of the tree to the next.

.. list-table::
   :header-rows: 1
   :widths: 28 34 8 30

   * - Start
     - End
     - Slack (ps)
     - Limited by
   * - u_lane[1] layer-1 tree, first register level, held[3]
     - u_lane[1] layer-1 tree, last register level, held[3]
     - +24.2
     - Four FAx1 and an inverter after the register's 123.5 ps; launch clock 370.5 ps, capture
       309.3 ps, 33.5 ps of it given back by reconvergence
   * - u_lane[1].u_layer1.chunk[25]
     - u_lane[1] layer-1 tree, first register level, held[64]
     - +24.3
     - An OR2, four FAx1 and an inverter; launch 364.6 ps, capture 309.7 ps, 14.2 ps given back
   * - u_lane[2].u_layer1.chunk[108]
     - u_lane[2] layer-1 tree, first register level, held[304]
     - +24.5
     - An OR2, four FAx1 (the last LVT) and an inverter; launch 364.0 ps, capture 311.8 ps,
       33.8 ps given back
   * - u_lane[0].u_layer1.chunk[55]
     - u_lane[0] layer-1 tree, first register level, held[126]
     - +24.9
     - Four gates of operand logic and three FAx1 (the last LVT); launch 367.0 ps, capture
       310.1 ps, 33.8 ps given back
   * - u_lane[2] layer-1 tree, first register level, held[105]
     - u_lane[2] layer-1 tree, last register level, held[4]
     - +25.0
     - Four FAx1 (the last LVT) and an inverter; launch 371.6 ps, capture 306.5 ps, 33.8 ps
       given back

In each path the capture register sits on a clock leaf 52 to 65 ps earlier than the launching one,
and about 20 to 40 ps of that remains after reconvergence. The slack stands at 24 to 25 ps because
the Vt recovery swaps cells back to RVT until a path keeps 25 ps. Before recovery the worst slack
was +29.1 ps, on the layer-1 neuron sums, and the layer-1 tree stood at +32.7 ps.

The next step on this group would be to place each tree level's launch and capture registers on one
clock leaf, or to delay the capture leaves by 20 to 30 ps with a buffer on the leaf net after the
tree. Either would give the group about 20 ps, which the recovery would turn into RVT cells.

Hold at FF
----------

The worst hold path of each mode is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 10 18

   * - Mode
     - Start
     - End
     - Slack (ps)
     - Path
   * - func
     - csr_wdata[14] (input port, clk_csr)
     - u_control.u_bridge.hold_data_q[14]
     - +8.7
     - Port input at its minimum budget, through the input buffer and one AND2, no hold buffer
   * - shift
     - csr_wdata[14] (input port, clk_csr)
     - u_control.u_bridge.hold_data_q[14]
     - +8.7
     - The same path; scan_en does not touch it

The worst register-to-register hold path, reported in both modes, is the chain hop
u_lane[1].u_layer1.chunk[12] to the SI pin of chunk[20] at +9.4 ps. The worst setup slack in the shift
mode is +460.3 ps, on the register port's read data.

Register groups
---------------

The register groups of the first placement (run 2) are listed below with the worst setup slack at
SS on the final layout before and after the Vt recovery. The bank mux register and the pooling
accumulator are the two single-cycle paths that the architecture fixes: the history broadcast from
the bank mux register to the lanes, and the accumulator's add or clear. The broadcast is listed at
both ends: at the bank mux register, and at the far lane's item register that it feeds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Register group
     - First placement, run 2 (ps)
     - Final, before recovery (ps)
     - Final, after recovery (ps)
   * - Bank mux register (history broadcast source), u_hist_buffer.item_data
     - -141.3
     - +108.1
     - +108.1
   * - History broadcast at the lanes, u_lane[*].item_value
     - n/a
     - +279.4
     - +279.4
   * - Layer 1 carry-save sum, last register level
     - -101.1
     - +32.7
     - +24.2
   * - Layer 1 carry-save sum, first register level
     - (in the row above)
     - +38.9
     - +24.3
   * - Layer 1 neuron sum, u_layer1.neuron_sum
     - n/a
     - +29.1
     - +26.0
   * - Pooling product sum, u_pool.product
     - -95.7
     - +48.2
     - +25.6
   * - Candidate register, u_lane[*].item_candidate
     - -87.7
     - +393.4
     - +393.4
   * - Layer 2 partial sum, u_layer2.sum
     - -49.5
     - +68.7
     - +25.3
   * - Scheduler reservation count, reserve_words_q
     - -42.7
     - +164.8
     - +57.0
   * - History macro enable, u_loader.hist_write_enable
     - -21.1
     - +102.9
     - +28.7
   * - Pooling accumulator, u_pool.column
     - +5.7
     - +34.6
     - +27.7
   * - Output requantization, u_requant_out.quotient_q
     - +5.8
     - +84.8
     - +25.9

The recovery left the broadcast and the candidate register as they were, and brought the pooling
accumulator from +34.6 to +27.7 ps, above its 25 ps margin. It reopened no group.

Hold buffers
============

The 6,792 hold buffers of run 14 are broken down by endpoint class in the record of the hold repair
(runs 9 to 13), whose run 13 is the same layout: 3,824 at SRAM inputs, 575 on chain paths, 1,291 at
port inputs, 0 at port outputs and 1,102 at other endpoints. Before the chain reorder and the
repair trials there were 9,201 (run 8).

Power of the workload run
=========================

The sign-off power check timed the final netlist at TT (0.7 V, 25 C) with the activity of the
workload run (129.3 us) and gave the figures below, in mW. The first table splits the total by
kind of power, the second by kind of cell.

.. list-table::
   :header-rows: 1

   * - Internal
     - Switching
     - Leakage
     - Limits' macro power
     - Total (power_mw)
   * - 88.006
     - 20.304
     - 1.594
     - 46.000
     - 155.904

.. list-table::
   :header-rows: 1

   * - Clock
     - Sequential
     - Combinational
     - Macros
     - Total
   * - 12.335
     - 33.863
     - 14.049
     - 95.657
     - 155.904

The 95.7 mW of the macros is the sum of two parts. The first is what the macros' Liberty views give
under the run's activity, 49.66 mW: 47.49 mW internal (39.56 mW in the ten fakeram_256x128),
0.62 mW switching into their pins and 1.55 mW leakage, read from the power check's figure of each
instance. The second is the limits' figure for each macro instance, counted as active all the
time: 10 x 4.0 mW plus 2 x 3.0 mW = 46.0 mW. The timer's total is 109.9 mW, and power_mw adds the
46.0 mW to it. The standard cells take 60.2 mW, of which 12.3 mW is the clock. The cells' leakage
in the power check (about 47 uW) takes each cell in the state that the activity gives; the Vt
report's 56.9 uW takes each cell's leakage averaged over its states, leaves taps, fill and decap
out, and is the figure given for the leakage at TT.

Sign-off timing
===============

The sign-off slack check, with its own extraction and 5% derates, gave the worst setup slack at SS
in func as +24.4 ps (u_lane[1].u_layer1.chunk[25] to the first register level of the layer-1 tree,
the second path above, which the flow's timer read 0.1 ps better) and the worst hold slack at FF
as +9.1 ps in both modes (csr_wdata[14] to u_control.u_bridge.hold_data_q[14], the flow's +8.7 ps).
Its clock skew was 41.8 ps and its port skew 17.7 ps at SS, its mean clk arrival 335.9 ps at SS
and 185.3 ps at FF, and its static IR drop 1.30% on VDD (9.08 mV) and 1.15% on VSS.

Not run
=======

The typical corner was not timed for setup or hold by the flow; sign-off timed SS and FF. The
shift mode before recovery was not reported. Only the five worst setup paths and one hold path per
mode were read in full.
