..
   ============================================================================
   r20_eco1_signoff.rst
   ECO 1: the bases rebuilt, the chain fix, the registered window decode and the sign-off runs
   ============================================================================

============================
Runs 51 to 58: ECO 1 sign-off
============================

The build folders of release 1.3's runs and of runs 45 to 50 were no longer on the machine, so the
bases were rebuilt first. All runs below ran on 15 cores with the flow at four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Source
     - What was made
   * - 51
     - ``tau``, ``tau_1600``, ``tau_l4``
     - commit 134b904 (release 1.3), three fresh clones
     - ``make CONFIG=... flow``, ``picture`` and ``views``
   * - 52
     - the three ECO configurations
     - commit 561802d, on run 51's bases
     - the ECO's layouts, ``make equiv``, and the sign-off checks equiv and rtl of ``tau_eco1``
   * - 53
     - the three ECO configurations
     - the registered window decode (commit 1c53ef8), on run 51's bases
     - the ECO's layouts, ``make equiv``, the frozen exception lists, and the sign-off checks
       frozen, equiv, rtl and slack of ``tau_1600_eco1``
   * - 54, 55
     - ``tau_eco1``, ``tau_1600_eco1``
     - commit 8da9810, two fresh clones
     - ``make CONFIG=... signoff SIGNOFF_ARGS="-j 4 --record"``: the base and the ECO rebuilt from
       empty build folders, the sign-off and the own checks
   * - 56
     - ``tau_l4_eco1``
     - commit 8da9810, a fresh clone
     - the same; the machine's memory limit ended ``make signoff`` as its sign-off run started,
       beside runs 54 and 55, so ``signoff run signoff/tau_l4_eco1.toml -j 2 --record`` and the
       own checks of ``make signoff`` were then run in that clone on its layout
   * - 57
     - the three ECO configurations
     - the chain cut with even inverter counts (commit 335ef1c), on run 51's bases
     - the ECO's layouts, ``make equiv``, ``scan-shift`` and ``early``
   * - 58
     - ``tau_1600_eco1``
     - commit 335ef1c, a fresh clone
     - ``make CONFIG=tau_1600_eco1 signoff SIGNOFF_ARGS="-j 4 --record"``

Release 1.3 rebuilt
===================

Run 51 rebuilt the three bases from the release commit 134b904. ``make picture`` in each clone
wrote doc/tau_layout.png, doc/tau_1600_layout.png and doc/tau_l4_layout.png byte for byte as
committed in release 1.3, which were drawn from the final layouts of the release runs 41, 42
and 40.

Runs 54 to 56 and 58 rebuilt each base with ``make CONFIG=BASE flow`` in clones of commits 8da9810
and 335ef1c, as ``make signoff`` of an ECO configuration does, before the ECO. ``cmp`` found the
synthesized netlist (flow/synth/tau.v and 1_2_yosys.v), the final DEF, the final netlist and the
chain file of each base byte for byte equal to run 51's. So the ECO's commits leave the released
databases as they were, and release 1.3's sign-off of them stands.

The chain fix of commit 561802d
===============================

Run 49's routed netlist of ``tau_eco1`` differed from the patched RTL in 53 registers of lane 0.
The ECO's chain insertion walks back from the next chain flop's scan input through the repeaters
of the scan hop. Up to commit 6effecd it moved the whole walk, so a repeater whose input net also
fed logic was cut from that logic and driven by the new flop, which changed the inputs of 47
registers. From commit 561802d the walk stops at the first net that has another load, the new
flop takes its scan input from that net, and only the pin that leads on along the chain moves to
the new flop's output. The ECO then checks every pin with a signature of the patched netlist, all
20,917 (``tau``), on the final layout, and stops if one differs.

Run 52, the ECO at commit 561802d on run 51's bases, passed that final check in all three
configurations, ``make equiv`` proved each routed netlist equal to the patched RTL (exit 0 in 15
to 24 s), and the sign-off checks equiv and rtl of ``tau_eco1`` passed (run with ``--only``;
each failed only on the open row that had listed it).

The registered window decode
============================

Run 52 left ``tau_1600_eco1`` at -15.7 ps of setup at SS at the flow's timing. Its worst paths
start at the captured request address, behind the capture gate's clock, and run through the
decode of the WEIGHT_MEM window (address bits 15 to 9) into the enable of the held read data's
clock gate (-15.7 ps) and into the held read data itself (-9.2 ps); the clock gate's clock comes
from the trunk, about 130 ps earlier than the address register's::

   Startpoint: u_control.u_bridge.request_address[0]$_SDFF_PP0_
   Endpoint:   u_control.u_bridge.u_response_gate.u_icg (enable)
       360.0  clkbuf_leaf_0__020408_/Y   (launch clock behind the capture gate)
       416.7  request_address[0]$_SDFF_PP0_/QN
       ...    decode (AND3, NAND2, OR2, INV), then the request_done selection
       820.9  rebuffer3669/Y
       863.0  clkbuf_leaf_53_clk/Y       (capture clock, period 625 ps)
       -15.7  slack (VIOLATED)

