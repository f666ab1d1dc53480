M3: proofs of the remaining count links
=======================================

The tone count of a segment starts in the receiver, which counts ``2*last + 2 - one`` tones from run 0
and passes the count with ``wr_complete``. The corner-turn buffer keeps it with the bank, copies it into
``seg_desc`` at the segment's first read, and flags that matrix with ``mat_first``. The report unit
pushes ``seg_desc`` into its descriptor queue when that matrix leaves, the sequencer makes the subband
count from it, and the count then rides in the tone tag through the tone queue and the six stages of the
metrics unit to the averages. Run M2 proved the descriptor queue, the sequencer and the averages, each
with the next unit's guarantee as its assumption. This run proves the other links in the same way, so
every assumption of the chain is now the checked guarantee of the unit in front of it.

``tests/proof/recip_links.sby`` holds one harness for each link and a task on a mutated copy of each
that must fail. All tasks start from a reset, run with ``scan_en`` low, and use ``multiclock on`` where
the unit has clock gates. Every task runs in ABC's PDR engine except ``order``, which is proved by
k-induction of depth 4 (smtbmc with Yices). The sequencer harness of run M2 gained one check, that a read
is requested only while the tone queue has room, which the tone queue proof assumes. It runs in
``recip_count.sby``, and its mutant ``request_cut`` runs here.

.. list-table::
   :header-rows: 1

   * - Task
     - Unit
     - Assumed on its inputs
     - Asserted
     - Result
   * - ``receiver``
     - ``est_rx``
     - nothing (link, settings and ``bank_ready`` free)
     - a completion comes with a write beat of a started segment, a start is written only after
       ``bank_ready`` since the last completion, and the count is 1 to 256 and equals the tones that
       run 0 wrote
     - PASS, 1 s
   * - ``receiver_cut``
     - same, count register cut free
     - same
     - same
     - FAIL at step 23 on the range and the count, as expected
   * - ``buffer``
     - ``ct_buffer``
     - a completion has a count of 1 to 256
     - ``seg_desc`` has a count of 1 to 256 whenever ``mat_valid`` and ``mat_first`` are high
     - PASS, 7 s
   * - ``buffer_zero``
     - same
     - a completion may have a count of 0
     - same
     - FAIL at step 27, as expected
   * - ``order``
     - ``ct_buffer``
     - the receiver's guarantees
     - no segment is read before it is complete, and each first read takes the count of the segment
       that completed in its turn
     - PASS, 7 s
   * - ``order_overrun``
     - same
     - a start may be written without ``bank_ready``
     - same
     - FAIL at step 19 on the followed count, as expected
   * - ``delivery``
     - ``ct_buffer``
     - ``issue_slot`` once every 10 cycles after the first
     - every matrix leaves 8 cycles after its read, with the read's first flag and, if first, the count
       that the read took
     - PASS, 18 s
   * - ``delivery_free``
     - same
     - ``issue_slot`` free
     - same
     - FAIL at step 23 on the first flag, as expected
   * - ``store``
     - ``result_store``
     - nothing
     - every grant was requested, and a word returns only for a granted read
     - PASS, 1 s
   * - ``store_cut``
     - same, grant cut free
     - same
     - same
     - FAIL at step 1, as expected
   * - ``request_cut``
     - ``report_sequencer``, request cut free
     - as in run M2
     - a read is requested only while the tone queue has room
     - FAIL at step 1, as expected
   * - ``tones``
     - ``report_tone_fifo``
     - a tag is pushed with room and a count of 1 to 256, a word returns only for a granted read, and
       only a valid head is taken
     - every taken tag has a count of 1 to 256, and a tag chosen by the solver leaves unchanged and in
       order
     - PASS, 58 s
   * - ``tones_zero``
     - same
     - a pushed tag may have a count of 0
     - same
     - FAIL at step 3 on the range, as expected
   * - ``tones_overrun``
     - same
     - a tag may be pushed without room
     - same
     - FAIL at step 9 on the followed tag, as expected
   * - ``metrics``
     - ``metrics_unit``
     - a tone has a count of 1 to 256
     - every tone sent to the averages has a count of 1 to 256, and a tone chosen by the solver leaves
       six cycles later with its fields unchanged
     - PASS, 1 s
   * - ``metrics_zero``
     - same
     - a tone may have a count of 0
     - same
     - FAIL at step 7, as expected
   * - ``wiring``
     - ``report_unit``
     - nothing
     - each unit's inputs are the outputs that the chain assumes, and the tone queue is popped only with
       a valid head
     - PASS, 3 s
   * - ``wiring_cut``
     - same, the averages' tag input cut free
     - same
     - same
     - FAIL, as expected

The times are those of each task alone on one core, from ``sby --sequential``, while other work loaded
the machine (load average 10 to 14). The whole file with ``-j 3`` took 1 min 23 s and exits 0 only if
every task has its expected result. A run of ``recip_count.sby`` with the new sequencer check gave its
six expected results. Its sequencer proof took 2 s and its queue proof 421 s, against 122 to 141 s in
run M2 on a quieter machine.

.. code-block:: text

   cd tests/proof && sby -f recip_links.sby -j 3 --prefix /var/cache/proof-work/recip_links

   [recip_links_tones] summary: engine_0 (abc pdr) returned PASS
   [recip_links_order] summary: engine_0 (smtbmc yices) returned pass for induction
   [recip_links_order] DONE (PASS, rc=0)
   [recip_links_order_overrun] summary:   failed assertion recip_order._witness_.check_16530 at recip_order.sv:178.7-178.71 step 19
   [recip_links_buffer_zero] summary:   failed assertion recip_buffer._witness_.check_16484 at recip_buffer.sv:80.7-80.69 step 27

Each assumption above is discharged by another task. The receiver's guarantees are the buffer's and
the order proof's assumptions. The buffer's guarantee is the descriptor queue's assumption in run M2.
The store's and the sequencer's guarantees give the tone queue's assumptions on pushes and returned
words, the wiring task gives the one on pops, and the tone queue's guarantee is the metrics unit's
assumption. The metrics unit's
guarantee is the averages' assumption in run M2. The wiring task shows that the report unit connects
the units this way, and the order and delivery tasks show that the count pushed is the segment's own,
not only one in range.

The receiver's count is 1 to 256 for any register value, so its range check only guards the
expression. The check that the count equals the tones of run 0 is the one that follows the framing.
The receiver and order harnesses carry asserted lemmas on the framing and bank state. Without them,
PDR had no result on either after six minutes. The order task's mutant leaves the lemmas out, so that
its counterexample ends on a check of the order.

Not proved:

* The connections in the top level from the receiver to the buffer, from the buffer to the report unit
  and from the array's slot ring to the buffer were read. The delivery proof assumes the ring's period
  of 10 cycles.
* Scan mode, since a scan load can set any state.

The issue-lock proof of run M1 was not run here.

Every unit on the path of the count is proved, so no bench assertion file was written for this finding.
``make proof`` must run ``recip_links.sby`` beside the proofs of runs M1 and M2.
