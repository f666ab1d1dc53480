Paola-MCA specification
=======================

Paola-MCA finds the four singular values of each tone's 4x4 complex channel matrix and reports, for every
subband of a segment, their averages together with the rank, the condition number and the capacity. It is
one flat block in ASAP7, clocked at 709 ps (1.41 GHz) in the SS corner at 0.63 V and 100 C, with hold also
closed in the FF corner. The ports, registers and record format are in the interface description; this
page describes how the block works, its arithmetic, and how its sizes and margins follow from the
requirements.

Data flow
---------

Matrices move from west to east through five units, and the floorplan keeps them in this order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - Estimator receiver
     - ``u_rx``
     - Takes beats from the ``est_`` link through a two-entry skid buffer, checks the framing and writes
       the corner-turn buffer. Takes the core setting at each segment's start beat.
   * - Corner-turn buffer
     - ``u_buffer``
     - Two banks of eight ``fakeram_256x64``. One bank fills while the other is read, one whole matrix per
       read. Orders each matrix's columns and issues it into the array in a schedule slot.
   * - Rotation array
     - ``u_array``
     - 21 CORDIC rotators under a static schedule. Four QR sweeps give the four singular values.
   * - Report unit
     - ``u_report``
     - Sorts the four values, stores them in a 512-word circular store over two ``fakeram_256x64``, and
       on the read side computes metrics, subband averages and records for the ``rpt_`` link.
   * - Register block
     - ``u_regs``
     - The ``cfg_`` port, configuration registers with their shadow copy, and the crossing to the core's
       status and counters.

Back-pressure never enters the rotation array. The buffer issues a matrix only when the report unit has
reserved a word of the result store for it, so the array has no stall and every matrix leaves it a fixed
number of cycles after it entered. When ``rpt_ready`` is held low, the store fills, the buffer stops
issuing, both banks fill, and ``est_ready`` falls.

Estimator receiver
------------------

Every link input lands on a flop next to its pin. The skid buffer makes ``est_ready`` a flop output, so
the estimator sees no combinational path through the block. The receiver learns the tone count from run
0, checks every later run against it, and writes each beat's two 64-bit words into two lanes of the bank
that is filling. Framing errors, the dropping of beats and the counts are as the interface describes.
Run 0 longer than 128 beats is also a framing error, raised at its 128th beat. A beat that breaks two
rules counts one error.

Corner-turn buffer
------------------

Lane ``s`` of a bank holds, at address ``t``, the word of position pair ``p`` for tone ``t``, with
``s = (p + 4*(t mod 2)) mod 8``. A beat carries pair ``p`` of tones ``t`` and ``t+1`` and so writes two
different lanes at the same address, and every SRAM sees at most one access per cycle. Reading address
``t`` on all eight lanes gives the whole matrix, and a rotation of the lanes by four restores position
order for odd tones. A bank is read only when its segment is complete and is refilled only when all its
matrices have been read.

Each SRAM sits behind a wrapper that registers the macro's inputs next to it and captures its read data in
the cycle after the read. The macro drives its output unknown in a cycle that follows one without
``ce_in``, so the wrapper captures only after a read. Read data then passes the column ordering and
travels in registered stages to the array's input register.

Number formats
--------------

An input element part (I or Q) is a 16-bit two's complement value ``e``. The rotation array works on
18-bit two's complement values. An element enters the array as ``e >>> 1`` (arithmetic shift, rounding
toward minus infinity), so that the largest possible singular value, ``4*sqrt(2)*32768/2 = 92682``, stays
below ``2^17``. A singular value leaves the array as an 18-bit non-negative value ``s`` and is reported as
the 16-bit unsigned ``s >> 1`` (bits 16:1). One output unit is therefore four input LSBs.

The rotation operation
----------------------

Every operation of the array is one CORDIC operation on a pair ``(x, y)`` of 18-bit values. In vectoring
mode it turns ``(x, y)`` onto the positive x axis and records its decisions. In rotation mode it applies
the decisions of a vectoring operation, its leader, to another pair. With ``N`` micro-rotations:

1. Operands. ``x0`` and ``y0`` are the selected sources, each negated when its source is marked so (the
   imaginary part of a conjugated element). A structurally zero operand is the constant 0.
2. Quadrant and gain. The quadrant decision is ``q = (x0 < 0)`` in vectoring mode and the leader's ``q`` in
   rotation mode. Then ``x1 = ((q ? -x0 : x0) * 19898) >>> 15`` and ``y1 = ((q ? -y0 : y0) * 19898) >>> 15``
   (19898 / 32768 is the inverse CORDIC gain, 0.60724).
3. Micro-rotation ``i`` for ``i = 0 .. N-1``. The decision is ``d_i = (y_i >= 0)`` in vectoring mode and the
   leader's ``d_i`` in rotation mode. If ``d_i``: ``x_{i+1} = x_i + (y_i >>> i)``, ``y_{i+1} = y_i - (x_i >>> i)``.
   Otherwise ``x_{i+1} = x_i - (y_i >>> i)``, ``y_{i+1} = y_i + (x_i >>> i)``.
4. The result is ``(x_N, y_N)``. A vectoring operation's ``y_N`` is discarded, and the element that it held
   becomes structurally zero or real.

All arithmetic is exact in 18 bits for every input that the number formats allow. Each step is one
pipeline stage, so an operation takes ``L = N + 2`` cycles from operand selection to result. ``N`` is
chosen by the model (see Accuracy).

Column ordering
---------------

Before sweep 1 the columns of the input matrix are put in order of their L1 norm, largest first. The
norm of column ``c`` is the sum over its four elements of ``|I| + |Q|`` of the 16-bit input parts (so
``|-32768| = 32768``), and columns of equal norm keep their original order. Reordering columns leaves the
singular values unchanged. Without it, a matrix whose strong column comes late (for example
diag(0.1, 0.8, 0.5, 0.3) of full scale) starts the sweeps near an unstable fixed point, and four fixed-point
sweeps return values that are off by up to 43% of sigma1.

