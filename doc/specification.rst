Paola-MCA specification
=======================

.. This file is being written. The sections below fix the arithmetic and the internal interfaces.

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
     - element ``q = 4*row + column`` in bits ``32q+31 : 32q``, I in the upper half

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
