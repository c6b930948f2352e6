..
   ============================================================================
   r07_views.rst
   Hand-off views of the final layout and their read-back
   ============================================================================

=======================================
Hand-off views
=======================================

``make views`` wrote every hand-off view from the routed database of run 14 (commit f14d0dd, the
whole sign-off from a clean checkout), in that run's clone and build folder, and
``make views-check`` of commit f0a8758 read each view back against that database.
The scripts were first written and tried on a copy of run 8's results; the figures below are those
of run 14. The release run writes and reads the views again, and its record compares them.

Cause and fix
=============

The abstract dropped every obstruction above M7, so the M8 straps of the chip grid, which the block
draws itself, and the M9 via enclosures on M8 were missing from the LEF. Only the M9 straps were
there, as supply pins. The abstract now keeps M1 to M7 blocked over the whole outline and adds each
supply shape above M7 that no pin covers as an obstruction of its exact size: the 17 M8 straps. The
via enclosures lie inside them.

The flow's setting that leaves scan_en free for hold repair reached the sessions that write the
views, so the timing views and the written SDC had no case analysis on scan_en. Those sessions now
drop it, and scan_en is held low as in the functional mode of sign-off. The timing views gave the
cell area inside the block (30,106.9 um² in run 8) as their area, which now is the die area
(49,238.7 um²). The SDC was written by the timer, with every port delay against an inner register
pin and without the driving cells. Each mode now has its own stand-alone SDC, written from the
project's constraints of that mode, with each port delay given as the budget plus the clock
insertion at SS and that insertion stated at the top of the file.

Read-back
=========

The read-back results are listed below. Each check ends with PASS or FAIL and exits 1 on a
mismatch. The database's own figures were read by the layout tool from the routed database, timed
with the views' SS parasitics and the project's functional constraints.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Compared
     - Result
   * - LEF, own session
     - Size, the 709 pins with their directions, uses, layers and shapes, and the 893 supply shapes
       on M8 and M9 of the database
     - 271.782 x 181.17 um, 709 pins on M4, M5 and M9, every shape equal, 0 supply shapes outside
       the LEF's pins and obstructions
   * - Liberty, same session
     - Area, the 707 signal pins with their directions, and the clock pins, at SS, TT and FF
     - 707 pins and area 49,238.75 um² in each view, clock pins clk and clk_csr
   * - Netlist, SPEF at SS, func SDC
     - Worst setup and hold slack against the database, within 1 ps; the worst slack of each
       interface's ports, no better than the database's by more than 1 ps
     - Setup 24.262 ps against 24.187 ps, hold 24.862 ps against 24.879 ps. Input ports within
       0.71 ps, output ports 9.6 to 22.7 ps worse in setup.
   * - GDS against LEF
     - Outline layer and extent of all shapes, each LEF pin shape on its pin layer with its label
     - 271.782 x 181.17 um, 732 of 732 pin shapes matched on M4, M5 and M9
   * - Liberty port arcs at SS
     - Setup slack of 19 ports of the five interfaces against their budgets in the limits,
       counted from the insertion that the SDC states, and against the netlist's slack
     - Every port within its budget (least 27.8 ps, res_tready), every port within 0.97 ps of the
       netlist
   * - Timing views at SS, TT and FF
     - The largest value of the clock-to-output arcs of seven output ports and of the hold arcs of
       five input ports, view against view
     - Every clock-to-output arc falls from SS to TT to FF (res_tdata[0] 831.3, 563.0 and 408.6 ps),
       the fast one below 0.8 of the slow one, and no hold arc is equal in all three views

The lines below are from the reports of ``make views-check``.

::

    views_abstract: build/views/tau.lef against the database
      size          271.782 x 181.170 um
      pins          709, on M4, M5, M9
      grid shapes   893 on M8, M9, 0 outside the LEF's pins and obstructions
      tau_slow      707 pins, area 49238.75 um2, clock pins clk, clk_csr
    views_abstract: PASS LEF and Liberty agree with the database

    Worst slack at SS        Database      Views Difference
    setup                      24.187     24.262      0.075
    hold                       24.879     24.862     -0.017
    res_*    output setup      74.685     52.024    -22.661
    views_timing: PASS worst setup and hold slack within 1.0 ps of the database's,

    views_gds: PASS outline and pin shapes agree with the LEF

    Port             Dir    Clock     Budget   Share    Used    Model  Netlist   Diff
    res_tready       input  clk        340.0   320.0   292.2    27.81    27.90  -0.08
    csr_ack          output clk_csr   1000.0  1480.0   242.1  1237.89  1238.87  -0.97
    views_arcs: PASS every port within its budget, and the model within 1.0 ps of the netlist

    Port             Arc                   Slow   Typical      Fast
    res_tdata[0]     clock to output   831.2700  563.0300  408.6300
    hist_tdata[0]    hold              278.1300  209.5700  164.8100
    views_corners: PASS each view holds the delays of its own corner

The output ports read worse under the delivered SDC than in the database, because the project's
constraints count from the arrival at one register and the timer credits the clock path that this
register shares with each output register. A delay from the clock pin cannot carry that credit, so
the delivered SDC is the more pessimistic one there. The slow timing view matched the netlist only
once the SDC's 5% cell and net derates were applied to it. This means that its check arcs hold the block's derates
already, and that its clock-to-output arcs take the top's.

Faulty views
============

``make views-check-negative`` runs every check on a faulty view and passes only when each check
fails. The faulty views and the outcome are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Faulty view
     - Outcome
   * - LEF without its M8 obstructions, as the abstract was written before
     - FAIL, 655 supply shapes on M8 neither a pin nor an obstruction
   * - Slow Liberty view with hist_tdata[5] made an output
     - FAIL, tau_slow pin hist_tdata[5] is output, the database's INPUT
   * - Functional SDC with a clk period of 678 ps
     - FAIL, setup slack differs by -1.925 ps
   * - GDS with the pin shape of cand_tdata[0] moved up by 0.1 um
     - FAIL, no GDS pin shape for cand_tdata[0] and no label on it
   * - Limits with an input budget of 650 ps on hist_*
     - FAIL, hist_tdata[0] needs 250.2 ps of the 10.0 ps left by its budget
   * - Fast timing view replaced by the slow one under the fast view's name
     - FAIL, the clock-to-output arcs of all seven output ports do not fall from slow to typical to
       fast

Times
=====

On the copy of run 8, on four threads, ``make views`` took 117 s (timing views, parasitics, abstract, netlist, both
SDC files and the two Vt reports). ``make views-check`` took 82 s from a clean check folder and
50 s once the database's figures were written, most of it in the netlist timing.
``make views-check-negative`` took 54 to 77 s.

Not checked
===========

The typical and fast timing views were read for their pins, directions, clocks and area, and
compared arc by arc with the slow view for a few ports, but not timed against a netlist. The shift-mode SDC was written and not timed against the database, and the delays of both
SDC files hold at SS only. The netlist of the views was timed, not proven equal to the RTL, although
it is written from the same database as the netlist that equivalence checks. The GDS was compared
with the LEF on its outline, pin shapes and labels only. The LEF has no antenna figures. Signal
wires above M7 were not searched for in the database, where the router's top layer is M7. The three
SPEF files come from one extraction model and were not compared with each other.
