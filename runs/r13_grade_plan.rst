..
   ============================================================================
   r13_grade_plan.rst
   Findings for the 1.6 GHz grade and its first runs
   ============================================================================

==============================================================
Runs 24 to 26: the 1.6 GHz grade, findings and first layouts
==============================================================

The 1.6 GHz grade ``tau_1600`` is the block of release 1.1 (commit b156037) with the core clock
at 625 ps at SS, built from the same RTL, outline, pins and macros. This record measures release
1.1's layout against the shorter period (findings a to d), and gives the grade's first three
runs, which put the justified fixes into one flow. Findings a and b come from release 1.1's
placed and routed databases, rebuilt by no run, with ``make setup-terms`` and ``make vt-budget``
(flow/scripts/report_setup_terms.tcl and report_vt_budget.tcl), timed at SS in the functional
mode as sign-off times it (``scan_en`` held low). Finding c comes from placement trials of the
grade's netlist, and d from runs 24 to 26.

a. Setup terms
==============

At 680 ps the worst setup slack of release 1.1 is +7.2 ps, so at 625 ps it is -47.8 ps. The five
worst paths keep every term and lose exactly the 55 ps (report 6_setup_terms_625.rpt).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Capture, launch clock (ps)
     - Credit (ps)
     - Setup (ps)
     - Cells, wires (ps)
     - Slack at 680, 625 (ps)
   * - u_lane[0].u_scale.u_requant_out.increment_q
     - 299.6, 356.2
     - 54.2
     - 18.2
     - 621.3, 10.8
     - +7.2, -47.8
   * - u_lane[1].u_pool.column[319]
     - 297.0, 350.1
     - 44.0
     - 30.5
     - 607.2, 1.5
     - +11.9, -43.1
   * - u_lane[0].u_pool.column[311]
     - 303.2, 362.2
     - 37.0
     - 30.6
     - 587.5, 5.3
     - +14.6, -40.4
   * - u_lane[0].u_pool.column[159]
     - 303.4, 357.8
     - 37.0
     - 32.6
     - 588.2, 5.0
     - +16.8, -38.2
   * - u_lane[1].u_pool.column[471]
     - 297.0, 353.4
     - 35.7
     - 32.0
     - 585.9, 4.6
     - +16.8, -38.2

Of the 352 register groups, 86 fall under 0 at 625 ps and 112 under +25 ps. Their worst paths
hold on average 384 ps of cell delay against 12 ps of wire, so the 55 ps must come from the
cells, by Vt first and sizing after, and neither from the wires nor from the clock. The capture
registers of the worst paths sit on leaves 53 to 59 ps earlier than the launching ones as timed
(early capture, late launch). Without derates the difference is 21 to 26 ps, and the skew
between the two leaves, late against late, is -6.1 to +1.0 ps. The reconvergence credit of 35.7
to 54.2 ps gives most of the derated difference back, so the clock costs the worst path 2.5 ps
and the pooling accumulator paths 9 to 22 ps.

Every port path group closes at 625 ps without touching its budget but one. The share is the
period less the external delay and the 20 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Port group (worst path)
     - Share at 625 (ps)
     - Used (ps)
     - Slack at 680, 625 (ps)
   * - Stream inputs (cand_tdata[88])
     - 335
     - 245.1
     - +144.9, +89.9
   * - Stream outputs (cand_tready)
     - 335
     - 252.7
     - +137.3, +82.3
   * - Descriptor inputs (desc_data[24])
     - 305
     - 232.2
     - +127.8, +72.8
   * - desc_ready
     - 305
     - 249.2
     - +110.8, +55.8
   * - res_tready
     - 265
     - 293.8
     - +26.2, -28.8
   * - Result outputs (res_tvalid)
     - 265
     - 255.6
     - +64.4, +9.4
   * - scan_in, scan_out (100 ps budget)
     - 505
     - 355.3, 481.6
     - +204.7 and +78.4, +149.7 and +23.4
   * - csr inputs, outputs (clk_csr)
     - 1480
     - 163.0, 273.0
     - +1317.0, +1207.0 at both periods

