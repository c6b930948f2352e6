..
   ============================================================================
   integration.rst
   Integration notes of the tau hard macro
   ============================================================================

=====================================
tau integration notes
=====================================

.. sectnum::

Design
======

``tau`` is delivered as one flat hard macro in ASAP7, with ten fakeram_256x128 and two
fakeram7_64x256 SRAM macros inside it. The core clock ``clk`` runs at 680 ps at SS (0.63 V, 100 C)
and the register port clock ``clk_csr`` at 2.5 ns, asynchronous to it. The function, the ports and
the register map are given in the tau target attention unit specification and in the tau interface.
These notes give what the chip needs to place, connect, time and power the block.

Figures marked "run 22" come from the flow and the whole sign-off run of commit 57c13c5 from a
clean checkout (record "Run 22: sign-off of release 1.1 from a clean checkout"), the layout of
release 1.1. Figures marked "run 14" come from the layout of release 1.0 (record "Run 14: sign-off
from a clean checkout") and describe what release 1.1 left as it was: the outline, the pins, the
chains and the supply straps. Figures marked "views" were measured by ``make views`` and ``make
views-check`` (record "Hand-off views" for release 1.0, and the release record of each release).
The release run rebuilds the same layout, and its record says whether every figure came out equal.

The views are written by ``make views`` from the routed database into ``build/views``. They are
listed below for ``tau``. The four-lane derivative writes the same views under its own cell name
(section Four-lane derivative).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - tau.gds
     - Routed layout. The SRAM cells are empty, because the kit has no layout of them.
   * - tau.lef
     - Abstract: outline, pins, obstructions of M1 to M7 over the whole outline, the M8 straps as
       obstructions
   * - tau.v
     - Final netlist, without taps, fill and decap cells
   * - tau_slow.lib, tau_typical.lib, tau_fast.lib
     - Timing views at SS, TT and FF in the functional mode (scan_en low), each written in a session
       of its own
   * - tau_slow.spef, tau_typical.spef, tau_fast.spef
     - Parasitics of the routed nets. The kit's extraction rules hold one model, so the three are
       extracted alike.
   * - tau_func.sdc, tau_shift.sdc
     - Constraints of each mode, with the port delays as numbers from the clock pins
   * - tau_vt_before_recovery.rpt, tau_vt_after_recovery.rpt
     - Vt mix and leakage at TT of the routed design before and after the Vt recovery

Outline and pins
================

Outline
-------

The block is a rectangle with its origin at the lower left corner of the die. The outline and the
core are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Value
     - Source
   * - Die (LEF SIZE), from the origin
     - 271.782 x 181.17 um
     - run 14
   * - Die area (area of the timing views)
     - 49,238.7 um²
     - views
   * - Core, lower left and upper right
     - (3.24, 2.16) to (268.542, 179.01) um
     - run 14
   * - Orientation
     - R0 as delivered. The pin order below holds for R0.
     -

Pins
----

Every signal pin stands on the die edge. West and east pins are 0.084 x 0.024 um shapes on M4,
south and north pins 0.024 x 0.084 um shapes on M5. The edges, the order of the ports along each
edge and the pitches are listed below. Positions are pin centres from the die origin, y for the
west and east edges and x for the south and north edges.

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 8 14 14

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Pitch (um)
     - First to last (um)
   * - West
     - From the north: cand_tvalid, cand_tready, cand_tlast, cand_tdata[0] to [127], hist_tvalid,
       hist_tready, hist_tlast, hist_tdata[0] to [127], desc_valid, desc_ready, desc_data[0] to [63]
     - 328
     - M4
     - 0.24
     - y 92.988 to 14.508
   * - East
     - From the north: res_tvalid, res_tready, res_tlast, res_tdata[255] down to [0]
     - 259
     - M4
     - 0.288
     - y 106.62 to 32.316
   * - South
     - From the west: rst_n, clk, then clk_csr, rst_csr_n, csr_req, csr_we, csr_ack,
       csr_addr[0] to [15], csr_wdata[0] to [31], csr_rdata[0] to [31]
     - 87
     - M5
     - 0.96 (rst_n, clk), 0.432 (from clk_csr)
     - x 114.876 to 193.164
   * - North
     - From the west: scan_en, scan_in[0] to [15], scan_out[0] to [15]
     - 33
     - M5
     - 0.432
     - x 254.268 to 268.092

The west order is the gather engine's pin order. The supply pins are on M9 (section Power). All
pin positions were read from the database and matched against the LEF and the GDS (views).

Clocks
======

Clock pins
----------

Both clock pins are on the south edge on M5, clk at x = 115.836 um, west of the weight macro at
the south centre, and clk_csr at x = 156.876 um, at the west end of the register port. The ``clk``
tree branches from the centre of the register area below the macro row, 31 um south of the die
centre. The twelve macro clock pins are driven from that register tree, each through a buffer of
its own at the foot of its pin channel, fed from a tree net directly or through a tap buffer at
that net's driver. The macros are scheduled about 15 ps before the registers' mean at SS, so that
hold into them needs fewer buffers, and the capture registers of the history and candidate inputs
about 15 to 19 ps before the mean, inside the port-register window.
``clk_csr`` has a small tree of its own from its pin, which serves the 91 flops of the register
port logic at the south centre.

Insertion delay and skew
------------------------

Insertion is the arrival of the clock from its pin at every flop and macro clock pin. Spread is its
maximum less its minimum, and the port registers are those that a port reaches or that drive a
port. The figures are listed below (run 22, final report, extracted parasitics).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - clk, SS
     - clk, FF
     - clk_csr, SS
     - clk_csr, FF
   * - Sinks (registers and macros)
     - 18,526
     - 18,526
     - 91
     - 91
   * - Insertion, min to max (ps)
     - 305.0 to 351.3
     - 168.9 to 193.8
     - 141.0 to 144.1
     - 73.7 to 76.5
   * - Mean arrival at the registers (ps)
     - 333.4
     - 183.5
     - 142.2
     - 75.0
   * - Macro clock pins (ps)
     - 305.0 to 326.5
     - 168.9 to 186.3
     -
     -
   * - Spread (ps)
     - 46.3
     - 24.9
     - 3.2
     - 2.8
   * - Port registers from the mean (ps)
     - -19.3 to +2.8
     - -13.4 to +5.8
     - -1.3 to +1.9
     - -1.2 to +1.5

The clk insertion lies inside the 300 to 380 ps window and the skew inside the 60 ps limit of the
specification. Sign-off measured 34.0 ps of clock skew and 16.3 ps of port skew, and a mean clk
arrival of 334.6 ps at SS and 184.6 ps at FF with its own extraction (run 22). The top balances
its own clk sinks that talk to the block against the block's mean arrival of 333.4 ps at SS and
183.5 ps at FF, and its clk_csr sinks against 142.2 ps and 75.0 ps. The macro clock pins lie 28 to
6 ps before the registers' mean at SS; no macro pin is a port, so this schedule is internal.

Port budgets
============

The port budgets of the specification count from the mean clock arrival at the registers. The
delivered SDC gives each budget as a number from the clock pin, the budget plus the arrival of the
clock at the register nearest the mean (clk: 306.5 ps early and 363.2 ps late at SS, with the
derates of the constraints; clk_csr: 131.6 ps and 157.0 ps, views). Its delays hold at SS. At FF
they move down by about the difference of the mean arrivals above, 150.6 ps for clk and 68.3 ps for
clk_csr. The delivered SDC and the netlist were timed at SS only; the three timing views were
compared arc by arc, and each holds the delays of its own corner (views).

The share of a port is what the budget leaves of the period after 20 ps of setup uncertainty, and
the block uses that share less its slack. The worst setup slack of each interface at SS under the
project's constraints is listed below (views, timed on the database with the extracted
parasitics).

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 14 14 22

   * - Ports
     - Side
     - Budget (ps)
     - Share (ps)
     - Worst slack (ps)
     - Used (ps)
     - Clock
   * - hist_*
     - input
     - 270
     - 390
     - 120.0
     - 270.0
     - clk
   * - hist_tready
     - output
     - 270
     - 390
     - 146.1
     - 243.9
     - clk
   * - cand_*
     - input
     - 270
     - 390
     - 92.8
     - 297.2
     - clk
   * - cand_tready
     - output
     - 270
     - 390
     - 130.4
     - 259.6
     - clk
   * - desc_*
     - input
     - 300
     - 360
     - 113.7
     - 246.3
     - clk
   * - desc_ready
     - output
     - 300
     - 360
     - 93.7
     - 266.3
     - clk
   * - res_tready
     - input
     - 340
     - 320
     - 27.8
     - 292.2
     - clk
   * - res_*
     - output
     - 340
     - 320
     - 74.7
     - 245.3
     - clk
   * - csr_*
     - input
     - 1,000
     - 1,480
     - 1,306.0
     - 174.0
     - clk_csr
   * - csr_ack, csr_rdata
     - output
     - 1,000
     - 1,480
     - 1,211.8
     - 268.2
     - clk_csr
   * - scan_in, scan_out
     - both
     - 100
     - 560
     - 56.6
     - 503.4
     - clk (chain 15 on clk_csr)