The four sweeps
---------------

A sweep triangularizes a 4x4 complex matrix ``A`` (rows and columns 0 to 3). Each element is tracked as
structurally zero, real or complex. Sweep 1 starts from the column-ordered input matrix, all complex. Sweep ``s+1``
starts from ``A[i][k] = conj(R[k][i])`` for ``i >= k`` and zero above the diagonal, where ``R`` is the
upper triangle that sweep ``s`` left, with the status of each element carried over (conjugation negates
the imaginary part and keeps the status).

For column ``j`` = 0, 1, 2, and in sweep 4 also ``j = 3`` for the phase step only:

Phase step. For each row ``i = j .. 3`` in order, if ``A[i][j]`` is complex: one vectoring operation on
``(Re A[i][j], Im A[i][j])``, after which ``A[i][j]`` is real; and for each ``k = j+1 .. 3`` in order with
``A[i][k]`` not zero, one rotation operation on ``(Re A[i][k], Im A[i][k])`` that follows it, after which
``A[i][k]`` is complex.

Givens step. For each row ``i = j+1 .. 3`` in order, if ``A[i][j]`` is not zero: one vectoring operation on
``(A[j][j], A[i][j])``, both real, after which ``A[j][j]`` is real and ``A[i][j]`` zero; and for each
``k = j+1 .. 3`` in order, one rotation operation on ``(Re A[j][k], Re A[i][k])`` if either is not zero,
then one on ``(Im A[j][k], Im A[i][k])`` if either element is complex, each following the vectoring
operation, with the results written back as ``x`` to row ``j`` and ``y`` to row ``i``. After it ``A[j][k]``
and ``A[i][k]`` are complex if the second operation ran, real if only the first ran, and stay zero if
neither ran.

After sweep 4 the four values ``A[j][j]``, ``j = 0 .. 3``, are the unsorted singular values. They come from
the x results of the last vectoring operation on each diagonal element.

Sorting
-------

The four values are sorted into descending order before they are stored, and the metrics and records use
the sorted order (sigma1 the largest).

Accuracy
--------

The fixed-point result is specified against the floating-point result of the same column ordering and the
same four sweeps, not against the exact SVD. Over 10,000 random Rayleigh channels (independent complex
Gaussian elements, each part with an RMS of 8192 input LSBs, clipped to 16 bits), every singular value must
lie within 1% of sigma1 of the floating-point value at the 99th percentile, and the condition number
within 0.5 dB at the 99th percentile over tones with sigma4 at least sigma1/100. ``N`` is the least depth
that meets both. You can repeat the study with ``python3 model/paola_model.py accuracy``.

.. list-table:: Fixed point against the floating-point four sweeps (model accuracy run)
   :header-rows: 1

   * - N
     - p99 error, worst value, % of sigma1
     - p99 condition error, dB
     - Meets
   * - 7
     - 1.50
     - 1.30
     - no
   * - 8
     - 0.79
     - 0.71
     - no
   * - 9
     - 0.40
     - 0.43
     - yes
   * - 10
     - 0.24
     - 0.33
     - yes

So ``N = 9`` and ``L = 11``. Beyond ``N = 11`` the error grows again, because every stage adds the bias of
a floor shift.

Four sweeps do not converge fully. The floating-point four sweeps, against the exact SVD, leave a median
error of 0.84% (90th percentile 4.2%) on sigma1, 1.30% (6.6%) on sigma2, 0.95% (7.2%) on sigma3 and 0.06%
(2.5%) on sigma4, and 0.12 dB (0.57 dB) on the condition number. Without the column ordering these were
2.4% (10%) on sigma1 and 0.31 dB (1.16 dB). This floor belongs to the algorithm and is the same at every
``N``.

The largest value seen anywhere in the array is 92,663, for a matrix of all -32768 - 32768j, against the
18-bit limit of 131,071. The residue of a rank-deficient matrix is about 0.2% of sigma1 (sigma2 is 53
output units for an all-(-32768) matrix), so ``RANK_THRESHOLD`` must be set above that level to report
such a matrix as rank 1.

Rotation array
--------------

A rotator is a fully pipelined CORDIC engine that starts one operation per cycle. Its stages are the
operand select, the quadrant and gain stage, and nine micro-rotations, each one 18-bit addition or
subtraction and a register. Operations that share a leader's angle (the followers) take each stage's
decision from the leader. A follower that starts in the same cycle as its leader reads the leader's stage
register directly. Because a Givens rotation in sweep 1 has six followers and a sweep group has only five
or six rotators, every rotator also passes its decisions through a delay line of up to three cycles, so a
follower can start up to three cycles after its leader, in a rotator within three places of it.

The 21 rotators form four groups, one for each sweep, from west to east. A static modulo schedule with an
initiation interval of ``II = 10`` cycles places each of the 196 operations (63, 44, 44 and 45 in the four
sweeps) in one of the ten issue slots of one rotator. One matrix enters every ten cycles, in slot 0. Each
rotator output feeds a chain of at most four registers, and a rotator input selects, in each slot, one tap
of its own chain or of a chain within three places. Values that wait longer or come from farther away sit
in 104 small stores that advance once every ten cycles. The conjugate transpose between sweeps is wiring
and a negation of the imaginary part in the operand select. The schedule is held in the RTL as constant
tables, which ``model/schedule.py`` generates and checks.

.. list-table:: Schedule over the range of ``ROTATORS`` (``python3 model/schedule.py --report``)
   :header-rows: 1

   * - ROTATORS
     - II
     - Array latency
     - Largest cut, wires
   * - 18
     - 12
     - 384
     - 772
   * - 20
     - 11
     - 360
     - 826
   * - 21
     - 10
     - 348
     - 716
   * - 22
     - 10
     - 340
     - 828
   * - 24
     - 9
     - 347
     - 752
   * - 28
     - 8
     - 347
     - 716

