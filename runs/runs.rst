Runs
====

One row for each run that decided something. Slack is the worst setup slack at SS with 5% OCV and 20 ps
of setup uncertainty, in ps; TNS in ns. Hold is judged from the clock tree on. Area is standard-cell
area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - S1
     - synthesis
     - 103,869
     - -189 (estimate)
     -
     -
     -
     -
     - 15,863
     - ``s1-first-synthesis.rst``
   * - P1
     - placement (six runs)
     - 107,493
     - -227 to +13
     - -84.3 to 0
     - not judged
     - not run
     - not run
     - 17,998 with scan
     - ``p1-first-placement.rst``
   * - S3
     - synthesis
     - 102,473
     - met (estimate)
     -
     -
     -
     -
     - 15,699
     - ``s3-cell-reduction.rst``
   * - P2
     - placement
     - 107,955 placed
     - +1.8
     - 0
     - not judged
     - not run
     - not run
     - 17,342 with scan (estimate)
     - ``p2-placement.rst``
