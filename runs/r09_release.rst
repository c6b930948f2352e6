..
   ============================================================================
   r09_release.rst
   Release 1.0: the whole sign-off with the release bars from a clean checkout
   ============================================================================

================================
Run 15: release 1.0
================================

Run 15 is the release run of commit 9bff718 (tag v1.0), made from a fresh clone with build/
linked to a new, empty folder under /var/cache, on 15 cores with the sign-off run at six jobs and
the flow at four threads. The commands were the following, one after the other::

    make signoff SIGNOFF_ARGS="-j 6 --release"
    make views views-check views-check-negative path-report

``make signoff`` started at 17:15:13 and ended at 17:47:59 (32 min 46 s): synthesis, the layout
and equivalence took 5 min 15 s, and the sign-off run 26 min 37 s. The views, their read-back, the
faulty views and the path report took 2 min 16 s more. Every step exited 0.

Verdict
=======

The verdict lines of the sign-off report are listed below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  crossings    6 of 6 items passed, 181 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  parasitics   3 of 3 items passed, 331 s
    PASS  electrical   13 of 13 items passed, 331 s
    PASS  slack        36 of 36 items passed, 333 s
    PASS  corners      11 of 11 items passed, 333 s
    PASS  rtl          6 of 6 items passed, 341 s
    PASS  routing      5 of 5 items passed, 641 s
    PASS  power        4 of 4 items passed, 663 s
    PASS  macros       11 of 11 items passed, 709 s
    PASS  bench        15 of 15 items passed, 738 s
    PASS  coverage     3 of 3 items passed, 804 s
    PASS  ir           2 of 2 items passed, 927 s
    PASS  exceptions   3 of 3 items passed, 953 s
    PASS  constrained  19 of 19 items passed, 954 s
    PASS  clocks       16 of 16 items passed, 954 s
    PASS  sdc          21 of 21 items passed, 954 s
    PASS  gatesim      22 of 22 items passed, 1213 s
    PASS  mutants      2 of 2 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 1479 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 101 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tau: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With ``--release`` the record check compared the run's figures with runs/signoff.csv (run 14) and
passed 17 of 17; every figure of the line below equals run 14's. Nothing was open.

::

    figures: bench_throughput_pct=99.91 bench_cycles=1.7972e+05 synth_cells=67331 die_area_um2=49239
      core_area_um2=46919 cell_area_um2=13120 wire_length_um=5.8922e+05 power_mw=155.9 period_ns=0.68
      setup_slack_ns=0.024414 hold_slack_ns=0.009111 timed_endpoints=78646 exceptions=14
      excepted_endpoints=352 max_delays_ns=0.68

Own checks
==========

The own checks that ``make signoff`` runs after the sign-off run all passed, with the same figures
as run 14: clk insertion 315.8 to 357.6 ps at SS, scan shift through 16 chains (1,267 cycles),
the reset simulation (6 runs), Vt mix 94.5% RVT, 2.9% LVT and 2.6% SLVT of 79,676 cells, leakage
at TT 105.30 uW before and 56.90 uW after recovery, utilization 63.3%, the layout check, the
routed-database check (0 router violations, setup +24.2 ps, hold +9.0 ps) and the flow gate.

Views
=====

``make views`` wrote the views from run 15's database, and ``make views-check`` passed: the LEF
and Liberty against the database, the netlist with the SS parasitics (setup 24.262 against
24.187 ps, hold 24.862 against 24.879 ps), the GDS against the LEF, the port arcs against the
budgets, and the corner order of the three timing views. ``make views-check-negative`` failed
each read-back on its faulty view, as it must. The slow Liberty view and the LEF are byte for byte
those of run 14; the two GDS files differ from byte 18 on, where the file's header holds the date
it was written, and were not compared further. The figures of the views record and of the
integration notes therefore hold for this run.

Targets
=======

The targets table of the README holds for this run: every figure in it comes from run 14 and
came out equal here.
