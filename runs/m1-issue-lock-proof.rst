M1: proof of the surviving mutant
=================================

The mutant check catches 29 of 30 mutants of the first draw. The survivor holds
``u_buffer.u_issue.locked`` at 1. The register stops ``ct_issue`` from opening the read window before
the issue phase has followed the array's slot ring once after reset. The ring and the issue logic leave
the core reset together, so the phase has locked by the cycle in which the window could first open, and
no pin sequence tells the mutant from the design.

``make proof`` runs the argument as a proof (``tests/proof/issue_lock.sby``, SymbiYosys with ABC's PDR
engine). The harness holds the RTL of the corner-turn buffer and of the rotation array, starts from a
reset, and asserts that the window is locked whenever the phase is the read phase. That is the only
state in which the register changes ``may_issue``, and ``locked`` drives nothing else. A second task
drives the buffer's ``issue_slot`` from a free input in place of the ring, and must fail.

.. code-block:: text

   [build/proof/issue_lock_ring] summary: engine_0 (abc pdr) returned PASS
   [build/proof/issue_lock_ring] DONE (PASS, rc=0)
   [build/proof/issue_lock_free_slot] summary:   failed assertion issue_lock._witness_.check_192274 at issue_lock.sv:93.7-93.103 step 3
   [build/proof/issue_lock_free_slot] DONE (FAIL, rc=0)

The proof takes 17 seconds and runs outside CI. The mutant stays listed as a survivor of the mutant
check, and the design is not changed for it. The proof covers functional mode only, with ``scan_en``
low, since a scan load can set any state.