The critical path of the operation graph is 30 operations, 330 cycles at ``L = 11``. Slot conflicts and
the locality rules add 18 cycles at 21 rotators. The wires that cross any cut between neighbouring
rotators stay below 60% of the M4 and M6 tracks at that cut (2,187 wires for a 100 um high core).

Throughput and latency
----------------------

``ROTATORS`` is 21, the least count that gives ``II = 10``. ``II`` must be at most 10 because of the
buffer's bank rule. Take alternating segments of 256 and ``k`` tones at full link rate: the long segment
is read in ``256*II`` cycles, the short one fills the other bank meanwhile, and the next long segment can
start to fill only once the first bank is free, which takes ``4*256 = 1024`` cycles. Each ``256 + k``
matrices then take ``256*II + 1024`` cycles, which gives 101 M matrices/s at ``II = 10`` for ``k = 1``
at 709 ps (108 M at 667 ps) against the front end's peak of 100 M. At ``II = 12`` it would be 94 M.
Steady 256-tone segments run at 141 M matrices/s at 709 ps, one matrix every ten cycles.

The throughput targets (100 M matrices/s, 120 M for the 1,500 MHz grade) are figures of the bench
workload: 15 segments of Rayleigh channels of 256, 17, 1, 128, 256, 3, 64, 255, 1, 17, 256, 32, 200, 2
and 256 tones, sent back to back at full link rate with ``rpt_ready`` high. Its figure counts the tones of
segments 2 to 15 over the time from the last record of segment 1 to that of segment 15. Other mixes can
run slower, as the alternating segments above show.

The rotator count sets the size. At 21 rotators the netlist that is built now has 103,086 cells by the
sign-off command's count (run S6), of which 22,535 are registers. Run S3 had brought it to 102,473
before the RTL freeze. This count takes the place of the plan's ceiling of 100,000 cells, which the 21
rotators needed for ``II = 10`` exceed by 3.1%. It stays within what one sign-off level fits on the build
machine (about 110,000 cells).

The project's latency check (``make own-latency``) measures 357 cycles for every matrix, from the edge
at which a buffer SRAM samples the read to the edge at which a result SRAM samples the write.

Short segments are held by the report unit's descriptor queue of 32 segments, since a segment holds its
descriptor from its first issue until its last record is sent. At a read-to-write latency of about 360
cycles, 1-tone segments run at about 113 M matrices/s.

.. list-table:: Latency from the buffer's SRAM read to the result-store write
   :header-rows: 1

   * - Step
     - Cycles
   * - SRAM read, capture, column ordering and transport to the array
     - 5
   * - Rotation array (``ARRAY_LATENCY``)
     - 348
   * - Sort and write
     - 4
   * - Total, against 380 required and 361 planned
     - 357

Report unit
-----------

The report unit sorts the four values of each tone, converts them to 16 bits and writes them into the
result store. The two result SRAMs form one circular store of 512 words, and a word is reserved for each
tone when its matrix enters the array. Short segments therefore pack into one macro, and long ones
alternate between the two. A write always wins a macro, since the array cannot wait, and a read that
loses waits one cycle.

The metrics and the subband averages are computed from the read side of the store. When the report link
stalls, reading stops, and nothing computed is left without storage. Each segment's descriptor enters a
32-entry queue at the segment's first issue and leaves when its last record is sent. A descriptor holds
the tone count and the index of the segment's setting in a table of four settings. A segment whose
setting differs from the newest one in the table takes the next entry. An entry is in use from the
segment that wrote it until the last segment that refers to it has been sent. Because the report unit
cannot know whether the next segment brings a new setting, ``desc_space`` is low while all four entries
are in use. That needs three segments with new settings to start while an older segment is still in the
queue, and while settings are unchanged the rate is that of the queue alone. The read side handles one
tone per cycle, and each record takes seven cycles in one pipelined multiplier by ``RECIP``, which is
well within the ten cycles of a tone at full rate.

The table is read with the subband's tone count, which must be 1 to 256 because the netlist gives
any value outside that range. Runs M2 and M3 prove this link by link from the receiver to the averages
(receiver, buffer and its segment descriptor, descriptor queue, sequencer, tone queue, metrics unit),
each with the guarantee of the unit in front of it as its assumption. The connections between units at
the top level were read, not proved (run M3).

Note that ``floor(S * RECIP[n] / 2^24)`` is not always ``floor(S / n)``. For 229 of the 256 tone counts some
sums give one more (for ``n = 17`` and ``S = 1048576`` the average is 61681). A testbench must use the
formula of the interface description.

Register block
--------------

The register port and the configuration registers are in the ``cfg_clk`` domain. A commit copies the
three settings into a shadow copy and raises a request that is synchronized into ``clk``. The core copies
the shadow into its setting registers and raises an acknowledge that is synchronized back, and the request
falls when the acknowledge is seen. The shadow copy has no reset and loads only when the request and the
synchronized acknowledge are both low. A register-port reset in the middle of a commit therefore never
changes the shadow while the core may sample it. This relies on the core seeing the request fall within
the two ``cfg_clk`` cycles of the register port's reset release, which holds because ``clk`` is 14 times
faster than ``cfg_clk``.

