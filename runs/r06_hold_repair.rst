..
   ============================================================================
   r06_hold_repair.rst
   Hold buffers by endpoint class and the chain order
   ============================================================================

==============================================
Runs 9 to 13: hold buffers by endpoint class
==============================================

The layout of run 8 holds 9,201 hold buffers, 7,023 from the repair after the clock tree and 2,178
from the repair after global routing. The record of run 8 gave only a count of the tree stage. The
flow now reports the hold slack and the hold buffers of each endpoint class after the tree, after
the chain reorder, after each repair and on the routed database (``4_hold_classes.rpt``,
``5_hold_classes.rpt`` and ``6_hold_classes.rpt``, written by hold_classes.tcl).

Classes
=======

An endpoint is an SRAM input (a macro pin), a chain path (the SI pin of a scan flop), a port input
(a path from an input port), a port output or other. A hold buffer takes the first class, in that
order, among the endpoints after it and, for port inputs, the startpoints before it. Runs 9 to 12
were trials in the working tree on the placed design of run 8, from the tree stage on.

Before repair
=============

The hold slack of each class at FF after the tree of run 8, with the placement estimate, is listed
below. The margin is the flow's 10 ps beyond the constraints, and the deficit is the slack that
repair must add in all. The port inputs miss at SS as well (311 endpoints, worst -60.7 ps at
global route).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Under the margin
     - Worst (ps)
     - Deficit (ps)
     - Buffers in run 8
   * - SRAM inputs
     - 1,908
     - 999
     - -51.7
     - 35,509
     - 4,022
   * - Chain paths
     - 18,605
     - 1,269
     - -16.5
     - 8,105
     - 3,093
   * - Port inputs
     - 365
     - 332
     - -41.2
     - 11,985
     - 1,241
   * - Port outputs
     - 310
     - 0
     - +41.4
     - 0
     - 0
   * - Other
     - 18,132
     - 93
     - +0.8
     - 335
     - 845

Causes
======

The SRAM inputs and the port inputs are inherent. The macros hold their inputs 50 ps after the
clock at every corner, and the port inputs have a minimum input delay of 0 from the mean arrival,
which leaves 40 to 60 ps to add at both corners.

The chain paths were not inherent. The chains were stitched by location before the tree, so a
chain crossed from one clock leaf to another every few flops. Of the 1,269 chain endpoints under
the margin, 1,231 were hops between leaves (6,977 such hops in all), and only 9 of 11,612 hops on
one leaf missed. After the tree each chain now keeps its flops and its ends and runs leaf by leaf,
latest arrival first (scan_reorder.tcl), so that a hop either stays on one leaf or goes to an
earlier one. That leaves 1,424 hops between leaves, and 138 chain endpoints under the margin with
629 ps of deficit.

The margin was then tried against the step from estimated to extracted wires, by repairing hold
once, after global routing, where the wires are nearer to extraction. The trials are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold repair
     - Hold buffers
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Outcome
   * - 8
     - after the tree and after global route, margin 10 ps
     - 9,201
     - +18.6
     - +6.7
     - the layout of 8f1cbc5
   * - 9
     - after global route only, margin 10 ps
     - 7,318
     - +12.8
     - +3.9
     - routed
   * - 10
     - as 9, chains reordered, HB delay cells freed
     - 4,222
     - +0.3
     - +8.3
     - a res_tready path through two delay cells used its whole window, recovery stopped
   * - 11
     - as 9, chains reordered
     - 3,367
     - +16.9
     - -2.2
     - two weight macro inputs short, recovery stopped
   * - 12
     - as 11, margin 15 ps
     - 6,117
     - +12.6
     - +0.3
     - routed
   * - 13
     - after the tree and after global route, margin 10 ps, chains reordered
     - 6,792
     - +24.2
     - +9.0
     - kept

Setup and hold are the flow's figures on the routed database, functional mode. In run 11 the
weight macro's clock came about 12 ps later at FF after extraction than in the global route's
estimate, while the launching registers sat on an early leaf, so a single repair after global
routing needs a margin of 15 ps and then buffers more than the two repairs of run 13. The
placement estimate prices the wires up the macro pin channels dearer than extraction does, which
covers that step for the SRAM inputs at the tree stage. The delay cells of run 10 come in steps of
20 to 40 ps and overshot the narrow window of the port inputs.

Result
======

Run 13 is the flow of commit 776d603 (chain reorder, two repairs at a margin of 10 ps). Its hold
buffers by class are listed below, with the worst hold slack of each class at FF on the routed
database.

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - After global route
     - Worst hold at FF, routed (ps)
   * - SRAM inputs
     - 3,815
     - 3,824
     - +15.3
   * - Chain paths
     - 218
     - 575
     - +9.4
   * - Port inputs
     - 1,126
     - 1,291
     - +9.0
   * - Port outputs
     - 0
     - 0
     - +37.9
   * - Other
     - 250
     - 1,102
     - +14.9
   * - All
     - 5,409
     - 6,792
     - +9.0

The count fell from 9,201 to 6,792, and the placed cells from 82,172 to 79,676. Setup at SS rose
from +18.6 to +24.2 ps and hold at FF from +6.7 to +9.0 ps in the flow. After global routing the
repair found 87 endpoints under the margin and added 1,383 buffers, most of them while its worst
slack stood still (+7.2 ps) over 18 of its 25 rounds.

The SRAM inputs still end with a median hold slack of 71 ps at FF, 61 ps more than the margin,
because the repair after the tree sees their clock up to 35 ps later than extraction gives. The
next step would be to repair them with the macro clock buffers aimed at their extracted arrival
and to aim them back afterwards.
