.. ============================================================
.. README.rst
.. Table of implementation runs
.. ============================================================

==========================
Saltarello-DNR run records
==========================

Each run that decided something has a record in this folder. The table below lists them in order. Slack is at the
slow corner (SS) with 5% OCV and 25 ps of setup uncertainty, and hold at the fast corner (FF) with 8 ps. Up to R15 the
period is 889 ps; from R16 on it is 800 ps, the 1.25 GHz grade. From R25 on the rectangular derivative of release
3.0 has runs of its own, which the stage column names. A dash means that the stage did not produce the figure.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 10 12 8 8 8 8 8 12 20

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - R01
     - 43c8179
     - Placement
     - +11.8
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 44,699 / 51,338
     - ``r01_trial_netlist.rst``
   * - R02
     - 43c8179
     - Sign-off
     - +23.7
     - 0
     - +9.8
     - 0
     - 2
     - 44,690 / 52,272
     - ``r02_first_signoff.rst``
   * - R03
     - 43c8179
     - Sign-off, selected checks
     - +20.6
     - 0
     - +9.8
     - 0
     - 0
     - 44,699 / 52,616
     - ``r03_power_grid.rst``
   * - R04
     - 43c8179
     - Sign-off, OPEN
     - +20.6
     - 0
     - +9.8
     - 0
     - 0
     - 44,690 / 52,616
     - ``r04_signoff_open.rst``
   * - R05
     - 71cbfe9
     - Sign-off rtl check
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 44,437 / ``-``
     - ``r05_rtl_check.rst``
   * - R06
     - 43c8179
     - Own clock report on the R04 layout
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``r06_clock_report.rst``
   * - R07
     - 71cbfe9
     - Sign-off, slack, electrical and clocks
     - +10.5
     - 0
     - +11.0
     - 0
     - ``-``
     - 44,437 / 52,526
     - ``r07_macro_derate.rst``
   * - R08
     - 71cbfe9
     - Sign-off, FAIL on the die-width goal
     - +10.5
     - 0
     - +11.0
     - 0
     - 0
     - 44,437 / 52,526
     - ``r08_closure.rst``
   * - R09
     - 71cbfe9
     - Sign-off, PASS (own checks not run)
     - +14.0
     - 0
     - +8.1
     - 0
     - 0
     - 44,428 / 51,972
     - ``r09_closure.rst``
   * - R10
     - 71cbfe9
     - Views of the R09 layout, port arcs
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``r10_view_arcs.rst``
   * - R11
     - 71cbfe9
     - Sign-off PASS, views, release
     - +14.0
     - 0
     - +8.1
     - 0
     - 0
     - 44,428 / 51,972
     - ``r11_release.rst``
   * - R12
     - 71cbfe9
     - Finish, slack of sign-off, spare cells and hold margins
     - +8.3
     - 0
     - +14.4
     - 0
     - 0
     - 44,428 / 55,928
     - ``r12_spares_hold.rst``
   * - R13
     - 71cbfe9
     - Sign-off PASS, views, release 1.1
     - +8.3
     - 0
     - +14.4
     - 0
     - 0
     - 44,428 / 55,928
     - ``r13_release.rst``
   * - R14
     - 71cbfe9
     - Views of the release layout, TT model compared
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 44,428 / 55,928
     - ``r14_views_tt.rst``
   * - R15
     - 71cbfe9, change a7fcd75
     - Sign-off PASS of release 1.1 and of the change, views, release 1.2
     - +8.3
     - 0
     - +13.7
     - 0
     - 0
     - 44,428 / 55,928
     - ``r15_release.rst``
   * - R16
     - 9d13c25
     - Placement at 800 ps, release 1.2 RTL
     - -73.6
     - -55,128
     - ``-``
     - ``-``
     - ``-``
     - 44,600 / 52,497
     - ``r16_trial_800.rst``
   * - R17
     - 9d13c25, 8433f04
     - GDS and sign-off of selected checks, RTL of 1.2 with SLVT swaps
     - +19.3
     - 0
     - +15.4
     - 0
     - 0
     - 45,992 / 60,325
     - ``r17_slvt_trial.rst``
   * - R18
     - d368469
     - Sign-off of both grades, FAIL on the record check alone
     - +25.7
     - 0
     - +15.4
     - 0
     - 0
     - 44,846 / 55,422
     - ``r18_rtl_800.rst``
   * - R19
     - e6deda1
     - Sign-off PASS of both grades, views, release 2.0
     - +21.8
     - 0
     - +15.5
     - 0
     - 0
     - 44,837 / 55,242
     - ``r19_release.rst``
   * - R20
     - e6deda1
     - Sign-off power of both grades on the R19 layout, split by class, unit and register
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 44,837 / 55,242
     - ``r20_power_baseline.rst``
   * - R21
     - e6deda1
     - Clock tree trials on the R19 placement; the kept tree to GDS, selected sign-off checks
     - +9.1
     - 0
     - +15.3
     - 0
     - ``-``
     - 44,837 / 54,604
     - ``r21_tree_trial.rst``
   * - R22
     - 0945dc2
     - First clock gates, RVT stage, global-route repair; two layouts to GDS, selected sign-off checks
     - +11.1
     - 0
     - +12.1
     - 0
     - ``-``
     - 43,842 / ``-``
     - ``r22_gates_rvt_trial.rst``
   * - R23
     - 6f9ccae
     - Second clock gates; to GDS, selected sign-off checks
     - +9.6
     - 0
     - +14.3
     - 0
     - ``-``
     - 44,696 / 56,141
     - ``r23_gates_trial.rst``
   * - R24
     - fd765ee
     - Sign-off PASS of both grades, views, release 2.1
     - +9.6
     - 0
     - +14.3
     - 0
     - 0
     - 44,696 / 56,141
     - ``r24_release.rst``
   * - R25
     - d311e72
     - Rectangle: first floorplan to GDS, sign-off of ``saltarello_dnr_rect`` (all but the record row), views
     - +5.3
     - 0
     - +14.8
     - 0
     - 0
     - 44,696 / 54,378
     - ``r25_rect_first.rst``
   * - R26
     - d1aec5c
     - Rectangle: spare grid at 16 um, to GDS, sign-off (all but the record row), views
     - +9.5
     - 0
     - +14.3
     - 0
     - 0
     - 44,696 / 55,080
     - ``r26_rect_spares.rst``
   * - R27
     - d1aec5c
     - Sign-off PASS of the L's two grades and of the rectangle, views, release 3.0
     - +9.6 (L), +9.5 (rectangle)
     - 0
     - +14.3
     - 0
     - 0
     - 44,696 / 56,141 (L), 55,080 (rectangle)
     - ``r27_release.rst``
   * - R28
     - d1aec5c
     - Split of release 3.0's hold-repair cells by endpoint, both outlines
     - +9.6 (L), +9.5 (rectangle)
     - 0
     - +14.3
     - ``-``
     - ``-``
     - 44,696 / 56,141 (L), 55,080 (rectangle)
     - ``r28_hold_split.rst``
   * - R29
     - d1aec5c
     - Hold-cell trials T1 to T3 on the L from release 3.0's placement, the rectangle with T3, to GDS, selected
       sign-off checks
     - +8.1 (L), +9.2 (rectangle)
     - 0
     - +10.8 (L), +12.9 (rectangle)
     - 0
     - 0
     - 44,696 / 54,345 (L), 53,565 (rectangle)
     - ``r29_hold_cells_trials.rst``
   * - R30
     - c2cd2bd
     - Sign-off PASS of the L's two grades and of the rectangle, views, release 3.1
     - +8.1 (L), +9.2 (rectangle)
     - 0
     - +10.8 (L), +12.9 (rectangle)
     - 0
     - 0
     - 44,696 / 54,345 (L), 53,565 (rectangle)
     - ``r30_release.rst``
   * - R31
     - 10a4e53
     - Sign-off OPEN of the three configurations (bench runs over the design check's bound), rectangle's memory input over
       its limit, release 3.2 candidate
     - +5.7 (L), +7.1 (rectangle)
     - 0
     - +9.8 (L), +9.5 (rectangle)
     - 0
     - 0
     - 43,733 / 55,626 (L), 52,985 (rectangle)
     - ``r31_release_candidate.rst``
   * - R32
     - 07c83fa
     - Sign-off OPEN of the L's two grades and of the rectangle (bench runs over the design check's bound), views,
       release 3.2
     - +5.7 (L), +7.1 (rectangle)
     - 0
     - +9.8 (L), +9.5 (rectangle)
     - 0
     - 0
     - 43,733 / 55,626 (L), 52,986 (rectangle)
     - ``r32_release.rst``
   * - R33
     - 03624cc
     - Sign-off PASS of the L's two grades and of the rectangle with twelve bench runs, views, release 3.2
     - +5.7 (L), +7.1 (rectangle)
     - 0
     - +9.8 (L), +9.5 (rectangle)
     - 0
     - 0
     - 43,733 / 55,626 (L), 52,986 (rectangle)
     - ``r33_release.rst``