Reads of core registers cross the same way: the address and a request level go into ``clk``, the core
holds the value in a register and acknowledges, and the port captures it once the synchronized
acknowledge rises. The core's reset state is synchronized into ``cfg_clk``. While it is set, a core read
is answered at once with 0x8000_0000, and this goes on for up to two ``cfg_clk`` edges after the core
leaves reset.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``u_regs.u_port.commit_req`` (``cfg_clk``)
     - ``u_regs.u_core`` (``clk``)
     - two-flop synchronizer
   * - ``u_regs.u_port.read_req`` (``cfg_clk``)
     - ``u_regs.u_core`` (``clk``)
     - two-flop synchronizer
   * - ``u_regs.u_core.commit_ack`` and ``read_ack`` (``clk``)
     - ``u_regs.u_port`` (``cfg_clk``)
     - two-flop synchronizer
   * - core reset (``clk``)
     - ``u_regs.u_port`` (``cfg_clk``)
     - two-flop synchronizer
   * - ``u_regs.u_port.shadow`` and ``read_index``
     - ``u_regs.u_core``
     - held data qualified by the request synchronizer
   * - ``u_regs.u_core.read_hold``
     - ``u_regs.u_port.cfg_rdata``
     - held data qualified by the acknowledge synchronizer

Clocks, resets and test
-----------------------

``clk`` enters at the west edge and ``cfg_clk`` at the east edge. The two are asynchronous, and every
crossing is a two-flop synchronizer or held data qualified by one, bounded in the constraints by
``set_max_delay`` of one ``clk`` period.

Each reset passes a two-flop synchronizer in its own domain on assertion as well as on release, because
every other flop has a synchronous reset (no ASAP7 scan flop has an asynchronous one), and an asynchronous
edge would reach those flops, and the estimator through ``est_ready``, at any time. In the core,
``est_ready`` takes the synchronizer's output and the rest of the core takes it one flop later, so the link
stops one edge before the logic behind it is reset. While ``scan_mode`` is high, a low reset pin acts at
once through an OR beside each synchronizer. The OR is written out rather than as a multiplexer, because
synthesis adds a redundant term of the pin to a multiplexer, and the crossing check then finds the raw
reset reaching every register in functional mode.

Scan is full. Every flop except the reset synchronizers' is a scan flop, and the chains are stitched by
placement from ``scan_in`` on the west edge to ``scan_out`` on the east edge. Chains 0 to 14 hold the
``clk`` flops and are balanced in length, and chain 15 holds the ``cfg_clk`` flops. No chain ends on the
first stage of a synchronizer. ``scan_en`` selects shift, and also opens every clock gate through the
gate's test enable. Clock gating is inferred by synthesis where the RTL has enables and instantiated
through the ``clock_gate`` wrapper of the ASAP7 ICG cell elsewhere.

Memories
--------

All 18 memories are ``fakeram_256x64``: 256 words of 64 bits, single port, 16.72 um wide and 42.0 um tall,
with every pin on the left edge in M4 and M1 to M4 blocked over the whole macro. Its timing view is
typical only, so sign-off derates it by 10%. It gives read data 218 ps after the clock and needs 50 ps of
setup and hold on every input. The kit's simulation model ORs each written word into the old one, so the
project uses its own model (``sim/fakeram_256x64.sv``), in which a write stores the word and every access
returns the old word. The macro's Liberty has internal power tables and 129 uW of leakage, which give
3.9 mW a macro on the bench workload at TT, and sign-off adds 1.5 mW a macro on top of that. A power
figure of the block therefore holds 5.4 mW for each SRAM (97.8 mW of the 181.5 mW of run S6). On the
grade's workload at 667 ps the Liberty power is 4.2 mW a macro, so the SRAMs hold 102.1 mW of the
186.4 mW of run G2.

Floorplan
---------

The block is a 4:1 strip between the front-end cluster to the north and the decoder array to the south,
with pins on the two short edges only. Estimator input and ``clk`` enter at the west; the report link,
the register port and ``cfg_clk`` leave at the east. The scan inputs are on the west edge and the scan
outputs on the east edge, so the chains run with the data.

The outline follows from the synthesized area at 62% utilization, counted as OpenROAD counts it:
standard cells (with scan flops and taps) plus SRAMs over the core. ``flow/size_outline.tcl`` derives it
from the netlist. For the 102,473-cell netlist the cells come to 17,342 um2 after scan replacement and
the SRAMs to 12,640 um2 (18 times 16.72 x 42.0 um). With the taps that gives a core of 449.28 x 109.08 um
(404 rows of 0.27 um) inside a die of 453.60 x 113.40 um, an aspect of exactly 4:1. The outline is fixed
at RTL freeze.

.. list-table:: Strip from the west core edge
   :header-rows: 1

   * - From, um
     - To, um
     - Contents
   * - 0
     - 10
     - estimator input registers and write-data fan-out
   * - 10
     - 178.5
     - corner-turn buffer: four column pairs of SRAMs
   * - 178.5
     - 390
     - rotation array, sweep groups 1 to 4 from west to east
   * - 390
     - 449.3
     - report unit with the result SRAM column, register block, east pins

Each buffer column holds the two SRAMs of one lane, bank 0 flush with the north core edge and bank 1
flush with the south edge. The two columns of a pair face each other, mirrored (MY, and R0 for the
other), across an 8 um channel that holds the wrappers' registers and room for hold buffers, so every
SRAM pin faces a channel. The backs of neighbouring pairs stand 0.864 um apart. The middle channel of
25 um between the north and south rows carries the write and read buses. The result SRAMs form one more
column, R0 with pins facing west, 46 um from the east core edge. Every SRAM is placed on the site grid
with its pins on M4 tracks. Signals cross the SRAMs on M5 to M7, since the macros block M1 to M4.

Power grid
----------

M1 and M2 carry the rails. Straps on M5 and M6 (5.4 um pitch) and on M7, M8 and M9 (10.8 um) join the
rails to the top mesh, whose M9 straps are the block's supply pins. At the first pitches (10.8 um and
21.6 um) the static drop was 3.1% on VDD and 3.3% on VSS at 176 mW (run S4), worst in the rows along the
north and south edges. At these pitches it is 1.06% on VDD and 0.89% on VSS at 181.5 mW (run S6). M7 is
needed because M6 and M8 are both horizontal. Over each SRAM a macro grid of M5 straps at 4.32 um crosses
the SRAM's M4 supply pins. The vias between M6 and M7 and between M8 and M9 use a wider cut pitch, since
the default arrays break the kit's via spacing rules. Signals never use M8 or M9.

