..
   ============================================================================
   r02_first_placement.rst
   First placement at 680 ps
   ============================================================================

==================================
Run 2: first placement at 680 ps
==================================

The netlist of run 1 (``LANES`` = 4) was placed on a die of 274.59 x 183.06 um with
the macro row of the floorplan, scan flops swapped in and 16 chains stitched. Timing
was read at the slow corner in the functional mode with 5% derates and 20 ps of
uncertainty, and hold at the fast corner.

Cause and fix
=============

The first placement missed setup by about 2,000 ps. Global placement had packed lane
logic into the 11.8 um pin channels between facing macros, and legalization then
scattered it by up to 124 um. The channels are now blocked for global placement only
and freed straight after, so repair and hold buffers can still use them. The largest
legalization move fell to 19.6 um (review finding R8).

The figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Utilization
   * - Channels open
     - about -2,000
     - n/a
     - n/a
     - 68%
   * - Channels blocked in global placement
     - -141.3
     - -17,063.5
     - -6.2
     - 68%

Worst slack by stage
====================

The worst setup slack of each pipeline register group after placement is listed
below (review finding R9).

.. list-table::
   :header-rows: 1

   * - Register group
     - Worst slack (ps)
   * - Bank mux register (history broadcast source)
     - -141.3
   * - Layer 1 carry-save sum
     - -101.1
   * - Pooling product sum
     - -95.7
   * - Candidate register
     - -87.7
   * - Layer 2 partial sum
     - -49.5
   * - Scheduler reservation count
     - -42.7
   * - History macro enable
     - -21.1
   * - Pooling accumulator
     - +5.7
   * - Output requantization
     - +5.8

The bank mux path starts at one select register that fans out to all 1,024 mux bits.
The lane paths have more gate levels than the stage budget allows. Both are fixed in
the RTL in the next run. Two placements with the same settings differed by about 40 ps
of WNS. The trial global route had 7 gcell edges over their adjusted capacity, all with
free tracks nearby.
