Runs
====

One row for each run that decided something. Slack is the worst setup slack at SS with 5% OCV and 20 ps
of setup uncertainty, in ps; TNS in ns. Hold is judged from the clock tree on. Area is standard-cell
area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - S1
     - synthesis
     - 103,869
     - -189 (estimate)
     -
     -
     -
     -
     - 15,863
     - ``s1-first-synthesis.rst``
   * - P1
     - placement (six runs)
     - 107,493
     - -227 to +13
     - -84.3 to 0
     - not judged
     - not run
     - not run
     - 17,998 with scan
     - ``p1-first-placement.rst``
   * - S3
     - synthesis
     - 102,473
     - met (estimate)
     -
     -
     -
     -
     - 15,699
     - ``s3-cell-reduction.rst``
   * - P2
     - placement
     - 107,955 placed
     - +1.8
     - 0
     - not judged
     - not run
     - not run
     - 17,342 with scan (estimate)
     - ``p2-placement.rst``
   * - C1
     - clock tree (five runs)
     - 118,424
     - -152.6 to -49.4
     - -6.30 (run 5)
     - +1.1 to +10.0
     - not run
     - not run
     - 18,083 (run 5)
     - ``c1-clock-tree.rst``
   * - R1
     - final report
     - 121,650
     - -22.9
     - -1.758
     - +6.7
     - 9 tracks
     - 0
     - 18,374
     - ``r1-routing.rst``
   * - R2
     - final report
     - 116,361
     - +21.3
     - 0
     - +3.0
     - 4 tracks
     - 0
     - 17,975
     - ``r1-routing.rst``
   * - R3
     - final report
     - 116,383
     - +16.5
     - 0
     - +4.9
     - 5 tracks
     - 0
     - 18,033
     - ``r1-routing.rst``
   * - R4
     - final report
     - 118,047
     - +23.9
     - 0
     - +1.6
     - 4 edges
     - 0
     - 18,127
     - ``r4-equivalence.rst``
   * - X1
     - crossing and structure checks
     - 120,544
     - +26.5
     - 0
     - +0.3
     - 4 edges
     - 0
     - 18,297
     - ``x1-reset-bypass.rst``
   * - F1
     - RTL freeze
     -
     -
     -
     -
     -
     -
     -
     - ``f1-rtl-freeze.rst``
   * - S4
     - whole sign-off run on R3
     - 116,383
     - +34.4 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 5 edges
     - 0
     - 18,036
     - ``s4-whole-signoff.rst``
   * - I1
     - final report, denser grid
     - 118,277
     - +27.8
     - 0
     - +6.0
     - 6 edges
     - 0
     - 18,125
     - ``i1-ir-drop.rst``
   * - M1
     - proof of the surviving mutant
     -
     -
     -
     -
     -
     -
     -
     - ``m1-issue-lock-proof.rst``
   * - S5
     - whole sign-off run on I1's layout
     - 118,277
     - +37.2 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 6 edges
     - 0
     - 18,128
     - ``s5-whole-signoff.rst``
   * - C2
     - sign-off slack, clocks and electrical on I1's layout
     - 118,277
     - +37.2 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 6 edges
     - 0
     - 18,125
     - ``c2-west-pin-tree.rst``
   * - E1
     - ECO for the kit update on I1, sign-off timing, logic and layout
     - 118,348
     - +26.1 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 6 before the last passes of the incremental route, final not reported
     - 0
     - 18,140
     - ``e1-kit-update.rst``
   * - U1
     - census for the kit update on S6's layout
     - 117,879
     -
     -
     -
     -
     -
     -
     - ``u1-update-census.rst``
   * - C3
     - final report, clock trunk; sign-off slack, clocks and electrical
     - 117,812
     - +30.1 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 7 edges
     - 0
     - 18,110
     - ``c3-clock-trunk.rst``
   * - S6
     - whole sign-off run with the clock trunk: SIGNOFF PASS
     - 117,812
     - +30.1 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 7 edges
     - 0
     - 18,113
     - ``s6-whole-signoff.rst``
   * - E2
     - ECO for the kit update on S6's layout, whole sign-off run: SIGNOFF PASS
     - 118,111
     - +25.2 (sign-off)
     - 0
     - +7.0 (sign-off)
     -
     - 0
     - 18,136
     - ``e2-eco-signoff.rst``
   * - V1
     - release 1.0: make signoff with the release bars from a clean checkout of 75d3dc0
     - 117,812 and 118,111
     - +30.1 and +25.2 (sign-off)
     - 0
     - +7.3 and +7.0 (sign-off)
     -
     - 0
     - 18,113 and 18,136
     - ``v1-release.rst``
   * - H2
     - hand-off timing models of both modes against flat timing of the ECO build, SS, TT and FF: all
       within 1.63 ps (tolerance 3)
     - 118,111
     -
     -
     -
     -
     -
     -
     - ``h2-model-comparison.rst``
   * - E3
     - ECO timed with sign-off's extractor, no repair; whole sign-off run: SIGNOFF PASS (29 passed),
       recorded
     - 117,879
     - +21.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     -
     - pass
     - 18,113
     - ``e3-eco-repair.rst``
   * - M2
     - proofs of the reciprocal index range
     -
     -
     -
     -
     -
     -
     -
     - ``m2-recip-count-proof.rst``
   * - M3
     - proofs of the remaining count links (receiver, buffer, tone queue, metrics unit)
     -
     -
     -
     -
     -
     -
     -
     - ``m3-recip-links-proof.rst``
   * - G0
     - first layout of the 1,500 MHz grade at 667 ps on the updated kit; sign-off slack, clocks and
       electrical
     - 109,627 synthesized
     - -1.2 placed, +32.3 (sign-off)
     - -0.003 placed
     - +8.1 (sign-off)
     -
     - not run
     -
     - ``g0-grade-first-layout.rst``
   * - C4
     - the grade's clock gates sized to SLVT and copied per tap column (flow timing)
     -
     - +32.4
     - 0
     - +6.9
     -
     - not run
     -
     - ``c4-grade-clock-gates.rst``
   * - C5
     - the grade with a placement region for the read holding register (flow timing)
     - 125,061
     - +29.2
     - 0
     - +9.1
     -
     - not run
     - 17,458
     - ``c5-read-hold-region.rst``
   * - G2
     - whole sign-off run of the 1,500 MHz grade at 667 ps on the updated kit: SIGNOFF PASS (28 passed),
       recorded; own checks, slot check, equivalence and hand-off views pass
     - 125,128
     - +36.9 (sign-off)
     - 0
     - +9.3 (sign-off)
     -
     - pass
     - 17,461
     - ``g2-grade-signoff.rst``
   * - W0
     - split of run G2's standard-cell power and area by kind and unit
     - 125,128
     -
     -
     -
     -
     -
     - 17,461
     - ``w0-grade-power-baseline.rst``
   * - T1
     - the grade's flow timer and extraction against sign-off's on G2's layout; scan_en free and the open
       extractor in the grade's flow
     -
     - +21.0 (sign-off, W1)
     - 0
     - +0.71 (sign-off, W1)
     -
     -
     - 17,233
     - ``t1-flow-timer.rst``
   * - W1 to W9
     - the grade's power and area recovery: idle hold, leaf-ordered scan chains, high-effort synthesis;
       W9 ships with 74.37 mW and 16,883 um2, both goals missed
     - 116,061 without fill and taps (W9)
     - +16.6 (sign-off, W9)
     - 0
     - +0.7 (sign-off, W9)
     -
     -
     - 16,883
     - ``w1-grade-recovery.rst``
   * - H1, D1, W10a to W10e
     - the grade for release 1.2: rotator stages as registers of their own (sign-off's RTL check
       passes), port budgets counted again at global route, clock gates without a tree bounded to the
       clock-pin slew, scan enable leaves mended; W10e ships with 73.38 mW and 16,844 um2
     - 115,754 without fill and taps (W10e)
     - +16.7 (flow, W10e)
     - 0
     - +2.2 (flow, W10e)
     -
     -
     - 16,844
     - ``w10-grade-release.rst``
   * - V2
     - clean checkout of ab20bfd, ``make signoff`` with ``--release``, three runs side by side: 1.41 GHz block and grade SIGNOFF PASS (release, 109 and 103 min); the ECO's run stopped for memory
     -
     -
     -
     -
     -
     -
     -
     - ``v2-release.rst``
   * - V3
     - clean checkout of 84a4b79, ``make signoff`` with ``--release`` in two lanes: 1.41 GHz block, ECO
       build and grade SIGNOFF PASS (release, 97, 112 and 96 min), own checks pass, 249 min in all;
       declares release 1.1
     -
     - +30.1, +21.9 and +36.9 (sign-off)
     - 0
     - +7.3, +7.0 and +9.3 (sign-off)
     -
     - pass
     -
     - ``v3-release.rst``
   * - V4
     - clean checkout of 70e9bb9, ``make signoff`` with ``--record``: 1.41 GHz and ECO DEFs bit for bit;
       ECO sign-off stopped for memory; the grade (W8's layout) failed clock-pin slew and both goals
     -
     - +19.3 (sign-off, W8)
     - 0
     - +3.5 (sign-off, W8)
     -
     - pass (W8)
     - 16,858
     - ``v4-signoff.rst``
   * - V5, V6
     - clean checkouts of 49da820 (V5) and 3661bf4 (V6), ``make signoff`` with ``--record`` on 4 jobs a
       lane: 1.41 GHz and ECO DEFs bit for bit, ECO build SIGNOFF PASS, grade (W10e) SIGNOFF OPEN on its
       two goals alone, own checks pass (V6; V5's were lost with the machine); V6 declares release 1.2
     -
     - +21.9 and +16.7 (sign-off)
     - 0
     - +7.0 and +2.1 (sign-off)
     -
     - pass
     - 18,113 and 16,847
     - ``v6-release.rst``
