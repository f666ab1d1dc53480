Paola-MCA interface
===================

Paola-MCA has three links and a scan port. Estimator data arrives on the ``est_`` link in the ``clk`` domain,
subband records leave on the ``rpt_`` link in the same domain, and configuration and status go through the
``cfg_`` register port in the ``cfg_clk`` domain. Every value on these pages is what a testbench sees at the
block's pins. Times are counted in rising edges of the named clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 709 ps (667 ps in the 1,500 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``est_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``est_ready``
     - out
     - 1
     - ``clk``
     - the beat is taken at this edge if ``est_valid`` is also high
   * - ``est_start``
     - in
     - 1
     - ``clk``
     - first beat of a segment
   * - ``est_last``
     - in
     - 1
     - ``clk``
     - last beat of a position-pair run
   * - ``est_one``
     - in
     - 1
     - ``clk``
     - the beat carries one tone only (only with ``est_last``)
   * - ``est_data``
     - in
     - 128
     - ``clk``
     - two element positions of two tones
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - a record word is offered
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - the word is taken at this edge if ``rpt_valid`` is also high
   * - ``rpt_last``
     - out
     - 1
     - ``clk``
     - last word of a record
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - record word
   * - ``cfg_clk``
     - in
     - 1
     -
     - register-port clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - access request (four-phase)
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - byte address; bits 1:0 are ignored
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - access complete; held until ``cfg_req`` falls
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode: bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs (chain 15 is the ``cfg_clk`` chain)
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

``scan_en`` and ``scan_mode`` must be low in functional operation.

Estimator link
--------------

A beat is transferred at a rising edge of ``clk`` at which ``est_valid`` and ``est_ready`` are both high.
The estimator must hold ``est_valid`` and the beat's other signals until the beat is taken.
``est_ready`` does not depend on ``est_valid`` in the same cycle.

Elements and positions
~~~~~~~~~~~~~~~~~~~~~~

An element is a complex value of 32 bits, with the real part (I) in bits 31:16 and the imaginary part (Q)
in bits 15:0, each two's complement. The 16 elements of a tone's 4x4 channel matrix H are numbered by
position ``q = 4*row + column``. Position pair ``p`` (0 to 7) holds positions ``2p`` and ``2p+1``, which
are columns 0 and 1 (p even) or 2 and 3 (p odd) of row ``p/2``.

.. list-table:: Beat layout (``est_data``)
   :header-rows: 1

   * - Bits
     - Content
   * - 31:0
     - position ``2p`` of tone ``t``
   * - 63:32
     - position ``2p+1`` of tone ``t``
   * - 95:64
     - position ``2p`` of tone ``t+1``
   * - 127:96
     - position ``2p+1`` of tone ``t+1``

Segment framing
~~~~~~~~~~~~~~~

A segment holds ``T`` tones, 1 to 256, numbered from 0. It is sent as eight runs, one for each position
pair in the order 0 to 7. Each run has ``ceil(T/2)`` beats, and its beat ``b`` carries tones ``2b`` and
``2b+1``. When ``T`` is odd, the last beat of each run carries tone ``T-1`` in bits 63:0 and bits 127:64
are ignored.

.. list-table:: Framing flags
   :header-rows: 1

   * - Flag
     - High on
   * - ``est_start``
     - the first beat of run 0, and no other beat
   * - ``est_last``
     - the last beat of every run
   * - ``est_one``
     - the last beat of every run when ``T`` is odd, and no other beat

The receiver learns ``T`` from run 0. Any of these events is a framing error:

* ``est_start`` on a beat that is not the first of a segment;
* a run 1 to 7 that ends (``est_last``) before or after the beat count of run 0;
* ``est_one`` on a beat without ``est_last``, or an ``est_one`` on the last beat of runs 1 to 7 that
  differs from run 0's;
* a beat without ``est_start`` while no segment is open.

A run 1 to 7 that ends late raises its error at the beat that should have carried ``est_last``.

On a framing error the open segment is discarded, ``FRAMING_ERRORS`` counts one, and beats are taken and
dropped until the next beat with ``est_start``. A start flag that arrives in the middle of a segment both
counts the error and opens a new segment with that beat. After a complete segment, the first beat without
``est_start`` counts one error, and the beats after it up to the next ``est_start`` count none, whatever idle
cycles lie between them. Beats dropped after any other framing error count no further error. ``est_ready``
stays high while beats are dropped. After a core reset the receiver is in the state "no segment open" and
drops beats without counting errors until the first ``est_start``.

A segment is complete when the last beat of run 7 is taken. Only complete segments are analysed.

Rate
~~~~

The receiver takes one beat in every cycle while it has buffer space. When a start beat is taken at the edge
after the previous segment's last beat, ``est_ready`` is low at the second edge after that start beat, for
one cycle. A segment of ``T`` tones is ``8*ceil(T/2)`` beats. The corner-turn buffer holds two segments.
``est_ready`` falls when both banks hold segments that are complete or filling and neither may be
overwritten yet.

