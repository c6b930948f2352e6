..
   ============================================================================
   r22_release2_signoff.rst
   Release 2.0: the folded RTL, spare cells, revision ties and sign-off runs
   ============================================================================

==================================
Runs 62 to 68: release 2.0 layouts
==================================

Release 2.0 builds the three configurations again from RTL that holds ECO 1, with spare cells and
the revision tie cells (specification, section Spare cells and revision ties). All runs below ran
on 15 cores with the flow at four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Source
     - What was made
   * - 62
     - ``tau``, ``tau_1600``, ``tau_l4``
     - the folded RTL, spares on a 30 um grid with a 16 um clear square
     - ``make CONFIG=... flow``, layout check, the first spare report, equivalence
   * - 63
     - ``tau``, ``tau_l4``
     - run 62's placed databases
     - the spares taken out and placed again in memory on grids of 30, 27 and 25 um with a 12 um
       square, and the spare report on each
   * - 64
     - ``tau``, ``tau_1600``, ``tau_l4``
     - 27 um grid, 12 um square, grid points moved by half a pitch at most
     - ``make CONFIG=... flow``, layout checks, spare report
   * - 65
     - ``tau``, ``tau_1600``, ``tau_l4``
     - commit 0765fca, grid points moved by up to one pitch and taken in the order of how far they
       moved
     - ``make CONFIG=... flow``, layout checks, spare report and its negative run, equivalence,
       views and their read-back, the abstract comparison with release 1.4, the path report, and
       the sign-off checks size, placement, structure, electrical, slack, constrained and clocks
       of ``tau``
   * - 66
     - ``tau``, ``tau_l4``
     - the clock schedule of commit 5169c17
     - ``make CONFIG=... flow`` and the clock check
   * - 67, 68, 69
     - ``tau``, ``tau_1600``, ``tau_l4``
     - commit c69aa69, three fresh clones
     - ``make CONFIG=... signoff SIGNOFF_ARGS="-j 4 --record"`` (``-j 2`` for ``tau_l4``); run 67
       failed, run 68 passed and its figures stand, run 69 was stopped (section Clock schedule)
   * - 70
     - ``tau``
     - commit 5169c17, a fresh clone
     - ``make CONFIG=tau signoff SIGNOFF_ARGS="-j 4 --record"``
   * - 71
     - ``tau_l4``
     - the derivative's own aim of commit 0d59d3e
     - ``make CONFIG=tau_l4 flow`` and the clock check
   * - 72
     - ``tau_l4``
     - commit 0d59d3e, a fresh clone
     - ``make CONFIG=tau_l4 signoff SIGNOFF_ARGS="-j 4 --record"``

Folded RTL
==========

ECO 1's RTL patch of release 1.4 is written into rtl/, and the ID revision comes from
``tau_revision``, eight tie cells that synthesis keeps. ``make fold-diff`` extracts rtl/ of the
release commit 4e2b1dd, applies that commit's RTL patch, and compares the result with rtl/. Only
the revision's source differs: 2 files, 1 line taken out and 38 added (the new module, the
instance and its net in tau_regs.sv). The rest of the patch stands in rtl/ word for word. The
synthesis script differs from the release's only in the 8 lines that keep the tie cells::

    -      request_rdata[15:8] = ID_REVISION;
    +      request_rdata[15:8] = id_revision;
    fold: files that differ: 2, lines taken out: 1, lines added: 38
    fold: synthesis script against the release's: lines taken out: 0, lines added: 8

``make fold-equiv`` synthesizes both (the release's sources with the release's own synthesis rule
and script) and proves the two netlists equal register by register. ``make fold-equiv-negative``
ties bit 1 of the revision high in a copy of the folded netlist, which must fail::

    release 1.4:  [FLOW-040] 66992 cells, 18640 of them registers, area 27341.7
    folded:       [FLOW-040] 67628 cells, 18640 of them registers, area 27362.6
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
    Verdict: NOT-EQUIVALENT (exit 1)
    fold: the changed netlist failed equivalence with exit 1 and a trace, as it must

The folded synthesis has 636 more cells (+20.9 um2) than the release's, in a different mapping of
the same logic. The plan expected fewer cells than release 1.4's ECO, which is true of the
layout (section Cells). Why synthesis maps the tied revision into more cells was not traced.