Every input is registered at its pin and every output comes from a flop at its pin, so no path
runs from an input port to an output port. Hold at the ports is met with a minimum input delay of
0 from the mean arrival. The worst hold slack of a port path at FF is 9.4 ps at an input and
38.2 ps at an output (run 22, final database, extracted). The res_tready input uses the largest part
of its share, because it feeds the enable of the output stage's clock gate, which the tree clocks
earlier than the registers behind it.

The delivered SDC reads the output paths up to 22.5 ps worse in setup than the project's
constraints do (22.3 ps in hold, at the scan outputs), because sign-off
credits the clock path that the reference register shares with the output registers. Input paths
agree within 0.5 ps (views, release 1.1).

Resets
======

Each reset pin is asynchronous, active low, and synchronized inside the block by two flops in every
clock that it resets. The top must keep both clocks running through a reset, because every register
is reset synchronously after the synchronizer. The reset sequence of each domain, the entry and exit
latencies in clock edges and the outcome of an access near a reset are given in the tau interface,
section Resets. What the top must hold is listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Top during the reset
   * - rst_n
     - Low for at least two clk periods, with clk running. The sources restart their users with the
       core, because the first history and candidate beats after the reset belong to the first
       descriptor accepted after it. desc_ready, hist_tready, cand_tready and res_tvalid are low
       from entry edge 3 on.
   * - rst_csr_n
     - Low for at least two clk_csr periods. A shorter pulse can reset the clk half of the bridge
       alone, and the register port then acknowledges no request until the next csr reset. The
       requester drops csr_req and waits for csr_ack low, and a request is launched at exit edge 6
       at the earliest. Software sets the ready bits again, which reloads the model register sets.
   * - Both pins
     - The wire from each pin to its first synchronizer stage is bounded to one core period (680 ps)
       and has no hold check. scan_en is held low in the functional mode.

