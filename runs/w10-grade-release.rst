W10: the grade for release 1.2
==============================

Run V4's whole sign-off run on the recovered grade (run W8's layout) left four findings: sign-off's RTL
check could not read the idle hold's rotator stages, the gates that drove their registers without a tree
had been taken out instead of being bounded, the flow did not report the clock-pin slew that sign-off
judges, and hold at FF was +0.7 ps against the grade's aim of +5 ps. These runs close them on the grade at
667 ps on the updated kit, each built on the flow's 8 threads in the working tree, with the flow's final
report and ``signoff run --only`` on the routed layout.

Runs
----

Each run keeps the changes above it. Setup is at SS and hold at FF, by the flow's final report unless
sign-off is named. Power is the standard cells' share of sign-off's power check.

.. list-table::
   :header-rows: 1
   :widths: 7 43 10 9 10 10 11

   * - Run
     - Change
     - Cell area (um2)
     - Power (mW)
     - Setup (ps)
     - Hold (ps)
     - Sign-off
   * - W9
     - release 1.2 candidate of the last record
     - 16,883
     - 74.37
     - +16.8
     - +0.1
     - hold +0.7
   * - H1
     - W9's placement; port budgets counted again on the global routes (4 threads)
     - 16,893
     - not run
     - +16.4
     - +3.5
     - slack pass, hold +3.55
   * - D1
     - W9's placement; gates of 20 registers or more drive them without a tree, bounded to 50 ps at TT
     - 16,810
     - not run
     - +5.0
     - +0.8
     - clock-pin slew 55.54 ps at TT
   * - W10a
     - the rotator stages as registers of their own; H1's budgets
     - 16,913
     - not run
     - +2.4
     - +5.6
     - not run
   * - W10b
     - W10a with D1's gates
     - 16,837
     - not run
     - +16.1
     - +7.4
     - electrical fails (scan enable slew, ``cfg_rst_n`` port buffer)
   * - W10c
     - scan enable leaves of moved gates freed; each input port's net held to its buffer from placement
     - 16,865
     - 73.41
     - +13.5
     - +4.8
     - electrical fails (scan enable slew); RTL, slack, clocks and power pass
   * - W10d
     - moved gates and copies take the nearest scan enable leaf instead
     - 16,855
     - not run
     - +9.8
     - +3.1
     - electrical fails (scan enable slew)
   * - W10e
     - leaves whose loads spread over more than 60 um are freed for slew repair
     - 16,844
     - 73.38
     - +16.7
     - +2.2
     - electrical, slack, power, placement and equivalence pass

Stage registers and the RTL check
---------------------------------

With the idle hold each rotator stage is loaded by the gate of its own level, and the stages were elements
of the unpacked arrays ``stage_x`` and ``stage_y``. Sign-off's RTL reader maps such an array to memory and
refuses one written on several clocks. With ``HOLD`` set each stage is now a register of its own, and the
arrays only carry their outputs. With it clear the arrays keep the registers. The change was reviewed
before it was built (design review, rows R13 to R16). The 1.41 GHz synthesis with it is identical byte for
byte to the previous one, and the 1.41 GHz layout rebuilt with this record's flow scripts gave run S6's DEF
(``1d318e1b...``). Sign-off's RTL check passes on the grade (W10c):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1112 s
           note: not a full proof: 186 of 69813 compare points rest on 20000 random cycles

The new netlist has the same cells and area as W9's, but placement draws differently from it, and W10a
came out with setup at +2.4 ps.

Gates without a tree
--------------------

Sign-off bounds clock-pin slew to 60 ps at TT only, in both modes, and takes the worse edge. From the
Liberty tables of the SLVT gates at TT, with 40 ps at CLK, the rise transition at GCLK is about 3.0 +
3.33 C ps for ``ICGx2`` and 5.5 + 1.336 C ps for ``ICGx5`` (C in fF, within 0.5 ps from 11.5 to 46 fF). A
register's clock pin is 0.51 fF, and the wire is taken at the flow's clock estimate on M5, 19.3 ohm and
0.189 fF per um, over the cluster's rectilinear spanning tree. The slew at the farthest register is taken
as the gate's transition and the wire's ln 9 R C, added in quadrature, with the whole load at the end of
the path. On W8's placement this estimate gave 111.9 ps where sign-off measured 101.64 ps, so it errs
high. The flow splits a gate's registers across the longer side of their box until every part is under
50 ps with the smallest gate that holds it, places each copy at its registers, and keeps a tree where
more than four gates would be needed. The 10 ps left cover leaf wires on M2 and M3 and the gate's own
input slew. In W10e 348 groups drive their registers directly through 173 copies, and 3 keep a tree. The
flow's check reads 51.7 ps at TT at the worst clock pin, and sign-off's clock check passed on W10c.

