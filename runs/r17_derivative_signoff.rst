..
   ============================================================================
   r17_derivative_signoff.rst
   Sign-off of the derivative and of the grades on the changed RTL
   ============================================================================

===========================================================
Runs 37 to 39: sign-off of the derivative and of the grades
===========================================================

Run 37 built the derivative from a clean checkout of commit 77e5bf9, with build/ linked to an
empty folder, by ``make CONFIG=tau_l4 signoff SIGNOFF_ARGS="-j 6 --record"``. Run 38 built the
1.6 GHz grade from a clean checkout of the same commit with ``make CONFIG=tau_1600 signoff``, side
by side with run 37. Run 39 started the 1.47 GHz grade from commit 1ae282e and was stopped after
12 minutes in its flow, to leave the machine to the release runs, so it gave no figures.

Verdicts
========

Both runs ended in SIGNOFF PASS, and every own check passed. The verdict lines are listed below.

.. code-block:: text

   run 37  SIGNOFF PASS tau_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   run 38  SIGNOFF PASS tau_1600: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run 37 wrote the derivative's 15 rows into runs/signoff.csv, so its record check was not
applicable, and run 38 held the grade's 17 figures to their rows. Run 37 took 45 minutes and
run 38 37 minutes. The derivative's bench printed LANES 4 in each of its eleven runs, and its
workload run measured 170,027 cycles against an ideal of 169,856 (99.9%). Its RTL check and the
equivalence of its routed netlist with the four-lane RTL passed.

Run 37's sign-off counted 86,347 synthesized cells without the macros (86,359 with them, 0.5% under
the 86,788 of the four-lane row of the specification, section Lane count, from the first synthesis)
and 96,346 placed cells in the final layout, 2.7% under the row's estimate of 99,000 after the
tree and hold repair. Its placement before the tree was not counted; run 40 counts 92,465 there,
against the row's 95,064 (record "Runs 40 to 44: release 1.3").

Run 38's synthesized netlist and final DEF are byte for byte those of release 1.2's run 32, so the
define leaves the grade as released. The 1.47 GHz grade's netlist, synthesized from the changed
RTL at commit c716a37, is byte for byte that of release 1.2 as well.

Derivative at sign-off
======================

The main figures of run 37 are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37
   * - Setup at SS, functional and shift mode
     - +17.0 ps, +458.9 ps
   * - Hold at FF, both modes; at SS
     - +4.1 ps; +16.3 ps
   * - clk insertion at SS (own check), macros
     - 319.1 to 358.6 ps, macros 319.1 to 337.5 ps
   * - Skew (sign-off), spread of all sinks at SS and FF
     - 41.1 ps; 39.5 and 32.4 ps
   * - Port registers from the mean at SS (own check; sign-off's port skew)
     - -21.4 to +9.8 ps (20.2 ps)
   * - Static IR drop, VDD and VSS
     - 1.25% and 1.30%, fed at the M9 supply pins
   * - Power of the workload run at TT
     - 167.7 mW: 72.0 mW in cells (14.5 mW clock), 95.7 mW in the macros
   * - Coverage, mutants
     - lines 100%, branches 99.3%; 29 of 30 mutants caught, 19 of 20 in control logic
   * - Rule deck
     - 0 violations, on 116 of the die's 580 windows

Two mutants survive. One is the stuck bit of a frame-cycle comparison that also survives at
three lanes. The other makes lane 0's sum-stage flag come out of reset set (u_stage_sum.live in
rtl/tau_lane_stage.sv). The frame counter reloads that flag at its cycle 1, before the
accumulate stage takes it at cycle 2, so by reasoning it can change no output. That was not
proved, and no test was added, because the testbench is locked.

The five worst setup paths at SS in the functional mode and the worst hold path of each mode at
FF are listed below, from ``make path-report`` on the routed layout (the flow's timing with the
project's constraints, which reads up to 7 ps below sign-off).

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - u_lane[2].u_scale.multiplicand[3] to the scale's carry-save register
     - +10.2
   * - layer-1 chunk carry-save, first to second register of lane 3
     - +11.1
   * - layer-1 accumulate carry-save to u_lane[3].u_layer1.neuron_sum[31]
     - +12.1
   * - u_lane[2].u_layer1.chunk[48] to the chunk carry-save register
     - +12.4
   * - u_lane[2].u_operand.operand_value[13] to the operand carry-save register
     - +14.4
   * - Hold at FF, functional: scan_in[8] to u_lane[0].u_scale.total[291]
     - +3.3
   * - Hold at FF, shift: scan_in[8] to u_lane[0].u_scale.total[291]
     - +3.3

In the shift mode the worst setup paths at SS are those of the register port bridge, at +454.7 to
+485.2 ps.

Register groups and Vt recovery
===============================

The Vt recovery swapped cells towards RVT from 83.9% to 92.5% of cells, with SLVT from 2.6% to
1.4% and LVT from 13.5% to 6.2%. The cell leakage at TT fell from 69.1 uW to 42.8 uW. The register
groups below come from the same wires before and after the recovery (reports 5_groups_func.rpt
and 6_groups_func.rpt), and include the groups of design review D1.

.. list-table::
   :header-rows: 1

   * - Register group
     - Before recovery (ps)
     - After recovery (ps)
   * - u_lane[*].u_scale carry-save register
     - +10.2
     - +10.2
   * - u_lane[*].u_layer1 chunk carry-save, second register
     - +11.1
     - +11.1
   * - u_lane[*].u_layer1.neuron_sum
     - +12.2
     - +12.1
   * - u_lane[*].u_layer1 chunk carry-save, first register
     - +12.8
     - +12.4
   * - u_lane[*].u_operand carry-save register
     - +14.5
     - +14.4
   * - Pooling accumulators, u_lane[*].u_pool.column
     - +15.0
     - +15.0
   * - u_lane[*].u_layer2.sum
     - +15.1
     - +15.1
   * - History broadcast, u_lane[*].item_value
     - +169.2
     - +169.2
   * - Weight broadcast, w1_chunk
     - +145.2
     - +108.7
   * - Weight broadcast at the lanes, u_layer1.chunk
     - +247.1
     - +242.0
   * - Result writer, write_data
     - +149.5
     - +33.0

The recovery reopens neither the history broadcast nor the pooling accumulators, whose cells it
keeps in their Vt. The result writer gave up the most slack, 116.5 ps, and keeps +33.0 ps.

Hold buffers
============

The derivative's layout holds 3,047 hold buffers, against 3,342 in ``tau``. By class, 968 guard
the SRAM inputs (1,769 in ``tau``), 336 the chain hops (301), 690 the port inputs (800) and 1,053
the rest (472). On this tree the macros stand 3 to 22 ps before the registers' mean, against 7 to
28 ps in ``tau``. Why the SRAM inputs take fewer buffers and the rest more was not traced.

Not checked
===========

The derivative was built from one placement seed, and its guide trial from one seed each. Its
mutant survivor in the sum stage is argued, not proved. The SRAM paths, power and IR drop rest on
the kit's typical-only abstract views and are estimates.
