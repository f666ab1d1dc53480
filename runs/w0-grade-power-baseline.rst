W0: the grade's power baseline
==============================

Run G2 spent 159.4 mW at TT on the workload (``test=workload,seed=1``) in its sign-off power table,
of which the 18 fakeram_256x64 SRAMs take 75.05 mW and the standard cells 84.35 mW. Its cells cover
17,461 um2. This record splits both figures before the grade is changed to spend less of them.

Method
------

``scripts/power_breakdown.py`` reads four inputs of G2: the sign-off's per-instance power table (TT,
with the workload's gate-level activity annotated), the activity itself, the routed netlist
(``6_final.v``) and the cell LEFs, which give each cell's area and pin directions. It checks that every
netlist instance is in the power table with the same cell, and that its table totals equal the power
table's standard cells (84.35 mW). The switching power of a net is charged to its driver, as in the
power table.

Registers and SRAMs take their unit from their name. A clock buffer, clock inverter or clock gate takes
the unit that most of the registers below it belong to, found by walking up the driver chain from every
register and SRAM clock pin. Every other cell is given a unit by a breadth-first walk backwards from the
D, SI and SE pins of the registers, the enable pins of the clock gates and the input pins of the SRAMs,
all started together: a cell takes the unit of the first pin whose walk reaches it, so logic shared by
two units goes to the nearer. The walk stops at registers, clock gates and SRAMs. Cells that reach no
such pin take the unit of the cell that drives them (none was left over in G2).

A register's internal power was split into its clock pin and its data by a least-squares fit over all
registers of one cell, internal power = a × CLK transitions/s + b × output transitions/s, with no
constant term. Cells with fewer than 20 instances use the fit over every register. The clock-pin part of
each register is a × its CLK activity. The median internal energy per clock transition of registers
whose outputs change in fewer than 0.2% of their clock edges is shown beside the fit as a check.

A shift pair is a register and the register that drives its SI pin through buffers and inverters. Its
clock leaf is the cell that drives its CLK net. A hold buffer is sorted by the register pins that a
forward walk from it reaches. Clock activity is normalized to the ``clk`` port's measured 2.9985e9
transitions/s, so "Clocked" is the fraction of cycles in which a group's gate passes the clock (GCLK
transitions over the port's), and "Change" is output transitions per cycle (1.0 for a bit that changes
in every cycle).

The tables were generated with this command, run from the top of the repository:

.. code-block:: text

   python3 scripts/power_breakdown.py \
     --power build/signoff/paola_mca_1500/power/instances.tsv \
     --activity build/signoff/paola_mca_1500/activity/activity.tcl \
     --netlist build/g1500/flow/results/asap7/paola_mca/base/6_final.v \
     --lef build/kit/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef build/kit/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
     --lef build/kit/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
     --lef build/kit/platform/lef/fakeram_256x64.lef \
     --cell-area 17461.0809 --groups 25

It ran in about 20 seconds and ended with ``standard cells: 125128 instances, 84.35 mW`` and
``cell_area_um2 matches: Logic cells (no SRAM, fill, tap or decap)``. It exits 1 when an input line
can't be read, a netlist cell or pin is missing from the LEFs, an instance is missing from the power
table, the totals disagree or no area definition matches the given figure. It was seen to fail on an
activity file with a broken line, on a power table with an unreadable number, with ``--cell-area
17400`` and with the SLVT LEF left out.

Tables
------

The area that sign-off reports as ``cell_area_um2`` is the area of the logic cells alone: every placed
standard cell except FILLER, FILLERxp5, DECAP and TAPCELL cells, and without the SRAMs. It matches within
0.05 um2.

.. list-table:: Cell area against cell_area_um2 = 17,461.1
   :header-rows: 1
   :widths: 50 20 20

   * - Cells counted
     - Area (um2)
     - Difference (um2)
   * - Logic cells (no SRAM, fill, tap or decap)
     - 17,461.1
     - -0.0
   * - Logic cells and tap cells
     - 17,663.2
     - +202.1
   * - Logic, tap and decap cells
     - 32,205.6
     - +14,744.5
   * - Every standard cell, fill included
     - 33,369.5
     - +15,908.5
   * - Logic cells and SRAMs
     - 30,101.4
     - +12,640.3

