V3: release 1.1
===============

Release 1.1 is commit 84a4b79. A clean clone of it, with an empty ``build/`` and an empty ``HOME``, ran
``make signoff SIGNOFF_ARGS="-j 4 --release"`` from 06:01 UTC on 2026-12-21. At that commit the target
builds the three layouts one after another, then runs the three sign-off runs in two lanes side by
side: the 1.41 GHz block and then its ECO in one lane, the 1,500 MHz grade in the other, five minutes
later. Each run is followed by its own checks.

The builds took 21 minutes. Each routed DEF is bit for bit the one that its whole sign-off run
judged:

.. list-table::
   :header-rows: 1

   * - Build
     - Routed DEF, sha256
     - Judged before by
   * - 1.41 GHz block
     - 1d318e1b...
     - S6 (and V1, V2)
   * - ECO build
     - 8c895516...
     - E3
   * - 1,500 MHz grade
     - 56403003...
     - G2 (and V2)

Times, in UTC:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
   * - three builds
     - 06:01
     - 06:22
     - 21
   * - 1.41 GHz block, sign-off run
     - 06:23
     - 08:00
     - 97
   * - 1.41 GHz block, own checks
     - 08:00
     - 08:13
     - 13
   * - 1,500 MHz grade, sign-off run
     - 06:28
     - 08:04
     - 96
   * - 1,500 MHz grade, own checks
     - 08:04
     - 08:16
     - 12
   * - ECO build, sign-off run
     - 08:13
     - 10:05
     - 112
   * - ECO build, own ECO checks
     - 10:05
     - 10:10
     - 5

From 08:22 to 09:08 a continuous-integration dry run (a second clean clone of 84a4b79, empty ``HOME``,
``bash .ci/run``) shared the machine with the ECO's run; it passed all 20 steps in 2,781 s. The least
free memory seen in that time was 5.4 GB of 47, at 08:49. No process was stopped for memory.

The three verdicts, from the end of each run's log:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5586 s
   PASS  mutants      2 of 2 items passed, 5805 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_matrices_per_us=114.2 ... power_mw=181.54 period_ns=0.709 setup_slack_ns=0.030084 hold_slack_ns=0.007349 ...
   SIGNOFF PASS paola_mca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 5724 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_matrices_per_us=121.4 ... power_mw=186.4 period_ns=0.667 setup_slack_ns=0.036892 hold_slack_ns=0.009325 ...
   SIGNOFF PASS paola_mca_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 6609 s
   PASS  mutants      2 of 2 items passed, 6718 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_matrices_per_us=114.2 ... power_mw=182.25 period_ns=0.709 setup_slack_ns=0.021932 hold_slack_ns=0.007046 ... eco_changed_pct=0.1527
   SIGNOFF PASS paola_mca_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three reports carry the release flag and name sign-off version 1.6d. ``make signoff`` ended with:

.. code-block:: text

   == frozen
   SIGNOFF PASS paola_mca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off command on signoff/paola_mca.toml: SIGNOFF PASS paola_mca: 29 passed; ... (exit 0)
   own-checks: PASS
   == eco
   SIGNOFF PASS paola_mca_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off command on signoff/paola_mca_eco.toml: SIGNOFF PASS paola_mca_eco: 30 passed; ... (exit 0)
   own-eco-checks: PASS
   == grade
   SIGNOFF PASS paola_mca_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off command on signoff/paola_mca_1500.toml: SIGNOFF PASS paola_mca_1500: 29 passed; ... (exit 0)
   own-checks: PASS
   1.41 GHz block: PASS, ECO: PASS, 1,500 MHz grade: PASS, in 228 minutes

The 228 minutes count from the end of the builds; with them the target took 249 minutes (06:01 to
10:11).

Each record check compared the run's main figures with ``runs/signoff.csv`` (runs S6, E3 and G2) and
found them within 2%. No item was pending. The figures equal those of S6, E3 and G2, which judged the
same DEFs.

This is the run that declares release 1.1 (see the README's status section). In run V2 all three runs
stood side by side and the ECO's run was lost to memory; here the two lanes kept every run alive.

The price is time. The lane of the 1.41 GHz block and its ECO runs two whole runs one after the other
(110 and 117 minutes with their own checks), while the grade's lane was idle from 08:16. The ECO's run
took 112 minutes, where the other two took 96 and 97; part of that is the CI dry run, whose three lanes
asked for up to 16 threads on the 15 cores from 08:22 to 09:08; how much it cost was not measured. The whole target took
249 minutes, about half of an eight-hour session. A shorter release run would need the ECO's run to
start beside the other two without exhausting memory; that was not tried.

Since the DEFs are bit for bit those of S6, E3 and G2, the committed pictures ``doc/images/routed.png``
and ``doc/images/routed_1500.png`` show the layouts judged here; they were not drawn again.