Static IR drop must stay within 3% of the supply on each rail. It is computed from the same power as
the block's figure, with each SRAM's Liberty power plus 1.5 mW.

Clock tree
----------

``clk`` enters at the west pin. A buffer next to the pin drives a trunk along the middle of the channel
between the SRAM rows to the root at the middle of the strip (x = 226.8 um). The root drives one node at
the middle of each half, and each node drives four taps, one at the middle of each 56 um column of the
strip. Every register and clock gate of ``clk`` hangs on the tap of its column, and the tree builder
builds only below the taps. The trunk, the nodes and the taps are BUFx24 and BUFx16f SLVT cells, and
their nets have a rule of double spacing. The router puts them on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Tap
     - Column, x um
     - Contents
   * - 0
     - 2.2 to 58.3
     - receiver, buffer column pair 0
   * - 1
     - 58.3 to 114.5
     - buffer column pair 1, west column of pair 2
   * - 2
     - 114.5 to 170.6
     - east column of pair 2, west column of pair 3
   * - 3
     - 170.6 to 226.8
     - east column of pair 3, sweep group 1
   * - 4
     - 226.8 to 283.0
     - sweep group 2
   * - 5
     - 283.0 to 339.1
     - sweep group 3
   * - 6
     - 339.1 to 395.3
     - sweep group 4
   * - 7
     - 395.3 to 451.4
     - report unit, result SRAMs, register block

Every tap is reached through the trunk, the root and one node, so the registers on port paths at the
west and east ends see about the mean arrival. A trunk tapped along the strip would put the west port
registers about 125 ps early and the east ones about 80 ps late, against the limit of 30 ps from the mean
arrival.

The branches behind the 849 clock gates are built first and the taps after them, so that each tap's
tree gives the gates with deep branches their clock earlier. The gates are ICGx2 SLVT cells, which drive
the first level of their branch themselves. The taps still end at different times, since each tap's
latest branch sets it. After the tree, and again on a first global route, every tap is delayed to the
latest one with buffers ahead of it and a slower threshold voltage of the tap buffer.

The SRAMs' clock pins hang on the register tree, so that a macro and the flops around it see the same
arrival. Their pins are taken off the clock net before the tree is built, which would otherwise give the
SRAMs a macro tree of their own, and each is then driven by its own buffer from the input net of the
nearest clock gate. ``cfg_clk`` has its own small tree from the east pin.

.. list-table:: Clock tree at sign-off (run S6, with the port registers at TT and FF from run C3)
   :header-rows: 1

   * - Corner
     - Mean insertion
     - Port registers from the mean
   * - SS
     - 359.5 ps
     - 9.6 ps
   * - TT
     - 285.8 ps
     - 8.4 ps
   * - FF
     - 246.5 ps
     - 10.7 ps

Sign-off reads 31.7 ps of skew and a slew of at most 41.3 ps at the register clock pins at TT. The
balanced tree that the tree builder built from the west pin took 486.4 ps at SS, with 45.5 ps of skew
(run C2).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Micro-rotation stage: flop, 18-bit prefix add or subtract chosen by the decision bit, flop
     - about 400 ps of 709
   * - Gain stage: flop, six-term signed-digit sum with the quadrant negation, 33-bit prefix add, flop
     - the worst path in every placement, 0.8 to 8 ps of slack after placement
   * - SRAM read: 218 ps plus 10% derate, captured next to the macro
     - 240 ps
   * - SRAM inputs: registered next to the macro
     - 55 ps of hold with derate
   * - Estimator link: a flop next to each pin
     - 285 ps outside the block
   * - Report link: a flop next to each output pin, ``rpt_ready`` to the output register's load enable
     - 355 ps outside the block
   * - Register port
     - 4.5 ns outside the block
   * - Crossings: two-flop synchronizer or qualified data
     - ``set_max_delay`` of one ``clk`` period

All timing is judged at SS with 5% OCV on cells and nets, 10% on the SRAMs, which have a typical view only,
20 ps of setup uncertainty and 8 ps of hold uncertainty. Hold is also judged at FF.

Kit update
----------

After sign-off the kit received a late update, which bans some cells and raises the wire capacitance of
the middle layers. The block takes it through an ECO on the signed-off layout, which is then signed off
again against the same limits. The frozen RTL and the flow stay as they are, so the signed-off database
can always be rebuilt, and the update is applied at build time to copies of the kit's files.

The update bans every four-input AND-OR-invert and OR-AND-invert cell in SLVT, and the x1 drive of the
integrated clock gate in every threshold. A cell is taken as a four-input AOI or OAI when its output is
the inverse of an OR of ANDs (or of an AND of ORs) of its four inputs, each input used once, in two or
more groups of which one has at least two inputs. The three-level cells (A2O1A1I, O2A1O1I) are not of
that form and stay allowed.

.. list-table:: Banned cells and the cells that stand in for them
   :header-rows: 1

   * - Banned cell
     - Function
     - Replaced by
   * - ``AOI211x1``, ``AOI211xp5`` in SLVT
     - !(A1 A2 + B + C)
     - the same cell in LVT
   * - ``AOI22x1``, ``AOI22xp33``, ``AOI22xp5`` in SLVT
     - !(A1 A2 + B1 B2)
     - the same cell in LVT
   * - ``AOI31xp33``, ``AOI31xp67`` in SLVT
     - !(A1 A2 A3 + B)
     - the same cell in LVT
   * - ``OAI211xp5`` in SLVT
     - !((A1 + A2) B C)
     - the same cell in LVT
   * - ``OAI22x1``, ``OAI22xp33``, ``OAI22xp5`` in SLVT
     - !((A1 + A2) (B1 + B2))
     - the same cell in LVT
   * - ``OAI31xp33``, ``OAI31xp67`` in SLVT
     - !((A1 + A2 + A3) B)
     - the same cell in LVT
   * - ``ICGx1`` in LVT, RVT and SLVT
     - clock gate
     - ``ICGx2`` of the same threshold, one site wider

