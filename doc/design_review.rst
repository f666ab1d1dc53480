Design review
=============

The plan was reviewed twice before design work by reviewers who had only the requirements and the plan,
and who worked concrete cases through it. Every finding below held for the plan, and the design was
changed for each. The last column names the test or run that covers it; a run that has not been made yet
is marked as planned. Bench runs are those of ``design.json``, and each passes in Verilator and in the
simulator.

Severity is serious where the block would give wrong results, lose data, hang or miss a binding target,
and moderate where it would do so only in a corner case or by a small margin.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With nine micro-rotations a vectoring turns at most 99.7 degrees, so an element with a negative real
       part (H11 = -1 + 0.1j of full scale) comes out at (0.27, 0.97) instead of (1.005, 0), and the next
       Givens rotation takes 0.97 of full scale as zero.
     - serious
     - A quadrant stage negates x and y when x is negative, and its decision is passed to followers like a
       direction bit.
     - Bench run ``quadrants`` (every quadrant, phases of exactly 180 and -90 degrees) against the model.
   * - O2
     - An all-(1 + j) rank-1 matrix reaches 9.32 times full scale inside a sweep-2 vectoring before gain
       compensation, and 18 bits wrap.
     - serious
     - Gain compensation is the first arithmetic stage of every operation, and inputs enter at half scale,
       so no value exceeds the vector's magnitude (at most 92,682 of 131,071).
     - Model headroom report; bench run ``quadrants`` (all 32767 + 32767j, all -32768 - 32768j, rank 1).
   * - O3
     - With one result SRAM per segment, reserved again only once drained, 2-tone segments ran at
       16 M matrices/s.
     - serious
     - The two result SRAMs form one 512-word circular store with space reserved per tone, and writes win a
       macro conflict.
     - Bench run ``short`` (back-to-back 1-, 2- and 16-tone segments, rate checked at 100 M matrices/s).
   * - O4
     - With followers one cycle behind, a quadrant stage and L = 12, the best schedules reached 380 cycles
       at 24 rotators and 414 at 14.
     - serious
     - Followers run in lockstep with the leader where a rotator is free, the quadrant decision and the gain
       share one stage (L = N + 2), and the target is 361 cycles.
     - Schedule report (array latency 348 cycles); latency measured on the RTL by the project's latency
       check (357 cycles).
   * - O5
     - Row 1 of R waits up to 46 cycles across a sweep boundary and the first singular values wait 58
       cycles for the last, so full-depth chains on every output would cost 48,000 flops.
     - moderate
     - Slot-addressed stores at the group borders, sized from the schedule.
     - Schedule storage report (4,464 store bits); synthesis run S1.
   * - O6
     - Four sweeps leave a median 2 to 3% error on the singular values against the exact SVD, whatever
       N is.
     - moderate
     - Accuracy is specified against the floating-point result of the same four sweeps, and the floor is
       reported separately.
     - Model accuracy run (0.84% median on sigma1 with column ordering).
   * - E1
     - A core reset during position pair 3 makes the receiver take the rest of that run as pair 0, and every
       later segment mixes two segments.
     - serious
     - A segment start flag, and after a reset or framing error the receiver drops beats until the next
       one.
     - Bench runs ``core_reset`` and ``framing``.
   * - E2
     - A new noise threshold applied at a bank switch reached about 37 tones of the previous segment, and a
       second write could change the live registers inside the core's capture window.
     - serious
     - A shadow copy frozen until the core acknowledges, taken at a segment start and carried with the
       segment into metrics and report.
     - Bench run ``config``.
   * - E3
     - A status read while ``rst_n`` is low never got ``cfg_ack``, and a reset just after the core's answer
       gave a 709 ps acknowledge.
     - serious
     - The core's reset state is synchronized into ``cfg_clk``, core reads are answered at once while the
       core is in reset, and ``cfg_ack`` is held until the request falls.
     - Bench run ``core_reset``.
   * - E4
     - A flop with a synchronous reset still showed ready at the first edge after ``rst_n`` fell.
     - moderate
     - ``est_ready`` is cleared one edge before the rest of the core is reset (see S4 for why this is no
       longer an asynchronous force).
     - Bench run ``core_reset``.
   * - E5
     - A registered ``rpt_ready`` advances a word after the sink has stopped.
     - moderate
     - ``rpt_ready`` drives the output register's load enable directly.
     - Bench run ``stalls``.
   * - E6
     - Stitching by location toward the east edge can end a chain on a synchronizer's first stage.
     - moderate
     - The stitch script never ends a chain there.
     - Floorplan and scan check in CI (16 chains, none ending on a first stage), seen to fail on a
       planted chain.
   * - E7
     - A 273-PRB carrier gives odd segment lengths, and padding tones would enter the averages.
     - moderate
     - A one-tone flag on the last beat of each run.
     - Bench run ``short`` (1, 3 and 255 tones).
   * - B1
     - 24 rotators make about 95,000 instances and 16,500 um2, and the array slot would start at 84%.
     - serious
     - ``ROTATORS`` is set from the first synthesis, and the outline follows the real area.
     - Synthesis run S1 (103,869 cells at 21 rotators) and placement run P2 (61.0% placed).
   * - B2
     - Carrying long-lived values through rotators costs about 27 operations per matrix.
     - serious
     - The border stores of O5, with operations counted with any carry operations.
     - Schedule report (196 operations, no carry operations); workload figure of 114.2 matrices/us.
   * - B3
     - A clock trunk tapped from west to east puts the west port registers about 125 ps early and the east
       ones about 80 ps late.
     - serious
     - A trunk runs from the west pin to the clock root at the middle of the strip, and an H-tree reaches
       eight taps, below which the tree builder balances the sinks. The taps are evened out after the tree.
     - Sign-off clock check of runs C3 and S6: port registers within 10.7 ps of the mean at every corner
       (10.3 ps by the project's clock check with the routed parasitics).
   * - B4
     - A global schedule needs about 3,500 wires across the array's midline against about 2,800 usable
       tracks.
     - serious
     - One rotator group per sweep, west to east, and inputs that read only their own and neighbouring
       chains, with the wire count at each cut held to 60% of the tracks.
     - Schedule cut report (716 wires at the worst cut against 2,187); global routing of the block.
   * - B5
     - The locked ceiling of 160,000 cells lets synthesis pass what one sign-off level fits here.
     - moderate
     - Synthesis stays at or below 100,000 cells.
     - Synthesis runs S1 and S3. The count is 102,473, above this ceiling, because the second review's
       case S6 needs 21 rotators; see the README.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A column-1 Givens rotation has one leader and six followers, so lockstep needs seven rotators at
       once, more than a sweep group holds.
     - serious
     - Each rotator's decision bits pass through a short delay line, so a follower can start some cycles
       after its leader. The schedule counts those delays in II and latency.
     - Schedule report; bench runs against the model.
   * - S2
     - With subbands of four tones and ``rpt_ready`` held low, averaged metrics computed ahead of the result
       store have nowhere to go.
     - serious
     - Metrics and averages are computed from the read side of the result store, so they stop with the
       link.
     - Bench run ``stalls`` (``rpt_ready`` held low until the store fills, subband size 1).
   * - S3
     - A diagonal matrix passes the sweeps unchanged, so unsorted values mix layers in the averages and give
       a condition number below 0 dB.
     - serious
     - The four values are sorted in descending order before the store, and the model does the same.
     - Bench run ``quadrants`` (diag(0.1, 0.8, 0.5, 0.3) and diag(0.8, 0.1, 0.5, 0.3)).
   * - S4
     - An asynchronously asserted reset reaches ``est_ready`` and synchronous-reset flops at any time, so
       the estimator and the core can see a metastable value.
     - serious
     - Both resets are synchronized on assertion as well as release, and ``est_ready`` falls one edge
       before the rest of the core is reset.
     - Bench run ``core_reset``; the reset structure is checked by the sign-off crossing check (planned).
   * - S5
     - A register-port reset during a commit clears the shadow copy while the core may still sample it.
     - serious
     - The shadow copy has no reset and loads only when the request and the synchronized acknowledge are
       both low.
     - Bench run ``cfg_reset``.
   * - S6
     - With II = 12, alternating 256- and 17-tone segments reach only 94 M matrices/s, since the short
       segment's bank waits for the long one.
     - serious
     - II is bounded at 10, which gives at least 101 M matrices/s for alternating 256-tone and short
       segments.
     - Bench run ``mix`` (rate checked at 100 M matrices/s).

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - diag(0.1, 0.8, 0.5, 0.3) of full scale starts the unshifted sweeps near an unstable fixed point,
       and four fixed-point sweeps return sigma1 = 3733 instead of 6553. A nearly diagonal channel whose
       strong antenna comes second would be badly wrong.
     - serious
     - The columns are ordered by L1 norm before sweep 1, in the buffer's output path (two cycles).
     - Model accuracy run (both permuted diagonals within 0.24% of sigma1); bench run ``quadrants``.
   * - D2
     - The synthesized block has 102,473 cells against the plan's ceiling of 100,000, since S6 fixes
       ``ROTATORS`` at 21.
     - moderate
     - Registers that drive inverters were reduced (run S3); the rest stands.
     - Synthesis run S3.

1,500 MHz grade
---------------

The grade's worst paths were read by class after its first placement at 667 ps (run G0): every class
stood within 1.2 ps of the clock, and repair and the clock structure closed them. No RTL change was made
for speed, so no register was added inside the gain stage and there was no change to put to a reviewer.
In release 1.1 the grade's only RTL difference was the clock-gate wrapper, which names the x2 cell
because the kit's update bans the x1 cell; it is the ECO's change, with the same function. The power
recovery of release 1.2 adds the idle hold below, as a grade parameter that leaves the 1.41 GHz netlist
as it is.

1,500 MHz grade, release 1.2: idle hold
---------------------------------------

The idle hold adds the grade parameter ``HOLD_IDLE``, which is 1 in the grade's package and 0 in the
1.41 GHz one. With it set, each level of a rotator (the operand stage, the nine micro-rotations and the
result chain stages) is clocked through a gate of its own, whose enable is the validity of the operation
at that level, so registers hold in idle slots and empty issue windows. The change to the RTL, to the
schedule generator's ``VALID_AGE`` table and to the array testbench was reviewed against the
specification's sections on the rotation array, throughput and latency, clocks, resets and test, and the
1,500 MHz grade, before the grade was built with it. Cycles are counted from the issue cycle ``T`` of a
matrix, and an operation at time ``t`` loads level ``j`` at the edge that ends cycle ``T + t + j``. The
array testbench was run for both grades in Verilator and in the simulator, with and without the window
pattern, and on five altered copies of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The enable of an operation's level 0 must be read in cycle ``T + t - 1``. Operation 2 (rotator 2,
       ``t = 1``) is read in the issue cycle itself, from ``accept``. Operation 65 (rotator 7, ``t = 92``,
       age 10) is read in cycle ``T + 91`` from ``valid_history[9]``, which holds the matrix from
       ``T + 91`` to ``T + 100``. At the boundary, ``t = 11`` reads ``valid_history[0]`` in ``T + 10`` and
       ``t = 12`` reads ``valid_history[1]`` in ``T + 11``.
     - none
     - None needed: the age ``floor((t + 8) / 10)`` names the right matrix for every time from 1 to 336,
       and the package's table equals what the generator writes. Only slot 1 reads ``accept``, which the
       generator's rule ``t >= 1`` ensures. A bound on the age that the generator checked could not fail
       while every operation ends before the result is read (the latest starts at 336, age 34 of 35), so
       it was taken out.
     - Array testbench, grade build (321 passed, 274 with the window pattern). It fails with one slot's
       age one matrix late (rotator 9, slot 0), 31 of 321 results wrong.
   * - R2
     - Operation 2 leaves its y result in the last stage register in cycle ``T + 12``. Chain y stages 1
       and 2 of rotator 2 (levels 11 and 12) must load it at the ends of ``T + 12`` and ``T + 13``,
       because operation 20 reads tap 2 at ``T + 14``. When the next window is empty, no stage may move
       or keep a value that a later reader needs.
     - none
     - None needed: each chain stage loads with the validity of the operation whose value reaches it, so
       a value moves in exactly the cycles it did before, and a stage keeps an old value only where it
       used to load an idle one, which nothing reads. The stores still shift on the array gate in their
       slot and take the result register in the producer's result cycle.
     - Array testbench with the window pattern. Chain stages moved one level early fail 318 of 321.
   * - R3
     - Leader 65 (rotator 7, ``t = 92``) has follower 66 in lockstep (rotator 8, ``t = 92``) and follower
       67 three cycles later (rotator 7, ``t = 95``). Follower 67 reads the leader's decision for
       micro-rotation ``k`` from tap 3 of the decision line at ``T + 96 + k``, and its quadrant from tap 2
       at ``T + 95``.
     - none
     - None needed: leader and followers have gates of their own, but every enable is the same matrix's
       bit (``valid_history[9]``) carried down the same number of levels, so each side loads in the
       cycles that the schedule gives. The decision line stays on the array gate and samples the
       leader's level ``k`` register at ``T + 93 + k``, after the leader's own enable has loaded it.
     - Array testbench, both grades and both patterns.
   * - R4
     - With ``scan_en`` high, every flop behind the 262 new level gates must take each shift clock, and
       the 262 level validity flops must be on the chains.
     - none
     - None needed in the RTL: every level gate has ``scan_en`` on its test enable, so it passes every
       clock in shift. The validity flops are plain flops with a synchronous reset, which the scan
       replacement turns into scan flops like every flop but the reset synchronizers'. The array
       testbench holds ``scan_en`` low, so shift is checked only on the netlist.
     - Scan shift check on the grade's routed netlists of runs W4 and W8 (16 chains shift).
   * - R5
     - A gate enable reached through logic from a far register could miss the gate's setup at 667 ps or
       glitch.
     - none
     - None needed: every gate takes its enable straight from a validity flop, and the ICG's latch holds
       it while the clock is high. Ahead of the first validity flop there is one AND and an OR of at most
       ten terms. ``accept`` reaches only rotators 0 to 6, which already read the buffer's output
       register, and each bit of ``valid_history`` reaches at most seven neighbouring rotators, a shorter
       span than the existing path from ``busy`` to the 104 store gates.
     - Flow timing of runs W2 to W8 (setup +18.8 ps at SS on W8) and sign-off's slack check, which
       includes clock gating, on run W8's layout.
   * - R6
     - A reset with 31 matrices in flight, then a matrix in the first issue slot after release. The
       validity lines must clear, and no operation of the new matrix may read what an operation of a
       dropped matrix left in a held register.
     - none
     - None needed: the reset clears ``valid_history``, ``busy``, the slot rings and every level validity
       flop, all of which run on the free clock. No gated register has a reset in either grade, and every
       register that a valid operation reads was loaded before by an operation of the same matrix.
     - Array testbench with the window pattern (resets with 31 and 16 matrices in flight, 47 dropped,
       274 passed in both grades).
   * - R7
     - With ``HOLD_IDLE = 0`` the 1.41 GHz netlist must stay as signed off.
     - none
     - None needed: the array takes the ``g_free`` branch with the level clocks tied low, the rotator
       clocks every stage on its clock input, and every delay line takes the ``g_line_clock`` branch on
       the array gate, so each flop keeps its clock and data. The design description only gains the
       grade package. Synthesized and laid out again with the change, the 1.41 GHz block gave run S6's
       routed DEF bit for bit.
     - ``make frozen-def-check`` (routed DEF against run S6). Array testbench, 1.41 GHz build.
   * - R8
     - The hold must not change the array latency of 348 cycles or the 357 cycles from buffer read to
       result write.
     - none
     - None needed: no register is added on the data path, and the schedule package differs only by the
       new table.
     - Array testbench, which checks every result at ``ARRAY_LATENCY``; latency check on the grade's
       RTL with the change (357 cycles).
   * - R9
     - A level that no valid operation has loaded since power-up stays X in four states, and the decision
       line and the next stage's adders read it in every cycle.
     - none
     - None needed: such an X reaches a register only through an enable of a valid operation, which has
       loaded the level first. Note that rotators 1, 3, 5, 8, 13 and 14 have no decision line, so their
       array gate drives no flop in the grade and should be dropped by synthesis.
     - Array testbench in the simulator (four states), both grades and both patterns.
   * - R10
     - The code, mode and chain lines load each stage from its neighbour with no logic between. With a
       gate for each level, about 1,770 such flop-to-flop paths (45 code and mode bits in each rotator,
       46 chain stages of 18 bits) and 150 decision line inputs now run between the branches of two gates
       instead of one. The change also adds 262 gates and 262 flops, about 168 um2, while the grade's
       cells already cover 17,461 um2 against the goal of 16,600 um2.
     - moderate
     - No RTL fault. If the grade's placement shows hold buffers on these paths, put the code and mode
       lines back on the array gate, which is safe because each of their stages is read only by the
       operation at the same level. Weigh hold buffer and cell area against run W0 before the change is
       adopted.
     - Runs W2 to W8: hold buffers fell from 5,618 (G2) to 1,031 (W2) with the scan chains ordered by
       clock leaf; the change's gates and validity flops cost about 170 um2, and the grade misses its
       area goal (16,858 against 16,600 um2 in W8).
   * - R11
     - The issue lock proof reads its own file list, which lacks the grade package, so both tasks stop
       at elaboration with ``unknown package 'paola_grade_pkg'`` at line 3 of ``rtl/rotation_array.sv``
       (seen by elaborating the task's files).
     - moderate
     - The proof reads the grade package, and a third task proves the lock on the grade's RTL with the
       idle hold.
     - ``make proof``: the lock holds on both grades (44 s each) and the free-slot copy fails.
   * - R12
     - The array testbench runs gaps of 1 to 40 empty windows and resets in mid-traffic against the model,
       and it fails on a wrong age, but no make target or CI step runs it.
     - moderate
     - ``make check`` runs the array testbench (``make array-test``, 91 s), so CI runs it too.
     - ``make array-test``.

1,500 MHz grade, release 1.2: stage registers
---------------------------------------------

With the idle hold, each rotator stage is loaded by the gate of its own level. The stages were elements of
the unpacked arrays ``stage_x`` and ``stage_y``, and sign-off's RTL reader maps such an array to memory and
refuses one that is written on several clocks (run V4). Where ``HOLD`` is set, each stage is now a register
of its own (``g_gain_level.level_x`` and ``g_stage[i].g_own.level_x``, the same for y), and the arrays only
carry their outputs. Where it is clear, the arrays keep the registers, so the 1.41 GHz netlist is unchanged.
The change was reviewed before the grade was built with it, by a reviewer who had not seen it, against the
previous rotator and the specification's sections on the rotation array and the 1,500 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - Each stage must load the same value on the same level clock as before (gain stage on
       ``load_clk[1]``, stage ``i + 1`` on ``load_clk[i + 2]``), with the complement rule unchanged, in both
       grades.
     - none
     - None needed.
     - Formal equivalence of the old and new rotator with ``HOLD`` 0 and 1 (8,507 of 8,507 cells proven),
       which fails on a mutated copy; a per-bit clock comparison of all 409 register bits, which fails on
       a copy with one stage on the wrong clock; the array testbench on both grades (321 and 274 passed
       on each, 0 failed).
   * - R14
     - With ``HOLD`` clear the 1.41 GHz netlist must stay as signed off, since its layout is frozen.
     - none
     - The old form is kept in that branch.
     - The 1.41 GHz synthesis with the change gives a netlist, register list and proof hints identical
       byte for byte to the previous one. ``make frozen-def-check`` compares the routed DEF with run S6's.
   * - R15
     - No other array in the RTL may be one that a memory-mapping reader refuses.
     - none
     - None needed: every other unpacked array is written from one process on one clock.
     - A read of each whole grade as sign-off's RTL check reads it, then ``proc; memory``: no refusal in
       either grade (42 from the rotators before the change). ``signoff run --only rtl`` on the grade.
   * - R16
     - The path-class report names the gain stage and micro-rotation registers by their array names, so on
       the grade both classes would drop out of the table without an error.
     - moderate
     - ``scripts/path_classes.tcl`` also matches the grade's register names.
     - The class report on the grade's routed layout, run on run W10e's layout after run V6: both classes
       are found, the gain stage at +10.6 ps (to ``g_gain_level.level_y[4]``) and the micro-rotation at
       +18.6 ps (to ``g_stage[5].g_own.level_x[17]``).
