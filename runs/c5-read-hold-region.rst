C5: a placement region for the read holding register in the grade
==================================================================

Release 1.0 missed the clock section's aim (350 ps of insertion at SS, 30 ps of skew) at 359.5 and
31.7 ps, with the read holding register's clock gate spread over 217 um (run C3). Run C4 gave the
grade copies of such gates per tap column instead. This run tries the other remedy in the grade: a
placement region that keeps the gate ``u_regs.u_core.u_hold_gate`` and its 32 registers in one box,
x 48 to 56 um and y 46 to 64 um, inside tap column 0 (``flow/grade/read_hold_region.tcl``, set by
``READ_HOLD_REGION``).

Both layouts below are the grade at commit c33e317 (its pins placed as in the 1.41 GHz layout), built
on 8 threads; the second adds the region and nothing else. Figures are the flow's final report (SS with
5% derate, flow parasitics) and ``scripts/clock_stages.tcl`` on the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the region
     - With the region
   * - Read holding registers, x
     - 48.5 to 60.3 um, across taps 0 and 1
     - 48.0 to 54.3 um, tap 0
   * - Copies of the read holding gate
     - 1 (in tap column 1)
     - none
   * - Mean depth below tap 1
     - 134.5 ps (the deepest tap)
     - 113.9 ps
   * - Deepest tap
     - tap 1, 134.5 ps
     - tap 4, 123.9 ps
   * - Mean clock arrival at SS
     - 343.7 ps
     - 326.7 ps
   * - Spread of the arrivals at SS
     - 295.1 to 370.1 ps
     - 297.3 to 349.1 ps
   * - Setup at SS, hold at FF
     - +8.1 ps, +5.8 ps
     - +29.2 ps, +9.1 ps
   * - Worst input port path (``scripts/path_classes.tcl``)
     - -1.7 ps (``est_data[85]``, two hold buffers)
     - +32.2 ps

What was read: without the region some of the read holding registers lay east of x = 58.3 um, in tap
column 1, and the trunk script gave them a copy of the gate there (the gate and its copy stood at
x = 59.8 um). Tap 1 was then the deepest tap, and since the taps are evened to the latest one
(specification, section "Clock tree"), its depth set the arrival of every tap. With the region the
registers and the gate stay in tap 0, and tap 1 is among the shallow taps. Which branch of tap 1 was the
latest without the region was not read, so that the gate copy's branch set tap 1's depth is likely
(as in run C4, where spread gates set it) but not shown. The whole layout has 60 gate copies with the
region.

Placement is sensitive to any change: the region moves 33 instances, yet the rest of the placement
differs too, and part of the 21 ps of setup comes from that. The clock figures follow from the tap
depths above.

The region is kept for the grade (``flow/config.mk``, grade section). The layout rebuilt with it in the
grade's own settings is bit-identical to this run's (routed DEF sha256 56403003...), and run G2 signs it
off. The 1.41 GHz block is not changed, since its routed database must stay as signed off.