.. list-table:: Standard cells by unit
   :header-rows: 1

   * - Unit
     - Count
     - Area (um2)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Of which clock tree and gates (mW)
   * - u_buffer SRAM wrappers
     - 6,881
     - 1,205.0
     - 1.65
     - 1.64
     - 0.02
     - 3.31
     - 2.26
   * - u_buffer column ordering
     - 6,615
     - 835.9
     - 0.39
     - 0.51
     - 0.02
     - 0.92
     - 0.09
   * - u_buffer other
     - 631
     - 110.5
     - 0.23
     - 0.10
     - 0.00
     - 0.33
     - 0.17
   * - u_array rotator datapath
     - 80,878
     - 9,724.1
     - 33.11
     - 25.84
     - 0.17
     - 59.11
     - 8.38
   * - u_array delay lines
     - 4,639
     - 998.4
     - 6.27
     - 3.13
     - 0.01
     - 9.41
     - 2.07
   * - u_array stores
     - 6,437
     - 1,812.5
     - 2.39
     - 1.13
     - 0.02
     - 3.55
     - 1.35
   * - u_array other
     - 959
     - 162.8
     - 0.81
     - 0.37
     - 0.00
     - 1.18
     - 0.42
   * - u_report metrics
     - 4,077
     - 482.6
     - 1.50
     - 0.52
     - 0.00
     - 2.03
     - 0.80
   * - u_report averages
     - 5,559
     - 748.4
     - 1.11
     - 0.47
     - 0.01
     - 1.59
     - 0.77
   * - u_report sort
     - 592
     - 84.6
     - 0.31
     - 0.09
     - 0.00
     - 0.41
     - 0.16
   * - u_report result store
     - 891
     - 163.9
     - 0.24
     - 0.17
     - 0.00
     - 0.42
     - 0.27
   * - u_report sequencer
     - 713
     - 74.9
     - 0.03
     - 0.00
     - 0.00
     - 0.03
     - 0.01
   * - u_report queues
     - 1,765
     - 410.8
     - 0.33
     - 0.23
     - 0.01
     - 0.57
     - 0.48
   * - u_report other
     - 652
     - 104.1
     - 0.09
     - 0.05
     - 0.00
     - 0.14
     - 0.10
   * - u_regs core
     - 783
     - 115.0
     - 0.39
     - 0.11
     - 0.00
     - 0.50
     - 0.22
   * - u_regs port
     - 763
     - 100.0
     - 0.02
     - 0.01
     - 0.00
     - 0.03
     - 0.02
   * - u_rx
     - 2,249
     - 320.5
     - 0.50
     - 0.30
     - 0.00
     - 0.81
     - 0.22
   * - synchronizers
     - 39
     - 6.5
     - 0.01
     - 0.00
     - 0.00
     - 0.01
     - 0.00
   * - top level
     - 5
     - 0.7
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Total
     - 125,128
     - 17,461.1
     - 49.39
     - 34.68
     - 0.28
     - 84.35
     - 17.77

.. list-table:: Standard cells by kind
   :header-rows: 1

   * - Kind
     - Count
     - Area (um2)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - clock tree buffers and inverters
     - 1,336
     - 290.3
     - 7.85
     - 8.77
     - 0.05
     - 16.68
   * - clock gates
     - 598
     - 165.7
     - 0.70
     - 0.37
     - 0.02
     - 1.10
   * - registers, clock pin
     - 
     - 
     - 20.70
     - 
     - 
     - 20.70
   * - registers, data
     - 22,535
     - 8,218.8
     - 9.61
     - 5.96
     - 0.04
     - 15.61
   * - combinational logic
     - 84,429
     - 7,642.6
     - 9.18
     - 15.11
     - 0.13
     - 24.42
   * - hold buffers
     - 5,618
     - 349.9
     - 0.25
     - 0.20
     - 0.00
     - 0.46
   * - timing-repair buffers
     - 8,171
     - 580.9
     - 0.93
     - 3.97
     - 0.03
     - 4.93
   * - remap logic
     - 1,528
     - 133.8
     - 0.16
     - 0.26
     - 0.00
     - 0.43
   * - port buffers
     - 244
     - 14.8
     - 0.01
     - 0.03
     - 0.00
     - 0.04
   * - scan enable tree
     - 595
     - 61.1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - scan output inverters
     - 9
     - 0.4
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - tie cells
     - 65
     - 2.8
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Total
     - 125,128
     - 17,461.1
     - 49.39
     - 34.68
     - 0.28
     - 84.35