The copies and moved gates first kept the original's scan enable leaf, and W10b failed sign-off's
electrical check on it (``clockgate$_283_column1/SE`` 403 ps at SS against 320 ps). Taking the nearest
leaf (W10d) did not mend it, since the worst net then was a leaf whose flops placement had spread over 108
by 62 um (``scan_en_leaf63``, 475 ps): the leaves are grouped before global placement. Leaves whose loads
span more than 60 um of half-perimeter are now freed for slew repair at global route (50 of 534 in
W10e), and the rest stay as built.

The power gain is smaller than W6's. W6 drove up to 64 registers from one ``ICGx5`` (71.32 mW), while
W10e needs 173 more gates, each clocked in every cycle, to hold the slew.

Clock-pin slew in the flow
--------------------------

The tree stage and the final report now read the clock-pin slew at SS, TT and FF in func and shift, as
sign-off's clock check does, and stop the stage on a pin over 60 ps at TT (``flow/clock_slew_check.tcl``).
On run W6's settings the tree stage stopped:

.. code-block:: text

   clock-pin slew func/typical: worst 204.49 ps, u_array.g_store[18].u_line.held[36]$_DFF_P_/CLK; 2456 of 22797 pins over 60 ps
   Error: cts.tcl, 90 2456 clock pins over 60 ps at the typical corner, listed in .../4_cts_clock_slew.txt

The pin is the one that V4 named. The tree stage has only placement estimates, so it read twice
sign-off's 101.64 ps on that layout. On W9's layout the final report read 42.87 ps at TT, and sign-off
42.94 ps at the same pin. The check takes under 10 s a stage. The final report's check has not been seen
to stop, since W6's settings stop at the tree.

Hold at FF
----------

The port budgets count from the register nearest the mean clock arrival. The constraints were read at the
tree and then only in the final report, so at global route the budgets still counted from the register
chosen at the tree, which reads 11.3 ps late at FF on the global routes. Hold repair therefore saw every
input path about 11 ps better than extraction did. In W9 the 71 port ends among the worst 100 hold ends
lost 10.6 ps on average from global route to the final report, and ``u_rx.skid[121]`` ended at +0.1 ps.
The wires were not the cause: the routes on those nets equal their Manhattan span.

The constraints are now read again on the global routes before repair (``GRT_READ_SDC``). In H1 every
input end finished at +10 ps or better, and sign-off read hold +3.55 ps. The worst ends are now between
registers (``u_code_line.held[13]``, ``u_decision_line.held[13]``), whose capture clock grows against
the launch after extraction, and the global-route margin stays at 12 ps. In W10e the flow reads +2.2 ps
at FF, so the aim of +5 ps is still missed; this record adds no post-route hold repair.

The input paths now carry hold buffers, and ``est_data[117]`` to ``u_rx.head[117]`` is the worst setup
path at SS in W10c (+13.1 ps in sign-off).

Checks on W10e
--------------

Sign-off's electrical, slack, power, placement and equivalence checks pass on W10e, with setup +13.1 ps
at SS and hold +4.8 ps at FF in W10c's slack check. The own checks pass: scan shift (16 chains), four-state
reset, area (SLVT 25.68% of 115,821 instances), clock arrival, latency (357 cycles), slot and banned
cells. eqcheck proves the routed netlist, with the gate copies merged, equal to the RTL. The clock check
reads, at SS, TT and FF:

.. code-block:: text

   PASS SS clk: insertion 353.8 ps mean (337.9 to 363.4), skew 25.5 ps, port registers within 9.5 ps of the mean (30 allowed)
   PASS TT clk: insertion 280.6 ps mean (265.8 to 289.5), skew 23.7 ps, port registers within 5.8 ps of the mean (30 allowed)
   PASS FF clk: insertion 241.4 ps mean (227.5 to 250.5), skew 23.0 ps, port registers within 5.8 ps of the mean (30 allowed)

The mean insertion at SS is 3.8 ps over the clock section's aim of 350 ps, and the skew within its aim.

What was not checked
--------------------

W10e's sign-off clock check and gate-level runs are left to the whole sign-off run of release 1.2. D1 and
H1 were judged only by the checks in the table. The hand-off views of W10c read the estimator inputs at
-3.40 ps of setup at SS in flat timing (``est_data[117]`` to ``u_rx.head[117]``), where sign-off reads
+13.1 ps on the same path; the difference was not traced. On W10e's views, written after run V6, flat
timing reads the estimator inputs at +37.07 ps of setup at SS, so it did not recur there (record of run
V6 and the integration guide). Run V6 ran W10e's whole sign-off: the clock check and the gate-level runs
passed, and only the two goals are open.
