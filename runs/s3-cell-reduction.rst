S3: cell count reduction
========================

ASAP7's flip-flops have only an inverted output, and synthesis keeps every register with the RTL's
polarity, so most registers drove an inverter. In run S1, 21,962 of the 103,869 cells were inverters,
12,264 of them directly on a flop output. A column-ordering stage added in the meantime brought the count
to about 109,000.

The changes, each checked by the array's bit-exact test (321 matrices) and the top-level bench:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells after
   * - Start, with column ordering
     - about 109,000
   * - Buffer keeps each matrix in the SRAM capture registers while the column order is found
     - 107,882
   * - Array delay lines (chains, stores, decision lines) store the complement in every other stage
     - 105,417
   * - Rotator stages store the complement in every other stage, with the adder's carry-in flipped
     - 104,683
   * - Array reads sweep-1 operands from the buffer's output register, which holds for II cycles
     - 104,161
   * - Tap codes and mode bits through alternating delay lines
     - 103,682
   * - SRAM wrapper input registers hold complements, so they drive the macro pins directly
     - 102,588
   * - Conjugate negation folded into the gain stage's quadrant negation
     - 102,473

The report unit was also trimmed from 4,461 to 3,132 registers by keeping the segment settings in a
four-entry table.

.. code-block:: text

   cells 102473
   logic_cells 84533
   registers 22535
   slvt_share 0.190
   area_um2 28082.4

The count is 2.5% over the plan's ceiling of 100,000. The remaining inverters sit mostly on the
operand and stage registers that feed full-adder cells. Further cuts would need a change of the
rotator's structure and were not made.