Report link
-----------

A word is transferred at a rising edge of ``clk`` at which ``rpt_valid`` and ``rpt_ready`` are both high.
Once ``rpt_valid`` is high, it and ``rpt_data`` and ``rpt_last`` stay unchanged until the word is taken.
``rpt_ready`` may change in any cycle. The block sends one record for each subband of each complete
segment, in segment order and, within a segment, in subband order. A record is two words, and ``rpt_last``
is high on the second. With the array idle and ``rpt_ready`` high, a segment's first record word is
offered 384 + 10(n - 1) to 393 + 10(n - 1) cycles after its last beat is taken, with ``n`` the tone count
of its first subband.

Subbands
~~~~~~~~

With ``k`` the segment's ``SUBBAND_LOG2`` setting (values above 8 act as 8), subband ``s`` of a segment of
``T`` tones holds tones ``s*2^k`` up to ``min((s+1)*2^k, T) - 1``. The last subband may be short.

Record format
~~~~~~~~~~~~~

.. list-table:: Word 0
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63:56
     - segment number: complete segments since the core reset, modulo 256, from 0
     - unsigned
   * - 55:48
     - subband index ``s`` within the segment
     - unsigned
   * - 47
     - last subband of the segment
     - flag
   * - 46:38
     - tone count ``n`` of the subband, 1 to 256
     - unsigned
   * - 37:31
     - average rank
     - unsigned Q3.4
   * - 30:16
     - average condition number in dB
     - unsigned Q7.8
   * - 15:0
     - average capacity, summed over the four layers, in bit/s/Hz
     - unsigned Q8.8

.. list-table:: Word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - average of sigma1, the largest singular value
   * - 47:32
     - average of sigma2
   * - 31:16
     - average of sigma3
   * - 15:0
     - average of sigma4, the smallest

Per-tone values
~~~~~~~~~~~~~~~

