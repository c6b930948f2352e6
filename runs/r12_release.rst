..
   ============================================================================
   r12_release.rst
   Release 1.1: the whole sign-off with the release bars from a clean checkout
   ============================================================================

================================
Run 23: release 1.1
================================

Run 23 is the release run of commit b156037, made from a fresh clone beside the locked limits,
testbench and test vectors, with build/ linked to a new, empty folder under /var/cache, on 15
cores with the sign-off run at six jobs and the flow at four threads. The commands were the
following, one after the other::

    make signoff SIGNOFF_ARGS="-j 6 --release"
    make views views-check views-check-negative path-report

``make signoff`` ran synthesis, the layout, equivalence, ``signoff run signoff/tau.toml -j 6
--release`` and the own checks. It started at 22:41:55 and ended at 23:14:18 (32 min 22 s): the
layout reached its GDS at 22:47:37 and the sign-off run ended at 23:13:23. The views, their
read-back, the faulty views and the path report took 2 min 21 s more. Every step exited 0.

Verdict
=======

The verdict lines of the sign-off report are listed below.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  crossings    6 of 6 items passed, 236 s
    PASS  rtl          6 of 6 items passed, 236 s
    PASS  electrical   13 of 13 items passed, 242 s
    PASS  parasitics   3 of 3 items passed, 243 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  corners      11 of 11 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  bench        15 of 15 items passed, 354 s
    PASS  coverage     3 of 3 items passed, 386 s
    PASS  power        4 of 4 items passed, 688 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  routing      5 of 5 items passed, 952 s
    PASS  macros       11 of 11 items passed, 996 s
    PASS  exceptions   3 of 3 items passed, 1053 s
    PASS  clocks       16 of 16 items passed, 1054 s
    PASS  constrained  19 of 19 items passed, 1054 s
    PASS  sdc          21 of 21 items passed, 1054 s
    PASS  gatesim      22 of 22 items passed, 1068 s
    PASS  drc          3 of 3 items passed, 1420 s
    PASS  mutants      2 of 2 items passed, 1421 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 91 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_throughput_pct=99.91 bench_cycles=1.7972e+05 synth_cells=67331 die_area_um2=49239
      core_area_um2=46919 cell_area_um2=12766 wire_length_um=5.7455e+05 power_mw=155.04
      period_ns=0.68 setup_slack_ns=0.01637 hold_slack_ns=0.006318 timed_endpoints=78646
      exceptions=14 excepted_endpoints=352 max_delays_ns=0.68
    SIGNOFF PASS tau: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With ``--release`` the record check compared the run's figures with runs/signoff.csv (run 22) and
passed 17 of 17; every figure of the line above equals run 22's. Nothing was open, and the lock
check compared the limits, the testbench and the test vectors with their locked copies (3 of 3).
The final DEF is byte for byte that of run 22.

Own checks
==========

The own checks that ``make signoff`` runs after the sign-off run all passed, with the figures of
run 22: clk insertion 305.0 to 351.3 ps at SS, spread 46.3 ps at SS and 24.9 ps at FF, port
registers -19.3 to +2.8 ps from the mean at SS, scan shift through 16 chains (1,267 cycles), the
reset simulation (6 runs), Vt mix 92.7% RVT, 6.1% LVT and 1.2% SLVT of 76,217 cells, leakage at TT
54.70 uW before and 32.62 uW after recovery, utilization 63.3%, the layout check, the
routed-database check (0 router violations, setup +7.2 ps, hold +3.1 ps in the flow) and the flow
gate.

Views
=====

``make views`` wrote the views from run 23's database, and ``make views-check`` passed: the LEF
and Liberty against the database, the netlist with the SS parasitics (setup 7.203 against 7.717 ps,
hold 19.966 against 20.064 ps), the GDS against the LEF, the port arcs against the budgets, and the
corner order of the three timing views. ``make views-check-negative`` failed each read-back on its
faulty view, as it must. The slow timing view gives a minimum period of 672.8 ps for clk (655.8 ps
in release 1.0). The delivered SDC reads the result outputs up to 22.5 ps worse in setup than the
project's constraints do, and the inputs agree within 0.5 ps; the integration notes give these
figures.

``make path-report`` gave the worst slacks of record "Run 22": setup +7.2 ps and hold +3.1 ps in
the flow on the routed layout, +7.8 ps setup before Vt recovery, and +461.9 ps setup in shift.

Targets
=======

The targets table of the README is taken from this run, and every figure in it equals run 22's.
Hold buffers: 3,342, of which 1,769 at SRAM inputs, 301 on chain paths, 800 at port inputs and 472
at other endpoints, against 6,792 in release 1.0 and the target of at most 3,396.
