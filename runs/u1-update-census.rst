U1: census for the kit update
=============================

The kit's late update bans every four-input AOI and OAI cell in SLVT and the x1 drive of the clock gate,
and raises the capacitance per unit length of M2 to M5 by 10%. This census counts what the update
touches in the routed layout that the whole sign-off run S5 judged, so that the ECO starts with its
budget known. ``make census`` runs ``scripts/update_census.tcl`` in OpenROAD on the routed DEF, with the
flow's SS parasitics and the func-mode constraints.

The banned cells are not typed in. ``make kit-update`` finds them by a query of the kit's Liberty: each
SLVT cell whose one output function, evaluated over its four inputs, equals an AND-OR-invert or
OR-AND-invert form, and each integrated clock gate of x1 drive in every flavour. That gives 16 cells.

.. code-block:: text

   Banned AOI211x1_ASAP7_75t_SL             6
   Banned AOI211xp5_ASAP7_75t_SL           16
   Banned AOI22x1_ASAP7_75t_SL              8
   Banned AOI22xp33_ASAP7_75t_SL           19
   Banned AOI22xp5_ASAP7_75t_SL            21
   Banned AOI31xp33_ASAP7_75t_SL           38
   Banned ICGx1_ASAP7_75t_R               849
   Banned OAI211xp5_ASAP7_75t_SL           18
   Banned OAI22x1_ASAP7_75t_SL              9
   Banned OAI22xp33_ASAP7_75t_SL           13
   Banned OAI22xp5_ASAP7_75t_SL            14
   Banned OAI31xp33_ASAP7_75t_SL           27
   Banned instances: 1038 of 118344 standard cells (0.88%), ECO budget of 5%: 5917 cells

The clock gates are most of it: synthesis infers one ``ICGx1_ASAP7_75t_R`` for each register enable,
and the RTL's wrapper names the same cell. The 189 logic cells are 0.16% of the block.

For the wires, the census takes the 100 worst setup endpoints at SS (slack +27.8 to +47.5 ps), sums the
routed length of each net on those paths by layer, and weighs it by the layer's capacitance per um.

.. code-block:: text

   Layer M2:    535.0 um,    98.7 fF
   Layer M3:    968.8 um,   149.1 fF
   Layer M4:    213.8 um,    40.5 fF
   Layer M5:    134.0 um,    23.0 fF
   Layer M6:    156.3 um,    27.5 fF
   Layer M7:    136.6 um,    20.1 fF
   Worst 100 setup paths at SS (slack 27.8 to 47.5 ps), 946 nets: M2 to M5 hold 86.7% of their wire capacitance
   Added wire capacitance on those nets after the update: 8.7%

The worst paths are short and local (the rotators' add and register stages), routed mostly on M2 and
M3, so nearly all their wire capacitance is on the layers that the update raises. Their wire load rises
by about 8.7%. Pin capacitance, which the update leaves alone, is not counted in the share.

What the census leaves out: it uses the flow's extraction, not the sign-off command's, and it weighs
lengths by the per-layer values of the wire model rather than the extraction rules' coupling tables.
