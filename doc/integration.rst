Paola-MCA integration
=====================

Paola-MCA is delivered as one flat ASAP7 hard block of 453.60 x 113.40 um, a 4:1 strip meant to lie
between the front-end cluster to the north and the decoder array to the south. Every signal pin is on
one of the two short edges. The estimator link, ``clk``, the resets and the scan inputs enter on the west
edge, and the report link, the register port, ``cfg_clk`` and the scan outputs are on the east edge. The
block runs on ``clk`` at 709 ps and on ``cfg_clk`` at 10 ns, asynchronous to each other, and takes its
supply on M9.

The behaviour of the ports is given in the interface description, and the workings of the block in the
specification. The views are those of the ECO build for the kit's late update, which the sign-off
command passed with the updated Liberty and extraction rules in run E3. Unless a figure names another
run, it comes from that build.

Views
-----

``make handoff`` writes the views into ``build/handoff/``, and ``make handoff-check`` checks that they
agree with each other.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``paola_mca.gds``
     - the routed and merged layout, with the cells' and SRAMs' layouts in it
   * - Abstract
     - ``paola_mca.lef``
     - placement and routing of the chip
   * - Netlist
     - ``paola_mca.v``
     - flat routed netlist without taps, fillers and decaps
   * - Timing models
     - ``paola_mca_SS.lib``, ``paola_mca_TT.lib``, ``paola_mca_FF.lib``
     - chip timing in the functional mode, one corner each
   * - Timing models, scan shift
     - ``paola_mca_shift_SS.lib``, ``paola_mca_shift_TT.lib``, ``paola_mca_shift_FF.lib``
     - chip timing in scan shift, one corner each
   * - Parasitics
     - ``paola_mca_SS.spef``, ``paola_mca_TT.spef``, ``paola_mca_FF.spef``
     - flat timing of the chip with the block's netlist
   * - Constraints
     - ``paola_mca_func.sdc``, ``paola_mca_shift.sdc``
     - the block's own constraints for each mode, with no variable or sourced file
   * - Pin list
     - ``paola_mca_pins.csv``
     - every signal pin with its edge, offset and layer
   * - Frozen design
     - ``paola_mca_signoff.odb``, ``paola_mca_signoff.def``
     - copies of the routed database of the frozen design and its DEF

The views are written from the database named by the make variable ``HANDOFF_DB``. It is the ECO's
database once that exists (``build/eco/paola_mca_eco.odb`` or ``.def``) and the frozen design's routed
database until then. The layout view is the GDS beside that database (``HANDOFF_GDS``). The two copies
always come from the frozen design. The database copy is in the router's own format, which OpenROAD
cannot read, so give other tools the DEF.

Each model is the cell ``paola_mca`` in a library named after its file (``paola_mca_shift_SS`` and so
on). The func models keep the names that they had before the shift models were added.

The 1,500 MHz grade is a build of its own in ``build/g1500/``. ``make grade-handoff`` (the same as
``make handoff GRADE=1500 BUILD=build/g1500``) writes its views into ``build/g1500/handoff/`` from its
routed database, with the updated kit, and every session is given ``PAOLA_GRADE=1500``, which selects
the grade's 667 ps clock in the constraints. ``grade-handoff-check`` and ``grade-handoff-compare`` check
them. The grade's outline, pins, pin order and supply straps are those of the 1.41 GHz block, so this
guide's sections on them hold for both; its clock insertion and supply figures differ and are given in
their sections.

Outline and pins
----------------

The outline is a rectangle from (0, 0) to (453.60, 113.40) um, and the core lies 2.16 um inside it on
every side. The abstract is of class ``BLOCK``. Offsets below are
the centres of the pins, counted northward from the south-west corner of the outline. All pins lie on
the horizontal layers M4 and M6, and each is 0.084 um deep on M4 and 0.069 um deep on M6.