This was the third attempt at these paths: runs 45 to 47 had tried two repair settings (-40.2 and
-10.4 ps), and a leaf choice for the new flops by slow arrival (-2.0 ps) was tried in a run that
has no record and not kept. Commit 1c53ef8 moves the decode in front of the capture: the bridge
decodes the window from the held address, which is stable while the request level is high, into one
more flop (``request_wmem``) captured with the address, by the same gate and with the same reset,
so by construction it equals the decode of the captured address in every cycle. The register block
reads that flop instead of decoding the address. The bench passed on the patched copy at 1.6 GHz
(16 of 16 runs). Run 53 gave, at the flow's timing:

.. list-table::
   :header-rows: 1

   * - Setup at SS, hold at FF
     - ``tau_eco1``
     - ``tau_1600_eco1``
     - ``tau_l4_eco1``
   * - Run 52 (decode after the captured address)
     - +6.2, +2.6 ps
     - -15.7, +7.2 ps
     - +3.2, +4.9 ps
   * - Run 53 (decode captured with the address)
     - +7.2, +2.7 ps
     - +4.3, +5.2 ps
     - +4.5, +4.9 ps

The sign-off checks frozen, equiv, rtl and slack of ``tau_1600_eco1`` passed on run 53's layout.
The logic cells that the patch removes fell from 80 to 131 in runs 47 to 50 to 19 to 23, since
fewer cones change. Runs 54 to 56 rebuilt run 53's three ECO layouts: their final DEFs and chain
files are byte for byte run 53's.

Even inverter counts at the chain cut
=====================================

Run 55's sign-off of ``tau_1600_eco1`` passed (SIGNOFF PASS, 30 checks), but the scan shift test
of ``make signoff`` that follows it failed on chain 2, whose output was right while 64 of its
flops held inverted values::

   chain 2: flop 473 holds 1 after 1261 edges, expected 0  (u_control.u_weight_store.readback_data\[21\]$_DFF_P_)
   chain  2  length   1242  inverting 0  FAIL (0 at scan_out, 64 flops)

The test expects every hop of a chain to invert an even number of times besides the flop's own
inverting output, as every hop of the base does, so that a loaded pattern's value at each flop is
known. The ECO had cut a hop from a chain flop through two inverters, between them, so the new
flop's hop in and hop out each held one. From commit 335ef1c the cut is taken only where both
sides keep an even count, at the place nearest the previous flop that does; a chain flop whose
hop has no such place, or whose scan output net also feeds logic, is passed over for the next of
its leaf. Run 57 ran the ECO at that commit: the final DEFs and chain files of ``tau_eco1`` and
``tau_l4_eco1`` are byte for byte those of run 53 (and so of runs 54 and 56), and that of
``tau_1600_eco1`` changed at the cut and in the repair after it. Scan shift passed through all
16 chains in all three, and ``make equiv`` proved each routed netlist equal to the patched RTL.
Setup and hold of ``tau_1600_eco1`` at the flow's timing went from +4.3 and +5.2 ps (run 53) to
+2.7 and +5.4 ps (run 57). Run 58 signed off that layout.

Sign-off
========

Runs 54, 56 and 58 (runs 55's layout of ``tau_1600_eco1`` was replaced by run 57's) ended as
follows. Each rebuilt its base and ran the ECO from an empty build folder in a fresh clone, and
``--record`` wrote its 15 figures to runs/signoff.csv, committed afterwards (commit 4e2b1dd).