For each tone the rotation array gives four 16-bit unsigned singular values in the output scale (one unit
is four input LSBs, see the specification's section on number formats). They are sorted so that
``sigma1 >= sigma2 >= sigma3 >= sigma4``. From them, with integer arithmetic only:

``lg(v)``, an unsigned Q5.8 base-2 logarithm of a 16-bit value: 0 for ``v <= 1``; otherwise with ``e``
the position of the leading one (1 to 15) and ``f`` the eight bits below it (filled with zeros on the
right when ``e < 8``), ``lg(v) = 256*e + LOG2TAB[f]``, where
``LOG2TAB[f] = round(256 * log2(1 + f/256))``.

Condition number: ``cond = ((lg(sigma1) - lg(sigma4)) * 1541) >> 8``, unsigned Q7.8 dB
(1541 is 20·log10(2) in Q8.8).

Rank: the number of ``i`` for which ``2*lg(sigma_i) >= RANK_THRESHOLD``.

Capacity of layer ``i``: with ``l = 2*lg(sigma_i) - NOISE_LOG2`` (signed, Q6.8), ``cap_i = 0`` for
``l < -2048``, ``cap_i = l`` for ``l >= 2048``, and otherwise ``cap_i = CAPTAB[(l + 2048) >> 4]``, where
``CAPTAB[m] = round(256 * log2(1 + 2^((16*m - 2048)/256)))``. The tone's capacity is the sum of the four.

Averages
~~~~~~~~

Every average of a quantity ``x`` over the ``n`` tones of a subband is
``floor(S * RECIP[n] / 2^24)``, with ``S`` the sum of ``x`` over the subband and
``RECIP[n] = ceil(2^24 / n)``. The average rank takes ``x = 16 * rank``.

Register port
-------------

An access starts when ``cfg_req`` rises, with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable from that edge
until ``cfg_ack`` rises. The block raises ``cfg_ack`` when the access is complete and holds it, with
``cfg_rdata`` for a read, until it sees ``cfg_req`` low: ``cfg_ack`` falls at the second ``cfg_clk`` edge at
which ``cfg_req`` is low. The next request may rise in the cycle after ``cfg_ack`` is seen low. Registers in
the ``cfg_clk`` domain answer within three ``cfg_clk`` edges. Core registers are read through a synchronizer
in each direction and answer within twelve ``cfg_clk`` edges while ``clk`` runs. Unmapped addresses read as 0
and ignore writes. Writes to read-only registers are ignored. Every access is acknowledged.

``clk`` may stop at any edge while ``cfg_rst_n`` is high. The core and its outputs then hold, and core
register reads and commits wait for it. It must run while ``cfg_rst_n`` is low and for four ``cfg_clk``
periods after it rises.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - R
     - ``cfg_clk``
     - 0x4D43_4101
     - block identifier
   * - 0x004
     - ``SUBBAND_LOG2``
     - RW
     - ``cfg_clk``
     - 2
     - bits 3:0, subband size ``2^k`` tones; 9 to 15 act as 8
   * - 0x008
     - ``RANK_THRESHOLD``
     - RW
     - ``cfg_clk``
     - 0x0800
     - bits 13:0, unsigned Q6.8 base-2 log of sigma squared
   * - 0x00C
     - ``NOISE_LOG2``
     - RW
     - ``cfg_clk``
     - 0x0600
     - bits 13:0, unsigned Q6.8 base-2 log of the noise power
   * - 0x010
     - ``COMMIT``
     - RW
     - ``cfg_clk``
     - 0
     - write with bit 0 set: commit the three settings above. Read: bit 0 commit pending, bit 1 core in reset
   * - 0x100
     - ``CORE_SUBBAND_LOG2``
     - R
     - ``clk``
     - 2
     - the committed bits 3:0 as written (9 to 15 are not read as 8), which the next segment takes
   * - 0x104
     - ``CORE_RANK_THRESHOLD``
     - R
     - ``clk``
     - 0x0800
     - setting that the next segment takes
   * - 0x108
     - ``CORE_NOISE_LOG2``
     - R
     - ``clk``
     - 0x0600
     - setting that the next segment takes
   * - 0x10C
     - ``SEGMENTS``
     - R
     - ``clk``
     - 0
     - complete segments taken (31 bits, wraps)
   * - 0x110
     - ``FRAMING_ERRORS``
     - R
     - ``clk``
     - 0
     - framing errors (31 bits, wraps)
   * - 0x114
     - ``MATRICES``
     - R
     - ``clk``
     - 0
     - matrices issued into the rotation array (31 bits, wraps)
   * - 0x118
     - ``RECORDS``
     - R
     - ``clk``
     - 0
     - records whose last word was taken (31 bits, wraps)

Bits not listed read as 0. Register fields that are wider than a setting are written and read back in
full; only the listed bits act.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

``SUBBAND_LOG2``, ``RANK_THRESHOLD`` and ``NOISE_LOG2`` act only through a commit. A write to ``COMMIT``
with bit 0 set copies the three into a shadow copy and sets the pending bit. The core takes the shadow
copy through the crossing and the pending bit clears, after which ``CORE_*`` read the new values. A
write to ``COMMIT`` while a commit is pending is ignored. Each segment takes the core's setting at the
moment its start beat is taken and keeps it for all its tones and records. A segment whose start beat is
taken after the pending bit has been read as 0 uses the committed values. Writes to the three settings
while a commit is pending change only the live registers, never the shadow copy.

Resets
------

Both resets are synchronized in their own domain, on assertion and on release, by two flip-flops, because
every other flip-flop has a synchronous reset. The synchronized reset is asserted after the second rising
edge of its clock at which the pin is sampled low, and released after the second edge at which it is
sampled high. In the core, ``est_ready`` is low from the next edge on, and the rest of the core takes its
reset values one edge after that, so that no beat is taken by logic that is about to be reset. While
``scan_mode`` is high a low reset pin resets its domain at once, without waiting for the synchronizer.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Reset
     - Core domain (``clk``)
     - Register-port domain (``cfg_clk``)
   * - ``rst_n`` alone
     - ``est_ready`` falls one edge before the rest of the core is reset. Every segment in the buffer or
       the array, every result not yet sent and a record in the middle of its transfer are discarded. A
       beat taken in the edge at which ``est_ready`` falls is discarded too.
       ``rpt_valid`` is low while the core is in reset. The counters clear, and the ``CORE_*`` settings
       return to their reset values.
     - Keeps working. A read of a core register that is pending or arrives while the core is in reset is
       answered at once with 0x8000_0000. ``COMMIT`` bit 1 reads 1. A pending commit stays pending and
       is taken by the core once it leaves reset.
   * - ``cfg_rst_n`` alone
     - Keeps working with the settings it holds. A commit that the core has not yet taken is abandoned,
       and the core never samples the shadow copy while it may change.
     - ``cfg_ack`` is low while the domain is in reset and an access in progress is dropped; the requester
       must lower ``cfg_req`` and start again. Registers return to their reset values. The shadow copy
       keeps its value and is not loaded again until the core has seen the request fall.

Hold each reset pin low for at least three rising edges of its own clock, with that clock running. The
register port is undefined until its first reset, so at power-up release ``rst_n`` only after
``cfg_rst_n`` has been low for three ``cfg_clk`` edges. Within these limits either reset may be asserted
and released at any time, with no timing against ``clk`` or ``cfg_clk``, a beat offered in the first
cycle after ``rst_n`` rises is taken once the core has left reset, and an access requested in the first
cycle after ``cfg_rst_n`` rises completes normally.