The LVT cells have the same footprint and pins as the SLVT ones, so they take the place of the banned
cells without moving. No threshold of the x1 clock gate is left, and the x2 gate has the same input pins
but a longer output pin and one more site. A gate that has no free site beside it is placed again. In
the signed-off layout the clock tree has already sized every gate to ``ICGx2`` SLVT (section "Clock
tree"), so there the ECO swaps only logic cells. The RTL's clock-gate wrapper still names the x1 cell,
and the ECO changes it by a patch to a copy of the RTL.

The update raises the capacitance per unit length of M2, M3, M4 and M5 by 10%, and leaves resistance as
it was. The layer-free estimates for signal and clock wires, which the flow uses before routing, rise by
the same 10%, since 79.5% of the signal wire of the routed block lies on M2 to M5 (database of run I1).
In the extraction rules, the coupling and fringe capacitance of every table for a wire on M2 to M5 rise
by 10%, and the resistance tables stay as they are.

.. list-table:: Wire values per um
   :header-rows: 1

   * - Layer
     - Resistance, ohm
     - Capacitance before, fF
     - Capacitance after, fF
   * - M1
     - 70.42
     - 0 (as the kit gives it)
     - 0
   * - M2
     - 46.23
     - 0.1845
     - 0.2030
   * - M3
     - 36.33
     - 0.1540
     - 0.1694
   * - M4
     - 20.31
     - 0.1894
     - 0.2084
   * - M5
     - 19.30
     - 0.1716
     - 0.1888
   * - M6
     - 11.86
     - 0.1761
     - 0.1761
   * - M7
     - 12.53
     - 0.1470
     - 0.1470
   * - Signal estimate
     - 32.32
     - 0.1733
     - 0.1907
   * - Clock estimate
     - 51.40
     - 0.1445
     - 0.1590

The ECO keeps the outline, the pins and their order, the macro placement and the power grid. It leaves
no banned instance, and it may change at most 5% of the standard-cell instances of the signed-off
layout, counting each added, removed, resized and moved instance. In the ECO's copy of the RTL the
clock-gate wrapper names ``ICGx2_ASAP7_75t_R``.

After the ECO, sign-off must read setup slack of at least +15 ps at SS and hold slack of at least +5 ps
at FF, in both modes. These margins are the ECO's aims. It times the layout with the parasitics of the
extractor and rules that sign-off uses, repairs only where that timing misses a margin or a slew or
load limit, and sizes cells on a failing path before it adds buffers. In run E3 the swapped layout met
both margins as it stood (setup +21.9 ps at SS, hold +7.0 ps at FF), so the ECO changed the 180
swapped cells alone, 0.15% of the instances.

1,500 MHz grade
---------------

The grade closes the same function at 667 ps (1,500 MHz) in ``func`` at SS, for a front end with a higher
peak, and drops into the 1.41 GHz block's slot. The shift mode and ``cfg_clk`` stay at 10 ns, and the
port budgets keep their absolute values (285 ps on the estimator link, 355 ps on the report link, 4.5 ns
on the register port), so that only the core clock's period changes. The grade's limits are the
specification's with that period, a workload throughput of at least 120 matrices/us, and the 1.41 GHz
die area. Its targets are those of the 1.41 GHz block at 667 ps: setup slack at least 0 at SS (aim
+10 ps), hold at least 0 (aim +5 ps) at SS and FF in both modes, latency at most 380 cycles, at most
28% SLVT, at most 3% static drop per rail, port registers within 30 ps of the mean clock arrival, and
no banned instance.

The grade is built on the kit after its late update (section "Kit update") from synthesis on: every
step reads the updated Liberty, wire values and extraction rules, so no step can map or size to a
banned cell. It keeps the 1.41 GHz outline (453.60 x 113.40 um), its pins on the same layers, places and
order, its macro placement and its power grid; the project's slot check compares all of them with the
1.41 GHz routed layout. The signed-off 1.41 GHz layout and its ECO are not changed by the grade: the
grade's settings apply only under ``GRADE=1500``.

.. figure:: images/routed_1500.png
   :width: 600
   :alt: Routed layout of the 1,500 MHz grade

   The grade's routed layout of release 1.2 (run W10e, rebuilt bit for bit and signed off in run V6; drawn by
   ``make grade-picture``).

