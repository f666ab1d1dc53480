R4: routed netlist proved equal to the RTL
==========================================

The equivalence check proved the synthesized netlist in 59 s and the placed, scan-stitched netlist in
55 s, but the routed netlist of run R3 ended undecided:

.. code-block:: text

   diagnosis: 1121 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The registers without a partner were the receiver's beat registers (``u_rx.head``, ``u_rx.skid``),
which sit behind the receiver's clock gates. The clock-tree stage had made six copies of those gates,
one for each group of nearby registers, to keep the gates' enables within their setup after run C1. With
only the six copies taken out of a copy of the routed netlist, and everything else unchanged, the proof
passed in 62 s. In the check each copy's latch may start in its own state, which the single gate of the
RTL cannot match.

The copies were no longer needed. The placement region of run R2 already keeps the receiver's registers
in the west 10 um, beside their gates. The copies were removed from the clock-tree preparation, and the
whole flow was run again from an empty ``build/`` on 4 threads in 6.5 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3, with copies
     - R4, without
   * - Setup WNS at SS (flow's extraction)
     - +16.5 ps
     - +23.9 ps
   * - Hold WNS at FF
     - +4.9 ps
     - +1.6 ps
   * - Port registers against the mean, worst
     - +26.6 ps
     - -16.0 ps
   * - Global-route overflow
     - 5 edges
     - 4 edges
   * - Router violations
     - 0
     - 0
   * - Cells
     - 116,383
     - 118,047
   * - Equivalence of the routed netlist
     - undecided after 996 s
     - equivalent in 65 s
