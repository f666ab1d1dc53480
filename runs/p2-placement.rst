P2: placement of the reduced netlist
====================================

The 102,473-cell netlist of run S3 was placed on an outline derived again from its area
(``flow/size_outline.tcl``): a 453.60 x 113.40 um die and a 449.28 x 109.08 um core, 404 rows. The
previous outline, derived from 107,493 cells, gave only 60.4% and failed the floorplan check.

.. code-block:: text

   worst slack max 1.77
   tns max 0.00
   PASS floorplan utilization 61.6% (62% within 1 point)
   PASS placed utilization 61.0% (at most 5 points over 62%)
   PASS die aspect ratio 4.000 (4:1 within 1%)
   PASS 317 signal pins on their edges and layers
   PASS 16 chains from scan_in to scan_out in one clock domain each, none inverting
   PASS clk chains balanced (1493 to 1493 flops)

The worst paths are the rotators' gain stage, with 0.8 to 8 ps of slack. Hold, the clock tree and
routing were not run. Placement took 3 minutes 25 seconds on 4 threads.
