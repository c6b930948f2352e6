..
   ============================================================================
   r04_die_and_recovery.rst
   Die for the first placement, Vt recovery and shift hold
   ============================================================================

======================================================
Runs 6 and 7: die size, Vt recovery and shift hold
======================================================

Die size
========

The die of run 5 was sized from the synthesized cell area at 63%, which the floorplan showed
(63.0%). The first placement then held 12,213 um² of cells after the scan swap and placement
repair and 186 um² of taps beside 17,157 um² of macros, 67.2% of the core, outside the 63% of
the plan. The core was enlarged to 265.302 x 176.85 um (die 271.782 x 181.17 um). Run 6 measured
63.3% at placement and routed with setup +17.0 ps at SS and hold +7.5 ps at FF. Insertion of
``clk`` rose to 339.2 to 377.5 ps at SS with a spread of 38.4 ps, and the port registers lay
within -10.9 to +15.2 ps of the mean at SS and -6.0 to +9.5 ps at FF.

Vt recovery
===========

The recovery stage swaps LVT and SLVT cells to RVT on the routed database, largest slack first,
where the setup slack through the cell stays above 25 ps. It never touches the fan-in and fan-out
of the history broadcast register or the fan-in of the pooling accumulators. On a copy of run 6
it gave the figures below, with leakage at TT (0.7 V, 25 C) summed from the Liberty files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - RVT / LVT / SLVT share of cells
     - 85.9 / 8.8 / 5.2%
     - 94.9 / 2.7 / 2.4%
   * - Standard cell leakage at TT
     - 90.49 uW
     - 49.41 uW
   * - Setup at SS / hold at FF
     - +17.0 / +7.5 ps
     - +17.0 / +8.6 ps

Shift hold
==========

Run 7, on the RTL with the last register-bridge fix, stopped in the recovery stage, whose check of
the shift mode found hold at FF missed by 1.2 ps before any swap. The flow repaired hold in the
functional mode only, where scan_en is held low and the chain paths are not timed. The flow's
copy of the functional SDC now leaves scan_en free, so that hold repair covers the chain paths,
while sign-off's modes still hold scan_en low in func and high in shift.
