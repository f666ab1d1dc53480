E3: ECO timing brought to sign-off's, and no repair where none is needed
=========================================================================

In run E2 the ECO read setup at SS as +4.1 ps after its 180 swaps, under its aim, and two rounds of repair
added 232 buffers for it. The sign-off command (``--only slack``) read the same swapped layout, written
by the ECO with ``ECO_ROUNDS=0``, at +21.9 ps, and read E2's final layout at +25.2 ps where the ECO had
read +19.2 ps. In this run the ECO times with the parasitics that sign-off uses, and aims at the
update's margins.

Cause
-----

The ECO extracted the routed wires with the router's own extractor, using the updated rules. The
sign-off command extracts with OpenROAD's extractor, from the same rules, and gives the cut layers the
kit's via resistance. On the swapped layout the router's extraction held 137.7 pF of wire capacitance
against 126.2 pF in sign-off's SPEF (9% more). The median net carried 15% more, while the clock trunk's
nets, which are routed with the wide rule, carried less (``clknet_root`` 30.2 against 34.9 fF). The
ECO therefore saw fast clocks and slow data. Options of the router's extractor (coupling reach, context
depth, threshold, older engine versions) did not bring it near sign-off's figure. The stock rules gave
127.7 pF in the router's extractor, so it does read the updated rules.

The worst endpoint was the same in both, ``u_buffer.u_column_order.norm_word[3][0][14]$_DFF_P_/D``,
launched from ``u_buffer.g_bank[1].g_lane[3].u_sram.rdata[46]$_DFFE_PP_``. Both reports were read with
``-format full_clock_expanded``, in ps:

.. list-table:: One path at SS, ECO as in run E2 against sign-off
   :header-rows: 1

   * - Term
     - ECO (E2)
     - Sign-off
     - ECO minus sign-off
   * - Launch clock at the register
     - 374.4
     - 386.5
     - -12.1
   * - Data path, clock pin to D
     - 624.7
     - 608.8
     - +15.9
   * - Data arrival
     - 999.1
     - 995.3
     - +3.8
   * - Capture clock at the register
     - 1,032.4
     - 1,045.3
     - -12.9
   * - Uncertainty
     - -20.0
     - -20.0
     - 0
   * - Reconvergence pessimism
     - +23.3
     - +24.4
     - -1.1
   * - Setup time
     - -32.5
     - -32.5
     - 0
   * - Slack
     - +4.1
     - +21.9
     - -17.8

The other candidates were measured one at a time in a session of the router, on the same database,
by changing only the parasitics and then the way the corners and scan enable are loaded:

.. list-table:: Worst slack of the swapped layout, in ps
   :header-rows: 1

   * - Timing
     - Setup at SS
     - Hold at FF
   * - ECO as in run E2: router's extraction, both corners in one session, ``scan_en`` free
     - +4.1
     - +6.6
   * - The same session with OpenROAD's extraction, no via resistance
     - +22.7
     - +7.8
   * - The same session with sign-off's own SPEF (via resistance included)
     - +21.6
     - +6.6
   * - Sign-off command: one corner a session, ``scan_en`` held low
     - +21.9
     - +7.0

Extraction accounts for 17.4 ps of the 17.8, and the via resistance for 1.1 ps of it. Corners,
derates, the SRAM derate, uncertainty and propagated clocks were already loaded as sign-off loads them.
Clock propagation and the derates show as equal terms above.

Fix
---

``eco/extract.tcl`` runs OpenROAD's extractor with the kit's rules and the via resistance from the
kit's ``setRC.tcl``, on a DEF that the ECO writes of its database, and the ECO reads the SPEF back for
both corners. On the swapped layout it wrote the same SPEF as the sign-off command, byte for byte
but for the date, in 33 s. The ECO stops if the extraction fails or if ``setRC.tcl`` holds no via
resistance (both tried).

The ECO's aims are now the update's margins (``ECO_SETUP_MARGIN = 15``, ``ECO_HOLD_MARGIN = 5``,
section "Kit update" of the specification). A round of repair runs only where the timing at hand
misses an aim or a slew or load limit, and its setup repair first sizes cells without buffering. The
swapped layout met both aims, so no round ran:

