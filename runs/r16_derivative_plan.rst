..
   ============================================================================
   r16_derivative_plan.rst
   Findings for the four-lane derivative and its first runs
   ============================================================================

===================================================================
Runs 33 to 36: the four-lane derivative, findings and first layouts
===================================================================

The derivative ``tau_l4`` is the block's RTL with ``LANES`` = 4 (the define ``TAU_LANES``, set by
design_tau_l4.json and by the configuration's flow variant l4), at 680 ps, on an outline of its
own. This record gives its first synthesis and placement (run 33), the outline derived from that
placement, the floorplan trials on the fixed outline (run 34) and the first two layouts through
routing (runs 35 and 36). Every run used four threads, the synthesis script in tools/ and one
placement seed.

a. First synthesis and placement
================================

Run 33 synthesized commit 2f7f106 with ``make CONFIG=tau_l4 synth`` and placed it on the plan's
estimate of the outline (core 281.016 x 187.11 um). Run 34 placed the same netlist on the fixed
outline (commit 9e6c8d3). The totals are compared below with the four-lane row of the
specification (section Lane count), which came from the first synthesis of the block (run 1).
The macros are counted in the synthesized cells and left out of the placed ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification, run 1
     - Run 33
     - Run 34 (fixed outline)
   * - Synthesized cells, with the 12 macros
     - 86,788
     - 86,359
     - 86,359
   * - Registers
     - 20,655
     - 23,460
     - 23,460
   * - Standard-cell area after synthesis (um²)
     - 12,963.0
     - 13,501.2
     - 13,501.2
   * - Placed standard cells before the tree
     - 95,064
     - 92,471
     - 92,465
   * - Placed standard-cell area (um²)
     - not recorded
     - 15,823.5
     - 15,823.9
   * - Utilization of the core at placement
     - 63% planned
     - 63.1% (estimate outline)
     - 62.9%

The cell count stays within 0.5% of run 1, and the area is 4.2% larger. The 2,805 further
registers are not special to four lanes, because the block at three lanes also synthesizes
18,605 registers today against run 1's 16,591. They came with the changes to the RTL and to the
synthesis settings since run 1, and were not traced further. Sign-off's size check counts 86,191
cells in this netlist against the limit of 198,000.

``make unit-report`` (flow/scripts/report_units.tcl) splits the counts of run 34 by unit, with
synthesized logic given to the unit of the register that it feeds, or failing that of the
register that drives it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized cells
     - Registers
     - Area (um²)
     - Placed cells
     - Placed area (um²)
   * - Lane 0
     - 19,002
     - 4,719
     - 2,910.0
     - 20,022
     - 3,375.5
   * - Lane 1
     - 18,675
     - 4,719
     - 2,893.0
     - 19,615
     - 3,331.2
   * - Lane 2
     - 18,719
     - 4,719
     - 2,897.9
     - 19,359
     - 3,311.2
   * - Lane 3
     - 18,939
     - 4,719
     - 2,899.5
     - 19,706
     - 3,323.0
   * - Register port and weight store (u_control)
     - 2,639
     - 1,535
     - 539.1
     - 3,022
     - 697.3
   * - Loader
     - 1,628
     - 430
     - 222.6
     - 2,170
     - 301.9
   * - Result path (writer, queue, output)
     - 3,017
     - 869
     - 436.3
     - 3,414
     - 527.2
   * - Stream inputs, buffers and descriptor queue
     - 2,869
     - 1,558
     - 579.5
     - 3,957
     - 801.1
   * - Scheduler, reset synchronizers and the rest
     - 857
     - 192
     - 123.1
     - 973
     - 145.6
   * - Total
     - 86,345
     - 23,460
     - 13,501.2
     - 92,238
     - 15,813.9

A lane is 18,700 to 19,000 synthesized cells, against the 18,000 measured at three lanes and the
plan's 16,000. The shared units are the same size as in the block.

Outline
-------

The outline follows the block's derivation (specification, section Die size) from run 33's
placement, as listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells at the first placement (run 33)
     - 15,823.5 um²
   * - Tap cells
     - 206.2 um²
   * - Twelve macros
     - 17,157.0 um²
   * - Core at 63% utilization
     - 52,677.3 um², 281.1 x 187.4 um at 1.5 to 1
   * - Core, 5,206 sites of 0.054 um by 695 rows of 0.27 um
     - 281.124 x 187.65 um, 3.24 um and 2.16 um inside the die
   * - Die
     - 287.604 x 191.97 um (55,211.3 um²)

The plan estimated 287 x 191 um. Run 34 measured 62.9% on the fixed outline. The sign-off
configuration holds the die area to 55,190 to 55,230 um².

b. Floorplan
============

The derivative keeps the block's macro script. The row of five facing pairs stands flush with
the north core edge from the west edge and ends at x = 240.44 um, 43.9 um short of the core's
east edge. The band below the row is 99.4 um high. The weight macro stands at the south centre
and the result macro on the east side, mirrored, with its pins towards the output strip.

