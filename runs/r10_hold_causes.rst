..
   ============================================================================
   r10_hold_causes.rst
   Hold buffers of release 1.0 worked at their causes (runs 16 to 20)
   ============================================================================

==============================================
Runs 16 to 20: hold buffers at their causes
==============================================

Release 1.0 holds 6,792 hold buffers among its 79,676 placed cells: 3,824 at SRAM inputs, 575 on
chain paths, 1,291 at port inputs and 1,102 at other endpoints (record of the hold repair). This
record measures each cause at the stage where it arises and gives the fix that the flow of commit
260cc6f puts into one run. The RTL, the constraints, the hold margin of 10 ps, the Vt recovery's
25 ps setup margin and the port budgets are those of release 1.0.

Runs 16 to 20 were made in a working folder on the placement of release 1.0 (the placed database
is the same in every run of this record and of runs 21 and 22, file for file). Run 16 rebuilt
commit 6e1af00 in full (4 min 45 s to the GDS) and reproduced its figures: 6,792 hold buffers,
setup +24.2 ps at SS and hold +9.0 ps at FF in the flow. Runs 17 to 20 were trials of the tree and
global-route stages, each named below; their figures are the flow's own. The scripts that made the
tables are the flow's hold class report (4_, 5_ and 6_hold_classes.rpt) and ``make hold-terms``
(6_hold_terms.rpt).

a. SRAM inputs
==============

Cause
-----

The macros hold their inputs 50 ps after the clock, and their setup windows are wide. On the
routed layout of run 16 the worst setup slack into any macro at SS was +27.7 ps and the tenth
percentile of every macro was above +60 ps, while the median hold slack at FF was +51 to +97 ps a
macro. The repair after the tree timed the macro clocks with the placement estimate, which priced
the wire up each pin channel dearer than extraction of the routed design did. Each macro's clock
arrival less the registers' mean, in ps, in run 16:

.. list-table::
   :header-rows: 1

   * - Macro
     - Estimate after the tree, SS
     - Extracted, SS
     - Estimate after the tree, FF
     - Extracted, FF
     - Global-route estimate, FF
   * - cand_mem[0], [1]
     - +33.9, +46.9
     - -1.0, +3.1
     - +45.3, +49.8
     - +7.9, +7.4
     - +8.9, +10.6
   * - hist_mem[0] to [7]
     - +34.6 to +49.5
     - -11.7 to +3.3
     - +40.0 to +52.4
     - +1.8 to +8.3
     - -1.0 to +24.7
   * - weight macro
     - +33.6
     - +22.8
     - +24.1
     - +8.8
     - +7.4
   * - result macro
     - +23.8
     - +2.2
     - +22.4
     - -0.8
     - +7.7

So the repair after the tree saw the macro clocks 15 to 46 ps later at FF than extraction gave
them, and buffered every SRAM input for that much hold that the routed layout does not need. A
typical path: u_loader.cand_write_index[7] into cand_mem[0]'s addr_in[7] held +41.3 ps at FF
through two hold buffers of 34 ps; without them it would hold +7.4 ps. The global route's estimate
lies within -4 to +17 ps of extraction at FF, near enough for a second repair there.

Fix
---

The macro clock buffers are now chosen twice after the tree (cts_post.tcl):

* for the layout, each macro is aimed MACRO_CLOCK_OFFSET = -15 ps from the registers' mean at SS
  after extraction, plus the estimate's excess of 0.42 ps a um of wire from its buffer to its pin.
  The macros then clock earlier than the registers that launch into them, which gives hold at the
  SRAM inputs and the read paths 15 ps of setup, and takes 15 ps of setup from the write paths,
  which had at least +27.7 ps;
* for the repair after the tree, each macro takes the earliest choice whose fast-corner estimate
  is not earlier than the arrival that extraction is expected to give the layout's choice (its own
  estimate less the excess, plus MACRO_REPAIR_GUARD = 5 ps for the weight macro, whose wire
  extracts 5 ps dearer than the rule at FF). The layout's choices are restored after the repair,
  and the repair after global routing mends what remains against the global-route estimate.

