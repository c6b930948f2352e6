..
   ============================================================================
   r18_release.rst
   Release 1.3: the three configurations with the release bars from clean checkouts
   ============================================================================

===========================
Runs 40 to 44: release 1.3
===========================

Runs 40, 41 and 42 are the release runs of commit 134b904: run 40 for the derivative ``tau_l4``,
run 41 for ``tau`` and run 42 for ``tau_1600``. Each was made from a fresh clone beside the
locked limits, testbench and test vectors, with build/ linked to a new, empty folder under
/var/cache, on 15 cores with the sign-off run at four jobs and the flow at four threads. The three
ran side by side, so their sign-off checks took about three times as long as in runs 31 and 32.
The commands of each clone were the following, one after the other::

    make CONFIG=tau_l4 signoff SIGNOFF_ARGS="-j 4 --release"      # run 40
    make CONFIG=tau_l4 views views-check views-check-negative path-report
    make CONFIG=tau signoff SIGNOFF_ARGS="-j 4 --release"         # run 41
    make CONFIG=tau views views-check views-check-negative path-report
    make CONFIG=tau_1600 signoff SIGNOFF_ARGS="-j 4 --release"    # run 42
    make CONFIG=tau_1600 views views-check views-check-negative path-report

After them, run 41's clone ran ``make lef-compare lef-compare-negative`` with LEF_OTHER set to
run 42's abstract, and ``make lef-compare-l4 lef-compare-l4-negative`` with LEF_DERIVATIVE set to
run 40's build/tau_l4/views/tau_l4.lef. Runs 43 and 44 rebuilt release 1.2 (commit 8812b3a) with
``make GRADE=tau flow`` and ``make GRADE=tau_1600 flow`` in two more fresh clones, side by side
with the end of run 40, so that the netlists and layouts of runs 41 and 42 could be compared with
those of the released grades.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Sign-off and own checks end
     - Views and path report end
     - Verdict
   * - 40 (``tau_l4``)
     - 05:35:01
     - 07:38:17 (2 h 3 min)
     - 07:47:16
     - SIGNOFF PASS tau_l4: 30 passed
   * - 41 (``tau``)
     - 05:35:01
     - 07:14:33 (1 h 40 min)
     - 07:28:36
     - SIGNOFF PASS tau: 30 passed
   * - 42 (``tau_1600``)
     - 05:35:01
     - 07:17:34 (1 h 43 min)
     - 07:28:37
     - SIGNOFF PASS tau_1600: 30 passed

Every step of the three runs exited 0. Nothing was open in any configuration. The lock check
compared each configuration's limits, the testbench and the test vectors with their locked
copies (3 of 3), the goal check held the derivative's die area to its goal, and the record check
compared all 17 figures of each run with its rows in runs/signoff.csv (17 of 17 each). The
derivative's bench printed LANES 4 in every run.

Verdict of run 40
=================

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 107 s
    PASS  size         2 of 2 items passed, 133 s
    PASS  placement    4 of 4 items passed, 139 s
    PASS  structure    7 of 7 items passed, 165 s
    PASS  grid         7 of 7 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 702 s
    PASS  equiv        6 of 6 items passed, 922 s
    PASS  crossings    6 of 6 items passed, 1643 s
    PASS  electrical   13 of 13 items passed, 2097 s
    PASS  parasitics   3 of 3 items passed, 2100 s
    PASS  slack        36 of 36 items passed, 2109 s
    PASS  corners      11 of 11 items passed, 2109 s
    PASS  rtl          6 of 6 items passed, 2365 s
    PASS  power        4 of 4 items passed, 2693 s
    PASS  routing      5 of 5 items passed, 2786 s
    PASS  coverage     3 of 3 items passed, 2793 s
    PASS  bench        15 of 15 items passed, 2908 s
    PASS  macros       11 of 11 items passed, 2997 s
    PASS  ir           2 of 2 items passed, 3254 s
    PASS  exceptions   3 of 3 items passed, 4275 s
    PASS  constrained  19 of 19 items passed, 4276 s
    PASS  clocks       16 of 16 items passed, 4277 s
    PASS  sdc          21 of 21 items passed, 4278 s
    PASS  gatesim      22 of 22 items passed, 4493 s
    PASS  drc          3 of 3 items passed, 5948 s
    PASS  mutants      2 of 2 items passed, 6008 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 358 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tau_l4: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The verdicts of runs 41 and 42 list the same checks with the same counts of items, except sdc
with 23 items in run 42, as in runs 31 and 32. Every check passed, and both end in the lines
below.

