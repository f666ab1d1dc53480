F1: RTL freeze
==============

The RTL is frozen at commit c3d740c, the last commit that changed ``rtl/`` (run X1 gives its reason). From here on an RTL change
needs a reason from a report, a review or a failing test, and is recorded as a run.

The outline is fixed with it. ``flow/size_outline.tcl`` derived it from the 102,473-cell netlist of run
S3 at 62% utilization and a 4:1 die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Die
     - Core
   * - Width, um
     - 453.60
     - 449.28
   * - Height, um
     - 113.40
     - 109.08
   * - Area, um2
     - 51,438
     - 49,007

At the freeze the bench passes all twelve runs in Verilator and in the simulator, the mutant check
catches 29 of 30 and 20 of 20 mutants, and coverage reaches 99.9% of lines and 97.6% of branches. One
mutant survives: ``u_buffer.u_issue.locked`` stuck at 1. The array's slot ring and the buffer's issue
logic leave reset together, and the issue phase has locked by the first cycle in which a read could
start, so the register never blocks an issue. A k-induction proof of the original against the mutant
(SymbiYosys, not committed) found their outputs equal after any reset. No pin sequence can show it, and
it is listed here as logic that no test reaches.