A choice is a feed net (the nearest leaf net or one of the four nets above it), fed directly or
through a tap buffer placed at that net's driver, and a buffer size. A choice that slows the sinks
already on its feed net by more than CLOCK_FEED_DISTURBANCE = 5 ps is left out.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Choices offered
     - Hold buffers after the tree
     - Outcome
   * - 18
     - any of the five feed nets, directly
     - 3,300
     - rejected: the registers' latest arrival rose from 378.4 to 395.8 ps in the estimate, since
       long branches off the trunk slowed every register behind it, and the descriptor input
       registers went 36 ps ahead of the mean
   * - 19a
     - feeds that slow their sinks by 2 ps at most
     - 6,620
     - rejected: nearly every feed above the leaf was refused, and macros stood up to 75 ps
       after their aim
   * - 19b
     - feeds that slow their sinks by 5 ps at most
     - 4,060
     - macros up to 27 ps after their aim, registers' latest arrival 385.3 ps
   * - 20
     - as 19b, directly or through a tap buffer
     - 2,910
     - every macro within 4 ps of its aim; kept

In run 20 the tap nets first took their instances' names, which a netlist cannot hold, and the
sign-off parasitics check found 9 nets without parasitics; the nets were renamed
(``*_tapped_clock``) before the run whose figures follow.

b. The repair after global routing
==================================

Cause
-----

In run 16 the flow's repair after global routing was one call of ``repair_timing`` for setup and
hold. Its setup part resized 8,506 cells, 6,361 of them to a faster Vt, although setup already
stood at +12.9 ps: before detailed routing the repair sizes all cells together, on paths that met
as well. That sped up paths, and 87 ends fell under the hold margin. The hold part then ran 25
passes. After pass 5 no end missed hold (worst +7.2 ps, under the 10 ps margin), and from there the
worst end, the chain hop into u_lane[1].u_layer2.attention[5]/SI, stood at +7.2 ps for 18 passes
while 989 more buffers went in, 1,383 in all, far more than its 87 ends under the margin needed:
the class "other" grew from 250 to 1,102 and the chain paths from 218 to 575. Which ends each of
those passes padded was not logged by that call, so the stalled passes were not read end by end.

Run 17 repeated the global-route stage of run 16 with the new repair below: without the setup
sizing, 72 ends stood under the margin, the first round of two passes added 221 buffers and
brought them to 59, and the second added 10 and moved neither the count nor the worst slack (+2.9
ps), so the repair stopped. The ends that it leaves hold more than 0 ps but under the margin, and
the repair did not pad them further.

Fix
---

The flow's own repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR = 1) and
global_route_post.tcl repairs instead: slew and capacitance first; setup only if the worst setup
slack at SS is under its margin; hold in rounds of GRT_HOLD_PASSES = 2 passes, at most
GRT_HOLD_ROUNDS = 10, ending once a round changes neither the count of ends under the margin nor
the worst slack. The ends left then get one buffer each ahead of their pin (insert_buffer), where
setup keeps 30 ps beyond its margin, for up to three passes. Each round is logged (FLW-0952 to
FLW-0957).

c. Port inputs
==============

The hold slack of a port input at its capture register is the sum of the terms below
(``make hold-terms``, medians over each group's endpoints, on the routed layouts of run 16 and of
run 21, in ps). The reference is the port's arrival: the minimum input delay of 0 counts from the
early arrival of the clock at the reference register that ``at_mean_arrival`` picks, so it lies
the early derate before the mean. The capture term is the capture register's clock offset from the
registers' mean, the late term what the late derate adds to it, then the 8 ps uncertainty, the
register's hold time and the data path from the port without hold buffers. The deficit is what
that path lacks of the flow's 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Group, corner
     - Run
     - Reference
     - Capture
     - Late derate
     - Hold time
     - Data path
     - Deficit
     - Hold buffers
     - Slack
   * - hist, FF
     - 16
     - -12.4
     - +0.8
     - +15.1
     - 7.0
     - 17.9
     - 35.3
     - 51.6
     - +26.5
   * - hist, FF
     - 21
     - -12.1
     - -12.1
     - +13.8
     - 7.2
     - 17.7
     - 21.4
     - 29.8
     - +18.1
   * - cand, FF
     - 16
     - -13.2
     - +9.2
     - +15.3
     - 6.9
     - 13.0
     - 49.5
     - 73.4
     - +34.4
   * - cand, FF
     - 21
     - -13.0
     - -7.4
     - +13.6
     - 6.7
     - 12.7
     - 30.9
     - 39.4
     - +18.7
   * - desc, FF
     - 16
     - -12.9
     - +2.4
     - +15.6
     - 7.7
     - 14.9
     - 41.4
     - 49.8
     - +18.6
   * - desc, FF
     - 21
     - -12.7
     - +1.8
     - +15.8
     - 8.0
     - 14.1
     - 41.9
     - 45.6
     - +14.2
   * - hist, SS
     - 16
     - -23.4
     - +2.2
     - +28.8
     - 8.4
     - 37.2
     - 43.3
     - 113.5
     - +79.9
   * - cand, SS
     - 16
     - -24.9
     - +13.9
     - +28.7
     - -11.3
     - 25.0
     - 49.2
     - 137.3
     - +99.3
   * - csr (clk_csr), FF
     - 16
     - -4.3
     - -0.3
     - +6.4
     - 1.1
     - 31.1
     - -2.4
     - 0.0
     - +13.5