Register port
=============

The register port is a level handshake on clk_csr with a 16-bit address and 32-bit data, given in
full with its register map in the tau interface, sections Register port and Model load. Its budgets
are 1.0 ns each way against the mean clk_csr arrival. The port serves one request at a time and
requires clk to run faster than clk_csr, which holds in the functional mode.

Scan
====

Scan is full, with 16 chains of SDFH scan flops. The chains are stitched by location after the
first global placement, and once the clock tree is built each chain is run again leaf by leaf of
the tree, from the latest arrival to the earliest, with its flops and its ends kept. The scan flop
has an inverting output, so every flop inverts the shifted bit. The chains are listed below
(run 14).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Chains
     - Clock
     - Flops each
     - Inversions
     - Ports
   * - 0, 2 to 4, 6 to 8, 10 to 12, 14
     - clk
     - 1,234
     - 1,234
     - scan_in[n], scan_out[n]
   * - 1, 5, 9, 13
     - clk
     - 1,235
     - 1,235
     - scan_in[n], scan_out[n]
   * - 15
     - clk_csr
     - 91
     - 91
     - scan_in[15], scan_out[15]

The chains hold 18,605 flops in all. No chain mixes clocks. In the shift mode scan_en is high, both
clocks run at 10 ns (100 MHz), and the tester takes 2.5 ns of each period on either side of the
chains. scan_en is also the test enable of every clock gate, so every gate is open while it is
high. In the functional mode scan_en must be low, and the scan ports have a budget of 100 ps each
way.