.. code-block:: text

   run 54  SIGNOFF PASS tau_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   run 58  SIGNOFF PASS tau_1600_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   run 56  SIGNOFF PASS tau_l4_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Among the 30: lock, frozen (on the base's final DEF, with placement, clock tree, pins, pin order
and outline kept apart from the listed exceptions), equiv and rtl against the patched RTL,
gatesim (all 12 bench runs on the synthesized and the final netlist, 24 items), bench (16
items), mutants (29 of 30 caught in ``tau_eco1``; the survivor is release 1.3's frame-cycle bit),
slack in both modes at all corners, clocks, goals (5 of 5, cells moved 0 and cells added under
1,000 among them), and faults, whose four RTL faults each took make's copy and
patch of rtl/ as their build step and were each caught. Run 55 (at commit 8da9810) also ended in
SIGNOFF PASS for its layout of ``tau_1600_eco1``, and then failed its scan shift test, as above.

The own checks of ``make signoff`` passed in runs 54 and 58, and in run 56 when run after its
sign-off: clock windows, scan shift through all 16 chains on the ECO's chain file, the reset
simulation (six runs, four-state and random, with ID revision 1), Vt mix and leakage,
utilization, the layout check, the routed-database check and the flow gate.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 54 (``tau_eco1``)
     - Run 58 (``tau_1600_eco1``)
     - Run 56 (``tau_l4_eco1``)
   * - Setup at SS, hold at FF
     - +10.3, +6.7 ps
     - +5.6, +4.9 ps
     - +1.4, +4.8 ps
   * - Worst setup path at SS
     - lane 1's layer 2 weight load
     - res_tready to the result output's spare register
     - lane 3's layer 2 product (weight[4] to the product's register)
   * - Setup in the shift mode at SS
     - +406.6 ps
     - +345.1 ps
     - +380.3 ps
   * - clk insertion at SS, clk spread at SS (own check)
     - 305.5 to 359.0 ps, 53.5 ps
     - 303.7 to 347.1 ps, 43.4 ps
     - 319.6 to 363.4 ps, 43.8 ps
   * - clk skew (sign-off)
     - 42.6 ps
     - 40.6 ps
     - 41.1 ps
   * - Cells added, removed, resized, moved (sign-off's frozen figures)
     - 551, 20, 19, 0
     - 612, 23, 43, 0
     - 485, 19, 0, 0
   * - Nets rerouted (sign-off's count)
     - 1,500
     - 1,612
     - 1,396
   * - Mutants caught
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
     - 29 of 30, control 19 of 20

The setup of ``tau_l4_eco1`` is 1.4 ps at SS, against +17.0 ps in release 1.3's run 40. Its worst
path is a product path inside lane 3's layer 2, which the patch does not touch; the ECO's own
report at the flow's timing went from +10.2 to +4.5 ps. The ECO loads clock leaves with its new
flops and its router moved 481 nets of the base whose pins did not change, beside the patch; which
of these took the margin was not traced.

ECO figures at the flow's timing
================================

The ECO's own report (eco_layout.rpt) of runs 54, 56 and 58 gives the groups below, before (the
base) and after the patch, at the flow's timing.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps), base / ECO
     - ``tau_eco1``
     - ``tau_1600_eco1``
     - ``tau_l4_eco1``
   * - Setup at SS, hold at FF (whole block)
     - +7.2, +3.1 / +7.2, +2.7
     - +6.3, +7.7 / +2.7, +5.4
     - +10.2, +5.0 / +4.5, +4.9
   * - Weight broadcast into the weight store at SS
     - +76.4 / +49.4
     - +122.3 / +113.6
     - +108.7 / +103.2
   * - Weight broadcast to the lane ends at SS
     - +289.4 / +288.5
     - +226.2 / +226.1
     - +247.0 / +246.1
   * - Weight macro inputs at SS, at FF
     - +53.9, +13.8 / +27.2, +13.0
     - +57.6, +18.3 / +23.2, +16.2
     - +42.1, +24.6 / +25.8, +23.6
   * - Held read data at SS
     - +25.2 / +15.3
     - +26.3 / +6.1
     - +27.1 / +25.2
   * - Register port inputs at FF, outputs at FF
     - +9.4, +58.0 / +9.4, +58.0
     - +9.1, +53.6 / +9.1, +54.1
     - +8.5, +55.1 / +8.5, +55.3
   * - History broadcast at SS
     - +56.6 / +55.7
     - +37.3 / +37.7
     - +33.8 / +33.8
   * - Pooling accumulators at SS
     - +11.9 / +11.9
     - +9.0 / +9.0
     - +15.0 / +15.0
   * - Hold buffers added by the ECO
     - 0
     - 0
     - 0
   * - Longest clk chain (shift cycles)
     - 1,235 / 1,241
     - 1,235 / 1,244
     - 1,558 / 1,567

Patch cells by unit, from the same reports: ``tau_eco1`` 258 in the bridge (one flop), 28 in the
register block, 239 in the weight store (34 flops) and 26 that the report assigns to the lanes, the
scheduler and the streams by the registers that they feed; ``tau_1600_eco1`` 305, 29, 266 (the same
flops) and 12; ``tau_l4_eco1`` 212, 18, 238 and 17. doc/tau_eco1_layout.png (``make CONFIG=tau_eco1
eco-picture``, run 57's layout, the same as run 54's) shows the 548 added cells of the core's own
type; the other three added cells are tie cells.

Open
====

Nothing is open in signoff/pending. Release 1.4 is made in record "Runs 59 to 61: release 1.4".