What changed for the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst paths were read by class after the first placement at 667 ps (run G0), before anything was
changed: the subband average, the gain stage and the SRAM read into the column ordering each stood
within 1.2 ps of the clock, the metrics at +9.1 ps, and the ports and the crossing above +10 ps. No class
missed by more than the repair could take, so no register was added to the RTL, and the fixes went to the
clock structure and the cells, in this order:

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Run
   * - The clock-gate wrapper names ``ICGx2_ASAP7_75t_R`` (``rtl/updated_kit/clock_gate.sv``, in the
       grade's design description only)
     - the update bans every x1 clock gate; the same change as the ECO's patch. It is the grade's only
       RTL change, and the 1.41 GHz design elaborates from ``rtl/clock_gate.sv`` as before
     - G0
   * - Synthesis at 667 ps on the updated Liberty, with a don't-use list of only what the back end can't
       take (scan flops, clock gates other than the wrapper's, ``DFFHQx4``, the latches and the
       asynchronous flops); the weak drives are allowed, and every sizing step applies the same list
     - the list is true for every step (tools' notes, "What the don't-use lists did")
     - G0
   * - Drivers of the constant ``scan_mode`` net that reach further than 20 um are sized to x3 after
       placement
     - a minimum-size inverter drove 58 um at 0.76 ns of slew; repair leaves a constant net alone
     - G0, G1
   * - Every clock gate sized to ``ICGx2`` SLVT, and each gate whose registers lie in several tap
       columns copied into each further column
     - the x2 RVT gates were slow, and spread gates set the depth of their taps
     - C4
   * - The input port nets are held on their one buffer through repair at the tree
     - repair at the tree had moved the first flop of the ``cfg_rst_n`` synchronizer onto the port's net,
       where each input must drive one buffer or inverter
     - G1
   * - The pins are placed from the 1.41 GHz layout before global placement
     - the grade's don't-use hook also leaves out the flow's pin placement, so the pins differed
     - G2
   * - The read holding register and its gate are kept in one tap column by a placement region
       (x 48 to 56 um)
     - without it a copy of the gate in tap 1 was that tap's deepest branch, and every tap was evened to
       it
     - C5

No RTL change was made for speed, and the schedule, latency and model are the 1.41 GHz design's:
``ROTATORS`` 21, ``II`` 10, array latency 348 cycles and 357 cycles from buffer read to result write. The
bench runs the grade's RTL (with the x2 wrapper) at 667 ps.

Power and area recovery
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 gives the grade two goals for its standard cells on the sign-off workload: power at most
72.0 mW and area at most 16,600 um2, against 84.35 mW and 17,461 um2 in run G2. The SRAMs are not
counted, since their Liberty charges the same energy on every clock edge and the specification counts
each at 1.5 mW. The split of G2's figures (run W0) showed clocking as the largest share (38.5 mW for the
tree, the gates and the register clock pins), the rotator datapath as the largest unit (59.1 mW and
9,724 um2), and 5,618 hold buffers, 3,392 of them on scan shift paths between clock leaves. Each change
below is aimed at a line of that split, and the grade's layout was judged after each (runs W1 to W8):

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Run
   * - The flow times ``func`` with ``scan_en`` free and reads its final wires from OpenRCX with the
       kit's rules
     - with ``scan_en`` constant the router's timer read single ends up to 36.6 ps slower than sign-off's,
       and its own extraction 9% more wire capacitance, so repair over-sized the grade
     - T1, W1
   * - Hold repair pads only the ends that miss its margin (5 ps at the tree, 12 ps at global route)
     - by default it also padded ends that met the margin narrowly
     - W1, W8
   * - Each rotator level has its own clock gate, enabled by the validity of the operation at that level
       (``HOLD_IDLE``, 1 in the grade's package and 0 in the 1.41 GHz one)
     - the rotator stages were clocked in 86% of cycles, also in idle slots and empty issue windows; now
       in 70.9%. The change was reviewed before it was built (design review)
     - W2 to W4
   * - After the tree, each scan chain is ordered by clock leaf between its two port flops
     - a shift path between two leaves needs hold buffers where the capturing leaf is late; the paths
       between leaves fell from 11,060 to 2,591, and the hold buffers on shift paths to 131
     - W2, W4
   * - Synthesis at high effort
     - 397 um2 less at synthesis, 329 um2 less after layout
     - W3
   * - The scan enable leaf buffers stay as built, and the scan input nets stay open to hold repair
     - repair sized the leaves up for their fanout alone (158 against 62 um2); the first flop of a chain
       could not be padded behind its port
     - W5
   * - Each input port gets a buffer of its own after placement, and its net is held to that buffer
       from then on
     - timed global placement, and later setup repair, had left the ``cfg_rst_n`` synchronizer's first
       flop on its port
     - W7, W10c
   * - With ``HOLD_IDLE`` set, each rotator stage is a register of its own instead of an element of an
       unpacked array
     - sign-off's RTL reader maps such an array to memory and refuses one written on several clocks; the
       1.41 GHz netlist is unchanged (design review)
     - W10a
   * - The port budgets are counted again on the global routes before hold repair
     - they still counted from the register chosen at the tree, which reads 11 ps late at FF on the
       global routes, so repair saw every input path that much better than extraction did
     - H1, W10a
   * - A clock gate of 20 registers or more drives them without a tree, split across copies placed at
       its registers until its Liberty transition and the cluster's wire give at most 50 ps at TT; a group
       that would need more than four gates keeps its tree
     - the tree put a buffer behind most such gates; sign-off bounds clock-pin slew to 60 ps at TT
     - D1, W10b
   * - Moved gates and copies take the nearest scan enable leaf, and a leaf whose loads placement spread
       over more than 60 um is freed for slew repair
     - the leaves are grouped before global placement, and such nets reached 475 ps at SS against the
       limit of 320 ps
     - W10c to W10e

The grade's standard cells spend 73.38 mW on the layout that ships (run W10e, and by sign-off in run V6)
and cover 16,844 um2 by the flow's final report (16,847 um2 by sign-off), so both goals are missed, by 1.38 mW and 247 um2. Run W6 reached 71.32 mW by letting
one ``ICGx5`` drive up to 64 registers, but its edges failed sign-off's clock-pin slew limit at TT (run
V4). Bounded to the limit, the same idea needs 173 more gates, each clocked in every cycle, and saves
about 1 mW. Full scan adds 1,662 um2 to the 14,214 um2 of synthesized cells, the idle hold's 262 gates and
262 validity flops about 170 um2, and layout repair, hold and clock buffers about 1,000 um2. Both misses
are listed with their causes in the pending list, and the settings that were tried without gain are in
the records of runs W1 to W9 and W10.

Budgets at 667 ps
~~~~~~~~~~~~~~~~~

Worst setup slack of each class on the grade's routed layout of release 1.2 (run W10e's layout in the
clone of run V6, ``scripts/path_classes.tcl`` at SS with the flow's parasitics and 5% derate, which read
a few ps below sign-off), and on release 1.1's (run G2):