::

    SIGNOFF PASS tau: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tau_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks
==========

The own checks that ``make signoff`` runs after the sign-off run all passed in the three runs,
with the figures listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 40 (``tau_l4``)
     - Run 41 (``tau``)
     - Run 42 (``tau_1600``)
   * - clk insertion at SS
     - 319.1 to 358.6 ps
     - 305.0 to 351.3 ps
     - 303.0 to 345.3 ps
   * - Port registers from the mean at SS
     - -21.4 to +9.8 ps
     - -19.3 to +2.8 ps
     - -16.1 to +15.7 ps
   * - Scan shift
     - 16 chains, 1,590 cycles
     - 16 chains, 1,267 cycles
     - 16 chains, 1,267 cycles
   * - Reset simulation
     - 6 runs
     - 6 runs
     - 6 runs
   * - SLVT and RVT after recovery (before)
     - 1.4% and 92.5% (2.6% and 83.9%)
     - 1.2% and 92.7% (2.4% and 82.1%)
     - 3.2% and 90.1% (5.8% and 77.7%)
   * - Cell leakage at TT after recovery (before)
     - 42.8 uW (69.1 uW)
     - 32.6 uW (54.7 uW)
     - 61.9 uW (95.7 uW)
   * - Utilization at the first placement, final
     - 62.9%, 63.6%
     - 63.3%, 64.2%
     - 63.7%, 64.4%
   * - Flow setup and hold after routing
     - +10.2 ps and +5.0 ps
     - +7.2 ps and +3.1 ps
     - +6.3 ps and +7.7 ps

The layout check (die 287.60 x 191.97 um for the derivative, the macro row and pairs, keep-outs,
707 signal pins on their edges, the chains and layers), the routed-database check (every signal
net routed, 0 router violations) and the flow gate passed in all three.

Unchanged from release 1.2
==========================

``cmp`` found the synthesized netlist (flow/synth/tau.v), the final DEF and the final netlist of
run 41 byte for byte equal to those of run 43, and the synthesized netlist and the final DEF of
run 42 equal to those of run 44. The final GDS files differ only in the dates that the BGNLIB and
BGNSTR records carry: KLayout's ``strmcmp`` found the layouts of runs 41 and 43, and of runs 42
and 44, the same (exit 0), and it fails on two different layouts (run 41's against run 42's, exit
1, with the first difference a cell missing from the second). So the define ``TAU_LANES``
changes neither released grade. Run 40's DEF was not compared with run 37's, whose build folder
was not kept; its 17 recorded figures are the same.

Views
=====

``make views`` wrote each configuration's views from its run's database, into build/views for
``tau``, build/tau_1600/views for ``tau_1600`` and build/tau_l4/views for ``tau_l4``, whose files
are named tau_l4 (tau_l4.lef, tau_l4.gds, tau_l4.v, tau_l4_slow.lib and the others). ``make
views-check`` passed in all three: the LEF and Liberty against the database, the netlist with the
SS parasitics against the database (setup 10.244 against 10.303 ps and hold 15.834 against 15.831
ps for ``tau_l4``, 7.203 against 7.717 ps and 19.966 against 20.064 ps for ``tau``, 4.749 against
4.128 ps and 20.217 against 20.138 ps for ``tau_1600``), the GDS against the LEF, the port arcs
against each configuration's budgets and limits, and the corner order of the three timing views.
``make views-check-negative`` failed each read-back on its faulty view in all three.

``make lef-compare`` passed on the grades' abstracts, and ``make lef-compare-negative`` failed on
the moved pin alone. ``make lef-compare-l4`` passed on the derivative's abstract against that of
``tau``, and ``make lef-compare-l4-negative`` failed on both faulty copies::

    compare_lef: PASS macro tau, size 271.782 x 181.17 um, origin 0.0 0.0, 709 pins in the same
    order with the same direction and use, 732 port shapes in the same places
    compare_lef: PASS macro tau_l4, size 287.604 x 191.97 um, against tau, 271.782 x 181.17 um:
    709 pins in the same order with the same direction, use and layers, on the same edges in the
    same order along them (259 east, 33 north, 87 south, 328 west), positions not compared
    compare_lef: FAIL pin cand_tdata[0] is at position 0 of the common pins in the reference, 39
    in the candidate
    compare_lef: FAIL pin cand_tvalid EDGE west in the reference, east in the candidate