Power
=====

Supply pins and straps
----------------------

The block grid runs from the M1 and M2 rails to M7. The chip grid's M8 and M9 straps are drawn over
the block, and the chip grid must continue them with the same widths and pitches. The VDD and VSS
pins are the M9 straps. The M8 straps are obstructions in the LEF and join the M9 straps through
V8. The straps are listed below (run 14, read from the database and the LEF by views).

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 12 24 24

   * - Layer
     - Net
     - Count
     - Width (um)
     - Pitch (um)
     - First centre (um)
     - Extent (um)
   * - M9
     - VSS
     - 13
     - 1.6
     - 21.6
     - x = 7.24
     - y 2.151 to 179.76
   * - M9
     - VDD
     - 12
     - 1.6
     - 21.6
     - x = 10.44
     - y 2.151 to 179.019
   * - M8
     - VSS
     - 9
     - 1.6
     - 21.6
     - y = 6.16
     - x 3.968 to 267.24
   * - M8
     - VDD
     - 8
     - 1.6
     - 21.6
     - y = 9.36
     - x 4.64 to 264.384

Each strap pair is VSS then VDD, 1.6 um apart, starting 4.0 um from the core origin. The M9 pins
are vertical and the M8 straps horizontal. The block connects to the chip only through the M9
pins.

Static IR drop and current
--------------------------

The static drop was analysed at TT with the power of the workload run on the final netlist, plus
4 mW for each 256x128 macro and 3 mW for each 64x256 macro, every macro counted active (46 mW).
Each supply net was fed at its M9 pins only. The figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Figure
     - Value
     - Source
   * - Limit per rail, from the chip's supply to the cells
     - 2% (14 mV at 0.7 V)
     -
   * - Drop inside the block, M9 pins to the cells
     - 1.37% (9.6 mV) on VDD, 1.22% on VSS
     - run 22
   * - Left for the chip grid up to the M9 pins
     - 0.63% (4.4 mV)
     - run 22
   * - Power in the workload run
     - 155.0 mW
     - run 22
   * - Supply current at 0.7 V
     - about 221 mA
     - run 22, derived

The drops of the two levels add, so the chip grid must deliver the block's current to its M9 pins
with at most 0.63% of drop per rail. The block's figure is an estimate, because the macro power and
current rest on the abstract macro views.

Halos, keep-outs and layers
===========================

Inside the block, every macro has a halo of 1.08 um without standard-cell rows, and the facing
macros of the north row keep pin channels of at least 14 um. The outline between die and core
(3.24 um in x, 2.16 um in y) holds no cells. The block needs no halo of its own in the chip, and
the chip's placement and routing rules at a macro edge apply.

The LEF obstructs M1 to M7 over the whole outline, so no layer below M8 is free over the block. M8
carries the block's straps, which are obstructions, and M9 its supply pins. The LEF leaves M8 and
M9 open between the straps, where the chip grid continues. No chip wire over the block was part of
its extraction or timing, so the block's views assume none.

Estimates
=========

The SRAM macros have abstract, typical-only views, derated by 10% both ways. The figures that rest
on them are estimates:

* setup and hold of every path into or out of a macro, and the minimum period of the timing views
  (672.8 ps for clk at SS in the views of release 1.1), which such a path can set;
* the clock arrival at the macro clock pins and therefore the spread of clk;
* the leakage of the macros, the power and the static IR drop.

No port path passes through a macro, so the port budgets, the port arcs of the timing views and
the port register windows are not estimates.

Vt mix and leakage
==================

The Vt recovery swaps cells of the routed design towards RVT by slack. The mix and the leakage at TT
(0.7 V, 25 C) of the same routed design before and after the recovery are listed below (own
checks of run 22).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before recovery
     - After recovery
   * - RVT cells
     - 62,587 (82.1%)
     - 70,675 (92.7%)
   * - LVT cells
     - 11,808 (15.5%)
     - 4,642 (6.1%)
   * - SLVT cells
     - 1,822 (2.4%)
     - 900 (1.2%)
   * - Standard cell leakage
     - 54.70 uW
     - 32.62 uW
   * - Macro leakage (estimate)
     - 1,546.8 uW
     - 1,546.8 uW