.. list-table:: West edge, 153 pins
   :header-rows: 1

   * - Pins
     - Count
     - Offset, um
     - Layers
   * - ``scan_in[15:0]``
     - 16
     - 2.988 to 101.136
     - 9 on M4, 7 on M6
   * - ``est_data[127:0]``
     - 128
     - 44.748 to 105.516
     - 76 on M4, 52 on M6
   * - ``scan_en``
     - 1
     - 60.588
     - M4
   * - ``rst_n``
     - 1
     - 66.252
     - M4
   * - ``clk``
     - 1
     - 71.440
     - M6
   * - ``scan_mode``
     - 1
     - 87.184
     - M6
   * - ``est_one``
     - 1
     - 107.148
     - M4
   * - ``est_start``
     - 1
     - 107.536
     - M6
   * - ``est_last``
     - 1
     - 108.492
     - M4
   * - ``est_ready``
     - 1
     - 108.944
     - M6
   * - ``est_valid``
     - 1
     - 110.224
     - M6

.. list-table:: East edge, 164 pins
   :header-rows: 1

   * - Pins
     - Count
     - Offset, um
     - Layers
   * - ``cfg_addr[11:0]``
     - 12
     - 0.780 to 111.376
     - 6 on M4, 6 on M6
   * - ``cfg_wdata[31:0]``
     - 32
     - 0.972 to 112.620
     - 20 on M4, 12 on M6
   * - ``scan_out[15:0]``
     - 16
     - 14.316 to 111.632
     - 9 on M4, 7 on M6
   * - ``rpt_data[63:0]``
     - 64
     - 70.764 to 95.532
     - 45 on M4, 19 on M6
   * - ``rpt_valid``
     - 1
     - 96.012
     - M4
   * - ``rpt_ready``
     - 1
     - 96.492
     - M4
   * - ``rpt_last``
     - 1
     - 96.588
     - M4
   * - ``cfg_clk``
     - 1
     - 101.904
     - M6
   * - ``cfg_ack``
     - 1
     - 103.692
     - M4
   * - ``cfg_rst_n``
     - 1
     - 106.128
     - M6
   * - ``cfg_rdata[31:0]``
     - 32
     - 107.052 to 111.504
     - 19 on M4, 13 on M6
   * - ``cfg_we``
     - 1
     - 107.724
     - M4
   * - ``cfg_req``
     - 1
     - 111.564
     - M4

The bits of a bus are not in bit order along the edge, and buses interleave (scan pins sit between the
``est_data`` bits, for example). Take the order of each bit from the pin list. The 20 register-port
inputs that the block does not read (``cfg_addr[1:0]`` and ``cfg_wdata[31:14]``) were placed at the two
ends of the east edge, below 1.5 um and above 112 um. You can tie them or leave them to your logic.

Clocks
------

``clk`` enters at the west edge. A buffer beside the pin drives a trunk to a root at the middle of the
strip, and an H-tree from there reaches eight taps, one for each 56 um column, below which the tree is
balanced over every register and SRAM of the core. ``cfg_clk`` enters at the east edge and feeds its own
small tree for the register port. The block has no clock output and no generated clock.

The block's own clock check (``make own-clocks``), with the parasitics of the hand-off views, gave these
arrivals at the registers, from the clock pin, midway between the early and late derated times. It ran on
the ECO build of run E2, which held 232 repair buffers that run E3 no longer adds, and was not run again
on E3's layout. Sign-off reads the same mean arrival of ``clk`` at SS on both (362.3 ps). The timing
models carry the insertion delay from the extracted parasitics as their ``min_clock_tree_path`` and
``max_clock_tree_path``, with the early and late derates. Those are the latencies that your timer sees.
The model's figures below are for a rising edge that arrives with no slew, and they grow with the slew at
the clock pin.

