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

   (the two runs had passed every check but DRC and mutants, which were still running, when this
   record was written; the 1.41 GHz block through gatesim at 5,253 s, the grade at 4,449 s)

The ECO's release run was not made again within the session: alone it takes about 45 minutes after the
1.41 GHz block's run, which had not ended when this record was written. The ECO build's sign-off stands on its whole run E3
(SIGNOFF PASS with every check, on the same routed DEF 8c895516...), which did not apply the release
bars. The ECO's own checks passed in V2.

``make signoff`` now runs two lanes side by side, the 1.41 GHz block then its ECO in one and the grade
in the other (commit 2eafecc). Two runs side by side still took up to 33 GB of the 47 during V2.
That form has not been run from a clean checkout; from the times above it takes about two hours after
the builds.

Each record check compared the run's main figures with ``runs/signoff.csv`` (runs S6 and G2) and found
them within 2%. No item was pending.

The cause of the 4 hours 38 minutes that the 1.0 clean-checkout run took (against V1's 82 minutes) was
not looked into; this run's times are given above.
