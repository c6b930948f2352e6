..
   ============================================================================
   index.rst
   Table of the layout runs
   ============================================================================

==========
Run table
==========

Every run of the flow that decided something is listed below, with its record where one was
written. Setup slack is at SS in the functional mode, hold slack at FF, both from the flow's own
timing with 5% derates and 20 ps of uncertainty. Overflow is the count of global-route edges over
their adjusted capacity. Area is the standard cell area after the last stage reached.

The ECO runs from run 45 route incrementally, so overflow does not apply, and their area is the
sign-off's cell area where a sign-off ran. Where a row holds three figures divided by slashes,
they are ``tau``, ``tau_1600`` and ``tau_l4``, or their ECO configurations, in that order.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - 1
     - 7bd757b, LANES = 4 and 3
     - synthesis
     - -44 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,963 / 10,072
     - r01_first_synthesis
   * - 2
     - 7bd757b, LANES = 4
     - placement
     - -141.3
     - -17,063.5
     - -6.2
     - 7
     - n/a
     - 13,950
     - r02_first_placement
   * - 3
     - LANES = 3, stock tree
     - clock tree
     - -71
     - -11,800
     - +0.8
     - n/a
     - n/a
     - n/a
     - r03_clock_tree
   * - 4
     - LANES = 3, macro clock buffers, ICGx4 gates
     - GDS
     - +12.2
     - 0
     - +9.2
     - 1
     - 0
     - n/a
     - r03_clock_tree
   * - 5
     - e8f0e36, delay buffer at the tree root
     - GDS
     - +36.0
     - 0
     - +7.9
     - 0
     - 0
     - 13,171
     - r03_clock_tree
   * - 6
     - 27264b5, die for 63% at placement
     - GDS
     - +17.0
     - 0
     - +7.5
     - 0
     - 0
     - n/a
     - r04_die_and_recovery
   * - 7
     - 79dfa45, with Vt recovery
     - routing, recovery stopped
     - +10.3
     - 0
     - +1.0 (shift -1.2)
     - 0
     - 0
     - n/a
     - r04_die_and_recovery
   * - 8
     - fc9c71e, no root delay, slew take-back in recovery
     - GDS, whole sign-off
     - +18.6
     - 0
     - +6.7
     - 0
     - 0
     - 13,313
     - r05_final
   * - 9
     - fc9c71e, hold repaired after global route only (trial)
     - GDS
     - +12.8
     - 0
     - +3.9
     - 0
     - 0
     - 13,356
     - r06_hold_repair
   * - 10
     - fc9c71e, as 9 with chains reordered and delay cells (trial)
     - routing, recovery stopped
     - +0.3
     - 0
     - +8.3
     - 0
     - 0
     - 12,992
     - r06_hold_repair
   * - 11
     - fc9c71e, as 9 with chains reordered (trial)
     - routing, recovery stopped
     - +16.9
     - 0
     - -2.2
     - 0
     - 0
     - 12,999
     - r06_hold_repair
   * - 12
     - fc9c71e, as 11 with a hold margin of 15 ps (trial)
     - GDS
     - +12.6
     - 0
     - +0.3
     - 0
     - 0
     - 13,220
     - r06_hold_repair
   * - 13
     - 776d603, chains reordered, repair after the tree and global route
     - GDS, from a clean checkout; its sign-off run was cut off when the machine restarted
     - +24.2
     - 0
     - +9.0
     - 0
     - 0
     - 13,316
     - r06_hold_repair
   * - 14
     - f14d0dd, the flow of run 13
     - whole sign-off from a clean checkout (``make signoff``), SIGNOFF PASS, record renewed
     - +24.2
     - 0
     - +9.0
     - 0
     - 0
     - 13,316
     - r08_signoff, r07_views
   * - 15
     - 9bff718 (v1.0), the flow of run 13
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back
     - +24.2
     - 0
     - +9.0
     - 0
     - 0
     - 13,316
     - r09_release
   * - 16
     - 6e1af00 (release 1.0), rebuilt in a working folder
     - GDS; causes of the hold buffers measured
     - +24.2
     - 0
     - +9.0
     - 0
     - 0
     - 13,316
     - r10_hold_causes
   * - 17
     - working tree: repair after global routing in rounds, on the tree of run 16
     - global route; 72 ends under the margin, stalled at 59 after two rounds
     - +12.9
     - 0
     - +2.9
     - 0
     - -
     - -
     - r10_hold_causes
   * - 18, 19
     - working tree: macro and stream-input clocks scheduled, feeds unbounded, then bounded
     - tree; 3,300, 6,620 and 4,060 hold buffers
     - +12.8 to +2.9
     - 0
     - -
     - -
     - -
     - -
     - r10_hold_causes
   * - 20
     - working tree: as 19 with tap buffers, repair after global routing in rounds
     - GDS, sign-off timing only; chains reordered twice (working folder)
     - +14.9
     - 0
     - +7.2
     - 0
     - 0
     - -
     - r10_hold_causes
   * - 21
     - 8ac4737
     - whole sign-off from a clean checkout, SIGNOFF FAIL (faults: 6 of 7 caught)
     - +7.2
     - 0
     - +3.1
     - 0
     - 0
     - 12,961
     - r11_signoff
   * - 22
     - 57c13c5, the flow of run 21
     - whole sign-off from a clean checkout (``--record``), SIGNOFF PASS, record renewed
     - +7.2
     - 0
     - +3.1
     - 0
     - 0
     - 12,961
     - r11_signoff
   * - 23
     - b156037 (release 1.1), the flow of run 22
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back
     - +7.2
     - 0
     - +3.1
     - 0
     - 0
     - 12,961
     - r12_release
   * - 24
     - da88c0a, grade ``tau_1600`` at 625 ps, the flow of release 1.1
     - routing; the Vt recovery stopped on a miss
     - -1.3
     - n/a
     - n/a
     - 3
     - 0
     - 13,052
     - r13_grade_plan
   * - 25
     - grade at 625 ps, SLVT gate on the res_tready enable, routed repair by Vt, from run 24's
       placement
     - final; clock windows missed
     - +9.2
     - 0
     - +6.1
     - 1
     - 0
     - 13,016
     - r13_grade_plan
   * - 26
     - grade at 625 ps, macros and stream inputs nearer the mean, from run 24's placement
     - final
     - +6.3
     - 0
     - +7.7
     - 1
     - 0
     - 13,071
     - r13_grade_plan
   * - 27
     - a7b6845, grade ``tau_1600``, the flow of run 26
     - whole sign-off from a clean checkout (``--record``), SIGNOFF FAIL on the power check's
       workload period; power and IR drop passed alone after b497ad5
     - +6.3
     - 0
     - +7.7
     - 1
     - 0
     - 13,071
     - r14_grade_signoff
   * - 28
     - 54a1a66, grade ``tau``
     - final; 6_final.def byte-identical to run 23's
     - +7.2
     - 0
     - +3.1
     - 0
     - 0
     - 12,961
     - r14_grade_signoff
   * - 29
     - b497ad5, grade ``tau_1600``
     - whole sign-off from a clean checkout (``--record``), SIGNOFF PASS, record written
     - +6.3
     - 0
     - +7.7
     - 1
     - 0
     - 13,071
     - r14_grade_signoff
   * - 30
     - b497ad5, grade ``tau``
     - whole sign-off from a clean checkout, SIGNOFF PASS, record 17 of 17
     - +7.2
     - 0
     - +3.1
     - 0
     - 0
     - 12,961
     - r14_grade_signoff
   * - 31
     - 8812b3a (release 1.2), grade ``tau``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back
     - +7.2
     - 0
     - +3.1
     - 0
     - 0
     - 12,961
     - r15_release
   * - 32
     - 8812b3a (release 1.2), grade ``tau_1600``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +6.3
     - 0
     - +7.7
     - 1
     - 0
     - 13,071
     - r15_release
   * - 33
     - 2f7f106, ``tau_l4``
     - synthesis and placement on the estimated outline
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,824
     - r16_derivative_plan
   * - 34
     - 9e6c8d3, ``tau_l4``
     - placement and global route on the fixed outline, without and with the lane guide
     - -78.1 / -339.5
     - n/a
     - n/a
     - 0 / 4,626
     - n/a
     - 15,824
     - r16_derivative_plan
   * - 35
     - 9e6c8d3, ``tau_l4``
     - routing, Vt recovery; clk insertion over 380 ps
     - +14.2
     - 0
     - +9.0
     - 1
     - 0
     - 16,147
     - r16_derivative_plan
   * - 36
     - 9f55440, ``tau_l4``
     - routing, Vt recovery, own checks
     - +10.2
     - 0
     - +5.0
     - 1
     - 0
     - 16,167
     - r16_derivative_plan
   * - 37
     - 77e5bf9, ``tau_l4``
     - whole sign-off from a clean checkout, SIGNOFF PASS, rows recorded
     - +10.2
     - 0
     - +5.0
     - 1
     - 0
     - 16,167
     - r17_derivative_signoff
   * - 38
     - 77e5bf9, grade ``tau_1600``
     - whole sign-off from a clean checkout, SIGNOFF PASS, record 17 of 17
     - +6.3
     - 0
     - +7.7
     - 1
     - 0
     - 13,071
     - r17_derivative_signoff
   * - 39
     - 1ae282e, grade ``tau``
     - stopped in the flow after 12 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r17_derivative_signoff
   * - 40
     - 134b904 (release 1.3), ``tau_l4``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +10.2
     - 0
     - +5.0
     - 1
     - 0
     - 16,167
     - r18_release
   * - 41
     - 134b904 (release 1.3), grade ``tau``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back
     - +7.2
     - 0
     - +3.1
     - 0
     - 0
     - 12,961
     - r18_release
   * - 42
     - 134b904 (release 1.3), grade ``tau_1600``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +6.3
     - 0
     - +7.7
     - 1
     - 0
     - 13,071
     - r18_release
   * - 43
     - 8812b3a (release 1.2), grade ``tau``
     - flow rebuilt for the comparison with run 41
     - +7.2
     - 0
     - +3.1
     - 0
     - 0
     - 12,961
     - r18_release
   * - 44
     - 8812b3a (release 1.2), grade ``tau_1600``
     - flow rebuilt for the comparison with run 42
     - +6.3
     - 0
     - +7.7
     - 1
     - 0
     - 13,071
     - r18_release
   * - 45
     - first RTL patch of ECO 1 (not committed), all three
     - final layouts, trials of the ECO scripts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r19_eco1
   * - 46
     - 3e6034f, ``tau_eco1``
     - final layout; equivalence without an answer
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - r19_eco1
   * - 47
     - 3e6034f, ``tau_1600_eco1``
     - sign-off (``--record``), SIGNOFF FAIL: frozen,
       slack, faults
     - -41.1
     - n/a
     - +6.6
     - n/a
     - 0
     - 12,954 (sign-off)
     - r19_eco1
   * - 48
     - 3e6034f, ``tau_l4_eco1``
     - final layout; chain balance failed, sign-off ended
       by the memory limit
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - r19_eco1
   * - 49
     - 6effecd, ``tau_eco1``
     - sign-off not finished: rtl, equiv and gatesim fail
     - +3.8
     - n/a
     - +2.0
     - n/a
     - 0
     - n/a
     - r19_eco1
   * - 50
     - 04a715b with the chain change of 572784d,
       ``tau_l4_eco1``
     - sign-off ended by the memory limit; own checks pass
     - +3.2
     - n/a
     - +4.9
     - n/a
     - 0
     - n/a
     - r19_eco1
   * - 51
     - 134b904 (release 1.3), ``tau``, ``tau_1600``,
       ``tau_l4``
     - flows rebuilt, pictures and views
     - +7.2 / +6.3 / +10.2
     - 0
     - +3.1 / +7.7 / +5.0
     - n/a
     - 0
     - n/a
     - r20_eco1_signoff
   * - 52
     - 561802d, the three ECO configurations
     - final layouts, equivalence proved
     - +6.2 / -15.7 / +3.2
     - 0 / -30.3 / 0
     - +2.6 / +7.2 / +4.9
     - n/a
     - 0
     - n/a
     - r20_eco1_signoff
   * - 53
     - 1c53ef8 (window decode captured), the three ECO
       configurations
     - final layouts
     - +7.2 / +4.3 / +4.5
     - 0
     - +2.7 / +5.2 / +4.9
     - n/a
     - 0
     - n/a
     - r20_eco1_signoff
   * - 54
     - 8da9810, ``tau_eco1``
     - sign-off from a clean checkout (``--record``),
       SIGNOFF PASS
     - +7.2
     - 0
     - +2.7
     - n/a
     - 0
     - 12,836 (sign-off)
     - r20_eco1_signoff
   * - 55
     - 8da9810, ``tau_1600_eco1``
     - sign-off from a clean checkout (``--record``),
       SIGNOFF PASS; scan shift failed
     - +4.3
     - 0
     - +5.2
     - n/a
     - 0
     - n/a
     - r20_eco1_signoff
   * - 56
     - 8da9810, ``tau_l4_eco1``
     - sign-off from a clean checkout (``--record``),
       SIGNOFF PASS
     - +4.5
     - 0
     - +4.9
     - n/a
     - 0
     - 16,224 (sign-off)
     - r20_eco1_signoff
   * - 57
     - 335ef1c (even inverter counts at the chain cut),
       the three ECO configurations
     - final layouts, equivalence, scan shift
     - +7.2 / +2.7 / +4.5
     - 0
     - +2.7 / +5.4 / +4.9
     - n/a
     - 0
     - n/a
     - r20_eco1_signoff
   * - 58
     - 335ef1c, ``tau_1600_eco1``
     - sign-off from a clean checkout (``--record``),
       SIGNOFF PASS
     - +2.7
     - 0
     - +5.4
     - n/a
     - 0
     - 12,949 (sign-off)
     - r20_eco1_signoff
   * - 59
     - 4e2b1dd (release 1.4), ``tau_eco1``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +7.2
     - 0
     - +2.7
     - n/a
     - 0
     - 12,836 (sign-off)
     - r21_release
   * - 60
     - 4e2b1dd (release 1.4), ``tau_1600_eco1``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +2.7
     - 0
     - +5.4
     - n/a
     - 0
     - 12,949 (sign-off)
     - r21_release
   * - 61
     - 4e2b1dd (release 1.4), ``tau_l4_eco1``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +4.5
     - 0
     - +4.9
     - n/a
     - 0
     - 16,224 (sign-off)
     - r21_release
   * - 62
     - folded RTL, spares on a 30 um grid, all three
     - full flow, layout check, spare report fails 7 items in ``tau``
     - +8.8 / +8.5 / +7.9
     - 0
     - +6.1 / +5.1 / +5.1
     - 0
     - 0
     - n/a
     - r22_release2_signoff
   * - 63
     - run 62's placements
     - spares placed again in memory on 30, 27 and 25 um grids, spare report
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r22_release2_signoff
   * - 64
     - 27 um grid, points moved half a pitch, all three
     - full flow, spare report fails 7 items in ``tau_l4``
     - +23.6 / +12.5 / +15.9
     - 0
     - +8.1 / +4.7 / +5.6
     - 0
     - 0
     - n/a
     - r22_release2_signoff
   * - 65
     - 0765fca, all three
     - full flow, layout checks, spare report, equivalence, views; clock check fails in ``tau``
       and ``tau_l4``
     - +23.0 / +12.5 / +24.5
     - 0
     - +8.3 / +4.7 / +5.4
     - 0
     - 0
     - n/a
     - r22_release2_signoff
   * - 66
     - 5169c17's clock schedule, ``tau`` and ``tau_l4``
     - full flow, clock check
     - +23.0 / +18.6
     - 0
     - +8.6 / +5.4
     - 0
     - 0
     - n/a
     - r22_release2_signoff
   * - 67
     - c69aa69, ``tau``
     - sign-off from a clean checkout (``--record``), SIGNOFF FAIL (faults: the clock check fails
       on the clean copy)
     - +23.0
     - 0
     - +8.3
     - 0
     - 0
     - 12,871 (sign-off)
     - r22_release2_signoff
   * - 68
     - c69aa69, ``tau_1600``
     - sign-off from a clean checkout (``--record``), SIGNOFF PASS
     - +12.5
     - 0
     - +4.7
     - 0
     - 0
     - 13,085 (sign-off)
     - r22_release2_signoff
   * - 69
     - c69aa69, ``tau_l4``
     - sign-off from a clean checkout, stopped after run 67
     - +24.5
     - 0
     - +5.4
     - 0
     - 0
     - n/a
     - r22_release2_signoff
   * - 70
     - 5169c17, ``tau``
     - sign-off from a clean checkout (``--record``), SIGNOFF PASS
     - +23.0
     - 0
     - +8.6
     - 0
     - 0
     - 12,914 (sign-off)
     - r22_release2_signoff
   * - 71
     - 0d59d3e's aim, ``tau_l4``
     - full flow, clock check
     - +11.2
     - 0
     - +4.2
     - 0
     - 0
     - n/a
     - r22_release2_signoff
   * - 72
     - 0d59d3e, ``tau_l4``
     - sign-off from a clean checkout (``--record``), SIGNOFF PASS
     - +11.2
     - 0
     - +4.2
     - 0
     - 0
     - 16,404 (sign-off)
     - r22_release2_signoff
   * - 73
     - eab8863, ``tau``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back (the
       arcs read-back fails on res_tvalid by 0.04 ps), LEF compared
     - +23.0
     - 0
     - +8.6
     - 0
     - 0
     - 12,914 (sign-off)
     - r23_release
   * - 74
     - eab8863, ``tau_1600``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +12.5
     - 0
     - +4.7
     - 0
     - 0
     - 13,085 (sign-off)
     - r23_release
   * - 75
     - eab8863, ``tau_l4``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +11.2
     - 0
     - +4.2
     - 0
     - 0
     - 16,404 (sign-off)
     - r23_release
   * - 76
     - 906d695 (release 2.0), ``tau``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +23.0
     - 0
     - +8.6
     - 0
     - 0
     - 12,914 (sign-off)
     - r23_release
   * - 77
     - 906d695 (release 2.0), ``tau_1600``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +12.5
     - 0
     - +4.7
     - 0
     - 0
     - 13,085 (sign-off)
     - r23_release
   * - 78
     - 906d695 (release 2.0), ``tau_l4``
     - release run from a clean checkout (``--release``), SIGNOFF PASS, views read back, LEF
       compared
     - +11.2
     - 0
     - +4.2
     - 0
     - 0
     - 16,404 (sign-off)
     - r23_release