.. code-block:: text

   after the swaps: setup slow 21.6 ps, setup fast 168.2 ps, hold fast 6.6 ps, hold slow 21.4 ps
   after the swaps: slew 0, capacitance 0, fanout 0 violations
   aims: setup 15 ps at SS and hold 5 ps at FF met
   changes: 0 added, 0 removed, 180 resized, 0 moved, 180 in all, 0.15% of 117879
   eco: 46.50 s, peak 1881044 kB

Agreement
---------

Every endpoint of the ECO's timing was compared with the slack table of the sign-off run below, at
the same layout and in the func mode:

.. list-table:: ECO minus sign-off, in ps
   :header-rows: 1

   * - Check
     - Worst, ECO and sign-off
     - Ends compared
     - Register to register
     - From or to a port
   * - Setup at SS
     - +21.6, +21.9
     - 145 under 40 ps
     - 137, -5.1 to +0.1, median -0.1
     - 8, -9.9 to +3.2
   * - Hold at FF
     - +6.6, +7.0
     - 5,079 under 20 ps
     - 5,061, -0.1 to +2.3, median 0.0
     - 18, -4.5 to +1.6
   * - Setup at FF
     - +168.2, +180.2
     - 148 under 250 ps
     - none
     - 148, -26.8 to +6.7
   * - Hold at SS
     - +21.4, +21.4
     - 941 under 40 ps
     - 939, -0.1 to +0.1
     - 2, +0.1

The widest differences are on paths from input ports (``est_data[62]`` into ``u_rx.head[62]`` at SS)
and to output ports at FF. Their budgets count from the mean clock arrival, which a session with both
corners loaded works out otherwise than sign-off's session of one corner. At SS and FF the worst
ends agree within 0.4 ps, and the port paths that differ most have over 25 ps of slack at SS and
150 ps at FF.

Result
------

``signoff run signoff/paola_mca_eco.toml --only slack,electrical,frozen,goals`` on the ECO's layout:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 123 s
   PASS  electrical   13 of 13 items passed, 357 s
   PASS  slack        36 of 36 items passed, 359 s
   ERROR goals        0 of 3 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=180 cells_moved=0 nets_rerouted=0 setup_slack_func_SS_ns=0.021932
   ... hold_slack_func_FF_ns=0.007046 ... setup_slack_ns=0.021932 hold_slack_ns=0.007046

The goals check needs figures of checks that this selection leaves out. With ``--only
frozen,placement,size,goals`` it passed the changed-cell goal and the die area:

.. code-block:: text

   pass eco_changed_pct: 0.1527 (at most 5)
   error bench_matrices_per_us: this run measured no figure bench_matrices_per_us

``make own-eco-checks`` passed:

.. code-block:: text

   PASS no banned instance in the layout and no banned name in the RTL
   PASS changed cells 180, 0.15% of 117879 (at most 5%)
   PASS macros: 18 placed as at the start, 0 differ
   PASS power grid: 116250 lines of supply wiring, as at the start
   PASS scan shift: 16 chains of 1493, ... 136 flops repeat their input
   PASS SLVT share 16.87% of 117879 instances (at most 28%)
   PASS own ECO checks