.. list-table:: Register internal energy fitted per cell
   :header-rows: 1

   * - Cell
     - Count
     - Fit over
     - Per clock transition (fJ)
     - Per output transition (fJ)
     - Quiet registers, median per clock transition (fJ)
   * - DFFHQNx1_ASAP7_75t_R
     - 3
     - all registers
     - 0.603
     - 1.311
     - 0.592 (2)
   * - DFFHQNx2_ASAP7_75t_R
     - 1
     - all registers
     - 0.603
     - 1.311
     - none
   * - SDFHx1_ASAP7_75t_L
     - 1,421
     - own
     - 0.610
     - 1.364
     - 0.622 (307)
   * - SDFHx1_ASAP7_75t_R
     - 19,969
     - own
     - 0.590
     - 1.277
     - 0.605 (796)
   * - SDFHx1_ASAP7_75t_SL
     - 850
     - own
     - 0.683
     - 1.642
     - 0.701 (48)
   * - SDFHx2_ASAP7_75t_L
     - 18
     - all registers
     - 0.603
     - 1.311
     - 0.626 (2)
   * - SDFHx2_ASAP7_75t_R
     - 2
     - all registers
     - 0.603
     - 1.311
     - none
   * - SDFHx2_ASAP7_75t_SL
     - 213
     - own
     - 0.696
     - 2.074
     - 0.749 (4)
   * - SDFHx3_ASAP7_75t_SL
     - 58
     - own
     - 0.667
     - 3.023
     - 0.647 (2)

.. list-table:: Leakage by threshold voltage
   :header-rows: 1

   * - Threshold
     - Count
     - Area (um2)
     - Leakage (mW)
     - Share (%)
   * - LVT
     - 34,866
     - 3,722.9
     - 0.02
     - 7.0
   * - RVT
     - 59,290
     - 10,450.9
     - 0.01
     - 2.7
   * - SLVT
     - 30,972
     - 3,287.3
     - 0.25
     - 90.3
   * - Total
     - 125,128
     - 17,461.1
     - 0.28
     - 100.0

.. list-table:: Hold buffers by the register pin they reach
   :header-rows: 1

   * - Endpoint
     - Count
     - Area (um2)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - scan input (SI) only
     - 3,392
     - 200.7
     - 0.20
     - 0.14
     - 0.00
     - 0.34
   * - SRAM inputs only
     - 1,488
     - 103.5
     - 0.01
     - 0.04
     - 0.00
     - 0.05
   * - functional D only
     - 696
     - 43.1
     - 0.04
     - 0.02
     - 0.00
     - 0.06
   * - both D and SI
     - 39
     - 2.4
     - 0.00
     - 0.01
     - 0.00
     - 0.01
   * - mixed (SI, SRAM)
     - 2
     - 0.1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - mixed (D, clock gate)
     - 1
     - 0.1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Total
     - 5,618
     - 349.9
     - 0.25
     - 0.20
     - 0.00
     - 0.46

.. list-table:: Scan shift pairs by clock leaf
   :header-rows: 1

   * - Shift pair
     - Pairs
     - With SI hold buffers
     - Hold buffers
     - Area (um2)
     - Total (mW)
   * - same clock leaf buffer
     - 11,525
     - 0
     - 0
     - 0.0
     - 0.00
   * - different clock leaf buffers
     - 10,990
     - 2,668
     - 3,352
     - 198.1
     - 0.34
   * - chain start (scan_in port)
     - 16
     - 15
     - 40
     - 2.6
     - 0.00
   * - no scan input
     - 4
     - 0
     - 0
     - 0.0
     - 0.00
   * - Total
     - 22,535
     - 2,683
     - 3,392
     - 200.7
     - 0.34

