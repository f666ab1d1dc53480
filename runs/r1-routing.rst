R1: first routed block
======================

The layout was taken from the clock tree of run C1 through global and detailed routing, fill and the
final report. Run R1 routed the placed design of run P2, and the trials after it changed only global
routing. Run R2 is the whole flow from an empty ``build/`` with the receiver region of run C1, as
``make finish`` runs it. Run R3 repeats it from the placed design with the scan enable tree freed for
slew repair.

Global routing
--------------

With the stock reserve of 25% on every layer, global routing left 243 tracks of horizontal overflow on
237 gcell edges, all in the channel between the north and south SRAM rows of the corner-turn buffer
(x = 50 to 150 um, y = 40 to 80 um). There the long buses run east and west on M2, M4 and M6, and over
the SRAMs M6 is the only free horizontal layer. Lowering the reserve of M4 to M7 to 10% removed all but
a few single tracks, which lie under the M5 straps, where the grid's vias take M2 and M4 tracks. Every
edge that remains over the reserved capacity still has free tracks, and detailed routing ended with no
violation.

.. code-block:: text

   [INFO GRT-9010] 237 gcell edges exceed the adjusted capacity by 243 tracks; all have free tracks.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

Repair margins
--------------

After routing, run R1 missed setup at the estimator inputs. Sign-off read the same paths:

.. code-block:: text

   fail setup/func/SS: -0.017688 ns (at least 0), est_data[55] to u_rx.skid[55]$_DFF_P_/D;
        159 of 47189 endpoints miss, by 0.9244 ns in all

Each of those inputs carried six hold buffers from the clock tree stage and three more from global
routing. The global-route estimate put the register clocks about 30 ps further apart at the fast
corner than the extracted tree did (port registers +34 ps from the mean against +13 ps), so global
routing padded hold that extraction did not need. Hold at these inputs ended 66 ps over its margin,
and the buffers cost the paths their setup at the slow corner. Global routing now pads hold only where
it reads a miss of more than 15 ps, and its setup repair keeps 20 ps in hand. Run R1 also showed the
slew of 1.53 ns at the moved receiver registers that run C1 describes.

Results
-------

Setup is read at SS and hold at FF from the flow's own extraction, in func mode with ``scan_en``
held. Cells leave out fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Global routing
     - Setup WNS ps
     - Setup TNS ns
     - Hold WNS ps
     - Cells
     - Area um2
   * - R1
     - stock margins
     - -22.9
     - -1.758
     - +6.7
     - 121,650
     - 18,374
   * - trial
     - hold margin -15 ps
     - -14.3
     - -0.074
     - +1.9
     - 118,721
     - 18,139
   * - trial
     - and setup margin 20 ps
     - -7.4
     - -0.040
     - +0.2
     - 118,898
     - 18,177
   * - R2
     - as above, with the receiver region
     - +21.3
     - 0
     - +3.0
     - 116,361
     - 17,975
   * - R3
     - as R2, ``scan_en`` tree repaired for slew
     - +16.5
     - 0
     - +4.9
     - 116,383
     - 18,033

Run R2 took 5 minutes 47 seconds on 8 threads from an empty ``build/``, synthesis included, and run R3
took 2 minutes 47 seconds from the placed design. The detailed router needed 23 to 34 seconds and left
no violation. Figures of run R3 (``make layout-report``):

.. code-block:: text

   Global routing overflow: 5 gcell edges
   Detailed routing violations: 0
   stage 6_final
   setup slow: worst 16.5 ps, total 0.000 ns, 0 endpoints failing
   hold fast: worst 4.9 ps, total 0.000 ns, 0 endpoints failing
   cells 116383 (buffers and inverters 31788), area 18033 um2
   clk at slow: 22415 registers, latency 419.5 to 476.7 ps, mean 441.8 ps
   clk at slow: port registers at most +26.6 ps from the mean (u_rx.head[117]$_DFF_P_)
   clk at fast: 22415 registers, latency 239.8 to 276.6 ps, mean 251.1 ps
   clk at fast: port registers at most +21.2 ps from the mean (u_rx.skid[116]$_DFF_P_)

The clock tree stage added 6,765 hold buffers and global routing 342. The flow's own drop analysis read
a worst drop of 95 mV on VDD, with the flow's default activity and feed. It is not the sign-off figure,
which uses the SRAM power and the M9 supply pins, and it was not judged here.

Sign-off
--------

The sign-off groups slack and electrical were run on run R2:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 554 s
   FAIL  electrical   7 of 13 items passed, 548 s
         fail slew/func/SS: 51 pins over; worst scan_en_trunk66/A 0.4607 ns (at most 0.32),
              u_report.u_descriptors.space$_DFF_P_/SE 0.3893 ns (at most 0.32)

The ``scan_en`` tree was built at placement and kept fixed, so no repair buffered its long trunk wires.
Run R3 frees it after the clock tree, and global routing's slew repair then buffered 15 nets.

On run R3 both groups pass. The worst slacks in the sign-off reports are +34.4 ps of setup at SS and
+4.7 ps of hold at FF, in both modes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 406 s
   PASS  slack        36 of 36 items passed, 408 s
         note: paths that touch fakeram_256x64 are estimates: the timing views are typical only

Slacks on paths through the SRAMs are estimates, since their timing view is typical only.
