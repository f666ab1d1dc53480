C3: clock trunk and H-tree
==========================

A buffer at the west pin drives a trunk to the root at the middle of the strip. The root drives one node
at the middle of each half, and each node drives four taps, one for each 56 um column. The tree builder
builds only below the taps (``flow/clock_trunk.tcl``), after which the taps are evened out
(``flow/clock_balance.tcl``). The run started from the placed design of run I1 and went through ``make
finish``. It took 2 minutes 40 seconds on 4 threads.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion at SS
     - Skew
     - Result
   * - 1
     - trunk with a repeater, taps evened out after the tree only
     - 369.5 ps (flow)
     - 27 ps between taps
     - the taps left the tree within 12 ps of each other, and routing moved them 27 ps apart
   * - 2
     - taps evened out again on a first global route
     - 389 ps (flow)
     - 11 ps between taps
     - the read holding register's gate sets the latest tap
   * - 3
     - clock gates sized up from ICGx1 RVT to ICGx2 SLVT, no repeater, trunk nets named apart from their
       buffers
     - 358.0 ps
     - 32.2 ps
     - hold 4.7 ps short at FF on two scan chain inputs
   * - 4
     - hold padded on global routes wherever the estimate reads a miss
     - 359.5 ps
     - 31.7 ps
     - kept

Figures marked flow are the flow's own timing of its extraction; the others are the sign-off
command's. On trial 2 the sign-off command read 284 ps, because the buffers and the nets of the trunk
had the same names: the SPEF reader took the nodes of those nets for pins of the buffers (STA-1652) and
timed the trunk as ideal wire. The nets are now named apart.

The tree builder builds each net of ``-clk_nets`` on its own. In a first try with the taps and the 849
gated nets in one call, no tap tree knew the depth of the branches behind its gates, and the arrivals
spread from 278 to 542 ps. Built in two calls, gated branches first, each tap came out within about 20
ps, and the spread left is between taps, which a tap's deepest branch sets. After the tree, the balance
reads each tap's register arrivals at the slow corner and delays every tap to the latest one, with
buffers ahead of the tap and, for the last few ps, a slower threshold voltage of the tap itself.

.. code-block:: text

   Clock tap clkbuf_tap_2: 23.4 ps wanted, 23.8 ps added with 1 buffers, tap BUFx16f_ASAP7_75t_SL
   Clock tap clkbuf_tap_7: 53.4 ps wanted, 55.1 ps added with 2 buffers, tap BUFx16f_ASAP7_75t_SL

These were tried and left out: a double-width rule on the trunk, which the router writes at minimum
width and without its spacing (DRT-9973), so the trunk has a double-spacing rule alone; a trunk of
CKINVDCx20 inverters, whose 30 fF input loaded the port; a repeater halfway along the trunk, 10 ps later
and 20 ps more skew after routing; the read holding register's gate, whose 32 bits lie between x = 32
and 249 um, moved up to the half node, after which the tree builder slowed its branch; four, sixteen or
thirty-two taps instead of eight, where four came out up to 10 ps earlier at the tree but follow the
units less closely; and a register slew aim of 75 ps, which made the tree later. The router put the
trunk and the H-tree on M6 and M7 without a layer setting.

Results
-------

.. list-table:: Run C2 against run C3, sign-off on routed layouts
   :header-rows: 1

   * - Figure
     - C2, west pin
     - C3, trunk
   * - Mean insertion at SS
     - 486.4 ps
     - 359.5 ps
   * - Mean insertion at TT
     - 360.1 ps
     - 285.8 ps
   * - Mean insertion at FF
     - 286.5 ps
     - 246.5 ps
   * - Clock skew (sign-off figure)
     - 45.5 ps
     - 31.7 ps
   * - Port registers from the mean, SS, TT, FF
     - 25.6, 22.8, 20.6 ps
     - 9.6, 8.4, 10.7 ps
   * - Setup WNS at SS
     - +37.2 ps
     - +30.1 ps
   * - Hold WNS at FF
     - +4.8 ps
     - +7.3 ps
   * - Clock slew at the registers, TT
     - 40.9 ps
     - 41.3 ps
   * - Hold buffers
     - 7,840
     - 7,580
   * - Clock buffers
     - 1,293 (248 um2)
     - 1,347 (300 um2)
   * - Clock power at TT
     - 13.4 mW
     - 16.7 mW
   * - Block power at TT
     - 367 mW
     - 367 mW
   * - Cells, area
     - 118,277, 18,125 um2
     - 117,812, 18,110 um2
   * - Global-route overflow, router violations
     - 6 edges, 0
     - 7 edges, 0

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.030084 hold_slack_ns=0.007349 clock_latency_ns=0.3595
            clock_skew_ns=0.031725 port_skew_ns=0.011158 clock_slew_ps=41.288

The trunk takes 127 ps off the insertion at SS and 14 ps off the skew. The aim of at most 350 ps at SS
with 30 ps of skew is missed by 10 ps and 2 ps. The way from the pin to the middle and out to either end
is as long as the west pin tree's way to the east end, and the taps are delayed to the latest, in the
west columns, which hold the read holding register's gate with its 32 bits spread over 217 um. Setup
lost 7 ps, on a path inside rotator 5. The clock network draws 3.3 mW more, from its SLVT cells and
larger buffers, while the block's power stays at 367 mW with fewer hold and repair buffers. Clock power
is the timer's report at TT with the default switching activity on the flow's extraction.

The project's clock check passes at every corner, with port registers within 17.2 ps of the mean at SS,
14.0 ps at TT and 15.6 ps at FF. Its range of arrivals is wider than sign-off's for two reasons. It
counts the SRAM clock pins, which the timer does not mark as macros, and they set both ends of its range
(343.6 and 438.1 ps at SS). It also estimates the wires from the placement at the resistance of M5, and
reads the flops from 389.7 to 433.6 ps at SS, where the timer on the flow's extraction reads 330.6 to
360.0 ps. The routed netlist proves equal to the RTL (``make equiv``, which then had another name, 28 s). The whole sign-off run,
with DRC, LVS, IR drop and power, was not made on this layout.