``make path-report`` gave the slacks of record "Runs 37 to 39: sign-off of the derivative and of
the grades" for the derivative (setup +10.2 ps, hold +3.3 ps with the sign-off's functional
constraints, +454.7 ps in shift) and those of record "Runs 31 and 32: release 1.2" for the grades.

``make picture`` in each clone wrote layout pictures equal, byte for byte, to doc/tau_layout.png,
doc/tau_1600_layout.png and doc/tau_l4_layout.png.

Derivative against tau
======================

The table below sets the derivative of run 40 beside ``tau`` of run 41. Cells and area come from
the sign-off run's figures (report.json), the unit report (``make unit-report``) and the placed
DEF, hold buffers from the flow's hold-class report of the routed layout (6_hold_classes.rpt),
the Vt shares and leakage from the Vt check, insertion and the chains from the own checks. The
cells are set against the four-lane row of the specification (section Lane count), which came
from the block's first synthesis (run 1), as design review D3 asks.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - ``tau`` (run 41)
     - ``tau_l4`` (run 40)
   * - Synthesized cells with the 12 macros (sign-off's count, without them)
     - 67,343 (67,331)
     - 86,359 (86,347)
   * - Synthesized cells against the first synthesis's four-lane row (86,788, run 1)
     - n/a
     - -0.5%
   * - Registers
     - 18,605
     - 23,460
   * - Standard-cell area after synthesis (unit report)
     - 10,543.6 um²
     - 13,501.2 um²
   * - Placed standard cells before the tree, without taps
     - 71,984
     - 92,465
   * - Placed cells before the tree against the four-lane row (95,064, run 1)
     - n/a
     - -2.7%
   * - Placed cells after hold repair and recovery
     - 76,217
     - 96,346
   * - Standard-cell area, final (sign-off)
     - 12,765.6 um²
     - 16,166.9 um²
   * - Core
     - 265.302 x 176.85 um
     - 281.124 x 187.65 um
   * - Die
     - 271.782 x 181.17 um (49,238.7 um²)
     - 287.604 x 191.97 um (55,211.3 um²)
   * - Utilization, first placement and final
     - 63.3%, 64.2%
     - 62.9%, 63.6%
   * - Wire length
     - 574,553 um
     - 675,651 um
   * - Hold buffers: SRAM inputs, chain hops, port inputs, other (total)
     - 1,769, 301, 800, 472 (3,342)
     - 968, 336, 690, 1,053 (3,047)
   * - SLVT, LVT, RVT before recovery
     - 2.4%, 15.5%, 82.1%
     - 2.6%, 13.5%, 83.9%
   * - SLVT, LVT, RVT after recovery
     - 1.2%, 6.1%, 92.7%
     - 1.4%, 6.2%, 92.5%
   * - Cell leakage at TT, before and after recovery
     - 54.7 uW, 32.6 uW
     - 69.1 uW, 42.8 uW
   * - Power of the workload run at TT: cells (clock), macros
     - 59.4 mW (12.4 mW), 95.6 mW
     - 72.0 mW (14.5 mW), 95.7 mW
   * - Static IR drop, VDD and VSS
     - 1.37%, 1.22%
     - 1.25%, 1.30%
   * - clk insertion at SS (own check), skew (sign-off)
     - 305.0 to 351.3 ps, 34.0 ps
     - 319.1 to 358.6 ps, 41.1 ps
   * - Setup at SS, functional mode; hold at FF
     - +16.4 ps; +6.3 ps
     - +17.0 ps; +4.1 ps
   * - Throughput of the workload run (cycles)
     - 99.91% (179,721)
     - 99.90% (170,027)
   * - Chain lengths, shift cycles
     - 0 to 14: 1,234 or 1,235, 15: 91; 1,267
     - 0 to 14: 1,557 or 1,558, 15: 91; 1,590

The fourth lane adds 19,016 synthesized cells, about the 18,939 of lane 3 in the unit report, 4,855
registers and 3,401 um² of final cell area. The derivative's tree reaches its latest sink 7.3 ps
later than that of ``tau``. It holds 295 fewer hold buffers although it has 4,855 more registers:
its SRAM inputs take 801 fewer and its port inputs 110 fewer, its chain hops 35 more and the other
endpoints 581 more. Why was not traced (section Hold buffers of record "Runs 37 to 39: sign-off of
the derivative and of the grades").

Targets
=======

The targets table of the README is taken from these runs. Every figure that these runs report
equals that of runs 37 (``tau_l4``), 31 (``tau``) and 32 (``tau_1600``). No configuration misses a
target, so nothing is listed as open.
