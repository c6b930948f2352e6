..
   ============================================================================
   r01_first_synthesis.rst
   First synthesis and the choice of LANES
   ============================================================================

======================================
Run 1: first synthesis and lane count
======================================

The full-size RTL of commit 7bd757b was synthesized at the slow corner with RVT, LVT
and SLVT cells, scan-capable flops only and every register kept. The same RTL was then
synthesized with ``LANES`` = 3 for comparison. Both runs used the synthesis script in
tools/ with four threads.

The counts are listed below. Macro area is taken from the Liberty views.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (12 macros)
     - Registers
     - Standard cell area (um²)
     - Estimated miss at 680 ps
   * - 4
     - 86,788
     - 20,655
     - 12,963.0
     - 44 ps
   * - 3
     - 67,535
     - 16,591
     - 10,071.6
     - 50 ps

At ``LANES`` = 4 the placed design of run 2 held 95,064 standard cells before the clock
tree and hold repair, 1.095 times the synthesized count. The same ratio gives about
74,000 placed cells at ``LANES`` = 3, and the tree and hold buffers add a few thousand
more. Four lanes would come to about 99,000 cells. Three lanes come nearest to the
planned 78,000, so ``LANES`` is set to 3 (review finding R11). The lane is about 18,000
cells against the 16,000 of the plan, which accounts for most of the difference.

The per-lane count is confirmed after hold repair in a later run.
