V6: make signoff for release 1.2 (and V5 before it)
===================================================

A clean clone of commit 3661bf4, with an empty ``build/`` and an empty ``HOME``, ran ``make signoff
SIGNOFF_ARGS="--record" SIGNOFF_JOBS=4`` from 01:20 UTC on 2026-12-22. The release bars were left out,
since the grade's two goals are listed as open and a run with the release bars cannot pass with an open
item. The target rebuilds the pre-update 1.41 GHz layout and checks its routed DEF, runs the ECO and
checks its DEF, builds the grade, and then runs the whole sign-off of the ECO build and of the grade
side by side on 4 jobs each, the grade's five minutes later, each followed by its own checks. Nothing else
ran on the machine from the start of the run to its end: the CI dry run, the grade's hand-off views, the
path-class report and the picture below were started after it had ended.

The commits after 49da820 change only records and documents, so the layout, the constraints and the
sign-off configurations are those of commit 49da820, which run V5 below started from.

Builds
------

.. code-block:: text

   PASS build/flow/results/asap7/paola_mca/base/6_final.def equals run S6's DEF (1d318e1bfc17...)
   PASS build/eco/paola_mca_eco.def equals run E3's DEF (8c8955166839...)

The grade's routed DEF (``d0217347a9e5...``) equals the one of run W10e, built in the working tree on the
same 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
   * - 1.41 GHz layout and its DEF check
     - 01:20
     - 01:28
     - 8
   * - ECO and its DEF check
     - 01:28
     - 01:33
     - 5
   * - grade, synthesis and layout
     - 01:33
     - 01:48
     - 15
   * - ECO build, sign-off run (4 jobs)
     - 01:48
     - 03:41
     - 113
   * - ECO build, own checks
     - 03:41
     - 03:47
     - 6
   * - 1,500 MHz grade, sign-off run (4 jobs)
     - 01:53
     - 03:45
     - 112
   * - 1,500 MHz grade, own checks
     - 03:45
     - 04:01
     - 16

The run took 161 minutes in all, from 01:20 to 04:01, and the two lanes 133 minutes from their start.

Peak memory
-----------

A sampler read every 10 s the resident memory of each lane's process tree and the machine's used
memory. From 01:56 on, 3 minutes into the grade's lane, the lanes were told apart; before that the
sampler summed both lanes as one, and the machine used at most 21.8 GB.

.. list-table::
   :header-rows: 1

   * - What
     - Peak
   * - ECO build's lane (sign-off run and own checks)
     - 24.7 GB
   * - grade's lane (sign-off run and own checks)
     - 21.7 GB
   * - machine, used
     - 37.8 GB of 47 GB

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS paola_mca_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   own-eco-checks: PASS
   SIGNOFF OPEN paola_mca_1500 (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own-checks: PASS
   ECO build: PASS, 1,500 MHz grade: PASS, in 133 minutes

The target's last line counts a lane as passed when the command exits 0, which it does for SIGNOFF OPEN
on listed rows. Since commit 9fe0157 the line also gives the command's verdict (``1,500 MHz grade: PASS
(sign-off OPEN)``).

The grade is open on its two goals alone, both listed in the pending list with their causes:

.. code-block:: text

   fail std_cell_power_mw: 73.385 (at most 72)
   fail cell_area_um2: 16847 (at most 16600)
   figures: bench_matrices_per_us=121.4 synth_cells=1.0517e+05 die_area_um2=51438 core_area_um2=49007
   cell_area_um2=16847 wire_length_um=7.4686e+05 power_mw=175.46 period_ns=0.667 setup_slack_ns=0.016709
   hold_slack_ns=0.002144 timed_endpoints=96093 exceptions=12 excepted_endpoints=2246 max_delays_ns=10.667
   std_cell_power_mw=73.385

Every other check of the grade passed, among them the RTL check (7 of 7), equivalence, the bench (121.4
matrices/us), gate-level simulation (24 of 24), mutants, coverage, crossings, clocks (clock-pin slew
51.14 ps at TT against 60), electrical, IR drop (0.914% VDD and 0.906% VSS, 6.40 and 6.34 mV), DRC and
LVS. Sign-off's slack at each corner:

