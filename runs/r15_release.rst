..
   ============================================================================
   r15_release.rst
   Release 1.2: both grades with the release bars from clean checkouts
   ============================================================================

====================================
Runs 31 and 32: release 1.2
====================================

Runs 31 and 32 are the release runs of commit 8812b3a, run 31 for ``tau`` and run 32 for
``tau_1600``. Each was made from a fresh clone beside the locked limits, testbench and test
vectors, with build/ linked to a new, empty folder under /var/cache, on 15 cores with the sign-off
run at six jobs and the flow at four threads. The two ran side by side. The commands of each were
the following, one after the other::

    make signoff GRADE=tau SIGNOFF_ARGS="-j 6 --release"         # run 31
    make GRADE=tau views views-check views-check-negative path-report
    make signoff GRADE=tau_1600 SIGNOFF_ARGS="-j 6 --release"    # run 32
    make GRADE=tau_1600 views views-check views-check-negative path-report

After both, the grade's clone ran ``make lef-compare lef-compare-negative`` with the reference
abstract set to run 31's build/views/tau.lef.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Sign-off and own checks end
     - Views and path report end
     - Verdict
   * - 31 (``tau``)
     - 01:55:23
     - 02:26:04 (30 min 41 s)
     - 02:28:18
     - SIGNOFF PASS tau: 30 passed
   * - 32 (``tau_1600``)
     - 01:55:25
     - 02:27:39 (32 min 14 s)
     - 02:30:11
     - SIGNOFF PASS tau_1600: 30 passed

Every step of both runs exited 0. Nothing was open, the lock check compared the limits of both
grades, the testbench and the test vectors with their locked copies (3 of 3), and the record check
compared all 17 figures of each run with runs/signoff.csv (17 of 17 each). Run 31's final DEF is
byte for byte that of release 1.1 (run 23), and run 32's that of runs 27 and 29.

Verdict of run 31
=================

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  crossings    6 of 6 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 178 s
    PASS  electrical   13 of 13 items passed, 292 s
    PASS  parasitics   3 of 3 items passed, 294 s
    PASS  corners      11 of 11 items passed, 295 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  rtl          6 of 6 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 463 s
    PASS  macros       11 of 11 items passed, 495 s
    PASS  bench        15 of 15 items passed, 599 s
    PASS  power        4 of 4 items passed, 695 s
    PASS  ir           2 of 2 items passed, 826 s
    PASS  routing      5 of 5 items passed, 898 s
    PASS  exceptions   3 of 3 items passed, 1021 s
    PASS  constrained  19 of 19 items passed, 1021 s
    PASS  clocks       16 of 16 items passed, 1021 s
    PASS  sdc          21 of 21 items passed, 1022 s
    PASS  gatesim      22 of 22 items passed, 1022 s
    PASS  mutants      2 of 2 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 1363 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 86 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tau: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Verdict of run 32
=================

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  electrical   13 of 13 items passed, 357 s
    PASS  parasitics   3 of 3 items passed, 359 s
    PASS  corners      11 of 11 items passed, 362 s
    PASS  slack        36 of 36 items passed, 362 s
    PASS  rtl          6 of 6 items passed, 436 s
    PASS  crossings    6 of 6 items passed, 474 s
    PASS  coverage     3 of 3 items passed, 582 s
    PASS  routing      5 of 5 items passed, 645 s
    PASS  macros       11 of 11 items passed, 696 s
    PASS  bench        15 of 15 items passed, 789 s
    PASS  power        4 of 4 items passed, 834 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  gatesim      22 of 22 items passed, 1143 s
    PASS  exceptions   3 of 3 items passed, 1145 s
    PASS  constrained  19 of 19 items passed, 1146 s
    PASS  clocks       16 of 16 items passed, 1146 s
    PASS  sdc          23 of 23 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1424 s
    PASS  mutants      2 of 2 items passed, 1429 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 95 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tau_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks
==========

The own checks that ``make signoff`` runs after the sign-off run all passed in both runs, with the
figures listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 31 (``tau``)
     - Run 32 (``tau_1600``)
   * - clk insertion at SS
     - 305.0 to 351.3 ps
     - 303.0 to 345.3 ps
   * - Port registers from the mean at SS
     - -19.3 to +2.8 ps
     - -16.1 to +15.7 ps
   * - Scan shift
     - 16 chains, 1,267 cycles
     - 16 chains, 1,267 cycles
   * - Reset simulation
     - 6 runs
     - 6 runs
   * - SLVT and RVT after recovery (before)
     - 1.2% and 92.7% (2.4% and 82.1%)
     - 3.2% and 90.1% (5.8% and 77.7%)
   * - Utilization at the first placement
     - 63.3%
     - 63.7%
   * - Flow setup and hold after routing
     - +7.2 ps and +3.1 ps
     - +6.3 ps and +7.7 ps

The layout check, the routed-database check (0 router violations, every signal net routed) and the
flow gate passed in both.

Views
=====

``make views`` wrote each grade's views from its run's database, into build/views for ``tau`` and
build/tau_1600/views for ``tau_1600``, whose timing views and SDC are tau_1600_slow.lib,
tau_1600_typical.lib, tau_1600_fast.lib, tau_1600_func.sdc and tau_1600_shift.sdc. ``make
views-check`` passed in both: the LEF and Liberty against the database, the netlist with the SS
parasitics against the database (setup 7.203 against 7.717 ps and hold 19.966 against 20.064 ps
for ``tau``, 4.749 against 4.128 ps and 20.217 against 20.138 ps for ``tau_1600``), the GDS
against the LEF, the port arcs against each grade's own budgets and limits, and the corner order
of the three timing views. ``make views-check-negative`` failed each read-back on its faulty view
in both grades, the SDC with the period cut to 678 ps for ``tau`` and to 623 ps for ``tau_1600``.

``make lef-compare`` passed on the two release abstracts, and ``make lef-compare-negative`` failed
on the moved pin alone::

    compare_lef: PASS macro tau, size 271.782 x 181.17 um, origin 0.0 0.0, 709 pins in the same
    order with the same direction and use, 732 port shapes in the same places
    compare_lef: FAIL pin res_tvalid port shapes differ (reference M4 RECT 271698 106608 271782
    106632; candidate M4 RECT 271698 106752 271782 106776), in database units of 1000 per um
    compare_lef: FAIL differences: 1

``make path-report`` gave the slacks of record "Runs 27 to 30" in both grades: for ``tau`` setup
+7.2 ps and hold +3.1 ps in the flow, +7.8 ps before recovery and +461.9 ps in shift; for
``tau_1600`` setup +4.5 ps (res_tready to spare_valid_q) and hold +7.7 ps, +4.6 ps before recovery
and +371.5 ps in shift, with the sign-off's functional constraints.

Targets
=======

The targets tables of the README are taken from these runs, and every figure in them equals that
of runs 29 and 30. The grade misses no target, so no period or target is listed as open.