The limits are at most 25% SLVT and at least 35% RVT, counted over the 76,217 placed cells without
taps, fill and macros.

1.6 GHz grade
=============

The grade ``tau_1600`` runs clk at 625 ps at SS and takes the same place in the chip as ``tau``.
Its outline, pins, pin order, pin shapes and macros are those above: ``make lef-compare`` finds
the two LEF abstracts equal in macro, size, origin, the 709 pins in order with their direction and
use, and the 732 pin shapes, and only the obstructions differ (run 27, and again on the release
abstracts of runs 31 and 32). Its views are written into
build/tau_1600/views. tau.gds, tau.lef, tau.v and the SPEF files keep their names, and the timing
views and the stand-alone SDC carry the grade's name (tau_1600_slow.lib, tau_1600_typical.lib,
tau_1600_fast.lib, tau_1600_func.sdc, tau_1600_shift.sdc). The cell in every view is ``tau``. The
figures of this section come from run 27 (record "Runs 27 to 30: sign-off of both grades"), whose
layout the grade's later runs reproduce.

The grade's clock figures are listed below (final report, extracted parasitics).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - clk, SS
     - clk, FF
     - clk_csr, SS
     - clk_csr, FF
   * - Insertion, min to max (ps)
     - 303.0 to 345.3
     - 163.9 to 192.8
     - 132.5 to 133.8
     - 70.2 to 71.8
   * - Mean arrival at the registers (ps)
     - 322.2
     - 178.5
     - 133.2
     - 71.1
   * - Macro clock pins (ps)
     - 303.0 to 326.2
     - 168.7 to 182.5
     -
     -
   * - Spread (ps)
     - 42.3
     - 28.9
     - 1.3
     - 1.6
   * - Port registers from the mean (ps)
     - -16.1 to +15.7
     - -14.6 to +9.9
     - -0.7 to +0.6
     - -0.9 to +0.7

Sign-off measured 38.6 ps of clock skew, 16.2 ps of port skew and a mean clk arrival of 324.7 ps
at SS and 180.4 ps at FF. The top balances its clk sinks that talk to the grade against 322.2 ps
at SS and 178.5 ps at FF, 11.2 and 5.0 ps earlier than for ``tau``, and its clk_csr sinks against
133.2 and 71.1 ps. The delivered tau_1600_func.sdc counts its delays from the register
u_lane[0].u_layer1.operand[28] (clk at 294.0 ps early and 350.4 ps late at SS).

The port budgets stay in absolute time, so each share of the period is 55 ps smaller than in
``tau``. The worst setup path of each port group at SS is listed below (``make setup-terms``,
project constraints, 6_setup_terms_625.rpt of run 27).

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Port group
     - Worst path end
     - Share (ps)
     - Used (ps)
     - Slack (ps)
   * - Stream inputs
     - u_hist_in.input_data_q[71]
     - 335
     - 253.2
     - +81.8
   * - hist_tready, cand_tready
     - hist_tready
     - 335
     - 273.8
     - +61.2
   * - Descriptor inputs
     - u_desc_in.input_valid_q
     - 305
     - 220.1
     - +84.9
   * - desc_ready
     - desc_ready
     - 305
     - 254.7
     - +50.3
   * - res_tready
     - u_result_out.spare_valid_q
     - 265
     - 260.5
     - +4.5
   * - Result outputs
     - res_tvalid
     - 265
     - 228.2
     - +36.8
   * - Register port inputs, outputs (clk_csr)
     - hold_data_q[1], csr_rdata[19]
     - 1480
     - 162.5, 249.3
     - +1317.5, +1230.7
   * - scan_in, scan_out (100 ps budget)
     - u_hist_in.input_data_q[17], scan_out[9]
     - 505
     - 396.8, 487.9
     - +108.2, +17.1

res_tready feeds the enable of the result registers' clock gate, which the grade builds as an
SLVT ICGx4 so that the enable sets up in about 40 ps at SS. Its worst path now ends at the spare
flag register behind three hold buffers, and the gate's enable keeps +17.5 ps. Sign-off reads the
res_tready path at +6.3 ps and the outputs at +40.2 ps or more at SS, since it credits the clock
path that the reference register shares.

