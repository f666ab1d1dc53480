W1 to W9: power and area recovery of the grade
===============================================

Run W0 split run G2's 84.35 mW and 17,461 um2 of standard cells by kind and unit. These runs aim a change
at each large line of that split, cheapest first, and judge it on the routed layout: cell area by the
flow's final report (3 um2 from sign-off's ``cell_area_um2`` on W1's layout), and standard-cell power by
``signoff run --only power``, whose ``power_mw - macro_power_mw`` is the goal's figure. Every run is the
grade at 667 ps on the updated kit. Runs W2 to W6 were built on 4 threads, W1 and W7 to W9 on the flow's 8
threads, which the release builds; the placement's draw moves the area of one setting by about 60 um2
between thread counts.

Changes kept
------------

Each run keeps the changes above it. Setup is at SS and hold at FF, both by the flow's final report,
which agrees with sign-off within 0.1 ps since run T1. Hold buffers are those of placement, tree and
global route together.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 9 9 10

   * - Run
     - Change
     - Cell area (um2)
     - Power (mW)
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
   * - G2
     - release 1.1
     - 17,461
     - 84.35
     - +36.9
     - +9.3
     - 5,618
   * - W1
     - the flow times and extracts as sign-off does (run T1); hold is padded only at ends that miss
       5 ps
     - 17,233
     - 83.82
     - +21.0
     - +0.7
     - 1,959
   * - W2
     - the rotators hold their levels on idle slots (``HOLD_IDLE``); scan chains ordered by clock leaf
     - 17,355
     - failed
     - +16.1
     - -1.3
     - 1,031
   * - W3
     - synthesis at high effort
     - 17,026
     - not run
     - +13.6
     - -30.0
     - 1,436
   * - W4
     - the chain order keeps each chain's first and last flop
     - 16,956
     - 74.56
     - +15.5
     - -30.5
     - 1,411
   * - W5
     - the scan enable leaves stay as built; the scan input nets are open to hold repair
     - 16,847
     - 74.68
     - +1.9
     - +0.9
     - 1,506
   * - W6
     - gates of 20 to 64 registers drive them without a buffer, sized to ``ICGx5``
     - 16,708
     - 71.32
     - +19.6
     - +1.1
     - 1,314
   * - W7
     - each input port gets a buffer of its own after placement; 8 threads
     - 16,767
     - not run
     - +11.5
     - -4.7
     - not counted
   * - W8
     - hold margin of 12 ps at global route; 8 threads
     - 16,858
     - 72.43
     - +18.8
     - +4.3
     - 2,040
   * - W9
     - W6's gates without trees taken out again, since they failed sign-off's clock-pin slew (run V4);
       the layout that ships
     - 16,883
     - 74.37
     - +16.8
     - +0.1
     - 2,028

What each change did
--------------------

The flow's own pessimism went first (run T1). Timing with ``scan_en`` free and reading the open
extractor's wires removed most of the flow's excess repair, and padding hold only where an end misses
its margin cut the hold buffers from 5,618 to 1,959. Area fell by 228 um2, power by only 0.5 mW.

The idle hold was the largest single gain. Run W0 found the rotator stages clocked in 86% of cycles;
with a gate per level, enabled by the validity of the operation at that level, they are clocked in
70.9%, and the rotator datapath's registers and the adders behind them toggle less. Together with the
high-effort synthesis it took 9.3 mW (W1 to W4). It costs 262 gates and 262 validity flops, about
170 um2. The change was reviewed before it was built (design review, section "1,500 MHz grade, release
1.2: idle hold").

Ordering each chain by clock leaf after the tree cut the shift paths between leaves from 11,060 to
2,591, and the hold buffers on shift paths from 3,392 in G2 to 131 in W6. The first version also moved
each chain's ends. Where repair had merged the chain's last inverter with logic that fed an output, the
move put another flop's value on that logic, and W2's netlist failed the workload in sign-off's
gate-level run (25 wrong records). From W4 on the first and last flop of each chain stay in place, and the
own scan check shifts every chain of W4 correctly.

W3's synthesis at high effort gave 105,186 cells and 26,597 um2 against 110,177 and 26,994 um2 at medium
effort, and 329 um2 less after layout. Its netlist put a register with a late clock first on chain 2,
and hold repair could not pad the path from ``scan_in[2]``, since the flow held every input port's net
untouched from the tree on (-30.0 ps at FF). The scan inputs are now left open to repair.

Freed for repair at the tree, the 531 scan enable leaf buffers were sized from ``BUFx4f`` to up to
``BUFx24`` for their fanout alone, although no timed path runs through them (158 um2 against 62 um2 as
built). In the grade they now stay as built.

The tree builder put one ``BUFx12f`` behind most gates of 20 or more registers. In W5 those 455 buffers
took 2.6 mW of internal power. In W6 a gate of up to 64 registers was sized to ``ICGx5`` and drove them
itself, which took 3.4 mW and 139 um2 off. The flow's timing did not flag its edges, but sign-off's clock
check on W8's layout in run V4 did: 952 register clock pins behind such gates saw up to 101.64 ps of slew
at TT against the limit of 60 ps (``u_array.g_store[18].u_line.held[36]``). At SS the gates of 24 to 31
registers already reached 82.5 ps and those of 32 to 47 up to 116.9 ps, while the 10 gates of fewer than
24 stayed under 44 ps, too few to matter. W9 builds the trees behind every gate again.

Sign-off's electrical check found ``cfg_rst_n`` driving the first flop of its synchronizer directly on
W6's layout: timed global placement had split the port's net before the flow's port buffers went in.
Each input port now gets a buffer after placement where it has none.

On the first 8-thread build (W7), ten registers of the input link (``u_rx.skid`` and ``u_rx.head``) missed
hold at FF by up to 4.7 ps after extraction, having met the 5 ps margin on global routes. W8 raises the
margin at global route to 12 ps, and holds +4.3 ps at FF.

W8 spends 72.43 mW, 0.43 mW over the goal, against W6's 71.32 mW. By ``scripts/power_breakdown.py`` on
both, W8 has 0.42 mW more in logic that the router rebuilt, 0.31 mW more in the clock tree and 0.21 mW
more in register data, from another draw of its placement on 8 threads, 0.08 mW more in its 2,040 hold
buffers (1,314 in W6), and 0.23 mW less in its gates, since gates of fewer than 20 registers are no
longer sized up. Its area is 16,858 um2 against W6's 16,708 um2 (hold buffers +41 um2, rebuilt logic
+142 um2, gates -13 um2).

