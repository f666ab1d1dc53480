Paola-MCA ECO note: late kit update
===================================

After sign-off the kit's late update banned every four-input AOI and OAI cell in SLVT and the x1 drive
of the clock gate, and raised the capacitance per unit length of M2 to M5 by 10%. The signed-off layout
(run S6) was taken through the update by a scripted ECO (``make eco``) and signed off again against the
same limits (run E2). Run E3 then gave the ECO sign-off's parasitics and the update's margins as its
aims, and took the repair out again. The specification's section "Kit update" gives the banned cells,
the wire values before and after, and the margins.

What the update moved
---------------------

The clock tree of the signed-off layout had already sized all 849 clock gates to ``ICGx2`` SLVT, so no
x1 gate was left to swap in the layout. The RTL's clock-gate wrapper, which names the x1 cell, is changed
to the x2 cell by a patch that the ECO applies to a copy of the RTL.

.. list-table:: Banned instances in the signed-off layout
   :header-rows: 1

   * - Banned cell (SLVT)
     - Count
     - Replaced by
   * - ``AOI211xp5``
     - 19
     - the same cell in LVT
   * - ``AOI22x1``, ``AOI22xp33``, ``AOI22xp5``
     - 8, 18, 22
     - the same cells in LVT
   * - ``AOI31xp33``
     - 38
     - the same cell in LVT
   * - ``OAI211xp5``
     - 18
     - the same cell in LVT
   * - ``OAI22x1``, ``OAI22xp33``, ``OAI22xp5``
     - 3, 13, 14
     - the same cells in LVT
   * - ``OAI31xp33``
     - 27
     - the same cell in LVT
   * - All
     - 180
     - 

The LVT cells have the same footprint and pins, so no cell moved and no net was routed again. In run E2
the ECO's timing read setup at SS as +4.1 ps after the swaps, and repair added 232 buffers for one
endpoint (412 instances changed, 0.35%). Its extraction was the router's own, which reads about 9% more
wire capacitance than sign-off's extractor on the same rules. The ECO now extracts as sign-off does and
reads +21.6 ps where sign-off reads +21.9 ps, so no repair runs. In run E3, 180 of 117,879
standard-cell instances changed (all resized, none added, removed or moved), 0.15% against the limit
of 5%. The outline, pins and their order, the macro placement and the power grid are unchanged, as the
sign-off command's frozen check and the ECO's own checks show.

Timing before and after
-----------------------

Figures are the sign-off command's, with the frozen kit before (run S6) and the updated kit after, in
ps. The figures after are from the whole sign-off run of the ECO build, run E3 (SIGNOFF PASS, 29 checks
passed).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func, before and after
     - Hold, func and shift, before and after
     - Worst slew, before and after
   * - SS
     - +30.1, +21.9
     - +21.5, +21.4
     - 222, 227
   * - TT
     - +145.8, +143.0
     - +13.2, +13.0
     - 192, 202
   * - FF
     - +181.3, +180.2
     - +7.3, +7.0
     - 182, 192

Setup in shift mode went from +4,773.9 ps (run S6, as judged again in run V1) to +4,766.1 ps at SS
(runs E2 and E3). Every figure stays inside its limit and above the update's margins. Setup at SS is 3.3 ps
lower than in run E2, whose buffers gained slack that the margin did not ask for.

Where the added capacitance bit
-------------------------------

The block's wire capacitance rose from 117.1 to 126.2 pF (7.8%, runs S6 and E3), since 79% of its routed
wire lies on M2 to M5. The worst setup slack at SS fell by 8.2 ps against run S6. In run E3 the worst
path runs from an SRAM wrapper's read data register into the column ordering
(``u_buffer.u_column_order.norm_word``), and the rotators' add and register stages, routed mostly on M2
and M3 (census U1: 84% of their wire capacitance on M2 to M5), follow within 5 ps. Slew grew by 5 to
10 ps, and the clock's mean arrival at SS by 2.8 ps (run E3).

What went unchecked
-------------------

The ECO's sign-off reads the updated Liberty, which is the kit's own with the banned cells removed: their
delays were not characterized again. The SRAMs keep their typical-only timing view, and their power is
still their Liberty's plus the 1.5 mW each that the specification adds. The sign-off command's DRC deck ran on 111 of the die's 552 windows, and takes the SRAMs as
black boxes. The extraction rules hold one model, so the three corners share the same parasitics.

The ECO times both corners in one session. There, paths from and to ports read up to 10 ps worse at SS
and 27 ps worse at FF than sign-off reads them, because their budgets count from a mean clock arrival
that the session works out otherwise. Register-to-register paths agree within 5.1 ps at SS and 2.3 ps at
FF (run E3). Repair itself was not needed. In a trial with a setup aim of 25 ps, sizing found no move
and repair then added 191 buffers for 4.2 ps, so a future miss is best looked at path by path.