.. list-table:: ECO build before (E2) and after (E3)
   :header-rows: 1

   * - Figure
     - E2
     - E3
   * - Cells swapped to LVT
     - 180
     - 180
   * - Buffers added
     - 232 (119 and 113)
     - 0
   * - Changed instances (sign-off's goal)
     - 412, 0.35%
     - 180, 0.15%
   * - Nets routed again (sign-off's count)
     - 783
     - 0
   * - ECO's own setup at SS after the swaps, and sign-off's on that layout
     - +4.1, +21.9
     - +21.6, +21.9
   * - Setup, func, SS / TT / FF
     - +25.2 / +143.0 / +180.2
     - +21.9 / +143.0 / +180.2
   * - Setup, shift, SS
     - +4,766
     - +4,766
   * - Hold, func and shift, SS / TT / FF
     - +21.4 / +13.0 / +7.0
     - +21.4 / +13.0 / +7.0
   * - Worst slew, SS / TT / FF (limit 320)
     - 227 / 202 / 192
     - 227 / 202 / 192
   * - Worst load, SS / TT / FF, fF (limit 23.04)
     - 11.2 / 11.4 / 12.3
     - 11.2 / 11.4 / 12.3

Setup at SS is 3.3 ps lower than in run E2, because the buffers of E2 gained slack that the margin did
not ask for. It stays 6.9 ps above the 15 ps margin. The worst setup path is now the SRAM read data into
the column ordering (above), no longer a rotator's operand stage.

Whole sign-off run
------------------

``make eco-signoff SIGNOFF_ARGS="-j 4 --record"`` on main at commit da1e14c, after ``make eco`` had
rebuilt the ECO from the 1.41 GHz layout (routed DEF sha256 1d318e1b..., the one that run S6 judged).
The ECO wrote the same changes as above (180 resized, 0.15%). The run took 115 minutes, with other
layout and CI runs sharing the machine, and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 811 s
   PASS  equiv        6 of 6 items passed, 966 s
   PASS  lvs          7 of 7 items passed, 1228 s
   PASS  electrical   13 of 13 items passed, 1940 s
   PASS  slack        36 of 36 items passed, 1958 s
   PASS  power        4 of 4 items passed, 3139 s
   PASS  ir           2 of 2 items passed, 3891 s
   PASS  bench        16 of 16 items passed, 4541 s
   PASS  clocks       16 of 16 items passed, 4707 s
   PASS  gatesim      24 of 24 items passed, 6610 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_matrices_per_us=114.2 ... power_mw=182.25 period_ns=0.709 setup_slack_ns=0.021932
   ... hold_slack_ns=0.007046 ... eco_changed_pct=0.1527
   SIGNOFF PASS paola_mca_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals check passed with every figure (throughput 114.2 matrices/us, die 51,438 um2, 0.1527%
changed). The clock check read the mean arrival at SS as 362.3 ps and the port registers within 10.8 ps
of it (FF). Power at TT on the workload is 182.3 mW, and ``scripts/power_split.py`` splits it into
84.4 mW of standard cells, 70.8 mW of the SRAMs' Liberty power and 27.0 mW added for them; drop is
1.07% on VDD and 0.90% on VSS. The own ECO checks passed again after the run.

Slack of the whole run, written by ``scripts/slack_table.py`` from its report:

.. list-table:: Sign-off slack, ps (worst of register and port paths)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +21.9
     - +21.4
   * - func
     - TT
     - +143.0
     - +13.0
   * - func
     - FF
     - +180.2
     - +7.0
   * - shift
     - SS
     - +4,766.1
     - +21.4
   * - shift
     - TT
     - +4,981.8
     - +13.0
   * - shift
     - FF
     - +5,072.0
     - +7.0

.. list-table:: Whole sign-off runs of the ECO build, E2 against E3
   :header-rows: 1

   * - Figure
     - E2
     - E3
   * - Instances changed
     - 412 (0.35%): 180 swapped, 232 buffers added
     - 180 (0.15%): 180 swapped
   * - Setup at SS, func
     - +25.2
     - +21.9
   * - Hold at FF
     - +7.0
     - +7.0
   * - Setup at SS, shift
     - +4,766.1
     - +4,766.1
   * - Power at TT
     - 182.3 mW
     - 182.3 mW
   * - Drop, VDD and VSS
     - 1.07%, 0.90%
     - 1.07%, 0.90%

Not checked
-----------

The ECO's DEF is the same file that a first run with ``ECO_ROUNDS=0`` wrote, and its wires are those
of run S6.

The sizing-first step of setup repair was tried only with an aim of 25 ps, above the margin, in a
separate folder. Sizing found no move there, and buffering then added 191 buffers and sized 59 cells
down for 4.2 ps. Setup repair on this block still reaches for buffers, and a future miss should be
looked at path by path before it is let run.

In the router's timer, holding ``scan_en`` low by case analysis made some full-adder paths up to 47 ps
slower than OpenROAD's timer read them on the same SPEF (``u_buffer.u_column_order.row_not_less[2][4]``
at +15.4 against +58.7 ps). The ECO frees ``scan_en``, so it is not affected. The flow's final
report holds ``scan_en`` low and reads the router's own extraction, which may explain why it read
+23.8 ps where sign-off read +30.1 ps on the signed-off layout. That was not measured.