Tried and not kept
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting, on the run named
     - Result
   * - Power recovery at global route (``RECOVER_POWER``), on W2's settings
     - no cell changed: the stock step's power report fails with two corners loaded, and the repair
       alone, held to the setup margin, changed nothing
   * - Synthesis with a weight on power (``-power 1``), on W3's settings
     - 911 um2 more at synthesis, 614 gates for the same 3,860 bits; stopped before layout
   * - Synthesis for area (``-goal area``), on W6's settings
     - the medium-effort netlist again (110,177 cells)
   * - Enables for the report unit's per-tone pipeline (metrics, sort, average), as a grade parameter
     - the grade's bench passed cycle for cycle, but synthesis grew by 6,672 cells and 567 um2 (the
       high-effort build fell back to medium); not built, not reviewed
   * - Clock tree slew target of 80 ps at SS, on W5's placement
     - 15 um2 less, mean insertion at SS 384.9 ps against 342.3 ps
   * - Sizing settings of the router (slack given back beyond the target, prices of area and power),
       five combinations on W5's settings
     - 16,861 to 17,056 um2, no power gain where measured (74.42 mW), setup down to -0.7 ps
   * - Setup repair of few cells at a time, on W5's placement
     - setup -56.5 ps at 180 ends
   * - The SRAM clock pins on the gates' input nets without a buffer, on W6's settings
     - 28% fewer hold buffers (83.5 against 101.5 um2) but mean insertion 362.4 ps
   * - Setup margin of -10 ps at global route; hold margins of 2 ps, on the same placement
     - 26 and 50 um2 less, with hold down to -2.1 ps at 13 ends
   * - Placement without timing, on W6's settings
     - 16,704 um2, hold -9.0 ps
   * - Scan enable leaves of 96 loads and gates sized by their count, on W6's settings
     - 16,739 um2, hold -6.0 ps at 17 ends

W9 is the layout that ships. Sign-off's checks on it (``signoff run --only
slack,clocks,electrical,power,placement``) read setup +16.6 ps at SS and hold +0.7 ps at FF, and its own
checks all pass, with the clock arrivals at SS within 312.7 to 338.3 ps (mean 325.4 ps, 25.6 ps from
earliest to latest), inside both clock aims for the first time in the grade. Equivalence with the RTL
passes. Its standard cells spend 74.37 mW and cover 16,883 um2, so both goals are missed, and both are
listed in ``tb/pending``. W9 has not had a whole sign-off run. Run V4's whole run on W8 also found that
sign-off's RTL check cannot read the idle hold's rotator stages, which are unpacked arrays with a clock
for each element; that check is listed as a ``tool:`` row, with eqcheck's proof standing in.

Where the area stands
---------------------

W6's 16,708 um2 break down as the synthesized cells (14,214 um2, of which 6,661 are registers), the scan
flops' extra area over the plain flops (1,662 um2, full scan), and what layout adds: timing-repair
buffers 456, clock buffers 147, hold buffers 102, larger gates 56, larger buffers and inverters 57 and
larger logic 19 um2. The idle hold's gates and validity flops are about 170 um2 of the synthesized
cells. The goal of 16,600 um2 would need the layout's additions cut by a further quarter, or the idle
hold made coarser, which would give back part of its power.

What was not checked
--------------------

Power was measured only where the table gives it. Trials on other thread counts than 8 were not built
again at 8. The report unit's enables were not reviewed or laid out, and their diff was not kept in the
repository.
