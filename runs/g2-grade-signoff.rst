G2: the 1,500 MHz grade signs off
=================================

Run G2 is the whole sign-off run of the grade's configuration, ``signoff/paola_mca_1500.toml``, on the
layout that commit 4fa1882 builds with ``GRADE=1500`` on 8 threads (routed DEF sha256 56403003...). It
was started from main at commit dd5b642 as ``make grade-signoff-build SIGNOFF_ARGS="-j 8 --record"``,
which found the layout up to date, ran the sign-off command and then the project's own checks.

How the layout got here
-----------------------

* Run G0 laid the grade out at 667 ps for the first time and read the paths by class (no RTL change
  needed).
* Run C4 sized the clock gates to SLVT and copied gates whose registers span several tap columns.
* A first whole run, G1, on an earlier layout of the grade (before commit dec42ba), passed 27 checks and
  failed one: the electrical check's port buffers, on ``cfg_rst_n``, where repair at the tree had moved
  the first flop of the reset synchronizer onto the port's net. The grade now holds the input ports' nets as placed through
  that repair (``KEEP_PORT_BUFFERS``). Its figures were not kept in ``runs/signoff.csv``.
* The project's slot check then found 317 pins, and their order, different from the 1.41 GHz layout.
  The grade's don't-use hook is given to the flow as ``FOOTPRINT_TCL``, and with it set the flow leaves
  out its own pin placement, so the pins had stayed where the floorplan put them. The grade now places
  every signal pin from a table of the 1.41 GHz layout's pins before global placement
  (``flow/grade/slot_pins.tcl``, table written by ``scripts/slot_pins.py``). With the pins in place the
  flow read setup +8.1 ps and hold +5.8 ps, below both aims, on an input path with two hold buffers.
* Run C5 kept the read holding register and its gate in one tap column: setup +29.2 ps, hold +9.1 ps,
  mean clock arrival at SS 326.7 ps by the flow. It was kept, and G2 judges that layout.

Result
------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  crossings    7 of 7 items passed, 434 s
   PASS  equiv        6 of 6 items passed, 669 s
   PASS  bench        16 of 16 items passed, 682 s
   PASS  electrical   13 of 13 items passed, 698 s
   PASS  slack        36 of 36 items passed, 721 s
   PASS  lvs          7 of 7 items passed, 933 s
   PASS  clocks       16 of 16 items passed, 2078 s
   PASS  power        4 of 4 items passed, 2228 s
   PASS  ir           2 of 2 items passed, 2893 s
   PASS  drc          3 of 3 items passed, 3462 s
   PASS  mutants      2 of 2 items passed, 3530 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_matrices_per_us=121.4 synth_cells=1.0963e+05 die_area_um2=51438 ... power_mw=186.4
   ... period_ns=0.667 setup_slack_ns=0.036892 hold_slack_ns=0.009325 ...
   SIGNOFF PASS paola_mca_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 59 minutes on 8 cores; a continuous-integration dry run shared the machine for its first
few minutes.

Slack of the whole run, written by ``scripts/slack_table.py`` from its report, in ps (worst of register
and port paths):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +36.9
     - +23.7
   * - func
     - TT
     - +117.1
     - +15.9
   * - func
     - FF
     - +155.8
     - +9.3
   * - shift
     - SS
     - +4,719.7
     - +23.7
   * - shift
     - TT
     - +4,964.3
     - +15.9
   * - shift
     - FF
     - +5,104.8
     - +9.3

Both aims are met: setup +36.9 ps against +10 at SS, hold +9.3 ps against +5 at FF.

