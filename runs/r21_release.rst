..
   ============================================================================
   r21_release.rst
   Release 1.4: ECO 1 in the three configurations with the release bars from clean checkouts
   ============================================================================

===========================
Runs 59 to 61: release 1.4
===========================

Runs 59, 60 and 61 are the release runs of commit 4e2b1dd: run 59 for ``tau_eco1``, run 60 for
``tau_1600_eco1`` and run 61 for ``tau_l4_eco1``. Each was made from a fresh clone beside the
locked limits, testbench and test vectors, with build/ linked to a new, empty folder under
/var/cache, on 15 cores with the flow at four threads. The three ran side by side; the sign-off of
``tau_l4_eco1`` ran at two jobs and the other two at four, since three sign-off runs at four jobs
had reached the machine's memory limit in run 56. The commands of each clone were the following,
one after the other (BASE is ``tau``, ``tau_1600`` or ``tau_l4``)::

    make CONFIG=BASE_eco1 signoff SIGNOFF_ARGS="-j 4 --release"      # -j 2 for tau_l4_eco1
    make CONFIG=BASE_eco1 views views-check views-check-negative path-report
    make CONFIG=BASE_eco1 lef-compare lef-compare-negative LEF_REFERENCE=... LEF_OTHER=...

``make signoff`` of an ECO configuration rebuilds the base with ``make CONFIG=BASE flow`` from an
empty build folder, then copies and patches the sources, runs the ECO on the base's routed
database, runs the equivalence of the routed netlist with the patched RTL, the sign-off and the
project's own checks. LEF_REFERENCE named the abstract of release 1.3's configuration that run 51
wrote from the rebuilt release commit 134b904, and LEF_OTHER the ECO's own.

The runs are listed below. The times are those of the clones' logs: the whole script from the
clone to the abstract comparison, and the sign-off run alone within it.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Sign-off jobs
     - Whole run
     - Sign-off run
     - Verdict
   * - 59
     - ``tau_eco1``
     - 4
     - 55 min
     - 39 min
     - SIGNOFF PASS, 31 checks
   * - 60
     - ``tau_1600_eco1``
     - 4
     - 55 min
     - 40 min
     - SIGNOFF PASS, 31 checks
   * - 61
     - ``tau_l4_eco1``
     - 2
     - 118 min
     - 99 min
     - SIGNOFF PASS, 31 checks

Every step of ``make signoff`` exited 0 in the three runs. Nothing was open in any configuration.
The lock check compared each configuration's limits, the testbench and the test vectors with their
locked copies (3 of 3), and the record check compared all 17 figures of each run with its rows in
runs/signoff.csv (17 of 17 each), recorded by runs 54, 58 and 56.

Verdict of run 59
=================

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 139 s
    PASS  crossings    6 of 6 items passed, 152 s
    PASS  frozen       6 of 6 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  rtl          6 of 6 items passed, 420 s
    PASS  parasitics   3 of 3 items passed, 518 s
    PASS  electrical   13 of 13 items passed, 519 s
    PASS  slack        36 of 36 items passed, 522 s
    PASS  corners      11 of 11 items passed, 522 s
    PASS  coverage     3 of 3 items passed, 872 s
    PASS  macros       11 of 11 items passed, 1041 s
    PASS  exceptions   3 of 3 items passed, 1111 s
    PASS  constrained  19 of 19 items passed, 1111 s
    PASS  clocks       16 of 16 items passed, 1112 s
    PASS  sdc          21 of 21 items passed, 1112 s
    PASS  bench        16 of 16 items passed, 1233 s
    PASS  routing      5 of 5 items passed, 1421 s
    PASS  power        4 of 4 items passed, 1534 s
    PASS  ir           2 of 2 items passed, 1756 s
    PASS  gatesim      24 of 24 items passed, 1772 s
    PASS  drc          3 of 3 items passed, 2207 s
    PASS  mutants      2 of 2 items passed, 2247 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 152 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tau_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Runs 60 and 61 passed the same 31 checks. The faults check planted the four RTL faults in the
ECO's copy of the sources and the three layout faults in its final layout, and caught each.

Own checks
==========