.. list-table:: Insertion delay of the ECO build of run E2, ps
   :header-rows: 1

   * - Clock
     - Corner
     - Own check, mean (range)
     - Skew
     - Port registers from the mean
     - Timing model, min to max
   * - ``clk``
     - SS
     - 349.1 (330.9 to 361.4)
     - 30.6
     - 10.8
     - 256.3 to 359.1
   * - ``clk``
     - TT
     - 276.6 (265.4 to 285.4)
     - 20.0
     - 6.4
     - 211.2 to 289.1
   * - ``clk``
     - FF
     - 238.1 (226.5 to 247.5)
     - 21.0
     - 8.9
     - 187.3 to 251.5
   * - ``cfg_clk``
     - SS
     - 246.7 (243.0 to 251.3)
     - 8.3
     - 4.6
     - 227.9 to 243.9
   * - ``cfg_clk``
     - TT
     - 192.3 (185.0 to 195.2)
     - 10.3
     - 6.8
     - 176.0 to 191.0
   * - ``cfg_clk``
     - FF
     - 163.2 (148.9 to 165.8)
     - 16.8
     - 13.8
     - 142.5 to 162.9

The 1,500 MHz grade's arrivals, from its own clock check on the routed layout of run W10e (release 1.2's
grade) with the flow's parasitics, and its models' insertion from ``make grade-handoff`` on the same
layout, run in the clone of run V6 after that run had ended:

.. list-table:: Insertion delay of the 1,500 MHz grade, ps
   :header-rows: 1

   * - Clock
     - Corner
     - Own check, mean (range)
     - Skew
     - Port registers from the mean
     - Timing model, min to max
   * - ``clk``
     - SS
     - 353.8 (337.9 to 363.4)
     - 25.5
     - 9.5
     - 267.8 to 360.8
   * - ``clk``
     - TT
     - 280.6 (265.8 to 289.5)
     - 23.7
     - 5.8
     - 219.4 to 289.4
   * - ``clk``
     - FF
     - 241.4 (227.5 to 250.5)
     - 23.0
     - 5.8
     - 193.2 to 250.8
   * - ``cfg_clk``
     - SS
     - 207.0 (202.3 to 210.4)
     - 8.1
     - 2.0
     - 191.0 to 206.1
   * - ``cfg_clk``
     - TT
     - 165.2 (158.9 to 168.2)
     - 9.4
     - 2.6
     - 151.0 to 165.7
   * - ``cfg_clk``
     - FF
     - 142.8 (134.6 to 145.8)
     - 11.2
     - 4.5
     - 129.0 to 144.4

The grade's mean arrival at SS is 28.4 ps later on ``clk`` and 7.3 ps earlier on ``cfg_clk`` than on the
layout before it (run W9), so balance to the views of the grade that you build. The arrivals are those of
the own clock check in run V6, which read the same figures on the same layout.

Balance your tree to the model's latency, not to the clock pin. The registers on port paths lie within
30 ps of the mean arrival at every corner (the sign-off limit), so the port budgets below hold for every
port register once your launch and capture are balanced to that mean.

Port budgets
------------

