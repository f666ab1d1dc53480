P1: first placements
====================

Six placements of a 107,493-cell netlist tested the flow from floorplan to placement. Each took about
three minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS ps
     - TNS ns
   * - 1
     - first run
     - -227
     - -84.3
   * - 2
     - SDC read again after the scan flops replace the plain flops
     - -118.3
     - -32.1
   * - 3
     - same inputs as run 2
     - -61.7
     - -11.2
   * - 4
     - inferred clock gates' test enables joined to ``scan_en``, multi-level ``scan_en`` tree
     - -19.9
     - -0.11
   * - 5
     - ``scan_en`` tree kept fixed
     - -23.5
     - -0.16
   * - 6
     - existing ``scan_en`` buffers folded into the tree
     - +13.3
     - 0

Run 1 lost the SDC exceptions on the flops that the scan step replaced, so the register-port crossings
were timed as single-cycle paths (-227 ps). The scan step now reads the SDC again. Runs 2 and 3 had the
same inputs, which shows that placement alone moves the worst slack by about 55 ps at this size.

Synthesis ties the test enable of its 684 inferred clock gates low, so the flops behind them would not
shift. The scan step joins those pins to ``scan_en``.

The worst paths in every run were the rotators' gain stage (``operand_x/y`` to ``stage_x/y[0]``) and
the report unit's averaging multiplier.
