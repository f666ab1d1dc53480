S4: first whole sign-off run
============================

The first whole run of the sign-off command (``signoff run signoff/paola_mca.toml -j 4``, 91 minutes)
was made on the routed layout of run R3, with the RTL and configuration of that time, in both modes and
at the SS, TT and FF corners.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  structure    5 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.1464 % (at most 3), 22 mV at clkbuf_leaf_7__023754_ (343.17, 109.35)
         fail drop/VSS: 3.2736 % (at most 3), 22.9 mV at clkbuf_leaf_7__023754_ (343.17, 109.62)
   ERROR record       0 of 1 items passed
   figures: bench_matrices_per_us=114.2 synth_cells=1.0247e+05 die_area_um2=51438 core_area_um2=49007
            power_mw=176.28 setup_slack_ns=0.034398 hold_slack_ns=0.004692
   SIGNOFF FAIL paola_mca (not signed off): 25 passed; failed: structure, crossings, ir, record

Twenty-five checks passed, and five had nothing to judge (no antenna rules in the kit, no hardened
block, no frozen start, no rebuilt view, no planted fault).

The structure check failed on 20 register-port input bits that no register reads (address bits 1:0 and
write data above bit 13), which the interface ignores; they are now listed with that reason. The
crossing check failed because no crossing was listed, and, once they were, because the raw reset
reached every register through a redundant synthesis term of the reset bypass. Run X1 changed the bypass
and passed both checks on its own layout (``--only structure,crossings``: 7 of 7 each).

The drop is 22 to 23 mV at 176 mW (TT, the bench workload, 1.5 mW for each SRAM), 3.1% and 3.3% against
3%. It is spread over the whole array at 12 to 20 mV and worst in the rows along the north and south
core edges, which lie farthest from an M8 strap. The record check had no ``runs/signoff.csv`` to compare
against. Both stand in ``signoff/pending``.

The mutant check caught 29 of 30 and 20 of 20. Line coverage was 99.9% and branch coverage 97.6%.