Inherent, and left as they are: the derates on the reference and the capture clock (27 ps at FF,
52 ps at SS on the stream inputs, since a port path gets no reconvergence credit), the 8 ps
uncertainty, the hold time and the 10 ps margin, against a data path of 13 to 18 ps at FF. The
register port has its own small tree (clk_csr, 142 ps of insertion), so its derate terms are small
and its inputs need no buffer. The reference pin is chosen by the sign-off command's SDC procedure; the input budgets
and their minimum of 0 stay.

Not inherent: the capture registers' offset from the mean, which the tree left at +0.8 ps for the
history inputs and +9.2 ps (+13.9 ps at SS) for the candidate inputs. The flow now feeds each clock
gate whose registers mostly capture input ports from its net or one of the four above, directly or
through a tap, sized from ICGx2 to ICGx5, so that its registers stand PORT_INPUT_CLOCK_OFFSET =
-15 ps from the mean at SS, none earlier than PORT_INPUT_CLOCK_LIMIT = -20 ps, inside the 25 ps
window. The history and candidate gates reached -15.2 and -15.8 ps in the estimate; the descriptor
gate found no choice between -20 ps and its own +0.8 ps and stayed. The input buffer is the cell
that buffer_ports chose; a slower one would only replace a hold buffer.

d. Chain paths
==============

After the leaf-by-leaf reorder of release 1.0, the chain hops that hold buffers on the routed
layout are these (``make hold-terms``, at FF, run 16 and run 21):

.. list-table::
   :header-rows: 1

   * - Kind of hop
     - Run 16: hops, buffers
     - Median capture less launch clock (ps)
     - Median slack without the buffers (ps)
     - Run 21: hops, buffers
   * - on one leaf
     - 23, 23
     - 0.0
     - +9.2
     - 14, 14
   * - to a later leaf
     - 242, 308
     - +2.4
     - +7.8
     - 146, 149
   * - to an earlier leaf
     - 199, 236
     - -2.2
     - +11.2
     - 128, 136

A hop to a later leaf is left where leaves lie within the reorder's 4 ps step of each other, and
there the chain runs west to east and back. Those hops lack 2 to 3 ps of the margin, which a strict
latest-first order inside each step would give back, for about half of the later-leaf hops at
most; the hops to earlier leaves and on one leaf would stay, since they lack the margin with no
skew against them. The chain ends need nothing: the hops from scan_in are port inputs above and the
hops to scan_out hold +38 ps. That order was not tried in this job, and it is listed as open.

Runs in a working folder
========================

The tree stage reordered the chains listed in scan_chains.txt and wrote the new order to the same
file, so a second run of the stage in one build folder reordered an order that a clean build never
sees. The figures of run 20 came from such a folder: 3,211 hold buffers, setup +14.9 ps and hold
+7.2 ps in the flow, and +13.0 and +3.3 ps at sign-off (timing checks only). The clean build of run
21 gave the figures of the sign-off record. The stitch now leaves its order in
scan_chains_placed.txt, which the reorder reads (commit f737f5f), so the tree stage can run again in
place: the working folder, given the stitch's order and rerun from the tree stage to the GDS with
that change, matched run 21 with 3,342 hold buffers.
