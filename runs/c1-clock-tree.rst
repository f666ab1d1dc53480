C1: clock tree
=============

Five clock tree runs on the placed design of run P2 settled how the SRAMs join the tree, how shift-mode
hold is repaired and where the receiver's registers may stand. Each run built the tree with a skew
bound of 30 ps and a register slew aim of 60 ps, read the constraints again against the tree and
repaired setup and hold at the slow and fast corners with a hold margin of 10 ps. A run took about one
minute on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS ps
     - Hold WNS ps
     - Result
   * - 1
     - SRAM clock pins taken off before the tree and hung on the leaf of the nearest register;
       ``scan_en`` left free
     - -1,548 (stopped)
     - -277
     - one leaf drove six SRAMs (173 fF, 479 ps slew at the pins), and the ``scan_en`` tree was timed
       at 709 ps
   * - 2
     - each SRAM driven by its own BUFx12f from the input net of the nearest clock gate; false path
       from ``scan_en``
     - -152.6
     - +4.8
     - two receiver clock gates missed their enable setup
   * - 3
     - as 2 with the tree builder's own gate cloning
     - -152.6
     - +4.8
     - no change: the builder copied no gate
   * - 4
     - receiver clock gates copied for each group of nearby registers
     - -127.1
     - +10.0
     - the copy for the east group still missed
   * - 5
     - receiver registers moved next to their gates after placement
     - -49.4
     - +1.1
     - met after global routing, but see below

Run 1 hung the SRAMs on the few ungated leaves of ``clk`` (1,353 registers), which lie far from the
buffer columns, so the SRAM clocks arrived 300 ps after the write-data registers. Every register near
an SRAM sits behind a clock gate, so from run 2 on each SRAM gets its own buffer from the gate's input
net. The buffer takes the place of the gate's delay, and the SRAM's hold at FF fell to -24 ps before
repair.

The ``scan_en`` tree is built for shift at 10 ns and reads 1.7 ns at func speed. Sign-off holds
``scan_en`` constant in both modes and never times it, so the flow does the same with a false path
from the port, while the case analysis on it is removed. The SI paths are then timed, and hold repair
covers the shift paths.

.. code-block:: text

   Startpoint: est_valid (input port clocked by clk)
   Endpoint: u_rx.u_head_gate.u_icg (rising clock gating-check end-point clocked by clk)
     285.0  841.2 ^ input external delay
    1005.7         data arrival time
     942.1 ^ u_rx.u_head_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
    -152.6   slack (VIOLATED)

The receiver's head and skid registers hold the core setting with each beat. The placer had drawn those
32 bits of each register to the register block at the east end (x = 427 um), so each of the two gates
drove registers at both ends of the strip and was clocked 300 ps ahead of them. Copying the gates in
run 4 left the enable of the east copy crossing the strip. Run 5 moved the registers back to the west
edge, which met timing but left them on east ``scan_en`` leaves and scan chain neighbours: sign-off then
read a slew of 1.53 ns at ``u_rx.skid[147]/SE`` (run R1). The registers are now kept in the west 10 um
of the core by a placement region from the start of global placement (``flow/place_regions.tcl``), so
scan stitching and the ``scan_en`` tree see them where they stay.

Clock figures of run 5 after repair, with placement estimates:

.. code-block:: text

   clk at slow: 22415 registers, latency 434.4 to 501.5 ps, mean 480.2 ps
   clk at slow: port registers at most +8.1 ps from the mean
   clk at fast: 22415 registers, latency 257.2 to 297.5 ps, mean 278.3 ps
   clk at fast: port registers at most +9.8 ps from the mean

The hold repair added 7,804 buffers (2.1% of area), mostly on scan shift paths and on the SRAM inputs.