Each active macro counts 4.36 mW (256x128) and 3.27 mW (64x256) in the grade's power and IR drop,
680/625 of the figures of ``tau``. The static drop is 1.45% on VDD and 1.36% on VSS, fed at the M9
supply pins, and the workload run at 625 ps takes 168.5 mW at TT, 103.9 mW of it in the macros.
The Vt mix after recovery is 90.1% RVT, 6.7% LVT and 3.2% SLVT of 77,514 cells, with 61.9 uW of
cell leakage at TT (95.7 uW before recovery).

Four-lane derivative
====================

The derivative ``tau_l4`` is the block with four candidate lanes, on an outline of its own. Its
clocks, modes, port budgets, pin edges and pin order are those of ``tau``, but its pins stand at
other positions, so it cannot take the place of ``tau`` in the chip. Its hand-off cell is
therefore named ``tau_l4`` in every view, and a chip library can hold it beside either speed
grade. The views are written by ``make CONFIG=tau_l4 views`` into build/tau_l4/views. The layout
database and the sign-off files of the derivative keep the design name tau, and only the views
take the new name.

The names by which a chip library tells the configurations apart are listed below, for the slow
corner and the functional mode. The other corners and the shift mode are named in the same way.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - View
     - ``tau``
     - ``tau_1600``
     - ``tau_l4``
   * - LEF macro and file
     - tau, tau.lef
     - tau, tau.lef
     - tau_l4, tau_l4.lef
   * - GDS top cell and file
     - tau, tau.gds
     - tau, tau.gds
     - tau_l4, tau_l4.gds
   * - Netlist module and file
     - tau, tau.v
     - tau, tau.v
     - tau_l4, tau_l4.v
   * - Liberty library, cell and file
     - tau_slow, tau, tau_slow.lib
     - tau_1600_slow, tau, tau_1600_slow.lib
     - tau_l4_slow, tau_l4, tau_l4_slow.lib
   * - SPEF design and file
     - tau, tau_slow.spef
     - tau, tau_slow.spef
     - tau_l4, tau_l4_slow.spef
   * - Constraints
     - tau_func.sdc
     - tau_1600_func.sdc
     - tau_l4_func.sdc
   * - Vt reports
     - tau_vt_after_recovery.rpt
     - tau_vt_after_recovery.rpt
     - tau_l4_vt_after_recovery.rpt

The two speed grades are alternatives for one place in the chip. They share the abstract and the
pins, and the chip places one of them. Its library holds one tau.lef, the GDS and netlist of the grade that is
built, and the timing library of that grade, which it selects by the library name (tau_slow or
tau_1600_slow). The derivative is a separate cell. Its macro, GDS cell, module and Liberty cell
are all tau_l4, so that its views never replace those of ``tau`` in a library that holds both.

``make lef-compare-l4`` holds the derivative's abstract to that of ``tau``: the same pins in the
same order, with the same directions, uses and layers, on the same edges and in the same order
along each edge. The outline and the pin positions are not compared. ``make
lef-compare-l4-negative`` shows the comparison failing on a copy with two pins exchanged and on a
copy with one pin moved to the opposite edge.

The derivative's die is 287.604 x 191.97 um. Its pins keep the edges, layers, pitches and order of
``tau`` at positions that the pin script takes from the larger die. The west and east pins stand
10.8 um higher (cand_tvalid at y = 103.788 um, res_tvalid at y = 117.42 um), the south pins 7.92 um
further east (clk at x = 123.756 um) and the north scan pins 15.84 um further east. The figures
below come from run 37 (record "Runs 37 to 39: sign-off of the derivative and of the grades"), a
clean build of the layout; the release run 40 (record "Runs 40 to 44: release 1.3") gave the same
sign-off figures. The derivative's clock figures are listed below (final report, extracted
parasitics).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - clk, SS
     - clk, FF
     - clk_csr, SS
     - clk_csr, FF
   * - Sinks (registers and macros)
     - 23,369 and 12
     - 23,369 and 12
     - 91
     - 91
   * - Insertion, min to max (ps)
     - 319.1 to 358.6
     - 171.6 to 204.0
     - 136.1 to 137.7
     - 71.6 to 72.9
   * - Mean arrival at the registers (ps)
     - 340.6
     - 191.1
     - 136.9
     - 72.2
   * - Macro clock pins (ps)
     - 319.1 to 337.5
     - 181.9 to 204.0
     -
     -
   * - Spread (ps)
     - 39.5
     - 32.4
     - 1.6
     - 1.3
   * - Port registers from the mean (ps)
     - -21.4 to +9.8
     - -19.5 to +5.4
     - -0.9 to +0.7
     - -0.6 to +0.7

