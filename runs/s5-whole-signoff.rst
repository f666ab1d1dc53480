S5: whole sign-off run on the frozen layout
===========================================

The second whole run of the sign-off command (``signoff run signoff/paola_mca.toml -j 4 --record``, 41
minutes) judged the layout that ``make`` builds at commit eaad436: the reset bypass of run X1 and the
power grid of run I1, with the tree builder's clock tree from the west pin. A first attempt was stopped
at 20 minutes when the machine ran out of memory while other layout runs went on beside it.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row paola_mca:record: remove the row
         note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL paola_mca (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed. The only failure is the pending row for the record, which no longer
has anything to cover once ``runs/signoff.csv`` exists: the row is removed and the file committed. The
structure, crossing and drop checks that failed in S4 pass here on the whole run.

.. list-table:: Sign-off slack, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +37.2
     - +12.7
   * - func
     - TT
     - +127.5
     - +11.3
   * - func
     - FF
     - +174.2
     - +4.8
   * - shift
     - SS
     - +4,809.3 (+4,826.4 at a port)
     - +12.7
   * - shift
     - TT
     - +5,038.1 (+5,032.8 at a port)
     - +11.3
   * - shift
     - FF
     - +5,160.6 (+5,118.2 at a port)
     - +4.8

The shift-mode setup figures count register paths alone. The figures at the ports come from a slack run
on the same layout (its func figures equal S5's), because S5's own report is no longer on the build
machine.

Against the aim for the kit update (setup at least +15 ps at SS and hold at least +5 ps at FF), setup
has 22 ps to spare and hold falls 0.2 ps short. The worst hold path at FF is a scan input of a
rotator's mode line. Other figures: port registers within 25.6 ps of the mean clock arrival at SS (35.5
allowed), clock slew 40.9 ps at TT, worst slew 221 ps and load 8.7 fF, drop 1.01% on VDD and 0.81% on
VSS at 178.5 mW, 103,086 synthesized cells as the command counts them, 18,128 um2 of cell area.