The locked testbench, release 1.4's with its read-back run, passes unchanged on rtl/: ``make
test`` ran lock, design, bench (16 of 16), coverage and mutants (29 of 30 caught, control 20 of
20; the survivor is the frame-cycle comparison of specification, section Known weaknesses). The
reset simulation takes the revision from the package (``ID_REVISION``) in every configuration and
passed its 6 runs. A copy of the RTL whose bit 0 tie was made a tie-low read ID 0x00000003 and
failed it. The four planted RTL faults apply to the folded RTL unchanged.

Revision ties
=============

Synthesis keeps the eight tie cells and their nets with set_dont_touch, and the flow keeps them
from the floorplan on (flow/scripts/revision_ties.tcl, ahead of the flow's repair of tie fanout),
so each bit stays a net of its own from its cell to one gate of the read data. The layout check
reads them on the placed and final layouts (item revision_ties, "8 tie cells of the ID revision,
revision 1"), and its damage run, which takes bit 1's cell off its net, fails on it. Equivalence
and the sign-off check rtl compare the revision with the RTL's.

Spare cells
===========

The first grid of 30 um with a 16 um clear square (run 62) gave ``tau`` 27 groups of 13 cells. Its
east strip and the lane cells above the result macro stood 36 to 38 um from a group, because the
strip beside the result macro is narrower than the square, and the spare report failed 7 items.
Run 63 placed the spares again in memory on run 62's placements: a 12 um square put one group in
the east strip and left lane cells at 33.5 um, a 27 um grid brought every unit of ``tau`` within
28 um (39 groups, 507 cells), and a 25 um grid within 20 um (47 groups, 611 cells). The 27 um grid
is closest to the plan's 35 groups and 450 cells. In run 64 the derivative's east strip got no
group, since its grid point had to move 16.6 um, more than the half pitch that the search then
allowed (37 to 42 um, 7 items failed). From commit 0765fca a grid point may move a whole pitch and
the spots are taken in the order of how far they moved, so the grid stays where it is clear.

The spares of the record runs are listed below (spare report).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tau`` (run 70)
     - ``tau_1600`` (run 68)
     - ``tau_l4`` (run 72)
   * - Groups, spare cells at placement and final
     - 39, 507 and 507
     - 39, 507 and 507
     - 41, 533 and 533
   * - Largest distance from a lane, shared unit or port strip
     - 28.0 um (lane 1)
     - 27.9 um (lane 0)
     - 27.7 um (u_result_out)
   * - Largest distance from a cell in the north row's channels (not bounded)
     - 93.3 um
     - 93.0 um
     - 94.3 um

``make spare-report-negative`` takes group g03 out of a copy of the final DEF, and the report on
the copy failed on the count in all three, and in ``tau`` and ``tau_1600`` also on the distance of
the register port's logic and the clock root's buffer (39.7 to 44.8 um)::

    spare_report: FAIL count    total placed 507, final 494 in 38 groups, groups only placed: g03

Equivalence with spares
=======================

The project's own equivalence check compared the full routed netlist of each configuration, with
its spare flops whose clock is tied low, against the RTL, and passed (EQUIVALENT, exit 0, in 13 to
24 s, run 65). It did not refuse a spare flop, so no copy of the netlist without spares was
needed. The sign-off checks equiv and rtl passed on the full netlists in runs 68, 70 and 72, and
the sign-off's structure check passed with the spares' open outputs.

Clock schedule
==============

Run 65's ``tau`` missed two clock targets that the project's clock check reads (run 67's faults
check found it, since its planted clock fault needs the check to pass on a clean copy): its tree
reached its sinks 283.9 to 332.0 ps after the pin at SS, under the 300 ps floor, and its
candidate input registers stood 25.6 ps before the registers' mean, outside the 25 ps window. The
derivative's stood 29.3 ps before it. The tree of release 2.0 came out faster than release 1.3's
(305.0 to 351.3 ps in run 41), and the routed tree placed the input
registers 11 ps (``tau``) and 13 ps (``tau_l4``) earlier than the placement's estimate, which had
aimed them 15 ps before the mean. Commit 5169c17 aims the input registers 8 ps before the mean, as
the 1.6 GHz grade does, and puts a BUFx4 at ``tau``'s clock root again (about 25 ps). In run 66
``tau`` reached 311.6 to 358.2 ps with its port registers -22.4 to +4.0 ps from the mean, and the
derivative -24.2 to +10.7 ps, 0.8 ps inside the window. Commit 0d59d3e aims the derivative's 3 ps
before the mean, and run 71 gave -18.7 to +11.4 ps. ``tau_1600`` passed in run 65 and is unchanged.

Sign-off
========

Runs 68, 70 and 72 ended SIGNOFF PASS with 29 checks each (not applicable: frozen, antenna,
rebuilt, levels, record) and wrote their figures into runs/signoff.csv, and every own check of
``make signoff`` passed. The main figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tau`` (run 70)
     - ``tau_1600`` (run 68)
     - ``tau_l4`` (run 72)
   * - Synthesized cells (sign-off count), registers
     - 67,616, 18,640
     - 69,662, 18,640
     - 86,656, 23,495
   * - Placed cells: logic and spares
     - 76,893: 76,386 and 507
     - 79,016: 78,509 and 507
     - 97,110: 96,577 and 533
   * - Utilization, first placement and final
     - 63.5%, 64.5%
     - 63.9%, 64.9%
     - 63.1%, 64.0%
   * - Setup at SS (func), hold at FF (both modes)
     - +27.2 ps, +4.8 ps
     - +10.5 ps, +3.1 ps
     - +14.8 ps, +6.4 ps
   * - Setup in the shift mode at SS
     - +406.9 ps
     - +330.7 ps
     - +414.1 ps
   * - Flow setup and hold after routing
     - +23.0 ps, +8.6 ps
     - +12.5 ps, +4.7 ps
     - +11.2 ps, +4.2 ps
   * - clk insertion and spread at SS (own check), skew (sign-off)
     - 311.6 to 358.2 ps, 46.7 ps, 38.8 ps
     - 303.7 to 342.7 ps, 39.0 ps, 30.3 ps
     - 318.3 to 359.8 ps, 41.5 ps, 33.3 ps
   * - Port registers from the mean at SS
     - -22.4 to +4.0 ps
     - -9.7 to +1.5 ps
     - -18.7 to +11.4 ps
   * - SLVT and RVT after Vt recovery (before)
     - 3.4% and 94.6% (9.7% and 80.5%)
     - 4.6% and 90.6% (9.4% and 74.6%)
     - 3.7% and 94.1% (10.9% and 74.2%)
   * - Cell leakage at TT, before and after Vt recovery
     - 150.23 and 66.84 uW
     - 152.82 and 90.14 uW
     - 207.27 and 90.22 uW
   * - Power of the workload run at TT, total, cells (clock)
     - 156.1 mW, 60.4 mW (12.3 mW)
     - 169.8 mW, 65.8 mW (13.4 mW)
     - 170.6 mW, 74.8 mW (15.2 mW)
   * - Static IR drop, VDD and VSS
     - 1.76%, 1.53%
     - 1.62%, 1.40%
     - 1.39%, 1.35%
   * - Hold buffers: SRAM inputs, chain hops, port inputs, other (total)
     - 1,325, 330, 668, 1,078 (3,401)
     - 1,505, 447, 932, 657 (3,541)
     - 1,115, 315, 852, 757 (3,039)
   * - Chain lengths, shift cycles
     - 0 to 14: 1,236 or 1,237, 15: 91; 1,269
     - 0 to 14: 1,236 or 1,237, 15: 91; 1,269
     - 0 to 14: 1,560 or 1,561, 15: 91; 1,593
   * - Throughput of the workload run (cycles)
     - 99.91% (179,721)
     - 99.91% (179,721)
     - 99.90% (170,027)
   * - Wire length, cell area (sign-off)
     - 567,609 um, 12,913.8 um2
     - 568,763 um, 13,084.6 um2
     - 672,672 um, 16,403.8 um2
   * - Mutants caught
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
     - 29 of 30, control 19 of 20

The survivors are those of release 1.3: the frame-cycle comparison in all three, and the lane 0
sum-stage flag in the derivative's control draw (specification, section Known weaknesses). The
cell leakage after recovery is higher than release 1.4's (37.41, 68.64 and 44.34 uW), since the
repairs left 9.4% to 10.9% of the cells in SLVT before recovery, against 2.4% in release 1.3's
``tau``; the cause was not traced.

Not checked
===========

Each configuration was built from one placement seed. No fix has used a spare cell or a revision
tie. The spare report measures a straight line from a cell's centre to a group's centre, so a
route to a spare can be up to 1.4 times longer. The channel cells of the north row are reported
and not bounded.
