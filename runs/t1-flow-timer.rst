T1: the flow's timer against sign-off's
=======================================

In release 1.1 the grade's flow read its own final setup at SS 7.7 ps under sign-off's (+29.2 against
+36.9 ps on run G2's layout), and its repair at placement worked on ends that sign-off finds well met. A
pessimistic flow timer over-repairs, and every buffer and upsized cell that it adds costs area and
power. This run finds the two causes and removes both from the grade's flow.

Two things differ between the flow and sign-off: the timer and the extraction. Each was read apart on
run G2's routed layout.

Timer
-----

With sign-off's own SS parasitics (``parasitics/SS.spef`` of G2's run) read into the router's timer, the
worst setup slack at SS came out +36.85 ps against sign-off's +36.89 ps, and the worst hold at FF +9.33
against +9.3 ps. The worst path agrees, but single ends do not. Endpoint by endpoint over the 23,390 data
pins of the registers, against OpenROAD's timer on the same files:

.. list-table::
   :header-rows: 1

   * - Router's timer
     - Largest difference
     - Ends within 30 ps of the clock that differ by over 3 ps
   * - ``scan_en`` held low by case analysis, as the flow did
     - 36.6 ps more pessimistic (``u_buffer.u_column_order.row_not_less[1][1]``: +48.7 against +85.3 ps)
     - 396
   * - ``scan_en`` free, with a false path from it
     - 12.7 ps more pessimistic
     - 313, most of them rotator stage registers

OpenROAD's timer gives the same slack at every end with ``scan_en`` free or held. With the constant the
router's timer takes other, slower arcs through the scan multiplexers and the cells behind them. The
rest, with ``scan_en`` free, lies in conditional arcs: an ``OAI321xp33`` from B1 to Y, for example, reads
61.7 ps against OpenROAD's 51.2 ps at the same slew and load. The router's options for its sign-off aim
and for default arcs only changed nothing.

Sign-off times ``func`` with ``scan_en`` constant and never times ``scan_en`` itself, so the grade's flow
now leaves ``scan_en`` free with a false path from it in every step (``flow/scan_replace.tcl`` at the
floorplan, which later stages inherit, and ``flow/final_report.tcl``; set by ``SCAN_ENABLE_FREE`` in the
grade's section of ``flow/config.mk``). The tree and global route stages already did so. The 1.41 GHz
block keeps its settings, since its layout is frozen.

Extraction
----------

The router's own extraction of G2's layout gave 135.3 pF of wire capacitance in all, and OpenRCX with
the kit's rules, which sign-off runs, 123.1 pF (9% less). With that, the flow's final setup read +29.2 ps
against sign-off's +36.9 ps, while hold agreed (+9.1 against +9.3 ps). None of the router's extraction
versions or options came closer than 26.2 to 29.9 ps. The grade's final report now reads the layout
extracted again by OpenRCX with the kit's rules (``eco/extract.tcl``, the ECO's extraction since run E3),
set by ``FINAL_EXTRACT`` in the tools' make include.

Result
------

The grade's flow with both fixes and nothing else, on release 1.1's RTL (run W1's first layout), against
sign-off's timing of the same routed layout (``signoff run --only slack,power``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's final report
     - Sign-off
   * - Setup at SS, ``func``
     - +20.9 ps
     - +21.0 ps
   * - Hold at FF
     - +0.7 ps
     - +0.71 ps

Both agree within 0.1 ps. Global route still reads setup about 16 ps under the final figure (+5.0 against
+20.9 ps), since its estimate of the wires is not the extraction; the grade's setup margin at global
route is 0 ps for that reason (``flow/route.mk``).

What was not done: the remaining difference of up to 12.7 ps at single ends, from conditional arcs, is
left in the router's timer. Hold at the fast corner was compared at the worst end only.
