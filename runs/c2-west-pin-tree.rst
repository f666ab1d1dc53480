C2: tree balanced from the west pin
===================================

This run measures the clock tree of run I1 as the flow builds it: the tree builder balances every
register and clock gate of ``clk`` from the west pin, with a skew bound of 30 ps and a slew aim of 60
ps, and each SRAM hangs on the input net of its nearest clock gate. The routed layout of run I1 was
measured as it stood, without a new build. It is the reference for the clock trunk of run C3.

The tree has 1,231 buffers on ``clk`` and 44 on ``cfg_clk``, and paths of 10 to 13 levels. The tree
builder reaches the east end of the strip through about 450 um of wire from the pin, and then delays
every nearer branch to match it, so two thirds of the period is spent in the tree. On-chip variation is
derated over all of it, and paths whose clocks part early in the tree pay for that.

Results
-------

Insertion and skew are read by the sign-off command (``signoff run signoff/paola_mca.toml --only
slack,clocks,electrical``) on its own extraction. The project's clock check (``make own-clocks``)
estimates the wires from the placement, so it reads the tree later.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean insertion, sign-off
     - 486.4 ps
     - 360.1 ps
     - 286.5 ps
   * - Port registers from the mean, sign-off
     - 25.6 ps
     - 22.8 ps
     - 20.6 ps
   * - Mean insertion, clock check
     - 544.8 ps
     - 409.0 ps
     - 329.2 ps
   * - Clock pin arrivals, clock check, SRAMs included
     - 525.4 to 562.2 ps
     - 396.2 to 424.6 ps
     - 319.8 to 346.1 ps

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.037215 hold_slack_ns=0.004772 clock_latency_ns=0.4864
            clock_skew_ns=0.045476 port_skew_ns=0.025620 clock_slew_ps=40.946

Hold repair added 7,766 buffers at the tree and 74 on the global routes. The clock network has 1,293
buffers (248 um2) and draws 13.4 mW of the block's 367 mW, by the timer's power report at TT with the
default switching activity on the flow's extraction. The whole sign-off run was not repeated.