.. list-table:: Other figures of run G2
   :header-rows: 1

   * - Figure
     - Value
   * - Workload throughput at 667 ps
     - 121.4 matrices/us (at least 120)
   * - Die area
     - 51,438 um2 (the 1.41 GHz die)
   * - Worst slew, load
     - 270 ps at SS, 11.2 fF at FF (limits 320 ps, 23.04 fF)
   * - Mean clock arrival at SS, TT, FF
     - 340.6, 271.9, 235.6 ps
   * - Port registers from the mean
     - 15.3 ps at SS, 13.6 at TT, 12.5 at FF (limit 33.35 ps, 5% of the period)
   * - Power at TT on the workload
     - 186.4 mW: 84.3 mW standard cells, 75.1 mW SRAM Liberty power, 27.0 mW added for the SRAMs
       (``scripts/power_split.py``)
   * - Drop
     - 1.02% VDD (7.15 mV), 0.98% VSS (6.86 mV)
   * - Synthesized cells (sign-off's count)
     - 109,627

The bench, the gate-level simulation, coverage and mutants ran on the grade's RTL and netlist at
667 ps.

Own checks
----------

``make grade-own-checks`` on the same layout, run before G2 (the target above runs them again):

.. code-block:: text

   PASS scan shift: 16 chains of 1493, ... 136 flops repeat their input
   PASS four-state reset: est_ready, rpt_valid, rpt_last and cfg_ack known after reset, through idle and traffic
   PASS utilization at the floorplan 59.10% (at most 63%, in the 1.41 GHz outline)
   PASS die and core equal the frozen outline (die 0 0 453.60 113.40, core 2.16 2.16 451.44 111.24)
   PASS SLVT share 24.75% of 125128 instances (at most 28%)
   PASS SS clk: insertion 326.8 ps mean (297.4 to 345.2), skew 47.8 ps, port registers within 16.1 ps of the mean (30 allowed)
   PASS TT clk: insertion 259.4 ps mean (237.0 to 273.2), skew 36.2 ps, port registers within 14.0 ps of the mean (30 allowed)
   PASS FF clk: insertion 223.7 ps mean (205.1 to 235.6), skew 30.5 ps, port registers within 12.7 ps of the mean (30 allowed)
   PASS latency: buffer read to result write 357 cycles at most (380 allowed)
   PASS 319 pins equal (differ: , extra: )
   PASS pin order on every edge
   PASS 18 macros in place (differ: )
   PASS 116250 supply wiring lines equal
   PASS no banned instance in the layout and no banned name in the RTL
   PASS own checks

``make grade-own-slot-fails`` shows the slot check failing on a copy with ``cfg_ack`` moved (pins and
pin order) and on a copy with one SRAM moved. The floorplan rule of the area check was seen to fail on a
copy of the grade's floorplan with its top rows cut (65.77%).

Equivalence: ``make grade-equiv`` proved the routed netlist equal to the RTL, once
``scripts/merge_gate_copies.py`` had merged the 60 clock gate copies back into their originals, each
copy's clock, enable and test enable shown to be its original's signals (same net, same buffer tree,
or, for two enables that repair had rebuilt, the same truth table). Unmerged, an earlier layout's proof
ended undecided after 18 minutes with 1,652 registers unpaired. Six mutated netlists (an enable or a
clock moved to another net, an enable cone with another function, the original missing, an unreadable
line, a missing Liberty file) each failed the merge.

Hand-off: ``make grade-handoff`` wrote the grade's views, ``grade-handoff-check`` passed, and
``grade-handoff-compare`` found all 120 compared checks within 2.32 ps of flat timing (tolerance 3 ps).

Worst setup path of each class on this layout, ``scripts/path_classes.tcl`` at SS with the flow's
parasitics (these read a few ps below sign-off):

.. code-block:: text

   gain stage                      29.2 ps  u_array.g_rotator[18].u_rotator.operand_y[15] -> ...stage_y[0][15]
   micro-rotation                  42.7 ps  u_array.g_rotator[19].u_rotator.stage_y[4][17] -> g_rotator[20]...stage_x[5][15]
   column ordering                 47.9 ps  u_buffer.g_bank[0].g_lane[6].u_sram.rdata[39] -> u_column_order.out_data[135]
   crossings                      461.1 ps  u_regs.u_port.read_req -> u_regs.u_core.u_sync.stage1[0]
   subband average                 38.7 ps  u_report.u_average.op_recip[17] -> u_report.u_average.partial[3][16]
   metrics                         54.8 ps  u_report.u_metrics.lg_spread[11] -> u_report.u_metrics.cond[13]
   SRAM read                      308.1 ps  u_buffer.g_bank[1].g_lane[1].u_sram.u_macro/rd_out[24] -> ...rdata[24]
   input ports                     32.2 ps  est_data[5] -> u_rx.head[5]
   output ports                    97.3 ps  u_report.u_average.result[1] -> scan_out[6]

Open
----

* The register clock arrivals at SS spread over 47.8 ps by the own clock check, against the clock
  section's skew aim of 30 ps. The insertion aim of 350 ps is met (340.6 ps by sign-off). The taps are
  evened to the latest tap, and the tap means still differ by up to 22 ps (run C5).
* The grade's flow reads the pins from a table of the 1.41 GHz layout. If that layout were ever built
  anew with other pins, the table must be written again (``scripts/slot_pins.py``); the slot check would
  fail first.
