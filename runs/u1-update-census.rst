U1: census for the kit update
=============================

The kit's late update bans every four-input AOI and OAI cell in SLVT and the x1 drive of the clock gate,
and raises the capacitance per unit length of M2 to M5 by 10%. This census counts what the update
touches in the routed layout that the whole sign-off run S6 judged (clock trunk of run C3), so that the
ECO starts with its budget known. ``make census`` runs ``scripts/update_census.tcl`` in OpenROAD on the
routed DEF, with the flow's SS parasitics and the func-mode constraints.

The banned cells are not typed in. ``make kit-update`` finds them by a query of the kit's Liberty: each
SLVT cell whose one output function, evaluated over its four inputs, equals an AND-OR-invert or
OR-AND-invert form, and each integrated clock gate of x1 drive in every flavour. That gives 16 cells.

.. code-block:: text

   Banned AOI211xp5_ASAP7_75t_SL           19
   Banned AOI22x1_ASAP7_75t_SL              8
   Banned AOI22xp33_ASAP7_75t_SL           18
   Banned AOI22xp5_ASAP7_75t_SL            22
   Banned AOI31xp33_ASAP7_75t_SL           38
   Banned OAI211xp5_ASAP7_75t_SL           18
   Banned OAI22x1_ASAP7_75t_SL              3
   Banned OAI22xp33_ASAP7_75t_SL           13
   Banned OAI22xp5_ASAP7_75t_SL            14
   Banned OAI31xp33_ASAP7_75t_SL           27
   Banned instances: 180 of 117879 standard cells (0.15%), ECO budget of 5%: 5893 cells

No x1 clock gate is left in this layout: the clock tree of run C3 sizes all 849 gates to ICGx2 SLVT,
which the update allows. On the layout of run S5, with the tree builder's tree from the west pin, the
same census counted 1,038 banned instances, 849 of them ``ICGx1_ASAP7_75t_R``. The RTL's clock-gate
wrapper still names the x1 cell, which the ECO changes by a patch. The 180 logic cells are 0.15% of the
block.

For the wires, the census takes the 100 worst setup endpoints at SS (slack +24.2 to +38.1 ps in this
session's timing of the flow's parasitics), sums the routed length of each net on those paths by layer,
and weighs it by the layer's capacitance per um.

.. code-block:: text

   Layer M2:    556.7 um,   102.7 fF
   Layer M3:   1040.5 um,   160.2 fF
   Layer M4:    458.1 um,    86.8 fF
   Layer M5:    228.9 um,    39.3 fF
   Layer M6:    342.5 um,    60.3 fF
   Layer M7:    103.6 um,    15.2 fF
   Worst 100 setup paths at SS (slack 24.2 to 38.1 ps), 1046 nets: M2 to M5 hold 83.7% of their wire capacitance
   Added wire capacitance on those nets after the update: 8.4%

The worst paths are short and local (the rotators' add and register stages), routed mostly on M2 and
M3, so most of their wire capacitance is on the layers that the update raises. Their wire load rises by
about 8.4% (8.7% on the layout of S5). Pin capacitance, which the update leaves alone, is not counted in
the share.

What the census leaves out: it uses the flow's extraction, not the sign-off command's, and it weighs
lengths by the per-layer values of the wire model rather than the extraction rules' coupling tables.
