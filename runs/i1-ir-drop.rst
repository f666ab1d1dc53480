I1: static IR drop
==================

Sign-off run S4 read a static drop of 3.1% on VDD and 3.3% on VSS (22 and 23 mV at 0.7 V), against 3%,
at 176 mW from the bench workload with 1.5 mW for each SRAM. The drop was 12 to 20 mV over the whole
array and worst along the north and south core edges. The grid had M5 and M6 straps every 10.8 um and M7,
M8 and M9 straps every 21.6 um, so the edge rows lay up to 18 um from an M8 strap, and the thin M1 and M2
rails ran up to 5.4 um to the nearest M5 strap.

The pitches were halved: M5 and M6 at 5.4 um, M7, M8 and M9 at 10.8 um. M8 and M9 carry no signals, and
global routing used 18% of the signal layers' capacity, so the extra straps cost little.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop, worst rail
     - 3.27% (22.9 mV)
     - 1.01% (7.1 mV)
   * - Power at the workload (TT)
     - 176.3 mW
     - 178.5 mW
   * - Setup WNS at SS (flow's extraction)
     - +26.5 ps
     - +27.8 ps
   * - Hold WNS at FF
     - +0.3 ps
     - +6.0 ps
   * - Global-route overflow
     - 4 edges
     - 6 edges
   * - Router violations
     - 0
     - 0

.. code-block:: text

   PASS  routing      6 of 6 items passed, 872 s
   PASS  power        4 of 4 items passed, 1213 s
   PASS  ir           2 of 2 items passed, 1596 s
         note: static, with ideal supplies: VDD over its 41 pin shapes on M9; VSS over its 42 pin shapes on M9