Each budget is the time that the block leaves to the logic outside it. It counts from the mean arrival
of the port's clock at the block's registers, not from the clock pin. In the constraints this is the
``-reference_pin`` of each ``set_input_delay`` and ``set_output_delay``, a register whose arrival is
nearest the mean at every corner (``u_buffer.g_bank[1].g_lane[5].u_sram.rdata[56]`` for ``clk`` and
``u_regs.u_port.wdata_q[7]`` for ``cfg_clk`` in the views written from run E2's layout). The budgets
assume a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output. The whole sign-off runs met
them in both modes at SS, TT and FF: run S6 on the 1.41 GHz block, run E3 on the ECO build and run G2
on the 1,500 MHz grade.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Outside the block, input and output, ps
     - Least outside delay, ps
   * - ``est_*``
     - ``clk``
     - func
     - 285 of 709
     - 0
   * - ``rpt_*``
     - ``clk``
     - func
     - 355 of 709
     - 0
   * - ``cfg_*`` (but ``cfg_clk`` and ``cfg_rst_n``)
     - ``cfg_clk``
     - both
     - 4,500 of 10,000
     - 0
   * - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - func
     - 285 in, 355 out
     - 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - func
     - 285 in, 355 out
     - 0
   * - every scan port
     - its chain's clock
     - shift
     - 4,000 of 10,000
     - 0

Every link input lands on a flop next to its pin and every link output leaves one, except that
``rpt_ready`` drives the load enable of the report link's output registers. A least outside delay of 0 means that the block meets hold
against a zero delay outside, with 8 ps of hold uncertainty. In shift mode ``clk`` runs at 10 ns.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are active low, and each is
synchronized in its own domain by two flops on assertion and on release. Hold each reset pin low for at
least three rising edges of its own clock, with that clock running. The register port is undefined until
its first reset, so at power-up release ``rst_n`` only after ``cfg_rst_n`` has been low for three
``cfg_clk`` edges. Within these limits either reset may be asserted and released at any time, with no
timing against ``clk`` or ``cfg_clk``. What each reset does is in the interface description, section
Resets.

Their constraint is a ``set_max_delay`` of 709 ps from the pin to the first flop, without clock latency,
and no hold check.

While ``scan_mode`` is high, a low reset pin resets its domain at once, without the synchronizer, and
reaches every register directly. The tester must hold both resets steady while it shifts.

Scan
----

The block has full scan in 16 chains, stitched from ``scan_in`` on the west edge to ``scan_out`` on the
east edge. ``scan_en`` selects shift and opens every clock gate, and ``scan_mode`` bypasses the reset
synchronizers. Both must be held low in functional operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 14
     - ``clk``
     - 1,493
   * - 15
     - ``cfg_clk``
     - 136

The ASAP7 scan flop has an inverting output, so each chain of odd length ends in an inverter, and every
chain passes a bit from ``scan_in`` to ``scan_out`` unchanged. The order of the flops in each chain is in
the scan chain list that the layout writes beside its database (``scan_chains.txt``). No chain ends on
the first stage of a synchronizer.

Supply
------

The block has one supply, VDD and VSS. Its pins are the M9 straps of its power grid, which run from
south to north across the core (y from 2.151 to 111.249 um). Each strap is 1.6 um wide.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Left edge of strap k, um
   * - VDD
     - 41
     - 7.96 + 10.8 k, k = 0 to 40
   * - VSS
     - 42
     - 5.36 + 10.8 k, k = 0 to 41

Connect every strap from above, through V9. The block has no ring and no pin on a lower layer.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO build, run E3
   * - Power at TT, bench workload
     - 182.3 mW
   * - Of which standard cells
     - 84.4 mW
   * - Of which SRAMs, from their Liberty
     - 70.8 mW (3.9 mW each)
   * - Of which SRAMs, added by the specification
     - 27.0 mW (1.5 mW each)
   * - Current at 0.7 V, whole block
     - 260.4 mA
   * - Current without the SRAMs' Liberty power
     - 159.2 mA
   * - Current without any SRAM power
     - 120.6 mA
   * - Static drop inside the block, VDD and VSS
     - 1.07% (7.46 mV) and 0.90% (6.27 mV)

The block's own drop was computed with ideal supplies on every one of its M9 pin shapes, against a limit
of 3% on each rail. The drop in your grid and bumps comes on top of it, so you must feed the M9 straps
densely (the specification, section Power grid, gives the block's grid).

The power and current figures come from the sign-off command's report of run E3 and were split with
``scripts/power_split.py``. The block's figure holds each SRAM's power from its Liberty tables and, on
top of it, the 1.5 mW that the specification adds for each SRAM. If your chip budget already counts the
SRAMs from their Liberty, add 159.2 mA for the block. If it counts them from an estimate of its own, add
120.6 mA. Otherwise use the whole 260.4 mA.

The 1,500 MHz grade has the same straps. Its figures, from the sign-off command's power and IR drop
checks on the layout of release 1.2 (run W10e, signed off in run V6) at 667 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,500 MHz grade, run V6
     - Release 1.1's grade, run G2
   * - Power at TT, bench workload at 667 ps
     - 175.5 mW
     - 186.4 mW
   * - Of which standard cells
     - 73.4 mW
     - 84.3 mW
   * - Of which SRAMs, from their Liberty
     - 75.1 mW (4.2 mW each)
     - 75.1 mW
   * - Of which SRAMs, added by the specification
     - 27.0 mW (1.5 mW each)
     - 27.0 mW
   * - Current at 0.7 V, whole block
     - 250.7 mA
     - 266.3 mA
   * - Current without the SRAMs' Liberty power
     - 143.4 mA
     - 159.1 mA
   * - Current without any SRAM power
     - 104.8 mA
     - 120.5 mA
   * - Static drop inside the block, VDD and VSS
     - 0.91% (6.40 mV) and 0.91% (6.34 mV)
     - 1.02% and 0.98%

The same rule applies as for the 1.41 GHz block: add 143.4 mA where your budget counts the SRAMs from
their Liberty, 104.8 mA where it counts them from an estimate of its own, and otherwise 250.7 mA. The
grade does not gate any SRAM's clock, so the SRAM figures are those of release 1.1. A real macro would
draw less than its Liberty's flat energy per edge when ``ce_in`` is low, which these figures do not show.

Routing over the block
----------------------

Signals use M1 to M7 over the whole core, and M8 and M9 carry only the power grid. The abstract blocks
every layer from M1 to M9 over the whole outline, apart from the pins, so you cannot route across the
block on any layer. Connections between the northern and southern neighbours must go around the short
edges.

M8 and M9 hold straps 1.6 um wide every 10.8 um for each net, so on M9 a gap of 6.6 um is left between
each VDD and VSS pair. Routing there would need an abstract that keeps the gaps open and a new check of
the block's timing and drop under the wires. Neither was made.

How the views were made
-----------------------

Each view was written in a layout session of its own, with OpenROAD's commands, from the hand-off
database. The timing models and parasitics take their Liberty and extraction rules from make variables
(``HANDOFF_LIBS_SS``, ``HANDOFF_LIBS_TT``, ``HANDOFF_LIBS_FF``, ``EXTRACTION_RULES``,
``EXTRACTION_MODEL_SS`` and the like). They default to the updated kit under ``build/kit/`` when it is
there, and to the installed ASAP7 platform otherwise.

.. list-table::
   :header-rows: 1

   * - View
     - How
   * - Parasitics
     - ``extract_parasitics`` with the kit's extraction rules and ``write_spef``, one session a corner
   * - Constraints
     - the project's constraints read with the mode set and the clock tree taken as built, with all three
       corners and their parasitics loaded, then ``write_sdc``, with the port driver named by its cell
       alone so that the file reads at every corner; read back on the netlist alone
   * - Timing models
     - ``write_timing_model`` in a session with one corner's libraries and parasitics, from the written
       constraints of the mode without their ``set_driving_cell`` lines
   * - Abstract
     - ``write_abstract_lef -bloat_occupied_layers``; read back and compared with the pin list
   * - Netlist
     - ``write_verilog`` without the cells that have no signal pin
   * - Pin list
     - the database's pin shapes, each given the die edge that it touches
   * - Layout, frozen design
     - copies

One corner is loaded for each timing model because with several loaded the fast model gets the slow
clock-to-output, which hides hold at the top. The driving cell is left out because the model would
otherwise count the clock ports' driver into every arc. The reference registers of the
constraints were chosen with all three corners loaded, so one file serves every corner.

``make handoff-check`` finds every view, and checks that each port of the netlist is a pin of the
abstract, of each timing model and of the pin list, that each timing model is the cell ``paola_mca`` in
the library named after its file and has ``clk`` and ``cfg_clk`` as clock pins, that each corner's
parasitics name the block and hold nets, and that each mode's constraints create both clocks without a
variable, ``proc`` or ``source``. It fails on a missing view, pin, clock or net. On the views of the ECO
build of run E2 it passed every item (runs H2 and V1). On a copy with one abstract pin, one clock
attribute and one corner's parasitics removed, it failed exactly these three, and on a copy without one
shift model and with another's library renamed, exactly those two (run H2).

Timing models against flat timing
---------------------------------

``make handoff-compare`` times each timing model and the flat netlist with its parasitics under the
same boundary constraints, and compares their slack at each group of ports. Each view, mode and corner
is timed in a session of its own, with that corner's updated Liberty. Both sessions read the mode's
hand-off constraints (clocks, uncertainty, derates, a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF
on each output). The model is placed in a top with the block's ports. There its port delays count from
the clock, and each is moved by the arrival at its reference register that the netlist session
measured: the late arrival for input setup and output hold, the early one for input hold and output
setup. The commands on the block's inner pins (the crossing bounds and the SRAM derates) are left out,
because no port path passes them.

A model and flat timing differ in two ways here. The model gives each pin a lumped capacitance where
flat timing drives the port's net with its resistance, and it interpolates tables taken at eight slews
(0 to about 320 ps) and four or five loads. Together they moved a group's slack by at most 1.63 ps on
this block. The tolerance is 3 ps, about twice that and under half the block's hold margin of 7.0 ps
at FF (run E3). A group outside it, or a group that has a path in one view only, fails the target, and
so does a missing or unreadable result.

Flat timing of an output takes credit for the clock path that the launching register shares with the
reference register (6.9 to 31.6 ps, the most on ``cfg_*`` setup at SS). A model cannot carry that
credit, and at your chip the capturing register does not share the block's trunk, so the model is
compared with the flat slack without it. The model's figure is the one that your timer gives, and at FF
it leaves 22.2 ps of hold at ``rpt_*``, against 33.8 ps in flat timing with the credit.

The model's clock-to-output arcs are written without derate, and your timer derates them. Its setup
and hold arcs already hold the block's derates of 0.95 and 1.05. The comparison ran with those derates
on the model as well.

The table gives the model's slack less the flat slack, setup and hold, in ps, for run H2 on the views of
run E2's ECO build. The figures are the same to 0.01 ps in the func and shift modes. At an output the two
views have the same required time, so the difference is the clock-to-output difference with its sign
turned.

.. list-table::
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - ``est_*`` inputs
     - -0.38 / -0.23
     - +0.05 / -0.08
     - +0.17 / -0.22
   * - ``rpt_ready``
     - +0.16 / -0.30
     - +0.24 / -0.35
     - +0.35 / -0.48
   * - ``cfg_*`` inputs
     - -1.21 / -0.03
     - -1.46 / -0.05
     - -1.12 / -0.06
   * - ``scan_in[14:0]``
     - -0.89 / +0.07
     - -0.85 / +0.09
     - -0.87 / +0.48
   * - ``scan_in[15]``
     - -1.50 / +1.49
     - -1.48 / +1.57
     - -1.59 / +1.63
   * - ``est_ready``
     - -0.82 / +0.24
     - -0.62 / +0.29
     - -0.94 / +0.38
   * - ``rpt_*`` outputs
     - -1.03 / -0.12
     - -0.78 / +0.11
     - -0.81 / +0.24
   * - ``cfg_*`` outputs
     - -0.50 / -0.10
     - -0.12 / +0.02
     - -0.13 / -0.14
   * - ``scan_out[14:0]``
     - -0.79 / -0.11
     - -0.59 / +0.11
     - -0.63 / +0.24
   * - ``scan_out[15]``
     - -0.39 / -0.11
     - -0.37 / -0.09
     - -0.32 / -0.09

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Checks compared
     - Largest difference, ps
     - Result
   * - func
     - SS
     - 20
     - -1.50, ``scan_in[15]`` setup
     - pass
   * - func
     - TT
     - 20
     - +1.57, ``scan_in[15]`` hold
     - pass
   * - func
     - FF
     - 20
     - +1.63, ``scan_in[15]`` hold
     - pass
   * - shift
     - SS
     - 20
     - -1.50, ``scan_in[15]`` setup
     - pass
   * - shift
     - TT
     - 20
     - +1.57, ``scan_in[15]`` hold
     - pass
   * - shift
     - FF
     - 20
     - +1.63, ``scan_in[15]`` hold
     - pass

On the grade's views of release 1.2 (``make grade-handoff`` and ``grade-handoff-compare`` on run W10e's
layout, in the clone of run V6 after that run had ended) ``grade-handoff-check`` passed, and 114 of the
same 120 checks lie within 3 ps. The comparison fails on the other six, the ``cfg_*`` input setup in both
modes, where the models read 3.36 ps (SS), 3.50 ps (TT) and 3.77 ps (FF) less slack than the netlist,
against slacks of 4.87 to 5.17 ns. The worst of these inputs, ``cfg_wdata[8]``, has a port net of
13.0 fF from its pin on the east edge. The model gives that net as a lumped pin capacitance, and the
``BUFx2_ASAP7_75t_R`` that the constraints put at each input takes 45.92 ps to drive it at SS, against
42.58 ps into the net with its resistance in flat timing: 3.34 of the 3.36 ps (both paths printed in
full, one session each). The models are therefore pessimistic at these inputs, by more than the
tolerance, and the miss stays listed as open. Run W9's views had failed the same six checks (3.21 to
3.31 ps) and two more, the ``cfg_*`` input hold at TT. The other groups differ by 1.20 ps at most. At
FF the ``est_*`` inputs keep +1.25 ps of hold in flat timing of these constraints with a zero outside
delay (+2.21 ps in the model, +2.14 ps by sign-off in run V6, which takes its reference register per
corner), so the least outside delay of 0 holds there with little to spare. On release 1.1's grade (run G2) all 120
lay within 2.32 ps.