res_tready reaches the enable of the result registers' clock gate (u_result_out.u_output_gate)
through its port buffer and three SLVT gates, 65.2 ps of cells and 2.8 ps of wire. The gate is
an RVT ICGx4, whose enable sets up in 69.8 ps at SS, and the tree clocks it 111 ps ahead of the
registers' mean, because its gated clock still has to reach 258 result registers through a
BUFx16f and seven BUFx12 leaves. Of the 293.8 ps used, 156.1 ps is that clock lead, 69.8 ps the
setup and 68.0 ps the logic. The scan ports keep +23.4 ps at 625 ps in this measurement, not the
+1.6 ps that the grade's plan quotes, and the 293.8 ps of res_tready differs from the plan's
292.2 ps by 1.6 ps. Neither source figure was found.

b. Vt budget
============

Cells are counted as the Vt mix check counts them. A cell lies on a failing path when the worst
setup slack over its signal pins is under the bound. The swaps are made in memory, to the LVT or
SLVT twin of the same footprint, and clock gates and clock buffers are never swapped (report
3_vt_budget_625.rpt and 6_vt_budget_625.rpt).

.. list-table::
   :header-rows: 1

   * - Step at 625 ps
     - Worst slack (ps)
     - Failing ends
     - RVT / LVT / SLVT share
   * - Placed, as built (71,984 cells; 3,689 under 0, 8,539 under +25 ps)
     - -129.6
     - 454
     - 85.2 / 12.6 / 2.2%
   * - Placed, 2,394 RVT to LVT, then 488 to SLVT
     - +0.1
     - 0
     - 81.9 / 15.2 / 2.9%
   * - Routed, as built (76,217 cells; 17,229 under 0, 23,323 under +25 ps)
     - -47.8
     - 2,409
     - 92.7 / 6.1 / 1.2%
   * - Routed, 13,399 RVT to LVT, then 1,127 to SLVT
     - -28.8
     - 5
     - 75.1 / 22.2 / 2.7%

The estimate needs about 2.7% of cells in SLVT against the cap of 25%, and about 25% in LVT and
SLVT together against the bound of 65% that RVT at least 35% sets. The RVT scan flops alone are
about a quarter of the cells and stay RVT. The placed design understates the routed need four to
five times, because its clocks are ideal. The five ends that Vt cannot reach are clock gate
enables, among them res_tready's at -28.8 ps, which needs the gate itself to change.

c. Floorplan
============

A placement region for each lane was tried at placement on the grade's netlist of run 24
(flow/scripts/lane_regions.tcl, ``LANE_REGIONS`` = 1), against the placement without it and
against a second placement seed of each. The first shape gave each lane a column from the south
edge to the macro row, so that every lane meets the history broadcast under the row and the
weight broadcast at the south. It pushed the weight store out of lane 1's column to the east
strip. The second shape cut a pocket for the weight store at the weight macro's pins. The
placer takes every region as a partition of its own, and a guide behaved the same, so all shared
logic (weight store, history buffer, scheduler, result path) is left the strips, the channels and
the north-east corner. The table gives the worst setup slack at SS of the placement report
(placement estimate, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Group or figure
     - No regions, seeds 1 and 2
     - Columns
     - Columns with pocket, seeds 1 and 2
   * - Worst slack (ps)
     - -84.9, -100.1
     - -294.0
     - -323.9, -424.6
   * - Layer 2 carry-save product (ps)
     - -57.6, +4.3
     - +33.7
     - +19.2, +33.8
   * - Pooling accumulator (ps)
     - +4.4, +12.6
     - -17.5
     - -21.5, -22.8
   * - Scale requant_out (ps)
     - -20.9, +48.8
     - -4.6
     - -9.4, +21.0
   * - History broadcast, lane item_value (ps)
     - +119.0, +311.5
     - -201.7
     - -56.9, -187.7
   * - Weight broadcast, w1_chunk (ps)
     - +184.3, +119.0
     - -275.2
     - -323.9, -328.2
   * - Result writer write_data (ps)
     - +80.5, +101.9
     - -237.6
     - -131.9, -140.4
   * - Wire length of the trial global route (um)
     - 679,229, 681,282
     - 1,787,930
     - 1,599,878, 1,715,436
   * - Global-route overflow (edges)
     - 0, 1
     - 22,756
     - 1,506, 15,692

The regions shorten the paths that cross between a lane's two parts (the layer 2 product from 85
to 7 um, requant_out from 74 to 33 um), but the broadcasts and the result path grow to 437 to 601
um and the wire length more than doubles. The groups that regions help also move by 50 to 70 ps
with the placement seed alone. No region is kept, and ``LANE_REGIONS`` stays 0 in both grades.
A region over the critical lane groups alone was not tried.

