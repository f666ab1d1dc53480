S1: first synthesis and the choice of ROTATORS
==============================================

The first synthesis of the whole block at 21 rotators gave 103,869 cells, of which 24,456 are
registers, and 15,863 um2 of standard cells. The rotation array alone synthesized to 78,848 cells, about
3,750 a rotator, against the plan's estimate of 3,200. The rest of the block came to about 25,000 cells,
against the plan's 15,000.

.. code-block:: text

   Note: [FLOW-040] 98411 cells, 23190 of them registers, area 27264.1; the clock of 709 ps is
         missed by 136 ps, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_array.slot[7]$_DFF_P_/QN to
         u_array.g_rotator[18].u_rotator.stage_x[0][17]$_DFF_P_/D

The plan sets ``ROTATORS`` to come nearest 80,000 cells and never above 100,000. That would give 15
rotators, and 19 is the most under 100,000. The second design review showed that the initiation interval
must be at most 10 cycles for 100 M matrices/s on mixed segment lengths, and the schedule report gives
II = 10 first at 21 rotators (20 rotators need II = 11). ``ROTATORS`` is therefore 21, and the cell count
was reduced instead (run S3).

.. list-table:: Schedule report (``python3 model/schedule.py --report``)
   :header-rows: 1

   * - ROTATORS
     - II
     - Array latency
   * - 19
     - 11
     - 360
   * - 20
     - 11
     - 360
   * - 21
     - 10
     - 348

The worst path of this run started at the shared slot ring and fanned out to every rotator's operand
select. Each rotator now keeps its own copy of the slot ring, and the stage selects leave registers.