Sign-off measured 41.1 ps of clock skew, 20.2 ps of port skew and a mean clk arrival of 342.0 ps at
SS and 192.4 ps at FF. The top balances its clk sinks that talk to the derivative against 340.6 ps
at SS and 191.1 ps at FF, 7.2 and 7.6 ps later than for ``tau``, and its clk_csr sinks against
136.9 and 72.2 ps.

The port budgets are those of ``tau``. The worst setup path of each port group at SS is listed
below (``make setup-terms``, project constraints, 6_setup_terms_680.rpt of run 37).

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Port group
     - Worst path end
     - Share (ps)
     - Used (ps)
     - Slack (ps)
   * - Stream inputs
     - u_hist_in.input_valid_q
     - 390
     - 268.6
     - +121.4
   * - hist_tready, cand_tready
     - hist_tready
     - 390
     - 249.6
     - +140.4
   * - Descriptor inputs
     - u_desc_in.input_valid_q
     - 360
     - 279.5
     - +80.5
   * - desc_ready
     - desc_ready
     - 360
     - 241.4
     - +118.6
   * - res_tready
     - u_result_out.u_output_gate enable
     - 320
     - 299.3
     - +20.7
   * - Result outputs
     - res_tdata[152]
     - 320
     - 291.8
     - +28.2
   * - Register port inputs, outputs (clk_csr)
     - hold_address_q[6], csr_rdata[28]
     - 1480
     - 167.6, 303.9
     - +1312.4, +1176.1
   * - scan_in, scan_out (100 ps budget)
     - a lane-3 carry-save register, scan_out[9]
     - 560
     - 478.1, 511.3
     - +81.9, +48.7

Each active macro counts 4 mW (256x128) and 3 mW (64x256), as in ``tau``. The static drop is 1.25%
on VDD and 1.30% on VSS, fed at the M9 supply pins, and the workload run takes 167.7 mW at TT,
95.7 mW of it in the macros. The Vt mix after recovery is 92.5% RVT, 6.2% LVT and 1.4% SLVT of
96,346 cells, with 42.8 uW of cell leakage at TT (69.1 uW before recovery). Scan has the 16 chains
of ``tau``, 1,557 or 1,558 flops in each of chains 0 to 14 and 91 in chain 15, so a shift takes
1,590 cycles.

ECO 1
=====

ECO 1 (release 1.4) adds WEIGHT_MEM at word addresses 0x0800 to 0x09FF and revision 1 in bits
[15:8] of ID (tau interface, sections WEIGHT_MEM and ID). It is made on the routed layouts of
release 1.3 of all three configurations, as ``tau_eco1``, ``tau_1600_eco1`` and ``tau_l4_eco1``,
and keeps their outline, pins and pin order. No port is added or removed, and the views keep the
cell names of their base (tau for ``tau_eco1`` and ``tau_1600_eco1``, tau_l4 for
``tau_l4_eco1``), so a chip that holds release 1.3 takes release 1.4 in its place.

