V4: make signoff with the recovered grade
=========================================

A clean clone of commit 70e9bb9, with an empty ``build/`` and an empty ``HOME``, ran ``make signoff
SIGNOFF_ARGS="--record"`` from 15:52 UTC on 2026-12-21. The release bars were left out, since the grade's
two goals were already listed as open and a run with them cannot pass. At this commit the target rebuilds
the pre-update 1.41 GHz layout and checks its routed DEF, runs the ECO and checks its DEF, builds the
grade, and then runs the whole sign-off of the ECO build and of the grade side by side on 3 jobs each,
the grade's five minutes later, each followed by its own checks.

The builds took 20 minutes, and both DEF checks passed:

.. code-block:: text

   PASS build/flow/results/asap7/paola_mca/base/6_final.def equals run S6's DEF (1d318e1b...)
   PASS build/eco/paola_mca_eco.def equals run E3's DEF (8c895516...)

The grade's routed DEF (499e174b...) equals the one of run W8, built in the working tree on the same
8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
   * - 1.41 GHz layout and its DEF check
     - 15:52
     - 15:59
     - 7
   * - ECO and its DEF check
     - 15:59
     - 16:03
     - 4
   * - grade, synthesis and layout
     - 16:03
     - 16:13
     - 10
   * - ECO build, sign-off run
     - 16:14
     - 16:32
     - killed
   * - ECO build, own checks
     - 16:32
     - 16:37
     - 5
   * - 1,500 MHz grade, sign-off run
     - 16:19
     - 18:22
     - 123
   * - 1,500 MHz grade, own checks
     - 18:22
     - 18:35
     - about 13

The ECO build's sign-off run was stopped by the kernel for lack of memory 18 minutes in (its Python
process held 11.7 GB), after its design, size, structure, grid, macros, equivalence and frozen checks had
passed. A CI dry run of commit 715c9b4 was running beside both sign-off runs, against this target's rule
of two runs at a time, as in run V2. The ECO's own checks passed. Its routed DEF is the one that runs E3
and V3 signed off, so their verdict stands for it, but this run gives none.

The grade's sign-off run gave SIGNOFF FAIL with 24 checks passed. Figures of the run:

.. code-block:: text

   figures: bench_matrices_per_us=121.4 synth_cells=1.0517e+05 cell_area_um2=16861 power_mw=174.5
   setup_slack_ns=0.019284 hold_slack_ns=0.003526 std_cell_power_mw=72.434
   SIGNOFF FAIL paola_mca_1500 (not signed off): 24 passed; failed: rtl, clocks, goals

Three checks failed:

* ``clocks``: ``slew/func/TT: 101.64 ps (at most 60), u_array.g_store[18].u_line.held[36]$_DFF_P_/CLK;
  952 of 22797 pins over``, the same in shift. These are the registers of the clock gates that W6 let
  drive up to 64 registers without a tree. The flow's own reports did not show it. Run W9 builds the
  trees again, and sign-off's clock check passes on W9's layout.
* ``rtl``: the check ended in an error, ``read_slang: these cells are in no Liberty file and no [[macro]]:
  $mem_v2``. Its reader maps arrays to flops, and refuses the rotators' ``stage_x`` and ``stage_y``
  (``Not mapping memory \stage_x in module \rotator (write clock 1 is incompatible with other clocks)``,
  reproduced on ``rtl/rotator.sv`` alone with ``HOLD=1``, not with ``HOLD=0``), since the idle hold
  clocks each element of these unpacked arrays from its own level gate. This is listed as a ``tool:``
  row in ``tb/pending``, with eqcheck's proof of the routed netlist against the RTL standing in
  (``make grade-equiv``, which passes on W8 and W9). Declaring the stages as separate registers would
  let the check run, and is an RTL change that has not been made or reviewed.
* ``goals``: standard-cell power 72.434 mW (at most 72) and cell area 16,861 um2 (at most 16,600), the
  latter already listed as open at this commit.

Every other check passed, among them equivalence, the bench (121.4 matrices/us), gate-level simulation,
mutants, coverage, crossings, slack (setup +19.3 ps at SS, hold +3.5 ps at FF), electrical, IR drop
(0.91% VDD, 0.96% VSS), DRC and LVS. The own checks passed: scan shift, four-state reset, area (SLVT
27.71%), clocks, latency, slot and banned cells.

The target ended with these lines (exit 2):

.. code-block:: text

   own-checks: PASS
   ECO build: FAIL, 1,500 MHz grade: FAIL, in 139 minutes

The run took 163 minutes in all, from 15:52 to 18:35. The builds took 21 minutes, the grade's
sign-off run 123 minutes beside the ECO's and a CI dry run, and its own checks 13 minutes; the 139 minutes count from the start of the two sign-off lanes. With
``--record`` the grade's run wrote its 15 figures to ``runs/signoff.csv`` in the clone. They are not
taken into the repository, since they belong to W8's layout and not to the one that ships.

What was not run: the pre-update layout's own whole run (``make signoff-frozen``), whose DEF is checked
here and was last signed off in run V3; the ECO's sign-off, as above.
