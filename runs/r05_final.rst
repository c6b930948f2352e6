..
   ============================================================================
   r05_final.rst
   Final layout and whole sign-off run
   ============================================================================

======================================
Run 8: final layout and sign-off run
======================================

The RTL of fc9c71e (frozen) was taken through the flow of 8f1cbc5 and a whole sign-off run with
six cores. The flow now leaves scan_en free so that hold repair covers the chain paths, has no
delay buffer at the clock root on the die sized for 63% at placement, and takes back Vt swaps that
leave a net over the slew limit.

Cause and fix
=============

Run 7 missed shift hold at FF by 1.2 ps because the flow never repaired the chain paths. With
scan_en free in the flow's copy of the constraints, hold repair added about 1,200 more buffers
(7,111 at the tree stage) and shift hold at FF is +6.7 ps. On the larger die the tree with its
root delay buffer reached 383.4 ps at SS, over the 380 ps limit; without it the arrivals are 316.4
to 356.4 ps. The Vt recovery stage stopped on two new slew violations; the drivers of those nets
now get their own Vt back.

The figures of the flow are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Setup at SS / hold at FF, functional (ps)
     - +10.3 / +1.0
     - +18.6 / +6.7
   * - Shift hold at FF (ps)
     - -1.2
     - +6.7
   * - ``clk`` insertion at SS (ps)
     - 342.7 to 383.4 (run 8's flow with the root buffer)
     - 316.4 to 356.4
   * - Spread at SS / FF (ps)
     - 40.7 / 22.6
     - 40.0 / 19.9
   * - RVT / LVT / SLVT after recovery
     - n/a
     - 95.0 / 2.6 / 2.5%
   * - Standard cell leakage at TT before / after recovery
     - n/a
     - 108.7 / 54.6 uW
   * - Placed cells (no taps or fill)
     - n/a
     - 82,172

Sign-off
========

The whole run (``signoff run signoff/tau.toml -j 6 --record``) on the layout of 8f1cbc5 took
3,393 s and ended as below. Its figures are recorded in runs/signoff.csv.

::

    PASS  structure    7 of 7 items passed, 117 s
    PASS  crossings    6 of 6 items passed, 623 s
    PASS  lvs          7 of 7 items passed, 684 s
    PASS  equiv        6 of 6 items passed, 728 s
    PASS  rtl          6 of 6 items passed, 735 s
    PASS  electrical   13 of 13 items passed, 808 s
    PASS  slack        36 of 36 items passed, 820 s
    PASS  coverage     3 of 3 items passed, 965 s
    PASS  bench        15 of 15 items passed, 1011 s
    PASS  power        4 of 4 items passed, 2010 s
    PASS  routing      5 of 5 items passed, 2329 s
    PASS  clocks       16 of 16 items passed, 2377 s
    PASS  sdc          21 of 21 items passed, 2379 s
    PASS  ir           2 of 2 items passed, 2614 s
    PASS  gatesim      22 of 22 items passed, 2738 s
    PASS  drc          3 of 3 items passed, 3383 s
    PASS  mutants      2 of 2 items passed, 3393 s
    SIGNOFF PASS tau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures: setup slack +24.8 ps at SS and hold slack +6.5 ps at FF in both modes, clock
skew 39.8 ps, port skew 17.7 ps, clock slew 28.6 ps at TT, power 155.8 mW in the workload run
(95.6 mW of it in the macros by the limits' figures), static IR drop 1.29% (9.0 mV at TT), 82,172
placed cells and 65.4% utilization (cells, taps and macros over the core). The DRC deck ran on
98 of the die's windows with no marker outside the rules that stock blocks break.

The run was made on the layout in the working tree, not by ``make signoff`` from a clean
checkout. The project's own checks ran on the same layout and passed: scan shift through all 16
chains (18 s), the four-state reset simulation (six runs), the clock check, the Vt mix and the
utilization check. Equivalence of the routed netlist with the RTL passed in 46 s.
