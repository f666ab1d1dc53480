M2: range of the reciprocal index
=================================

Synthesis warns that ``RECIP[head.info.count]`` in ``subband_average`` can read outside the table's range
of 1 to 256, where the netlist may give any value. The count is made in ``report_sequencer`` as
``min(tones, 2^k)`` from the segment's tone count and its subband size, which the sequencer clamps to 256.
It is then carried in the tone tag through the tone queue and the metrics pipeline, and a closing tone
writes it into the averages' two-entry queue. The index is therefore in range if no segment has 0 tones.
The table is also read while the queue is empty, but that value only reaches registers whose valid is
low.

``make proof`` runs three proofs (``tests/proof/recip_count.sby``, SymbiYosys with ABC's PDR engine),
each with a task on a mutated copy that must fail. All are in functional mode, with ``scan_en`` low and
a reset first. The averages and the descriptor queue write through clock gates, so their tasks use
``multiclock on`` and the cell model of the gate.

.. list-table::
   :header-rows: 1

   * - Task
     - Unit
     - Assumed on its inputs
     - Asserted
     - Result
   * - ``average``
     - ``subband_average``
     - a closing tone has a count of 1 to 256
     - the count at the head of the queue is 1 to 256 whenever a subband is issued to the multiplier
     - PASS, under 1 s
   * - ``average_zero``
     - same
     - a closing tone may have a count of 0
     - same
     - FAIL at step 3, as expected
   * - ``sequencer``
     - ``report_sequencer``
     - a valid descriptor has at least one tone, and every grant was requested
     - every granted tag has a count of 1 to 256, and a descriptor is taken only from a valid head
     - PASS, 13 to 173 s
   * - ``sequencer_empty``
     - same
     - a valid descriptor may have 0 tones
     - same
     - FAIL at step 2, as expected
   * - ``queue``
     - ``report_descriptor_fifo``
     - every pushed segment has at least one tone, and the head is taken only while valid
     - a valid head has at least one tone
     - PASS, 122 to 141 s
   * - ``queue_empty``
     - same
     - a pushed segment may have 0 tones
     - same
     - FAIL at step 3, as expected

.. code-block:: text

   [build/proof/recip_count_average] DONE (PASS, rc=0)
   [build/proof/recip_count_average_zero] summary:   failed assertion recip_average._witness_.check_277 at recip_average.sv:69.7-69.89 step 3
   [build/proof/recip_count_queue] summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:02 (122)
   [build/proof/recip_count_queue] DONE (PASS, rc=0)
   [build/proof/recip_count_sequencer] summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:53 (173)
   [build/proof/recip_count_sequencer] DONE (PASS, rc=0)

``make proof`` took 3 min 9 s with the issue-lock proof, and exits 0 only if every task has its expected
result. A time-out or an undecided task ends it with an error. The sequencer proof took 13 s alone and
173 s while a simulator build shared the machine.

Each proof's assumptions are the guarantees of the next unit upstream. The sequencer proof asserts that
a descriptor is taken only from a valid head, which the queue proof assumes, and the queue proof's
assertion is the sequencer proof's assumption on the head. Two links are not proved:

* The tone queue and the metrics pipeline carry the tag to the averages unchanged. A proof of the whole
  report unit with the descriptor queue replaced by its proved contract ran 15 minutes in PDR without a
  result and was dropped.
* The receiver writes ``2*last + 2 - one`` tones for run 0, which is 1 to 256 for any register value, and
  the buffer passes it to the descriptor unchanged. No proof follows it from the receiver to
  ``seg_desc``. The result store's grant contains its request in the RTL expression, which was read, not
  proved.

Bench check
-----------

``tests/own/recip_count_check.sv`` is bound into the testbench and raises ``$error`` when the first word
of a record leaves with a count outside 1 to 256. The count of a record is the index that its averages
took, since ``op_info`` and ``op_recip`` load from the same head. ``make bench-negative`` builds the bench
in Verilator with this check and ``tests/own/recip_count_spoil.sv``, which forces the sequencer's count
to 0 once the first segment is loaded, runs the subbands test, and passes only if the run fails on the
check.

.. code-block:: text

   [987000] %Error: recip_count_check.sv:19: Assertion failed in paola_mca_tb.u_recip_count_check: RECIP COUNT: record of segment 0 subband 0 has count 0, outside 1 to 256
   PASS recip count negative: the spoiled bench stopped as expected

The check is not in the bench's file list. With it there, ``make check`` passed all 12 runs and the
sign-off bench passed 16 of 16 items, but the sign-off design check failed with ``bench/inside``,
because it counts every ``bind`` as reaching inside the design. The testbench already compares the
count of every record with the model, so the check adds nothing to the normal runs. ``make check`` with
the list unchanged passes all 12 runs, and ``signoff run --only lock,design,bench`` passes design (14 of
14 items) and bench (16 of 16). ``make bench-negative`` took 4 min 15 s, nearly all of it the Verilator
build. The RTL is unchanged.
