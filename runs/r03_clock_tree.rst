..
   ============================================================================
   r03_clock_tree.rst
   Clock tree and first routed layouts at three lanes
   ============================================================================

===========================================
Runs 3 to 5: clock tree and first routing
===========================================

The three-lane design was taken through the clock tree, routing and the GDS. Insertion is the
arrival of ``clk`` from its pin at every flop and macro at SS, spread is its maximum less its
minimum, and the port registers are those that a port reaches or that drive a port.

Cause and fix
=============

With the stock tree the macros hung on leaf nets at the top of their 84 um pin channels, and were
clocked about 115 ps after the registers. Each macro clock pin is now taken off the tree before it
is built and driven afterwards by a buffer of its own at the foot of the channel, chosen from the
leaf net and up to four levels above it so that it lands on the registers' mean arrival. The
placement estimate prices the channel wire about 0.42 ps/um dearer than the extraction of the
routed layout, so the aim is corrected by that amount.

The wrapper's ICGx1 clock gates needed two buffer levels behind each gate, which put the mean
insertion at about 416 ps. The gates are sized to ICGx4 before the tree and the tree uses BUFx8 to
BUFx16f, which saved about 80 ps but left the earliest register at 296 ps, under the 300 ps
minimum. A BUFx4 between the pin and the root adds about 25 ps. One or two global-route edges at
the weight macro's pin face and along the south pins stayed a track over capacity until the
router's capacity was held back to 0.10 on every layer and 0.05 on M6.

The figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion at SS (ps)
     - Spread SS / FF (ps)
     - Port registers from mean at SS (ps)
     - Setup (ps)
     - Hold (ps)
   * - 3, stock tree
     - 410 to 456, macros about 530
     - 120 / 78
     - -4 to +29
     - -71
     - +0.8
   * - 4, macro buffers and ICGx4
     - 317 to 346
     - 29 / 23
     - -9 to +15
     - +12.2
     - +9.2
   * - 5, retimed RTL and root delay
     - 326.6 to 368.1
     - 41.5 / 30.3
     - -20.7 to +20.8 (FF -12.4 to +9.5)
     - +36.0
     - +7.9

Run 5 placed 79,783 cells after hold repair (no taps, fill or macros), with 5,907 hold buffers at
the tree stage, most of them on the SRAM inputs, and 2,318 more at global route. The Vt mix by cell
count was RVT 73.6%, LVT 11.2% and SLVT 15.2%. The tree's first branch lies at the centre of the
register area below the macro row, 31 um south of the die centre.

A whole sign-off run on run 5 passed slack in both modes at every corner, placement, grid, macros,
parasitics, corners and LVS. It failed structure (a scan output net sharing a constant with a lane
register, fixed in the stitch), crossings (not yet listed), electrical (64 scan-enable buffer
inputs at 324 ps of slew against 320 ps, fixed by a stronger tree) and the bench (extremes and
csr_reset).
