..
   ============================================================================
   r19_eco1.rst
   ECO 1 on the routed databases of release 1.3
   ============================================================================

==================
Runs 45 to 50: ECO 1
==================

ECO 1 adds the weight memory read-back and the ID revision (specification, section ECO 1) to the
routed databases of release 1.3. Every run below started from the final databases of the release
runs 41 (``tau``), 42 (``tau_1600``) and 40 (``tau_l4``), copied into the build folder, on 15
cores with the flow at four threads and the sign-off at four jobs. None of them is a run of
``make signoff`` from a clean checkout: the bases were not rebuilt, and the sign-off runs were made
in the working checkout or in clones of it with uncommitted changes, as listed. They decide the
RTL, the layout scripts and the open list, and give the figures of this record. Release 1.4 has
not been made.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Source
     - Reached
   * - 45
     - all three
     - first RTL patch (slice selected in the read's second cycle), trials of the layout scripts
     - final layout
   * - 46
     - ``tau_eco1``
     - commit 3e6034f, registered slice
     - final layout; equivalence without an answer, sign-off stopped
   * - 47
     - ``tau_1600_eco1``
     - commit 3e6034f
     - final layout and sign-off with ``--record``
   * - 48
     - ``tau_l4_eco1``
     - commit 3e6034f
     - final layout; chain balance failed, sign-off ended by the machine's memory limit
   * - 49
     - ``tau_eco1``
     - commit 6effecd
     - final layout and sign-off with ``--record``
   * - 50
     - ``tau_l4_eco1``
     - commit 04a715b with the chain change of 572784d
     - final layout and sign-off with ``--record``

How the patch is made
=====================

The router's netlist update pairs registers by name and takes each input of a register from the
netlist that it is given. It was first given the patched synthesis as it stands, which has plain
flops and no scan chains, so the update turned nearly every register of the base into a plain flop
and replaced far more than the patch (run 45, ``tau``)::

    update_netlist returned 36546 in 5 s
    removed 2197 added 313 resized 18605 moved 6852

The ECO therefore writes a target netlist first (eco/scripts/eco_target.tcl): the patched synthesis
with its flops swapped for scan flops and stitched in the order of the base's chain file, each
scan output taking the last flop of its chain. A flop that the base lacks keeps its scan input open
and is put into a chain after the update. The target file also holds random signatures of 16,384
vectors for every input of a register, clock gate and macro and every output port of the patched
netlist. Synthesis maps the unchanged logic as it did for the base, under the same names, so the
router's netlist update then brings the database to the target and changed only the patch::

    update_netlist returned 979 in 3 s
    removed 119 added 297 resized 0 moved 0

(This section was corrected after the record was first written: it had described the target as
the base's routed netlist with the changed cones copied in from the patched synthesis, which is
not what eco/scripts/eco_target.tcl does.)

After the update the ECO checks every end of a register, clock gate, macro pin and port against
the patched netlist (finding E1). In run 49, 169 ends had another driver, among them the weight
macro's address and enable pins, the held read data and its clock gate, and each carried the
patched logic. ``make eco-check-negative`` runs the ECO without the update and must stop at that
check.

Timing of the first patch
=========================

With the slice selected in the cycle after the macro read, the macro's read data, the 256-to-32
selection and the way to the bridge's held read data did not fit one cycle. The ECO's repair left
the held read data at -10.3 ps at SS in ``tau`` and -140.4 ps in ``tau_1600`` (run 45, the flow's
timing), with +7.0 ps in ``tau_l4``. The RTL patch now registers the selected slice beside the
weight macro, with a second mark, so the read-back takes one more core cycle. Synthesis gives 34
new flops (the 32-bit slice and the two marks).

Figures
=======

The ECO's own report (eco_layout.rpt) gives the figures below at the flow's timing, before and
after the patch. Slack of a group is its worst setup (SS) or hold (FF) slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tau`` / ``tau_eco1`` (run 49)
     - ``tau_1600`` / ``tau_1600_eco1`` (run 47)
     - ``tau_l4`` / ``tau_l4_eco1`` (run 50)
   * - Setup at SS, hold at FF
     - +7.2, +3.1 / +3.8, +2.0 ps
     - +6.3, +7.7 / -41.1, +6.6 ps
     - +10.2, +5.0 / +3.2, +4.9 ps
   * - Weight broadcast (weight store) at SS
     - +76.4 / +86.5 ps
     - +122.3 / +101.4 ps
     - +108.7 / +105.2 ps
   * - Weight macro inputs at SS, at FF
     - +53.9, +13.8 / +11.6, +4.7 ps
     - +57.6, +18.3 / -0.8, +12.3 ps
     - +42.1, +24.6 / +30.0, +21.0 ps
   * - Held read data at SS
     - +25.2 / +9.3 ps
     - +26.3 / -24.2 ps
     - +27.1 / +12.6 ps
   * - Register port inputs at FF, outputs at FF
     - +9.4, +58.0 / +9.4, +58.0 ps
     - +9.1, +53.6 / +9.1, +54.6 ps
     - +8.5, +55.1 / +8.5, +55.3 ps
   * - History broadcast at SS
     - +56.6 / +55.3 ps
     - +37.3 / +38.6 ps
     - +33.8 / +34.2 ps
   * - Pooling accumulators at SS
     - +11.9 / +11.9 ps
     - +9.0 / +9.0 ps
     - +15.0 / +15.0 ps
   * - Hold buffers added by the ECO
     - 0
     - 1
     - 0
   * - Longest clk chain (shift cycles)
     - 1,235 / 1,242
     - 1,235 / 1,245
     - 1,558 / 1,567
   * - Logic cells added (flops), removed, resized, moved
     - 708 (34), 80, 40, 0
     - 767 (34), 131, 41, 0
     - 687 (34), 100, 1, 0
   * - Nets of the base rerouted (with the same pins)
     - 1,199 (609)
     - 1,204 (551)
     - 1,019 (413)
   * - Vt mix of cells, RVT and SLVT (before the ECO's Vt steps)
     - 92.2%, 1.8% (92.4%, 1.5%)
     - 89.4%, 3.9% (89.5%, 3.8%)
     - 92.2%, 1.7% (92.4%, 1.5%)
   * - Cell leakage at TT, after (before) the ECO's Vt steps
     - 42.76 (39.04) uW
     - 74.41 (72.88) uW
     - 50.67 (46.26) uW

The Vt steps first move the cells on the worst paths of the patch one Vt faster, base cells among
them (the resized cells), and then return the patch's cells to RVT where their slack allows. The
first step outweighs the second, so leakage rises. The router rerouted nets of the base whose pins
did not change next to the patch's wires, so the ECO does not meet "only nets whose pins changed
are rerouted" in full.

Chains
======

Run 48 put each new flop behind the nearest chain flop of its clock leaf. In ``tau_l4_eco1`` 30 of
the 34 went into chain 1, which then held 31 flops more than the shortest clk chain, against the
layout check's balance of 15::

    check_layout: FAIL chain_balance      clk chains differ by 31 flops (at most 15)

From commit 572784d a new flop goes behind a chain flop of its leaf in the shortest such chain,
nearest first, and run 50's chains span 1,557 to 1,567 flops. Runs 47 and 49 kept within the
balance without it (1,234 to 1,245 flops).

Equivalence of run 46
=====================

Run 46's repair of the patch, at high effort, rewrote logic from nearby nets, and the equivalence
check of its routed netlist with the patched RTL ended without an answer, also with a budget of
900 s::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

From commit 6effecd the repair rebuilds cones only from their own leaves and does not remap gates.
Run 49's equivalence check still ended without an answer, and its sign-off then showed why: the
routed netlist of ``tau_eco1`` is wrong. Runs 47 and 50 were made before that change, and their
routed netlists were proved equal to the patched RTL. The derivative's ECO at commit 6effecd gives
a final DEF and chain file byte for byte equal to run 50's.

Sign-off
========

The sign-off runs ended as follows. Only run 47 finished. Run 49 had reached its function checks
when this record was written, and run 50 was ended twice by the machine's memory limit while
three sign-off runs and the ECO of a fourth layout ran side by side.

.. code-block:: text

   run 47  SIGNOFF FAIL tau_1600_eco1 (not signed off): 27 passed; failed: frozen, slack, faults
   run 49  FAIL  equiv        5 of 6 items passed
           FAIL  gatesim      12 of 24 items passed
           FAIL  rtl          5 of 6 items passed
                 fail registers: 53 of 18634 registers' next states differ from the RTL:
                 u_lane[0].shift_attention[0], ...
           PASS  frozen       6 of 6 items passed
   run 50  signoff ended by the memory limit (exit 137) after design, equiv (PASS) and crossings

In run 47 the frozen check failed because the configuration had no exception list yet (131
removed cells and the 34 new flops); the list was written from run 47's comparison afterwards and
not run again. Its slack check failed at SS::

   fail setup/func/SS: -0.03524 ns (at least 0), u_control.u_bridge.request_address[11]$_SDFF_PP0_/QN
        to u_control.u_weight_store.g_model[1].u_layer2_gate.u_icg/ENA; 10 of 39081 endpoints miss

and its three planted RTL faults were not caught in the ECO's copy of the project, whose bench
passed on each. Run 47's own checks passed except the flow gate (setup -41.1 ps at the flow's
timing). Run 50's own checks passed: clock windows, scan shift through all 16 chains on the new
chain file, the reset simulation at four lanes with revision 1, Vt mix and leakage, utilization,
the layout check, the routed-database check and the flow gate. The abstracts of all three ECO
layouts are byte for byte their bases' release 1.3 abstracts, and ``make lef-compare`` passed on
each. The other views were not written.

Open
====

- ``tau_eco1``: the routed netlist differs from the patched RTL in 53 registers of lane 0, so the
  ECO's layout of ``tau`` is wrong. The step that breaks it was not found.
- ``tau_1600_eco1``: setup at SS, -35.2 ps at sign-off. The patch's repair, the registered slice
  and two further repair settings (-40.2 and -10.4 ps at the flow's timing) did not close it. The
  frozen check with the exception list and the planted RTL faults in the ECO's copy are open.
- ``tau_l4_eco1``: the sign-off run did not complete.
- No run rebuilt a base from a clean checkout, so the byte-for-byte rebuild of release 1.3 is not
  shown for the ECO configurations. The views other than the abstract, the release runs and
  release 1.4 were not made.

The items above were taken up in record "Runs 51 to 58: ECO 1 sign-off", where each ECO
configuration ends in SIGNOFF PASS.
