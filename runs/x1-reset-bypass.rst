X1: reset bypass and the crossing check
=======================================

The first whole sign-off run failed its crossing check in functional mode, with 742 crossings that no
entry named. Once the crossings were listed, 580 of them remained, all from ``rst_n`` straight to the
core's registers:

.. code-block:: text

   fail reset/rst_n: rst_n to u_array.busy: stage 1 of 2 (u_array.busy) must feed one flip-flop of its
        own clock and nothing else, and feeds u_array.g_rotator[0].u_gate.u_icg.ENA, ...

The scan-mode bypass of the reset synchronizer was written as a multiplexer, ``scan_mode ? ~rst_n :
stage``. Synthesis built it with a redundant consensus term of the pin (an OA222 cell holding
``(~stage | rst_n)`` beside the selected terms), so with ``scan_mode`` held at 0 the pin still reached
the core's reset structurally, although not logically. The bypass is now an OR,
``~stage2_n | (scan_mode & ~rst_n)``, in the reset synchronizer and at the delayed core reset, so a held
``scan_mode`` removes every path from the pin. In scan mode a low pin still resets at once; release waits
for the synchronizer, which the tester leaves settled while it shifts.

This RTL change came after the RTL was ready to freeze, for the reason above.

.. list-table::
   :header-rows: 1

   * - Check
     - Multiplexer bypass
     - OR bypass
   * - Crossings, func
     - fail, 580 raw-reset paths
     - pass, 7 of 7
   * - Structure
     - fail, 20 unread inputs (not yet listed)
     - pass, 7 of 7 (20 listed)
   * - Bench, simulator
     - 12 of 12
     - 12 of 12
   * - Setup WNS at SS after routing
     - +23.9 ps
     - +26.5 ps
   * - Hold WNS at FF after routing
     - +1.6 ps
     - +0.3 ps
