001 Trial synthesis and first placement
=======================================

The first full RTL was synthesized at the slow corner with the functional constraints, then taken through
floorplan, scan swap, power grid and placement on the first outline of 2,850 by 1,970 um. Timing below is at the
slow corner with ideal clocks and placement parasitics; neither clock tree nor hold repair has run.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - synthesized
   * - cells, buffers left out
     - 107,000
     - 115,918 (118,326 with 2,408 buffers)
   * - flops
     - 19,500
     - 24,969
   * - clock gates (sg13g2_slgcp_1)
     -
     - 2,827
   * - cell area
     - 2.24 mm2
     - 2.179 mm2 (1.224 mm2 of it flops)

Synthesis reports the 6.25 ns clock met with 0.14 ns to spare by its own layout estimate. The flop count is 28%
over the plan, and most of the cell area is flops.

A build of the same RTL without clock gating gave 164,380 cells (155,743 without buffers) and 2.512 mm2, and
missed the clock by 0.03 ns by the same estimate. The gates replace the hold multiplexers of about 21,000 enabled
flops, so clock gating stays.

Placement
---------

Scan swap turned 24,965 flops into scan flops and kept the four reset synchronizer flops plain. After repair the
cell area was 2.677 mm2, and with the 1.196 mm2 of macros the core was 70.3% full (70.9% by the detailed
placer), well over the 62% that the plan starts from and at the 70% ceiling that the floorplan check holds.

::

    wns -0.110
    tns -0.495
    hold -0.672
    g_lane[0].u_lane.u_window_mult.product_high[19]  -0.110
    g_lane[1].u_lane.u_cordic.y[10][19]              -0.097
    core reset recovery (26 buffers from one synchronizer)  -0.015

The window multiply path runs 5.8 ns from the coefficient register through 26 levels of the partial product, and
the coefficient register spends 0.88 ns driving it. The CORDIC iteration (20-bit add or subtract under the sign
of y) takes 5.7 ns. The core reset leaves one synchronizer for every core flop.

Decision
--------

The outline grows to 3,030 by 2,090 um (run 002), which gives the placed cells and macros 62% of the core at the
same aspect ratio of 1.45. Hold was not repaired and was not judged.
