V2: release 1.1
===============

Release 1.1 is commit ab20bfd. A clean clone of it, with an empty ``build/`` and an empty ``HOME``, ran
``make signoff SIGNOFF_ARGS="-j 4 --release"``, which at that commit built the three layouts one after
another and then started the three sign-off runs side by side, five minutes apart.

The builds took 27 minutes. Each routed DEF is bit for bit the one that its whole sign-off run
judged:

.. list-table::
   :header-rows: 1

   * - Build
     - Routed DEF, sha256
     - Judged before by
   * - 1.41 GHz block
     - 1d318e1b...
     - S6 (and V1)
   * - ECO build
     - 8c895516...
     - E3
   * - 1,500 MHz grade
     - 56403003...
     - G2

With all three sign-off runs side by side the machine ran out of memory at 03:24 UTC, 14 minutes into the ECO's run: the kernel
stopped the ECO's sign-off process, which held 12.2 GB, right after its equivalence check. The ECO's
own checks then ran and passed, but its run gave no verdict. The other two runs went on:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6392 s
   PASS  mutants      2 of 2 items passed, 6567 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_matrices_per_us=114.2 ... power_mw=181.54 period_ns=0.709 setup_slack_ns=0.030084 ...
   SIGNOFF PASS paola_mca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 6147 s
   PASS  mutants      2 of 2 items passed, 6192 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_matrices_per_us=121.4 ... power_mw=186.4 period_ns=0.667 setup_slack_ns=0.036892 ...
   SIGNOFF PASS paola_mca_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports carry the release flag. The 1.41 GHz block's run took 109 minutes and the grade's 103,
side by side, and the own checks of both passed after them. ``make signoff`` ended after 156 minutes
(27 of them building) with:

.. code-block:: text

   == frozen
   sign-off command on signoff/paola_mca.toml: SIGNOFF PASS paola_mca: 29 passed; ... (exit 0)
   own-checks: PASS
   == eco
   own-eco-checks: PASS
   == grade
   sign-off command on signoff/paola_mca_1500.toml: SIGNOFF PASS paola_mca_1500: 29 passed; ... (exit 0)
   own-checks: PASS
   1.41 GHz block: PASS, ECO: FAIL, 1,500 MHz grade: PASS, in 129 minutes

The ECO's release run was not made again within the session: alone it takes about 45 minutes after the
1.41 GHz block's run, which ended at 04:55 UTC. The ECO build's sign-off stands on its whole run E3
(SIGNOFF PASS with every check, on the same routed DEF 8c895516...), which did not apply the release
bars. The ECO's own checks passed in V2.

``make signoff`` now runs two lanes side by side, the 1.41 GHz block then its ECO in one and the grade
in the other (commit 2eafecc). Two runs side by side still took up to 33 GB of the 47 during V2.
That form was run from a clean checkout of 84a4b79 in run V3 (``v3-release.rst``), where all three
runs passed with the release bars in 249 minutes, builds included.

Each record check compared the run's main figures with ``runs/signoff.csv`` (runs S6 and G2) and found
them within 2%. No item was pending.

The cause of the 4 hours 38 minutes that the 1.0 clean-checkout run took (against V1's 82 minutes) was
not looked into; this run's times are given above.
