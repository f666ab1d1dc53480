G0: first layout of the 1,500 MHz grade
=======================================

The grade was synthesized at 667 ps on the updated kit (commit 4eca3ff) and laid out with the 1.41 GHz
block's floorplan, grid, clock trunk and settings, on 8 threads. Nothing was changed for speed before
this run, so that the worst paths could be read by class first.

Synthesis gave 109,627 cells (94,670 without buffers and inverters), 22,535 registers and 25.4% SLVT, in
57 seconds. Its estimate missed the clock by 69 ps (10.3%), with the latest path from the buffer's pair
select into the column ordering. At 709 ps the same estimate had met the clock with 6 ps to spare. The
area fell from 28,165 to 26,862 um2, because the grade's synthesis may use the weak drives.

Placement took 38 seconds. The placed repair reached -1.2 ps (total -3.5 ps) with ideal clocks:

.. code-block:: text

   worst slack max -1.19
   tns max -3.46
       -1.2  u_report.u_average.op_recip[1] -> u_report.u_average.partial[0][25]
       -0.7  u_array.g_rotator[5].u_rotator.operand_y[1] -> u_array.g_rotator[5].u_rotator.stage_y[0][13]
       -0.7  u_buffer.g_bank[0].g_lane[3].u_sram.rdata[2] -> u_buffer.u_column_order.norm_word[2][0][2]
        9.1  u_report.u_metrics.out_capacity[0] -> u_report.u_average.g_close[1].metrics_value[22]
      198.2  u_regs.u_port.read_index[2] -> u_regs.u_core.read_hold[0]

.. list-table:: Worst setup slack by class after placement, ps
   :header-rows: 1

   * - Class
     - Slack
   * - Subband average (reciprocal times sum)
     - -1.2
   * - Gain stage
     - -0.7
   * - SRAM read data into the column ordering
     - -0.7
   * - Metrics into the subband sums
     - +9.1
   * - Micro-rotation stages
     - not among the 40 worst (above +10)
   * - Ports
     - not among the 40 worst
   * - Crossings (read index into the read holding register)
     - +198.2

Every class was within a few ps of the clock after placement, so no RTL change was needed, and the
first fixes went to the clock structure. The tree and routing took 1 minute 42 seconds. The flow's final
report read +28.1 ps of setup at SS and +8.5 ps of hold at FF, and a mean clock arrival of 373.5 ps at SS.

The sign-off command (``--only slack,clocks,electrical``, 14 minutes) read setup +32.3 ps at SS and hold
+8.1 ps at FF, a mean insertion of 381.5 ps at SS and port registers within 9.9 ps of it. The electrical
check failed on three pins of one net: the inverter of the constant ``scan_mode`` input, a minimum-size
cell that the grade's synthesis chose, drove 58 um and reached 0.76 ns of slew at SS against 0.32 ns.
Repair leaves a constant net alone. The placed repair now sizes such drivers up (run G1 has the result).

The bench at 667 ps (``make grade-signoff-bench``) ran the workload at 121.4 matrices per us, against at
least 120.
