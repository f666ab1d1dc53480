S6: whole sign-off run with the clock trunk
===========================================

The third whole run of the sign-off command (``signoff run signoff/paola_mca.toml -j 4 --record``, 38
minutes, 14.5 GB in its largest process) judged the layout that ``make`` builds at commit b754588: the
frozen RTL, the power grid of run I1 and the clock trunk and H-tree of run C3, built on 8 threads. It is
the first run to give SIGNOFF PASS.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   figures: bench_matrices_per_us=114.2 synth_cells=1.0309e+05 die_area_um2=51438 core_area_um2=49007
            cell_area_um2=18113 wire_length_um=7.3259e+05 power_mw=181.54 period_ns=0.709
            setup_slack_ns=0.030084 hold_slack_ns=0.007349 timed_endpoints=94594 exceptions=12
   SIGNOFF PASS paola_mca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record: this run rewrote ``runs/signoff.csv``
with its figures, which later runs are compared with.

.. list-table:: Sign-off slack, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +30.1
     - +21.5
   * - func
     - TT
     - +145.8
     - +13.2
   * - func
     - FF
     - +181.3
     - +7.3
   * - shift
     - SS
     - +4,773.9
     - +21.5
   * - shift
     - TT
     - +5,002.7
     - +13.2
   * - shift
     - FF
     - +5,089.9
     - +7.3

Each figure is the worst of the register and the port paths of its mode and corner, as
``scripts/slack_table.py`` takes it from a report. The shift-mode setup first given here (+4,811, +5,040
and +5,167 ps) counted the register paths alone, while the worst shift paths end at the register port's
``cfg_rdata`` outputs. S6's report is no longer on the build machine, so the corrected shift figures are
those of run V1, which judged the bit-identical routed DEF and gave every other figure of this table
unchanged.

Both aims for the kit update are met: setup at least +15 ps at SS and hold at least +5 ps at FF, in
both modes.

.. list-table:: Against run S5, tree builder from the west pin
   :header-rows: 1

   * - Figure
     - S5
     - S6
   * - Setup, SS
     - +37.2 ps
     - +30.1 ps
   * - Hold, FF
     - +4.8 ps
     - +7.3 ps
   * - Mean clock arrival at SS, TT, FF
     - 486.4, 360.1, 286.5 ps
     - 359.5, 285.8, 246.5 ps
   * - Port registers from the mean, SS
     - 25.6 ps (35.5 allowed)
     - 9.6 ps
   * - Clock slew at TT
     - 40.9 ps
     - 41.3 ps
   * - Worst slew, worst load
     - 221 ps, 8.7 fF
     - 222 ps, 10.5 fF at SS
   * - Drop on VDD, VSS
     - 1.01%, 0.81%
     - 1.06%, 0.89%
   * - Power at the workload, TT
     - 178.5 mW
     - 181.5 mW
   * - Cell area
     - 18,128 um2
     - 18,113 um2

The own checks (``make own-checks``) ran on the same layout. The scan shift simulation at first did not
build, since it had a model of the x1 clock gate only and the clock trunk sizes the gates to x2; it now
derives the x2 model from the x1 one, and all 16 chains pass. Then every own check passed: the
four-state reset simulation, utilization 61.76% at the floorplan with the frozen outline, SLVT 17.02% of
117,879 instances, the clock check with the routed parasitics (insertion 348.2 ps mean at SS with 29.5
ps of skew, port registers within 10.3 ps of the mean), and the latency of 357 cycles.