Some checks are not compared, and the target lists each of them with its reason:

* ``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so neither view has a path
  from them, and the models have no arc for them.
* The resets have no hold check. Their setup check is a bound of one core period from the pin to the
  first flop without clock latency, which a model cannot express, because its arcs hold the clock
  insertion. The models read 147 to 573 ps more slack than the netlist there. Judge the reset bound on
  the netlist. Your reset source needs no timing against the clocks, within the limits of section Resets.

``make handoff-compare-negative`` adds 10 ps to every clock-to-output table of the ``rpt_*`` pins in a
copy of the SS model and compares that copy. It passes only when the comparison fails at exactly the
``rpt_*`` output setup and hold, which it did (-11.53 and +9.38 ps).

What was not checked
--------------------

* The sign-off command's DRC deck ran on 111 of the die's 552 windows in each whole run, and took the
  SRAMs as black boxes with their LEF pins.
* The SRAMs have a typical-only timing view, which the sign-off command derates. Their power is their
  Liberty's plus 1.5 mW each, and was not compared with any other model.
* The timing models were compared with flat timing of the block alone (run H2), not inside a chip, and
  with the sign-off command's port drive and load only. Other drivers and loads fall elsewhere in the
  models' tables and were not tried.
* The views, their check, the comparison with flat timing and the own clock check were made on run
  E2's ECO build and not again on run E3's, which has neither E2's 232 repair buffers nor its 783 nets
  routed again.
* The models leave out the exceptions with ``-to``, the crossing bounds into the synchronizers, which
  makes them tighter, not looser. No mode times ``scan_en`` or ``scan_mode``, so the tester must settle
  them before the clock edges that depend on them.
* The installed extraction rules hold one model, so the three corners' parasitics are the same file
  content. Corner spread of the wires is not in them.
* The abstract carries no antenna figures, since the kit has no antenna rules.
* No chip was built with the abstract: the connection to the M9 straps and LVS of the chip were not
  tried. LVS from abstracts gives false opens, so run it on the GDS.
* The layout view is the GDS that the layout flow wrote beside the database. It was not written again
  from the hand-off database.