d. Clock schedule
=================

The grade keeps the tree of the 1.47 GHz grade, with the macros clocked before the registers'
mean and the stream-input registers behind their gates ahead of it, for hold. Run 25 showed how
little room that leaves. Its tree came out about 9 ps earlier than release 1.1's (mean 323.9 ps
at SS), and extraction put one history macro 14 ps and the descriptor registers 9 ps earlier than
the placement estimate had aimed them. The macro stood at 294.6 ps, under the 300 ps floor, and
the descriptor registers 27.6 ps before the mean, outside the 25 ps window. Run 26 aims the
macros at -5 ps and the stream-input gates at -8 ps (no register earlier than -12 ps) in the
grade, for insertion 303.0 to 345.3 ps, a spread of 42.3 ps and port registers from -16.1 to
+15.7 ps at SS.

Useful skew was not used. The pooling accumulator is a loop on its own register, which skew
cannot shorten, and the carry-save trees' neighbouring stages fall short by similar amounts, so
skew could only move a shortfall along the chain. The Vt budget and sizing closed every register
group without it (run 26), and the one path that needed the clock, res_tready, is mended at the
gate below.

Runs 24 to 26
=============

Run 24 was ``make GRADE=tau_1600 flow`` on commit da88c0a: synthesis at 625 ps and the flow of
release 1.1, unchanged. Synthesis estimated a miss of 26 ps (69,597 cells), the repair after the
tree closed every register group, and the worst end after it was the res_tready enable at -9.4 ps.
After detailed routing setup was -1.3 ps at SS (the res_tready enable at -3.6 ps, and
u_result_out.spare_valid_q at -0.6 ps, whose res_tready path runs through three hold buffers at
the register's input). The Vt recovery then stopped the flow, as it must when timing is not met.

The fixes of run 25 follow from findings a and b. The result registers' gate, the only gate whose
enable an input port reaches, takes the SLVT twin of its size after the tree
(``PORT_ENABLE_GATE_VT`` = SL). Its enable then sets up about 26 ps sooner, and its gated clock
comes a few ps earlier. Ends that still miss 2 ps after detailed routing go one Vt faster on their
worst path before recovery, a swap that keeps every wire (``ROUTED_SETUP_TARGET`` = 2). Run 26
added the clock offsets of finding d. Each of runs 25 and 26 rebuilt the tree and everything
after it from run 24's placement, which every later run of the grade reproduces file for file.

.. list-table::
   :header-rows: 1

   * - Figure (flow, 625 ps)
     - Run 24
     - Run 25
     - Run 26
   * - res_tready enable setup slack after the tree's repair (ps)
     - -9.4
     - met
     - met
   * - Setup at SS, global route (ps)
     - -19.9
     - +6.5
     - +6.6
   * - Setup at SS, routed, before and after recovery (ps)
     - -1.3, stopped
     - +9.2, +9.2
     - +6.4, +6.3
   * - Hold at FF after recovery (ps)
     - (stopped)
     - +6.1
     - +7.7
   * - Ends swapped faster after routing
     - (not in the flow)
     - 0
     - 0
   * - clk insertion at SS (ps)
     - (stopped)
     - 294.6 to 348.8
     - 303.0 to 345.3
   * - Port registers from the mean at SS (ps)
     - (stopped)
     - -27.6 to +18.1
     - -16.1 to +15.7
   * - SLVT and RVT share after recovery
     - 3.6% and 90.4% (not kept)
     - 2.2% and 87.4%
     - 3.2% and 90.1%
   * - Hold buffers
     - (stopped)
     - 2,166
     - 2,448

In run 26 the worst res_tready path ends at spare_valid_q with +4.5 ps in the path report, and the
gate's enable has more. The grade's sign-off is the next record.

Not checked
===========

The Vt swaps of finding b were not timed for hold, slew or leakage. The lane regions went no
further than placement, with one extra seed for each shape. The 22 ps between the early and late
arrival at one clock pin without derates was traced only as far as their own slews.
