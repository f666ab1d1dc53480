C4: the grade's clock gates
===========================

After run G0 the grade's mean clock arrival at SS was 381.5 ps by sign-off timing, against the
clock section's aim of 350 ps. ``scripts/clock_stages.tcl`` times the routed layout at SS with the flow's
parasitics and reports the arrival at the trunk, the root, the nodes and the taps, and the mean depth
of the tree below each tap. Its figures include the 5% late derate, so they read about 20 ps above
sign-off's mean.

Two causes were found and mended in the clock structure:

* The trunk script sized only the x1 clock gates to ICGx2 SLVT. The grade's wrapper and synthesis give
  x2 RVT gates, which stayed slow (41 ps from clock to gated clock at SS on the latest path). Every x1 and
  x2 RVT gate is now sized to ICGx2 SLVT, 586 gates in the grade. The 1.41 GHz block has no x2 RVT gate,
  so its layout is unchanged.
* Five small clock gates had their registers spread along the strip, ten or eleven registers each, over
  100 to 234 um: the corner-turn buffer's read address (``read_addr``), part of its segment descriptor
  (``seg_desc``) and of its two bank settings (``bank_setting``), and part of the receiver's write
  setting (``wr_setting``). Each register sits near the logic that it drives, which spans the strip. Their branches took over 100 um of wire and two levels of
  buffers, and the tree builder, which balances all the registers of a tap, delayed every register of
  taps 1 and 4 to match them. With ``CLOCK_GATE_SPLIT`` the trunk script now gives the registers of each
  further tap column a copy of the gate, placed among them, with the same clock, enable and test
  enable: 48 copies in the grade.

.. list-table:: Depth of the tree below each tap, mean over its registers, ps at SS with derate
   :header-rows: 1

   * - Tap
     - Registers
     - Before
     - With the gate copies
   * - 0
     - 1,148
     - 98.5
     - 98.6
   * - 1
     - 1,670
     - 172.6
     - 134.5
   * - 2
     - 931
     - 87.8
     - 95.6
   * - 3
     - 1,982
     - 127.0
     - 116.4
   * - 4
     - 6,565
     - 149.4
     - 127.5
   * - 5
     - 3,402
     - 122.7
     - 122.4
   * - 6
     - 3,963
     - 121.6
     - 112.5
   * - 7
     - 2,736
     - 90.1
     - 90.2

The taps are then evened to the latest, so the mean arrival follows the deepest tap. The flow's final
report read a mean arrival at SS of 379.9 ps before and 338.6 ps after, setup +15.7 and +32.4 ps, hold
+8.0 and +6.9 ps (build ``build/g1500x``, 8 threads). The sign-off figures of the grade are in run G2.

The 1.41 GHz block's aim was missed because the read holding register's gate was spread over 217 um
(run C3). In the grade the 32 read holding registers were placed within 8.3 um of each other (x = 50.7 to
59.0 um) without a region, so a placement region for them was not tried. The gate copies deal with the
same cause for every gate, and the registers stay where their data places them.