The own checks that ``make signoff`` runs after the sign-off run all passed in the three runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 59 (``tau_eco1``)
     - Run 60 (``tau_1600_eco1``)
     - Run 61 (``tau_l4_eco1``)
   * - clk insertion at SS, spread at SS
     - 305.5 to 359.0 ps, 53.5 ps
     - 303.7 to 347.1 ps, 43.4 ps
     - 319.6 to 363.4 ps, 43.8 ps
   * - Port registers from the mean at SS
     - -19.6 to +2.5 ps
     - -16.3 to +15.5 ps
     - -21.5 to +9.6 ps
   * - Scan shift on the ECO's chain file
     - 16 chains, 1,273 cycles
     - 16 chains, 1,276 cycles
     - 16 chains, 1,599 cycles
   * - Reset simulation (revision 1)
     - 6 runs
     - 6 runs
     - 6 runs
   * - SLVT and RVT after the ECO's Vt recovery (before)
     - 1.4% and 92.6% (1.6% and 92.3%)
     - 3.5% and 89.8% (3.7% and 89.5%)
     - 1.4% and 92.4% (1.7% and 92.2%)
   * - Cell leakage at TT after the ECO's Vt recovery (before)
     - 37.41 uW (41.58 uW)
     - 68.64 uW (71.89 uW)
     - 44.34 uW (48.65 uW)
   * - Utilization of the final layout
     - 64.3%
     - 64.6%
     - 63.7%
   * - Flow setup and hold after the ECO
     - +7.2 ps and +2.7 ps
     - +2.7 ps and +5.4 ps
     - +4.5 ps and +4.9 ps

The equivalence of each routed netlist with the patched RTL, the layout check, the
routed-database check and the flow gate passed in all three.

Release 1.3 under the ECO
=========================

In each run ``make signoff`` rebuilt the base from an empty build folder before the ECO. ``cmp``
found the synthesized netlist (flow/synth/tau.v and 1_2_yosys.v), the final DEF, the final netlist
and the chain file of each base byte for byte equal to those of run 51, which rebuilt the release
commit 134b904 and drew release 1.3's committed layout pictures byte for byte (record "Runs 51 to
58: ECO 1 sign-off"). Release 1.3's sign-off of runs 40 to 42 therefore stands for the bases. The
ECO's final DEFs of runs 59, 60 and 61 are byte for byte those of runs 54, 58 and 56, whose
figures the record check compared.

Views
=====

``make views`` wrote each configuration's views from its run's database, into
build/CONFIG/views, under the cell name of the base: tau for ``tau_eco1`` and ``tau_1600_eco1``,
tau_l4 for ``tau_l4_eco1``. The Liberty files and libraries take the configuration's name
(tau_eco1_slow.lib with library tau_eco1_slow, and so on).

``make views-check`` passed in runs 59 and 61 and failed in run 60 on the timing read-back: the
views' worst setup slack was +0.913 ps on a scan output, against +3.939 ps for the database's
worst path, a difference of -3.0 ps against a tolerance of 1.0 ps. The delivered constraints
place an output's required time by the mean clock insertion, so every output reads worse in the
views than in the database (by 13 to 26 ps in ``tau_1600_eco1``, as in release 1.3's
``tau_1600``, whose scan outputs read 25.6 ps worse and happened to land within 1 ps of its
worst path), and the check's own port table already accepts that one-sided. Commit c36e546 takes
the worst-slack comparison over every endpoint but the output ports. The three clones then ran
``make views-check views-check-negative`` again with the check of that commit on the same views:
all passed (setup +3.940 against +4.365 ps, hold +9.314 against +9.333 ps for
``tau_1600_eco1``; +7.203 against +7.717 ps and +19.621 against +19.530 ps for ``tau_eco1``;
+4.490 against +4.516 ps and +16.564 against +16.560 ps for ``tau_l4_eco1``), and every faulty
view failed its read-back, the shortened period among them (-1.575 ps in ``tau_1600_eco1``).

``make lef-compare`` passed in all three against the abstract of the same base from run 51, and
each ECO abstract is byte for byte that abstract; ``make lef-compare-negative`` failed on the
moved pin alone::

    compare_lef: PASS macro tau, size 271.782 x 181.17 um, origin 0.0 0.0, 709 pins in the same
    order with the same direction and use, 732 port shapes in the same places
    compare_lef: PASS macro tau_l4, size 287.604 x 191.97 um, origin 0.0 0.0, 709 pins in the same
    order with the same direction and use, 733 port shapes in the same places

``make path-report`` ran in the clones of runs 59 and 61 after the views, and in that of run 60
after its views were checked again.

Targets
=======

The targets table of the README is taken from these runs, and every figure in it equals that of
runs 54, 58 and 56. No configuration misses a target, so nothing is listed as open. Setup at SS is
thin in ``tau_l4_eco1`` (+1.4 ps) and hold at FF is +4.8 to +6.7 ps (specification, Known
weaknesses).