.. list-table:: Register groups by power (214 groups)
   :header-rows: 1

   * - Group
     - Flops
     - Gated
     - Clocked
     - Change mean
     - Change max
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - ``u_array.g_rotator[].u_rotator.stage_y[][]``
     - 3,780
     - yes
     - 0.861
     - 0.420
     - 0.468
     - 8.81
     - 2.30
     - 11.11
   * - ``u_array.g_rotator[].u_rotator.stage_x[][]``
     - 3,780
     - yes
     - 0.861
     - 0.394
     - 0.452
     - 8.58
     - 2.01
     - 10.59
   * - ``u_array.g_rotator[].u_code_line.held[]``
     - 840
     - yes
     - 0.861
     - 0.191
     - 0.689
     - 1.70
     - 0.20
     - 1.91
   * - ``u_array.g_store[].u_line.held[]``
     - 4,436
     - yes
     - 0.086
     - 0.036
     - 0.044
     - 1.51
     - 0.09
     - 1.61
   * - ``u_array.g_rotator[].u_chain_y.held[]``
     - 504
     - yes
     - 0.861
     - 0.426
     - 0.447
     - 1.17
     - 0.25
     - 1.43
   * - ``u_array.g_rotator[].u_rotator.operand_y[]``
     - 378
     - yes
     - 0.861
     - 0.411
     - 0.449
     - 1.07
     - 0.24
     - 1.32
   * - ``u_array.g_rotator[].u_rotator.operand_x[]``
     - 378
     - yes
     - 0.861
     - 0.377
     - 0.446
     - 1.03
     - 0.21
     - 1.25
   * - ``u_array.g_rotator[].u_decision_line.held[]``
     - 375
     - yes
     - 0.861
     - 0.403
     - 0.468
     - 0.90
     - 0.15
     - 1.04
   * - ``u_array.g_rotator[].u_chain_x.held[]``
     - 324
     - yes
     - 0.861
     - 0.401
     - 0.450
     - 0.74
     - 0.13
     - 0.86
   * - ``u_array.g_rotator[].u_rotator.u_mode_line.held[]``
     - 210
     - yes
     - 0.861
     - 0.312
     - 0.689
     - 0.46
     - 0.07
     - 0.53
   * - ``u_array.g_rotator[].local_slot[]``
     - 210
     - no
     - 1.000
     - 0.199
     - 0.199
     - 0.46
     - 0.05
     - 0.51
   * - ``u_buffer.g_bank[].g_lane[].u_sram.macro_wdata_n[]``
     - 1,024
     - yes
     - 0.038
     - 0.019
     - 0.031
     - 0.21
     - 0.04
     - 0.25
   * - ``u_report.u_metrics.info[][]``
     - 135
     - no
     - 1.000
     - 0.012
     - 0.132
     - 0.24
     - 0.00
     - 0.24
   * - ``u_report.u_average.partial[][]``
     - 127
     - yes
     - 1.000
     - 0.008
     - 0.072
     - 0.23
     - 0.00
     - 0.23
   * - ``u_buffer.u_column_order.out_data[]``
     - 480
     - yes
     - 0.076
     - 0.038
     - 0.041
     - 0.13
     - 0.04
     - 0.16
   * - ``u_buffer.g_bank[].g_lane[].u_sram.rdata[]``
     - 1,024
     - yes
     - 0.038
     - 0.019
     - 0.030
     - 0.14
     - 0.03
     - 0.16
   * - ``u_rx.head[]``
     - 163
     - yes
     - 0.305
     - 0.120
     - 0.158
     - 0.13
     - 0.02
     - 0.15
   * - ``u_rx.wr_data[]``
     - 128
     - yes
     - 0.305
     - 0.153
     - 0.158
     - 0.11
     - 0.01
     - 0.12
   * - ``u_report.u_metrics.sigma[]``
     - 64
     - no
     - 1.000
     - 0.052
     - 0.077
     - 0.12
     - 0.00
     - 0.12
   * - ``u_report.u_sort.out_sorted[]``
     - 64
     - no
     - 1.000
     - 0.028
     - 0.043
     - 0.11
     - 0.01
     - 0.12
   * - ``u_report.u_sort.value[][]``
     - 64
     - no
     - 1.000
     - 0.028
     - 0.044
     - 0.11
     - 0.00
     - 0.12
   * - ``u_report.u_metrics.capacity[][]``
     - 52
     - no
     - 1.000
     - 0.056
     - 0.079
     - 0.09
     - 0.00
     - 0.10
   * - ``u_report.u_metrics.level[][]``
     - 52
     - no
     - 1.000
     - 0.056
     - 0.079
     - 0.09
     - 0.00
     - 0.10
   * - ``u_report.u_metrics.lg[][]``
     - 48
     - no
     - 1.000
     - 0.061
     - 0.079
     - 0.09
     - 0.01
     - 0.09
   * - ``u_array.g_rotator[].u_rotator.quadrant_x``
     - 21
     - yes
     - 0.861
     - 0.256
     - 0.375
     - 0.06
     - 0.02
     - 0.08
   * - 189 other groups
     - 3,874
     - 
     - 
     - 
     - 
     - 2.00
     - 0.08
     - 2.09
   * - Total
     - 22,535
     - 
     - 
     - 
     - 
     - 30.31
     - 5.96
     - 36.31