.. code-block:: text

   setup/func/SS  +16.709 ps  u_array.g_rotator[20].u_rotator.operand_y[1] to ...g_gain_level.level_y[4]
   hold/func/SS   +16.601 ps  u_array.g_rotator[8].u_rotator.operand_y[9] to u_array.g_rotator[8].local_slot[2]/SI
   hold/func/TT   +12.709 ps  u_array.g_rotator[16].u_code_line.held[22] to ...u_code_line.held[26]
   hold/func/FF    +2.144 ps  est_one to u_rx.skid[160]
   setup/shift/SS  +4.878 ns  cfg_wdata[8] to u_regs.u_port.wdata_q[8]

The grade's own checks passed: scan shift (16 chains of 1,510 or 1,511 and 136 flops), four-state reset,
area (SLVT 25.68% of 115,821 instances), clock arrival at SS, TT and FF, latency (357 cycles), slot
(outline, 319 pins and their order, 18 macros, 116,250 supply wiring lines) and banned cells. The clock
check at SS read ``clk`` at 353.8 ps mean (337.9 to 363.4), skew 25.5 ps and port registers within 9.5 ps
of the mean.

The ECO build signed off as in runs E3 and V3: setup +21.9 ps at SS, hold +7.0 ps at FF, 182.25 mW, IR
drop 1.066% VDD and 0.896% VSS, 180 changed cells (0.15%), and its own ECO checks passed.

With ``--record`` the two runs wrote their figures to ``runs/signoff.csv`` in the clone. The file is
taken into the repository from this run: the grade's rows are now W10e's, and the ECO's are unchanged.

The lock check was not applicable in either run, since the clone stood where the sign-off command finds
no locked limits to compare. In the working checkout, whose configuration files are those of the clone,
``signoff run --only lock`` passed 3 of 3 items for each of the three configurations.

Worst hold at FF
----------------

The worst hold end of the grade at FF is an input, ``est_one`` to ``u_rx.skid[160]``, at +2.14 ps, where
the record of runs W9 to W10e had found the worst ends between registers after H1. The sign-off command
loads one corner at a time and so takes a port budget's reference register per corner
(``u_array.g_rotator[6].u_code_line.held[15]`` at FF), while the flow loads all three and takes one
(``u_array.g_rotator[8].u_rotator.g_stage[2].g_own.level_x[14]``). With sign-off's parasitics at FF the
two registers' clocks arrive 0.04 ps apart (232.83 and 232.87 ps early, 268.06 and 268.67 ps late), so the
choice of reference does not explain the end. The flow's global-route stage, read in the clone's logs,
shows where the margin went: hold repair there aims at 12 ps, but stopped at +4.2 ps at FF with the
repair's warning that it could not mend every hold check within the margin (853 buffers inserted, worst
end ``u_report.held_second``). The flow's final report read +2.2 ps at FF, as sign-off does, so detailed
routing and extraction took about 2 ps more; which ends repair gave up on, and why (setup on the same
paths, or the buffers' reach), was not traced. The grade's aim of +5 ps at FF stays missed by 2.9 ps. A
scripted hold ECO on the routed database would be the next step; it was not written, since any change to
the layout needs another whole run.

Run V5, which gave no release
-----------------------------

Run V5 was the same target on a clean clone of commit 49da820, started at 22:28 UTC on 2026-12-21 with
``SIGNOFF_JOBS=4``. It rebuilt S6's and E3's DEFs and W10e's layout, and its sign-off runs gave the
verdicts and figures that V6 gives: the ECO build SIGNOFF PASS (28 passed, 7,166 s), the grade SIGNOFF
OPEN on its goals alone (26 passed, power 73.385 mW, area 16,847 um2, setup +16.7 ps, hold +2.1 ps).
Its peak memory was 25.9 GB in the ECO's lane and 22.9 GB in the grade's, 43.1 GB on the machine. The
machine was replaced while the grade's own checks were running, after a CI dry run and the grade's
hand-off views had been started beside them, and its logs and its own checks' verdict were lost. V5
therefore declares nothing, and V6 was run with nothing beside it.

What was not run
----------------

The pre-update layout's own whole run (``make signoff-frozen``), whose DEF is checked here and was last
signed off in run V3. The DRC deck ran on 111 of the die's 552 windows in each run.