The register port's timing arcs keep their form: csr_rdata still leaves the csr_rdata register on
clk_csr, the csr inputs still end at their port registers, and only clk-side paths behind the
bridge changed (the held read data, its clock gate's enable and the captured request). The port
windows and budgets of the views are those of release 1.3.

The abstract of each ECO configuration is byte for byte its base's release 1.3 abstract, and ``make
lef-compare`` passed on each against it (release runs 59 to 61, record "Runs 59 to 61: release
1.4"). The views carry the cell names above; the Liberty files and libraries are named after the
configuration (tau_eco1_slow.lib with library tau_eco1_slow, tau_1600_eco1_*.lib and
tau_l4_eco1_*.lib), as those of release 1.3 were named after theirs.

A chip library tells the two releases apart by the release record and the views' dates, since the
cell names and the abstract are the same, and software reads ID: revision 0 is release 1.3 and
revision 1 is ECO 1. In release 1.3 the WEIGHT_MEM addresses read 0, and a write to them is
ignored in both.

Release 2.0
===========

Release 2.0 is a full layout of each configuration, built from RTL that holds the function of
release 1.4, with spare cells and the revision tie cells of the specification, section Spare cells
and revision ties. Its ports, register map and function are those of release 1.4, and ID reads
revision 1 in both releases. Each configuration keeps its outline, pins and pin order and takes the
place of its release 1.4 configuration in the chip (``tau`` that of ``tau_eco1``, ``tau_1600``
that of ``tau_1600_eco1`` and ``tau_l4`` that of ``tau_l4_eco1``).

Views
-----

The views of release 2.0 against those of release 1.4 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Release 2.0 against release 1.4
   * - LEF abstract
     - Equal in pins, pin order, edges and outline
       (``make lef-compare`` in the release runs 76, 77 and 78)
   * - GDS
     - A new layout: placement, clock tree, routing and fill differ, and the spare cells are added
   * - Netlist
     - Differs, and holds the spare cells and the eight tie cells of the ID revision
   * - Liberty
     - New timing. The files and libraries carry the configuration's name again (tau_slow.lib
       with library tau_slow, tau_1600_slow.lib, tau_l4_slow.lib), as in release 1.3, in place
       of tau_eco1_slow.lib and its kin. The cells keep their names (tau, tau and tau_l4).
   * - SPEF
     - New parasitics, the spares' tie nets included
   * - Constraints
     - The same port budgets, with the port delays taken from the new clock arrivals, in
       tau_func.sdc and its kin in place of tau_eco1_func.sdc and its kin
   * - Vt reports
     - A new mix and leakage, the spares included

The chip must time the block again with the new timing views and parasitics, and balance its own
clk sinks against the new mean arrival. The figures of the sections above are those of the runs
and releases that they name. The figures of release 2.0 that the chip uses are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``tau``
     - ``tau_1600``
     - ``tau_l4``
   * - Mean clk arrival at the registers, SS and FF (ps)
     - 342.0, 187.8
     - 327.5, 183.0
     - 347.1, 193.6
   * - Mean clk_csr arrival at the registers, SS and FF (ps)
     - 133.8, 70.9
     - 136.3, 72.3
     - 138.3, 72.7
   * - Longest scan chain (shift cycles)
     - 1,237 flops (1,269)
     - 1,237 flops (1,269)
     - 1,561 flops (1,593)
   * - Run
     - 70
     - 68
     - 72

Spare cells
-----------

Spare cells are part of the block. They carry no function: every input of a group is held by the
group's own tie-low cell, every output is open, and the spare flops take no clock and are on no
chain, so no timing arc, chain or port of the block passes through them. They count in the cells
and the leakage of the Vt reports. The chip's tools must not remove, resize, move or
reuse them, in a chip-level repair, a sweep of unloaded logic or a chip ECO, because they are kept
for later fixes of the block in the metal and via layers alone. The eight tie cells of the ID
revision must likewise stay as they are. The number of spares in each configuration is given in
the specification, section Spare cells and revision ties.

Telling the releases apart
--------------------------

ID reads revision 1 in both releases, so a chip library tells release 2.0 from release 1.4 by its
views. The netlist of release 2.0 holds the spare cells, whose instance names begin with
spare_g (spare_g00_inv_0 and on), and the eight tie cells from
u_control.u_regs.u_revision.g_bit[0].g_high.u_tie to
u_control.u_regs.u_revision.g_bit[7].g_low.u_tie. The netlist of release 1.4 holds none of
them. The timing views and constraints of release 2.0 carry the configuration's name without
_eco1. The checksum of every view file of release 2.0 is given in the release record
"Runs 73 to 78: release 2.0".
