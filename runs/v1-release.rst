V1: release 1.0
===============

Release 1.0 is commit 75d3dc0. A clean checkout of that commit, with an empty ``build/``, ran
``make signoff SIGNOFF_ARGS="-j 4 --release"`` in 82 minutes. It synthesized and laid out the frozen
design (the routed DEF is bit for bit the one that run S6 judged), ran the whole sign-off command with
the release bars and the project's own checks, then ran the ECO for the kit update, the whole sign-off
command of the ECO's configuration with the release bars, and the ECO's own checks.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paola_mca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own-checks: PASS
   PASS  frozen       8 of 8 items passed, 173 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS paola_mca_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-eco-checks: PASS
   frozen design: PASS, ECO: PASS

Both reports carry the release flag. The record checks compared every main figure with
``runs/signoff.csv``, which runs S6 and E2 wrote, and found them equal: setup +30.1 ps and hold +7.3 ps
for the signed-off design, setup +25.2 ps and hold +7.0 ps for the ECO build. No item was pending.

In the same checkout ``make handoff`` wrote the views of the ECO build in 27 seconds, and ``make
handoff-check`` passed on them.

What the release does not cover is listed in the README's status and in the integration guide's
section "What was not checked".