.. list-table:: Groups clocked in more than half the cycles, by mean output change
   :header-rows: 1

   * - Change below
     - Groups
     - Flops
     - Clock pin internal (mW)
   * - 0.01
     - 63
     - 601
     - 1.06
   * - 0.05
     - 93
     - 1,053
     - 1.86
   * - 0.10
     - 114
     - 1,465
     - 2.60

.. list-table:: The 20 largest cells by power
   :header-rows: 1

   * - Cell
     - Kind
     - Count
     - Area (um2)
     - Total (mW)
   * - SDFHx1_ASAP7_75t_R
     - registers
     - 19,969
     - 7,278.7
     - 29.73
   * - BUFx12f_ASAP7_75t_SL
     - clock tree buffers and inverters
     - 838
     - 219.9
     - 11.21
   * - SDFHx1_ASAP7_75t_L
     - registers
     - 1,421
     - 518.0
     - 2.94
   * - SDFHx1_ASAP7_75t_SL
     - registers
     - 850
     - 309.8
     - 2.57
   * - BUFx16f_ASAP7_75t_SL
     - clock tree buffers and inverters
     - 48
     - 15.4
     - 1.67
   * - BUFx6f_ASAP7_75t_SL
     - clock tree buffers and inverters
     - 134
     - 19.5
     - 1.42
   * - XOR2xp5_ASAP7_75t_L
     - combinational logic
     - 3,059
     - 401.4
     - 1.18
   * - XNOR2xp5_ASAP7_75t_L
     - combinational logic
     - 3,245
     - 425.8
     - 1.16
   * - ICGx2_ASAP7_75t_SL
     - clock gates
     - 598
     - 165.7
     - 1.10
   * - XNOR2xp5_ASAP7_75t_SL
     - combinational logic
     - 2,227
     - 292.2
     - 1.05
   * - XOR2xp5_ASAP7_75t_SL
     - combinational logic
     - 2,129
     - 279.4
     - 1.01
   * - XNOR2xp5_ASAP7_75t_R
     - combinational logic
     - 3,132
     - 411.0
     - 0.96
   * - INVxp33_ASAP7_75t_R
     - combinational logic
     - 5,176
     - 226.4
     - 0.89
   * - SDFHx2_ASAP7_75t_SL
     - registers
     - 213
     - 80.7
     - 0.84
   * - FAx1_ASAP7_75t_L
     - combinational logic
     - 1,556
     - 317.6
     - 0.81
   * - OAI22xp33_ASAP7_75t_L
     - combinational logic
     - 2,888
     - 252.6
     - 0.63
   * - BUFx3_ASAP7_75t_SL
     - timing-repair buffers
     - 543
     - 47.5
     - 0.60
   * - OAI22xp5_ASAP7_75t_L
     - combinational logic
     - 2,018
     - 176.5
     - 0.60
   * - XOR2xp5_ASAP7_75t_R
     - combinational logic
     - 1,744
     - 228.8
     - 0.53
   * - INVx3_ASAP7_75t_SL
     - combinational logic
     - 342
     - 24.9
     - 0.53

.. list-table:: The 20 largest cells by area
   :header-rows: 1

   * - Cell
     - Kind
     - Count
     - Area (um2)
     - Total (mW)
   * - SDFHx1_ASAP7_75t_R
     - registers
     - 19,969
     - 7,278.7
     - 29.73
   * - SDFHx1_ASAP7_75t_L
     - registers
     - 1,421
     - 518.0
     - 2.94
   * - XNOR2xp5_ASAP7_75t_L
     - combinational logic
     - 3,245
     - 425.8
     - 1.16
   * - XNOR2xp5_ASAP7_75t_R
     - combinational logic
     - 3,132
     - 411.0
     - 0.96
   * - XOR2xp5_ASAP7_75t_L
     - combinational logic
     - 3,059
     - 401.4
     - 1.18
   * - FAx1_ASAP7_75t_L
     - combinational logic
     - 1,556
     - 317.6
     - 0.81
   * - SDFHx1_ASAP7_75t_SL
     - registers
     - 850
     - 309.8
     - 2.57
   * - XNOR2xp5_ASAP7_75t_SL
     - combinational logic
     - 2,227
     - 292.2
     - 1.05
   * - XOR2xp5_ASAP7_75t_SL
     - combinational logic
     - 2,129
     - 279.4
     - 1.01
   * - HB1xp67_ASAP7_75t_R
     - hold buffers
     - 4,558
     - 265.8
     - 0.40
   * - OAI22xp33_ASAP7_75t_L
     - combinational logic
     - 2,888
     - 252.6
     - 0.63
   * - OAI22xp33_ASAP7_75t_R
     - combinational logic
     - 2,738
     - 239.5
     - 0.30
   * - XOR2xp5_ASAP7_75t_R
     - combinational logic
     - 1,744
     - 228.8
     - 0.53
   * - INVxp33_ASAP7_75t_R
     - combinational logic
     - 5,176
     - 226.4
     - 0.89
   * - BUFx12f_ASAP7_75t_SL
     - clock tree buffers and inverters
     - 838
     - 219.9
     - 11.21
   * - OAI22xp5_ASAP7_75t_L
     - combinational logic
     - 2,018
     - 176.5
     - 0.60
   * - ICGx2_ASAP7_75t_SL
     - clock gates
     - 598
     - 165.7
     - 1.10
   * - FAx1_ASAP7_75t_SL
     - combinational logic
     - 811
     - 165.5
     - 0.36
   * - FAx1_ASAP7_75t_R
     - combinational logic
     - 750
     - 153.1
     - 0.39
   * - NOR2xp33_ASAP7_75t_SL
     - combinational logic
     - 2,598
     - 151.5
     - 0.42

