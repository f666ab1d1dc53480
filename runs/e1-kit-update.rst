E1: late kit update and its ECO
===============================

The kit's late update bans 16 cells and raises the capacitance of M2 to M5 by 10% (specification,
section "Kit update"). ``make kit-update`` found the banned cells by a query of the Liberty and wrote the
updated Liberty, wire values and extraction rules under ``build/kit/``. On the signed-off database of run
I1 the banned-cell check failed, as it must:

.. code-block:: text

   check_banned:    849 ICGx1_ASAP7_75t_R
   check_banned:     38 AOI31xp33_ASAP7_75t_SL
   check_banned:     27 OAI31xp33_ASAP7_75t_SL
   check_banned: 1038 banned of 265936 instances in build/flow/results/asap7/paola_mca/base/6_final.def
   check_banned: rtl/clock_gate.sv names ICGx1_ASAP7_75t_R
   FAIL 1038 banned instances in the layout, 1 banned names in the RTL

``make eco`` swapped the 189 SLVT AOI and OAI instances for the same cells in LVT, which keep their
footprint and wires, and the 849 x1 clock gates for x2 gates. 378 gates had a free site beside them and
kept their place, with only the output net routed again. The other 471 were placed again with every
unchanged cell locked, 1.6 um on average and 12.3 um at most. Repair found no setup miss and added 4 hold
buffers. 1,448 nets were routed again, with no router violation. The ECO took 20 s and 3.0 GB on 4
threads, and the kit update 28 s.

A first version let hold repair legalize on its own. It kept the gates in place and shifted 480 of their
neighbours by a site, so 2,375 nets were routed again. That version also padded every end near the hold
margin, with 1,983 buffers, until repair was told to pad only the ends that miss.

The sign-off command timed the signed-off database with the frozen configuration
(``signoff run signoff/paola_mca.toml --only timing``), and the ECO's layout with its own configuration
and the updated Liberty and rules (``--only timing,logic,layout``). Both passed everything that they ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - I1, frozen kit
     - E1, updated kit
   * - Setup WNS, func, SS / TT / FF
     - +37.2 / +127.5 / +174.2 ps
     - +26.1 / +128.4 / +175.5 ps
   * - Setup WNS, shift, SS
     - +4809 ps
     - +4781 ps
   * - Hold WNS, func and shift, FF / TT / SS
     - +4.8 / +11.3 / +12.7 ps
     - +3.4 / +9.4 / +10.4 ps
   * - Worst slew, SS (limit 320 ps)
     - 221.1 ps
     - 222.9 ps
   * - Worst load, SS (limit 23.04 fF)
     - 8.70 fF
     - 9.07 fF
   * - Port registers against the mean arrival, SS (limit 35.5 ps)
     - 25.6 ps
     - 31.2 ps
   * - Clock skew
     - 45.5 ps
     - 60.8 ps
   * - Clock slew, TT
     - 40.9 ps
     - 41.7 ps
   * - Banned instances
     - 1,038
     - 0
   * - Cells added, removed, resized, moved
     -
     - 4, 0, 1,038, 471 (1.28% of 118,344)
   * - Nets routed again (sign-off's count)
     -
     - 1,490
   * - Static IR drop, power at the workload
     - 1.0%, 178.5 mW (run I1)
     - 1.0%, 179.3 mW

The worst setup path moved from rotator 0 to rotator 19, in both runs from an operand register into
stage 0. Hold at FF is set by scan shift paths in both runs. The frozen outline, pins, pin order and the grid layers above
M7 showed no change, and the macros and power grid matched the signed-off DEF in the own check:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  rtl          7 of 7 items passed, 584 s
   PASS changed cells 1513, 1.28% of 118344 (at most 5%)
   PASS macros: 18 placed as at the start, 0 differ
   PASS power grid: 116250 lines of supply wiring, as at the start

The port-register spread rose by 5.6 ps, to within 4.3 ps of its limit. The ECO's sign-off run took
16 minutes, with 10.0 GB in its largest process. A separate run of the frozen, placement and goals checks gave the
changed-cell goal 1.2785% against 5%. Its goals check failed only on the workload figure, which no such
partial run measures.

Two more runs with ``--only`` covered the rest but for the project group. The bench passed on the
patched RTL copy with 114.2 matrices/us, and gate simulation, LVS and DRC passed on the ECO's netlist and
GDS:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 72 s
   PASS  gatesim      24 of 24 items passed, 875 s
   PASS  lvs          7 of 7 items passed, 162 s
   PASS  drc          3 of 3 items passed, 1151 s
         note: the deck ran on 111 of the die's 552 windows; --seed draws others

Not run here: coverage, mutants and the whole sign-off run. The ECO's sign-off reads the equivalence
reference as the synthesized netlist with the same swaps, and the RTL as the patched copy. The ECO was
later given a second round of repair and routing for a routed result that misses a margin. At the 5 ps
setup and 3 ps hold aims it runs one round, and it wrote the same DEF and netlist as above.
