..
   ============================================================================
   design_review.rst
   Review findings of the tau plan and their cover
   ============================================================================

=====================================
tau design review
=====================================

.. sectnum::

Findings
========

The plan was worked through with concrete cases for ordinary operation, for limits, errors and mode
changes, and for its budgets. Findings R1 to R11 come from the review of the first plan, S1 to S3
from the review of the corrected plan, T1 to T4 from the review of the final layout of commit
2398b8e and its records, T5 and T6 from the review of release 1.0, G1 to G5 from the review of the
plan of the 1.6 GHz grade, D1 to D3 from the review of the plan of the four-lane derivative, E1 to
E5 from the review of the plan of ECO 1, and N1 to N5 from the review of the plan of release 2.0.
Each finding below gives the failing case, its severity, the fix now in the specification, the run
that covers it and its state. The runs named +test= are runs of the top-level testbench on the RTL
at ``LANES`` = 3, and their states are those of its run on commit 79dfa45 through the sign-off
command, in which all eleven runs pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 20 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - At four lanes, a user of 10 candidates and 137 items followed by one of 64 and 500. Tile 2
       of the first user is partial, and gating lanes 2 and 3 from its first frame stops the last
       frames of tile 1 in those lanes, so candidates 6 and 7 are wrong or missing and every later
       beat count and res_tlast slips.
     - high
     - Each item carries its valid bit, lane mask, model, segment number and end flags, and every
       stage group is gated by its own staged copy. A user ends at its last result write.
     - +test=review with that pair, and C = 5 and C = 1 after C = 4 at N = 1 and 50, checking
       every result, beat count and tlast. Assertion that each stage gate equals its staged mask.
     - passes
   * - R2
     - A user of model 0 followed by one of model 1. Reloading biases, layer 2 weights, shifts and
       scales at user start changes them while the last item of the model 0 user still needs them
       for three frames.
     - high
     - One register set per model, loaded when the model is published. Every stage selects the set
       and the layer 1 words by the model of its item.
     - +test=models, alternating models with different shifts and scales, bit for bit.
     - passes
   * - R3
     - Rewriting a model while its users stream. Per-word commits let a user start between two words
       and mix old and new weights, and a commit that waits for the user holds the register port
       for up to 1.43 ms, with status reads behind it.
     - high
     - Ready and busy bits per model. A commit to a ready or busy model, or a ready set while busy,
       is dropped with commit_error, and users start only while ready. No access waits on the
       computation.
     - +test=reload, a reload of model 1 during model 1 traffic with every user matching the old or
       the new model, and a status read during a long user with the sink stalled, acknowledged
       within 12 clk_csr cycles.
     - passes
   * - R4
     - The sink stalls with res_tvalid high, so the output group's gate is closed, and a core reset
       never clocks it. A dropped user's beat leaves after the reset, and a held history beat
       becomes item 0 of the next user.
     - high
     - Every clock gate of a group with a reset is forced open while its domain is in reset.
     - +test=core_reset, a reset in mid-traffic with the sink stalled, res_tvalid low in the first
       cycle after release. The reset simulation in six runs: four-state, four-state with scan_en
       high during the reset, and four random starts.
     - passes, after res_tlast was given a reset
   * - R5
     - A one-cycle csr reset while the core holds its acknowledge lets a read in the first cycle
       after the reset see the old acknowledge and old data. A core reset just after an
       acknowledge repeats a commit with a cleared staging register.
     - high
     - The register bridge is one reset domain on rst_csr_n, synchronized into both clocks. The
       core side captures address and data once, at the synchronized request edge. After a csr
       reset no request is launched until the synchronized acknowledge reads low, and the core
       side takes one only after it has seen the live level low and then high. The held read data
       of the core side has no reset. csr_ack follows csr_req once the request is done and falls
       at the edge that samples csr_req low, so a request dropped at a csr reset is never
       acknowledged.
     - +test=csr_reset and +test=reset_phase, one-cycle csr resets and short core resets at many
       phases around an acknowledge, each followed by a read in the first cycle after the reset,
       every request run once with the right data. Sign-off crossings check.
     - Both runs pass. The crossings check lists the bridge's request, acknowledge and live
       synchronizers and its held data as qualified. Its whole run on the final layout is
       pending.
   * - R6
     - rst_n falls between edges k and k + 1. With only a two-flop synchronizer the readies stay
       high until the logic resets at k + 3, so a beat is accepted on the edge where its register
       resets.
     - medium
     - Ready, valid and acknowledge flops are reset one cycle ahead of the logic and released with
       it. The interface document gives the entry and exit latencies.
     - +test=reset_phase, both resets at every cycle phase with the sources always valid, asserting
       no handshake on an edge where the logic behind it is in reset.
     - passes
   * - R7
     - A serial scaler that reads acc[e] at cycle e of the next frame reads acc[14] and acc[15]
       after the next item's pooling has restarted them, in any user with several segments.
     - medium
     - The scaler starts the cycle after the segment's last pooling add and reads every
       accumulator before its next add.
     - +test=extremes, one-item segments and extreme data against the model. Assertion that no
       accumulator restarts before the scaler has read it.
     - passes
   * - R8
     - The north row of ten macros, the result macro, a 15 um strip and the channels needs 299 um
       with tapped 14 um channels against a 251 um core. Narrower channels leave rows without taps
       and no room for the hold buffers, and the result macro cannot face the lanes unrotated.
     - high
     - Five facing pairs from the west core edge with tapped channels of at least 14 um (237.2 um).
       Input strip and west pins below the row. Result macro below the row on the east side in MY,
       facing the output strip.
     - Run 2, the first placement, with the macro row, its tapped channels and the result macro
       where the floorplan puts them.
     - passes
   * - R9
     - A 530 ps stage budget assumes LVT flops and no clock derate. With RVT scan flops at SS and the
       clock path derate a stage has about 480 ps, so 18 gate levels miss by about 45 ps and the Vt
       recovery could not keep flops RVT.
     - medium
     - Stages budgeted at about 480 ps and about 16 gate levels.
     - Run 2, the first placement at SS with RVT scan flops and the 5% derates, missed by 141 ps.
       The retimed RTL routes with +17 ps of setup slack at SS. The last whole sign-off run, on
       the routed layout before the last bridge change, passed slack in both modes at every
       corner.
     - passes
   * - R10
     - Sign-off holds port registers within 34 ps of the mean arrival. A tree with lane flops at 320
       to 345 ps and strip registers at 375 ps meets insertion and skew but fails that check.
     - medium
     - Port-path registers within 25 ps of the mean clk arrival at SS and FF, balanced with the
       lanes as one group.
     - The clocks check of the last whole sign-off run (16 of 16 items). The flow's clock report
       of the routed run on commit 27264b5 gives insertion 339.2 to 377.5 ps at SS with a spread
       of 38.4 ps, and port registers within -10.9 to +15.2 ps of the mean arrival at SS and
       -6.0 to +9.5 ps at FF.
     - passes
   * - R11
     - 4 x 16,000 + 6,000 = 70,000 cells against 78,000 placed, and a rule comparing a synthesis
       count with a placed target could pick five lanes that the floorplan cannot hold. An area of
       0.12 um² a cell ignores the scan flops.
     - medium
     - LANES is chosen by the placed count that the first synthesis predicts. With the ratio of
       1.095 placed to synthesized cells, three lanes come to about 74,000 placed cells and 77,000
       to 80,000 after the tree and hold repair, four lanes to about 99,000, so LANES = 3. The
       lane is about 18,000 cells.
     - Run 1, the first synthesis at three and four lanes. The first routed run has 79,783
       placed cells at three lanes after hold repair.
     - passes
   * - S1
     - The sink stalls while users of one item run. Up to five tiles are in flight in the lanes
       when the result queue fills, and the lanes cannot hold a finished word because they run in
       lockstep, so results are lost or overwritten.
     - high
     - A tile starts only when 64 minus the words reserved by started tiles and not yet read out is
       at least its number of active lanes. Words are reserved at tile start and released when read
       out of the macro.
     - +test=stalls, long sink stalls with users of N = 1 and C from 1 to 2 x LANES, every result
       checked. Assertion that the queue never overflows.
     - +test=stalls passes, and the overflow assertion holds in every run. With the scheduler's
       fit check forced true in a copy of the RTL, the assertion stops the stalls run.
   * - S2
     - A core reset forces every clock gate open, including those of the model register sets,
       while their load path carries unknown data. ready stays set through the core reset, so the
       next user computes with a corrupted set.
     - high
     - The model register sets have no reset, their gates are not forced open, and their load
       enable is low in every reset. A load cut short by a reset runs again in full before ready
       is set.
     - +test=core_reset, users of both models after a mid-traffic core reset without a reload,
       checked against the model.
     - passes
   * - S3
     - A user with an empty segment (S = 3, st1 = st2 = 10) followed by another user. A lane that
       counts segment ends applies scale[1] to segment 2, and a segment number held centrally
       already belongs to the next user when the scaler of the last item reads it.
     - medium
     - The scheduler computes k(i) by the segment rule, and each item carries it to the scaler.
     - +test=extremes and +test=review with empty, equal, decreasing and beyond-length starts
       across tile and user boundaries, and +test=vectors on the generated cases.
     - passes

   * - T1
     - Hold repair of the final layout inserts over 9,000 buffers (9,201 in run 8). The chains were
       stitched by location before the tree, so a chain crossed between clock leaves every few
       flops, and 1,231 of the 1,269 chain endpoints under the hold margin were such hops.
     - medium
     - After the tree each chain keeps its flops and its ends and runs leaf by leaf, latest arrival
       first. The flow reports hold slack and hold buffers by endpoint class (SRAM inputs, chain
       paths, port inputs, port outputs, other) after the tree, the reorder, each repair and on the
       routed database. The 10 ps hold margin was tried against a single repair after global
       routing and kept.
     - Runs 9 to 13 (record of the hold repair). The scan shift through all 16 chains of the final
       netlist, and the layout check on the stitch order of the placement.
     - 6,792 hold buffers in run 13, setup and hold met
   * - T2
     - The open list signoff/pending was missing, and the flow gate read a missing list as empty,
       so a check that could not run passed.
     - low
     - The empty list is committed with its header, and the flow gate fails when the list is
       missing.
     - The flow gate run on a missing list, which failed (exit 1), and on the committed list in CI.
     - passes
   * - T3
     - Of the project's own checks only the scan shift had been seen to fail on a bad input, and
       hazards S1, S2 and R6 had no planted fault.
     - medium
     - Seven planted faults in the sign-off configuration: a port register moved out of its clock
       window, a result pin moved to the west edge, half of the cells made SLVT, the result
       last flag without its reset, the scheduler's fit check ignored (S1), the model register
       gates forced open in reset (S2) and a port ready that is set on the reset edge (R6).
     - The faults check of the sign-off run, which passes only when each planted fault is caught.
     - passes, 7 of 7 caught
   * - T4
     - The abstract dropped every obstruction above M7, so the chip router could collide with the
       block's own M8 straps, and the views were written with scan_en free.
     - medium
     - Every supply shape on M8 and M9 is in the LEF as a supply pin or an obstruction, and the
       views are written one corner a session with scan_en held low.
     - The read-back of the views, and its run on faulty views (an abstract without its M8
       obstructions, a fast view with the slow corner's delays), each of which fails.
     - passes
   * - T5
     - The README named release 1.0 as a tagged commit, and the repository holds no tag, so a user
       who looked for the tag found nothing.
     - low
     - Each release is named by its commit alone, and no tag is claimed.
     - The README's release section, read against ``git tag``, which lists none.
     - closed
   * - T6
     - The layout picture drew all three lanes in one colour, so it did not show how each lane sits
       against the macro row and the history broadcast.
     - low
     - Each lane has a colour of its own in the picture and its legend.
     - ``make final-image`` on the release layout, whose log counts the cells of each lane (about
       19,000 each) and fails on a unit without cells.
     - closed

   * - G1
     - res_tready feeds the enable of the output stage's clock gate, which the tree clocks about
       110 ps ahead of its registers, and used 292.2 ps of its 320 ps share at 680 ps. At 625 ps
       the share is 265 ps. The first analysis of the grade covered register groups only.
     - high
     - Setup terms of every port path group. The gate takes the SLVT twin of its size after the
       tree, which sets up about 26 ps sooner. A repair by Vt after routing stands ready for ends
       that still miss and swapped no cell in the grade's layout. No budget was touched.
     - The setup terms of release 1.1 at 625 ps (record of runs 24 to 26), the sign-off slack of
       the port paths at 625 ps in both modes and the res_tready path of the grade's path report
       (record of run 27).
     - closed
   * - G2
     - The Vt estimate was planned against a cap of 25% for LVT and SLVT together. The cap binds
       SLVT alone, and RVT at least 35% bounds LVT and SLVT together to 65%.
     - medium
     - SLVT estimated against 25% of cells, LVT and SLVT together against 65%.
     - ``make vt-budget`` on release 1.1 (record of runs 24 to 26), the grade's Vt mix before and
       after recovery and its group table before and after recovery (record of run 27).
     - closed
   * - G3
     - Useful skew was planned within the insertion window and the skew limit only, while the
       macros stood 5 ps above the 300 ps floor, the stream-input registers 5.7 ps inside the
       port-register window and the spread used 46 of 60 ps.
     - medium
     - Skew bounded by the macro floor, the port-register window and the spread; sizing and the
       Vt budget supply the 55 ps, and no useful skew is used.
     - The grade's clock check (insertion, spread, port-register window) and its group table
       (record of run 27); run 25, whose tree broke the floor and the window, in the record of
       runs 24 to 26.
     - closed
   * - G4
     - The grade's limits kept 4 and 3 mW per active macro, given for 1.47 GHz, where a macro
       draws 680/625 of that at 625 ps.
     - low
     - 4.36 and 3.27 mW per active macro in the grade's limits.
     - Sign-off power and IR drop of the grade (record of run 27).
     - closed
   * - G5
     - The constraints bounded crossings and reset inputs by a figure of 680 ps, which would pass
       unchanged at 625 ps, and the limits' header claimed checks that only the project's own
       scripts make.
     - low
     - The grade's limits bound the longest set_max_delay at 0.625 ns, and the constraints take
       every period-based figure from the grade's period.
     - The grade's constrained and sdc checks, and its own clock and Vt checks (record of run 27).
     - closed
   * - D1
     - The plan placed each lane in one contiguous region. The placer leaves a lane in two parts
       unless regions force it, and the lane-region trial of the 1.6 GHz grade doubled the wire
       length, overflowed 1,506 to 22,756 route edges and failed the history broadcast by 201.7
       ps, the weight broadcast by 275 to 328 ps and the result writer by 132 to 238 ps. The band
       under the row is about 99 um, not 103 um.
     - high
     - Shared units stay at the centre, lanes 0 and 1 are aimed west and 2 and 3 east of the
       weight macro, and a region or guide is kept only where a trial shows the broadcasts, the
       result writer and the accumulators no worse. Band and row figures corrected.
     - ``make lane-trial`` and ``make lane-spread`` (failing in ``lane-spread-negative``) on the
       derivative's placement with and without a guide by halves (record of runs 33 to 36); the
       guide failed every group and was dropped. Routed slack of those groups in the sign-off of
       the derivative (record of runs 37 to 39).
     - closed
   * - D2
     - The plan let the lane count reach the RTL through the design description, which has no
       parameter key, while the top declares ``LANES`` = 3 and the locked testbench sets no
       parameter. The bench, coverage and mutants would run three lanes and pass, and a
       four-lane netlist would fail the RTL check and equivalence.
     - high
     - The top's ``LANES`` default reads the define ``TAU_LANES`` (3 where undefined); the
       derivative's design description sets it to 4, and its flow variant passes it to
       synthesis and equivalence.
     - The derivative's bench prints LANES 4 in every run, with an ideal of 169,856 cycles in
       the workload run; its RTL check and the equivalence of its routed netlist pass (record of
       runs 37 to 39). Both grades' netlists synthesize byte for byte as in release 1.2 from the
       changed RTL and are proved equal to it in their sign-off runs.
     - closed
   * - D3
     - The cell setting is the planned size and the size check allows 1.5 times it, so 198,000
       admits 297,000 synthesized cells against the 86,788 measured.
     - low
     - Kept at twice the estimate, as the block's limits set it, since synthesis settings alone
       move the count by half. Growth is shown against the first synthesis.
     - Synthesized and placed cells of every derivative run against 86,788 and 95,064 in its
       run records (records of runs 33 to 36 and 37 to 39).
     - closed
   * - E1
     - A read of 0x0810 after a load, with only the fan-in cones of registers and outputs copied
       into the routed database. The gates that drive the weight macro's enable and address and
       the enable of the held read data's clock gate keep their release 1.3 logic, so the macro is
       never read, csr_rdata returns the last layer 1 word, and equivalence fails at the macro
       pins and the held read data.
     - high
     - The patch brings the routed database to the patched netlist at every register, clock gate
       enable, macro input pin and output port.
     - Equivalence of each ECO's routed netlist with the patched RTL, the sign-off equivalence
       with the patched synthesis, and the read-back runs of the patched bench on the routed
       netlist in the sign-off gate simulation.
     - closed: the sign-off equiv, rtl and gatesim checks pass in all three configurations (runs
       54, 56 and 58); run 49's wrong netlist of tau_eco1 came from the chain insertion, fixed in
       commit 561802d, after which the ECO checks every pin on its final layout
   * - E2
     - The frozen check's start was the base's routed database in the router's own format, which
       the sign-off tools cannot read, so every ECO configuration fails.
     - medium
     - The start is the base's final DEF.
     - The frozen check of each ECO configuration, with the cells added, removed, resized and
       moved and the nets rerouted in its run record.
     - closed: the frozen check ran on each base's DEF and passed in runs 54, 56 and 58, with
       the cells and nets in record "Runs 51 to 58: ECO 1 sign-off"
   * - E3
     - The patch was built by a copy of the fan-in cones by script, while the router has its own
       netlist update for a routed design.
     - medium
     - The router's netlist update brings the database to the patched netlist, from a hook in
       tools/. A copy by script stands in only where the update was seen to fail.
     - The ECO's run record, with the step that made the patch, its log lines and the frozen
       check's figures.
     - closed: record "Runs 45 to 50: ECO 1" (the update given the raw synthesis, and the
       target netlist that it serves); no cone copy by script was needed
   * - E4
     - A core reset that enters at the edge after the read-back's macro read drops the one cycle
       of valid data while the request stays pending, so after the reset the request completes
       with an idle cycle's data. A mark reset only by the core reset survives a csr reset the
       same way.
     - medium
     - The valid mark is a registered one-cycle pulse of the macro read, cleared by both resets.
       A read-back cut by a core reset reads the macro again after it, and one cut by a csr reset
       is dropped.
     - Runs of the patched bench with a core reset and with a csr reset at each cycle of a
       read-back, and a read-back in the first cycle after each reset, checked against the
       stored word.
     - closed: the readback run of the patched bench passes in the sign-off bench and gate
       simulation of runs 54, 56 and 58, and a mark kept through either reset fails it
   * - E5
     - New flops put into the nearest chain by distance make a shift hop from an earlier clock
       leaf to a later one, in the tightest hold class, and the scan shift simulation reads the
       base's chain file and fails on the longer chains.
     - low
     - Each new flop goes where its leaf arrival falls in its chain's latest-to-earliest order,
       and the chain file is written again from the ECO's database.
     - Scan shift simulation through every chain of each ECO configuration, and hold at FF in
       shift mode.
     - closed: scan shift passes through all 16 chains on each ECO's chain file, and hold at FF
       in the shift mode in the sign-off slack check (runs 54, 56 and 58); the ECO's report finds
       every new flop in its chain's order. Run 55's scan shift failed on a chain cut between two
       inverters, and the cut keeps even inverter counts from commit 335ef1c
   * - N1
     - Spare scan flops created after the first global placement meet the scan stitch there. The
       stitch stops on flops that it did not plan, or, with the spares added after it, the layout
       check fails its chain cover on every spare flop, which is on no chain. CI and sign-off fail
       in every configuration, and the planted layout fault can no longer be judged.
     - high
     - Spares carry the prefix ``spare_`` and are created after the stitch. The stitch, the chain
       checks and the layout check pass over the prefix and report the spare count.
     - The layout check on the placed and the final DEF of each configuration, with the spare
       count that it reports. The layout check's damage run, whose chain cut passes over the
       spares, still fails, and the sign-off fault result_pin_west is still caught.
     - closed: runs 65, 68, 70 and 72 (record "Runs 62 to 72: release 2.0 layouts"), and the release runs 76 to 78
   * - N2
     - Every spare is kept from repair before the clock tree, and the tree builder stops at a kept
       flop, so no configuration builds through the tree.
     - high
     - Spare gates and tie-low cells are kept at once. Spare flops are only locked in place until
       the tree is built, and kept from then on.
     - Each configuration built through the tree and routing, with the spare count by type equal
       at placement and in the final layout (``make spare-report``). ``make
       spare-report-negative`` fails on a copy without one group.
     - closed: runs 65, 68, 70 and 72, and the release runs 76 to 78
   * - N3
     - The plan kept eco/ for a metal-only fix, but that flow adds cells, refills and steps Vt, and
       the ID revision is a constant that synthesis folds into the read logic, so no fix in metal
       alone could raise it.
     - medium
     - The revision bits come from eight tie cells (``tau_revision``), kept by synthesis and by the
       layout from the floorplan on. A metal-only mode of the ECO flow, with ``base_layers`` kept,
       is left to the fix that needs it.
     - The final netlist of each configuration holds the eight tie cells on the ID revision bits,
       and the bench reads revision 1.
     - closed: runs 70 and 72 and the release runs 76 to 78 (layout check item revision_ties), the bench of every sign-off run
   * - N4
     - A region over the critical lane groups, judged at placement on two seeds, cannot show its
       effect: the groups move by 50 to 70 ps with the seed alone, the layer 1 carry-save trees
       are not among the lane trial's groups, and their misses come from clock leaves that
       placement with ideal clocks cannot see.
     - medium
     - The lane region leaves this release. The attempt needs four seeds or more, the carry-save group
       and a judgement after the clock tree, and stays a listed weakness until it is made.
     - The specification's known weaknesses keep the lane split with this reason.
     - closed: the specification, section Known weaknesses, Floorplan, lists it
   * - N5
     - With ECO 1 in rtl/, the base reset simulation still expects revision 0, since only the ECO
       configurations passed revision 1, so its planted fault cannot be judged and no
       configuration passes. The locked ECO limits would have no project copy once the ECO
       configurations leave, and landing the folded RTL before the relocked testbench fails the
       bench, or the reverse fails the lock.
     - medium
     - Every check takes the revision from the RTL in every configuration. The ECO limits and
       their open-list rows leave the lock with this release's lock, and the lock's copy, the
       folded RTL, the testbench and the bench's read-back run land in one commit (0152ec4).
     - ``make reset-sim``, ``make test`` and the sign-off checks lock, design, bench and faults on
       ``tau``, ``tau_1600`` and ``tau_l4``.
     - closed: ``make test`` on the sources of commit 0152ec4, runs 68, 70 and 72, and the release runs 76 to 78

No fault was shown in the IR drop plan, the throughput arithmetic, the data widths or the timing of
the broadcast and accumulator paths. In the plan of release 2.0 none was shown in the clock sinks,
to which the spares add none, the Vt recovery, which passes over kept cells, the placed cell count
and utilization, the IR drop, fill, pins and outline, the planted faults on the folded RTL, scan
shift by the chain file, or the CI time. Whether the equivalence check accepts a register whose
clock is tied low was not checked in that review.

Open items
==========

Every run of the testbench (workload, stalls, review, models, reload, extremes, core_reset,
csr_reset, reset_phase, tlast and vectors) passes, and the workload run measures 99.91% of the
sustained rate. The mutant runs leave two survivors within the allowed count. One is a stuck bit of
a frame-cycle comparison whose result it never changes (next_cycle >= 10 with bit 0 stuck at 0),
so no test can reach it. The other was bit 26 of the layer-1 sum after the ReLU in lane 0, which
no user reached with the shifts that expose it; the extremes run now has a model whose biases lie
between 2^26 and 2^27 with hidden shifts of 20 to 22.