Placement guides were judged on run 34's netlist and outline with ``make lane-trial``, which
reports the groups that the plan names, the wire length and overflow of a trial global route,
and the spread of each lane (flow/scripts/lane_spread.tcl). The spread gives each lane's cells,
their box and the share of them on the lane's planned side of the weight macro, where lanes 0
and 1 go west and lanes 2 and 3 east. ``make lane-spread-negative`` moves lane 0 east of the
macro in a copy of the placement and fails the check with 0.0% of the lane on its side. The
trial with a guide gave lanes 0 and 1 one region west of the macro's centre line and lanes 2 and
3 one east of it (``LANE_REGIONS`` = 1, ``LANE_REGION_SHAPE`` = halves), in the band below the
row, with the shared units left free. The results are listed below, as worst setup slack at SS
of the placement estimate with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Group or figure
     - No guide
     - Halves
   * - Worst path (ps)
     - -78.1
     - -339.5
   * - History broadcast, u_lane[*].item_value (ps)
     - +227.8
     - -161.6
   * - Weight broadcast, w1_chunk (ps)
     - +253.6
     - -309.7
   * - Weight broadcast at the lanes, u_layer1.chunk (ps)
     - +310.8
     - -73.3
   * - Result writer, write_data (ps)
     - +134.6
     - -106.3
   * - Pooling accumulators, u_pool.column (ps)
     - +4.0
     - -48.7
   * - Wire length of the trial global route (um)
     - 813,938
     - 1,826,946
   * - Global-route overflow (tracks, final iteration)
     - 0
     - 4,626
   * - Lanes 0 to 3 on their planned side
     - 51.7%, 34.4%, 59.2%, 49.4%
     - 95.4%, 98.8%, 98.5%, 99.7%

The guide places the lanes on their sides but drives the shared units out of the band, as the
lane-region trial of the 1.6 GHz grade did. The history buffer's cells moved from a mean of
(134, 114) um to (227, 130) um, the weight store from (131, 20) to (195, 41) and the scheduler to
the north-east corner, and every group that the plan names fails. No guide is kept, and
``LANE_REGIONS`` stays 0. Without it the lanes are not aimed at their sides. Each lane's box
spans most of the core, and 34% to 59% of a lane lies on its planned side. The worst path at
placement (-78.1 ps, a history macro's write data) has ideal clocks and closes once the macros
are clocked ahead of the registers.

c. Single-cycle paths
=====================

The two paths that the requirements keep in one cycle are the history broadcast to every lane's
item register (u_lane[*].item_value) and each pooling accumulator (u_lane[*].u_pool.column). At
run 34's placement they had +227.8 ps and +4.0 ps. In run 36's routed layout the flow's timing
(``make path-report``) gave +169.2 ps and +15.0 ps, both before and after the Vt recovery. The
sign-off figures are in record "Runs 37 to 39: sign-off of the derivative and of the grades".

d. Clock tree
=============

The tree reaches 23,369 registers and clock gates and 12 macros in the derivative, against the
plan's 20,700. Run 35 built it with the block's settings from run 34's placement and routed it.
The extracted insertion at SS was 341.7 to 388.1 ps, over the 380 ps limit, with the registers'
mean at 364.2 ps (``make clock-check``). The tree builder's report of that run shows why. Under
each lane's larger gated branches (the pooling gate drives 1,085 registers) it placed one more
level of repeaters, so a pooling register was reached 174 ps after its gate (four levels) against
141 ps (three levels) in the block, and the registers' mean at the placement estimate was 391.4
ps against the block's 350.3 ps.

Run 36 (commit 9f55440) lets the tree builder space its buffers up to 120 um apart
(``-distance_between_buffers``, derivative only). Its tree was built from run 34's placement in a
folder of its own and routed in the main build. A second setting, sink clusters of up to 64
registers over 100 um, was tried at the tree stage in the same way and made the tree 11 ps later
(mean 402.2 ps), so it was dropped. The results are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35
     - Run 36
   * - Insertion at SS, tree stage estimate (ps)
     - 373.3 to 433.6
     - 344.9 to 389.2
   * - Insertion at SS, extracted (ps)
     - 341.7 to 388.1
     - 319.1 to 358.6
   * - Macros, extracted (ps)
     - 341.7 to 367.4
     - 319.1 to 337.5
   * - Spread at SS, FF (ps)
     - 46.4, 33.4
     - 39.5, 32.4
   * - Port registers from the mean at SS (ps)
     - -20.9 to +4.3
     - -21.4 to +9.8
   * - Global route: worst slack (ps), wire length (um)
     - +8.6, 870,266
     - +3.2, 868,728
   * - Setup at SS, hold at FF after routing, flow (ps)
     - +14.2, +9.0
     - +10.2, +5.0

The block's clock schedules carry over unchanged. The macros stand 3 to 22 ps before the
registers' mean and the stream-input registers -21.4 ps at most, inside the 25 ps window, so
neither was re-aimed. Run 36 passed the flow gate, the routed-database check, the layout check,
the utilization check (62.9% at placement, 63.6% final) and equivalence of the routed netlist
with the four-lane RTL. Its scan shift first failed on every chain, because the chain file in
its build was the one from run 35's tree, which orders the chains differently. With the chain
file of its own tree, all 16 chains shifted (1,590 cycles).