.. list-table::
   :header-rows: 1

   * - Class
     - Path
     - W10e
     - G2
   * - Gain stage
     - operand register, six-term signed-digit sum, 33-bit prefix add, stage register
     - +10.6 ps
     - +29.2 ps
   * - Micro-rotation
     - 18-bit prefix add or subtract chosen by the decision bit
     - +18.6 ps
     - +42.7 ps
   * - Column ordering
     - SRAM read register into the L1-norm ordering
     - +15.4 ps
     - +47.9 ps
   * - Subband average
     - reciprocal times sum
     - +16.3 ps
     - +38.7 ps
   * - Metrics
     - condition number and capacity
     - +21.1 ps
     - +54.8 ps
   * - SRAM read
     - macro output to the capture register next to it
     - +309.9 ps
     - +308.1 ps
   * - Input ports
     - estimator and report links, 285 and 355 ps outside
     - +29.6 ps (``rpt_ready``)
     - +32.2 ps (``est_data[5]``)
   * - Output ports
     - report link and scan outputs
     - +71.7 ps
     - +97.3 ps
   * - Crossings
     - into the first synchronizer stage, bounded to one period
     - +405.3 ps
     - +461.1 ps

The recovery traded the slack of G2's logic for power and area: repair stops at its margin, so every
logic class now sits 10 to 21 ps from the clock. The class names follow the registers of the idle
hold, so the gain stage and micro-rotation classes are found in both forms of the rotator (design
review, row R16).

Results
~~~~~~~

These are the results of release 1.2's grade. The whole sign-off run V6 of ``signoff/paola_mca_1500.toml``
on the layout that commit 3661bf4 builds (run W10e's) gave SIGNOFF OPEN with 26 checks passed and only the
two goals open, both listed in the pending list, and the project's own checks passed on it. Release
1.1's grade (run G2) is given beside it.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Run V6 (W10e)
     - Run G2
   * - Setup at SS, ``func``
     - at least 0 at 667 ps (aim +10 ps)
     - +16.7 ps (TT +112.6, FF +149.5)
     - +36.9 ps (TT +117.1, FF +155.8)
   * - Hold, both modes
     - at least 0 at SS and FF (aim +5 ps)
     - +16.6 ps at SS, +2.1 ps at FF (aim missed)
     - +23.7 ps at SS, +9.3 ps at FF
   * - Setup at SS, ``shift``
     - at least 0 at 10 ns
     - +4,878.3 ps
     - +4,719.7 ps
   * - Workload throughput
     - at least 120 matrices/us
     - 121.4 matrices/us
     - 121.4 matrices/us
   * - Latency, buffer read to result write
     - at most 380 cycles
     - 357 cycles (latency check)
     - 357 cycles (latency check)
   * - SLVT share
     - at most 28% of instances
     - 25.68% of 115,821 (area check)
     - 24.75% of 125,128 (area check)
   * - Static drop
     - at most 3% per rail
     - 0.91% VDD, 0.91% VSS at 175.5 mW
     - 1.02% VDD, 0.98% VSS at 186.4 mW
   * - Standard-cell power on the workload (goal)
     - at most 72.0 mW
     - 73.38 mW (missed)
     - 84.35 mW
   * - Standard-cell area (goal)
     - at most 16,600 um2
     - 16,847 um2 (missed)
     - 17,461 um2
   * - Port registers from the mean clock arrival
     - within 30 ps
     - 10.4 ps at SS (sign-off), 9.5 ps (own check)
     - 15.3 ps at SS
   * - Clock-pin slew
     - at most 60 ps at TT
     - 51.1 ps
     - passed
   * - Banned instances
     - none
     - none in the layout, no banned name in the RTL
     - none in the layout, no banned name in the RTL
   * - Slot
     - outline, pins, pin order, macros, grid of the 1.41 GHz layout
     - equal (slot check)
     - equal (slot check)

The mean clock arrival at SS is 364.6 ps by sign-off timing and 353.8 ps by the project's clock check
with the flow's parasitics (337.9 to 363.4 ps, a spread of 25.5 ps within the aim of 30 ps), so the
clock section's insertion aim of 350 ps is missed by 3.8 to 14.6 ps; G2 met it (340.6 ps) with 47.8 ps of
spread. The mean moved later from run W9 (325.4 ps by the clock check) to W10e, whose gates of 20
registers or more drive them without a tree; the cause within that change was not traced. The grade's insertion
delays per corner and its supply figures are in the integration guide.

Internal interfaces
-------------------

.. list-table:: Corner-turn buffer to rotation array
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``issue_slot``
     - 1
     - from the array: high in one cycle of every ``II`` (schedule slot 0)
   * - ``mat_valid``
     - 1
     - a matrix is presented; only in a cycle with ``issue_slot`` high
   * - ``mat_data``
     - 512
     - element ``q = 4*row + column`` in bits ``32q+31 : 32q``, I in the upper half; held unchanged
       from its issue slot until the next issue, at least ``II`` cycles, since the array reads it in
       place

.. list-table:: Corner-turn buffer and report unit
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``res_space``
     - 1
     - from the report unit: one more tone may be issued; it reflects every ``mat_valid`` by the next cycle
   * - ``desc_space``
     - 1
     - from the report unit: one more segment may start
   * - ``mat_first``, ``mat_last``
     - 1 each
     - with ``mat_valid``: first and last tone of its segment
   * - ``seg_desc``
     - 41
     - with ``mat_first``: ``{tone_count[8:0], subband_log2[3:0], rank_threshold[13:0], noise_log2[13:0]}``

.. list-table:: Rotation array to report unit
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``res_valid``
     - 1
     - the singular values of the matrix presented ``ARRAY_LATENCY`` cycles earlier
   * - ``res_sigma``
     - 72
     - ``A[j][j]`` of sweep 4 (18 bits, non-negative) in bits ``18j+17 : 18j``, unsorted