What the tables say
-------------------

The kinds agree with sign-off's own split of G2: clock tree and gates 17.77 mW against its
``clock_power_mw`` 17.77, registers 36.31 mW against ``sequential_power_mw`` 36.31, and the remaining
kinds 30.26 mW against ``combinational_power_mw`` 30.26.

Clocking is the largest share. The clock tree (16.68 mW), the clock gates (1.10 mW) and the estimated
register clock pins (20.70 mW) take 38.5 mW, 46% of the standard cells. Of the tree, 838
BUFx12f_ASAP7_75t_SL buffers alone take 11.21 mW and 219.9 um2, so smaller leaf buffers or fewer leaves
are a direct target.

By unit, the rotator datapath takes 59.11 mW (70%) and 9,724 um2 (56%), and with its delay lines 68.5
mW (81%). Its two largest register groups, ``stage_x`` and ``stage_y``, are 7,560 flops and 21.70 mW.
They are already gated, are clocked in 86% of cycles and change in about 0.41 of them, so a clock
enable gains little there. Power can only come down in that unit by having fewer or smaller flops and
less logic toggling.

Registers take 8,219 um2, 47% of the cell area. All but four are scan flops (SDFH), 22,531 of them.
Combinational logic takes 7,643 um2 (44%), with XOR, XNOR and full adder cells first by area.

Few registers are worth a new clock enable. The 114 groups that are clocked in more than half the
cycles and change in fewer than 0.1 of them hold 1,465 flops and 2.60 mW of clock-pin power. The
largest of them are ``u_report.u_metrics.info`` (135 flops, change 0.012), ``u_report.u_sort``
(128 flops, 0.028) and the ``u_regs.u_core`` counters (124 flops, almost no change). The gate of
``u_report.u_average.partial`` passes nearly every clock edge although the group changes in 0.008 of
cycles, so its enable does not gate.

The 5,618 hold buffers take 349.9 um2 (2.0%) but only 0.46 mW. 3,392 of them (200.7 um2) sit on scan
shift paths alone. All but the 40 after the ``scan_in`` ports are on shift pairs whose two registers
hang on different clock leaf buffers. None of the 11,525 pairs under one leaf needed a hold buffer, so ordering the scan chains by
clock leaf could remove most of that area. Another 1,488 (103.5 um2) sit before SRAM inputs. Timing
repair added 8,171 buffers, 580.9 um2 and 4.93 mW, mostly switching power on the nets they drive.

Leakage is 0.28 mW in all, 90% of it in SLVT cells, so a threshold swap saves area or timing margin, not
power.

Estimated, not measured
-----------------------

Every instance's power is sign-off's figure at TT for one workload run (seed 1). The register clock-pin
part (20.70 mW) is the fitted estimate above. The median of the quiet registers reads 2 to 3% above the
fit for the three common SDFHx1 cells, so that figure may be about 0.5 mW low. The Liberty's CLK
internal-power tables were not used. The unit of an unnamed cell follows the walk described in the
method, and a shared clock trunk buffer is charged entirely to the unit with most registers below it,
which overstates the rotator datapath's share of the 17.77 mW of clock by an amount that was not
measured. The routed DEF was not read. Physical-only cells come from the power table, and each cell's
area comes from its LEF.
