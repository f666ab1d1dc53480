H2: timing models against flat timing
=====================================

The hand-off's timing models had only been checked for their pins, and existed for the functional mode
alone. This run adds the shift mode's models and compares every model with flat timing of the hand-off
netlist and parasitics. From an empty ``build/handoff/`` on the ECO build (run E2), ``make handoff``
wrote the views in 48 seconds (peak 1.8 GB), ``make handoff-check`` passed all 62 items, ``make
handoff-compare`` timed 12 sessions (netlist and model, two modes, three corners) in 157 seconds on
4 threads (peak 1.1 GB), and ``make handoff-compare-negative`` passed.

.. code-block:: text

   func mode, FF: slack in ps, tolerance 3 ps
   Group           Check      Flat  Credit No credit     Model    Diff  Out flat Out model  Result
   est_* in        hold      18.84    0.00     18.84     18.61   -0.22         -         -  PASS
   scan_in[15]     hold      20.37    0.00     20.37     22.00    1.63         -         -  PASS
   rst_n           setup    660.14    0.00    660.14    868.60  208.45         -         -  not compared: bound without clock latency
   rpt_* out       hold      33.83   11.85     21.99     22.22    0.24    284.43    284.66  PASS
   scan_out[14:0]  hold      34.01   11.85     22.16     22.40    0.24    284.60    284.84  PASS
   PASS timing models: 120 groups and checks within 3 ps of flat timing

The first flat session at TT stopped at once (``STA-0115 set_driving_cell: no library is named
asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``). The hand-off constraints had been written with all three
corners loaded, and ``write_sdc`` named the SS library in every driver, so neither mode's SDC could be
read in a TT or FF session. The SDC step now names the driver by its cell alone. The func SDC written
before and after the change differs in the 201 driver lines only, and the timing models, which are
written without the drivers, are unchanged by it.

Three things set how the two views are compared. Flat timing of an output takes credit for the clock
path that the launching register shares with the reference register of the output delay (6.9 to 31.6
ps), which no model can carry, so the model is judged against the flat slack without it. The resets'
setup check is a bound without clock latency, which the model reads 147 to 573 ps looser, since its
arcs hold the clock insertion, so those two groups are listed and not compared. Last, the model's
clock-to-output arcs are written without derate. On ``rpt_last`` at SS the model arc read 537.10 ps
with the derates set to 1 and 563.95 ps with 1.05, while the setup arc of ``est_data[62]`` stayed at
1.51 ps, so the model session keeps the block's derates, as a chip would apply its own.

All 20 compared checks of each mode and corner lie within 1.63 ps of flat timing, and the differences
are the same in both modes. The tolerance was set at 3 ps from that and from the two causes of the
difference (lumped pin capacitance and table interpolation). The integration guide gives the figures
by group in its section Timing models against flat timing.

.. list-table:: Hold at FF, func mode, ps
   :header-rows: 1

   * - Ports
     - Flat, with the credit
     - Flat, without it
     - Model
   * - ``est_*`` inputs
     - 18.84
     - 18.84
     - 18.61
   * - ``scan_in[14:0]``
     - 13.13
     - 13.13
     - 13.61
   * - ``est_ready``
     - 63.13
     - 46.81
     - 47.19
   * - ``rpt_*`` outputs
     - 33.83
     - 21.99
     - 22.22
   * - ``scan_out[15]``
     - 28.49
     - 21.56
     - 21.47

The negative test added 10 ps to the 264 clock-to-output tables of the ``rpt_*`` pins in a copy of the
SS model. The comparison then failed at exactly those rows, and the target passed:

.. code-block:: text

   rpt_* out       setup     90.71   17.34     73.37     61.84  -11.53    584.26    595.78  FAIL
   rpt_* out       hold      94.19   17.34     76.85     86.23    9.38    459.48    468.86  FAIL
   PASS handoff-compare-negative: the edited model fails at exactly rpt_* out hold;rpt_* out setup

``make handoff-check`` was run once on a copy of the views without ``paola_mca_shift_TT.lib`` and with
the library of ``paola_mca_shift_FF.lib`` renamed, and failed exactly those two items.

Not checked: the 1,500 MHz grade's paths of ``scripts/handoff.mk`` (``GRADE=1500 BUILD=build/g1500``)
were not run, since that layout does not exist, and the constraints do not yet read ``PAOLA_GRADE``. The
models were not tried inside a chip, nor with other drivers and loads than the sign-off command's. No
mode times ``scan_en`` or ``scan_mode``, so neither the netlist nor the models say anything about them.
CI runs none of the hand-off targets.
