002 Outline of 3,030 by 2,090 um
================================

Run 001 filled the first outline to 70.3%. The die was widened to 3,030 um and raised to 2,090 um. The back end
keeps its 850 um strip, so the lanes take 2,180 um. The delay lines start 285 um from the west edge, the
half-spectrum pair starts at 1,417 um, the clock pins move to 2,037 um and the AXI pins start at 2,200 um. The
back end's channels grow from 199 to 223 um. The RTL had moved on a little between the two runs.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 002
   * - die (um)
     - 2,850 x 1,970
     - 3,030 x 2,090
   * - synthesized cells without buffers
     - 115,918
     - 115,982
   * - flops
     - 24,969
     - 25,041
   * - placed cell area (mm2)
     - 2.677
     - 2.681
   * - utilization (cells and macros over the core)
     - 70.3%
     - 62.3%
   * - WNS / TNS (ns)
     - -0.110 / -0.495
     - 0.043 / 0
   * - hold, unrepaired (ns)
     - -0.672
     - -0.668
   * - core reset recovery slack (ns)
     - -0.015
     - 0.794

Endpoints under 0.3 ns of setup slack, by unit (from ``4_place_units.txt``)::

    g_lane[0].u_lane.u_window_mult   0.043  product_low[20]
    g_lane[0].u_lane.u_ifft          0.078  g_stage[2] twiddle re_sin_high[23]
    g_lane[0].u_lane.u_fft           0.191  g_stage[4] twiddle im_sin_high[22]
    g_lane[1].u_lane.u_fft           0.228  g_stage[4] twiddle re_scaled[18]
    g_lane[1].u_lane.u_cordic        0.258  y[7][19]
    g_lane[1].u_lane.u_ifft          0.288  g_stage[4] twiddle im_cos_high[21]

The floorplan check passed (16 chains of 1,564 or 1,565 flops, every macro facing its logic, halos clear), and
the early sign-off run on the placed DEF gave SIGNOFF PARTIAL with sdc, constrained and exceptions passing in
both modes.

Runs 003 and 004 placed later RTL on the same outline (table.csv). WNS moved from 0.043 to -0.032 and then to
-0.325 ns with small changes of the netlist, and the window multiply was the worst unit in run 004 in both lanes
(-0.325 and -0.289 ns, coefficient register to product_low and product_high). Its coefficient register drives
both 12 by 8 bit products and the AXI read-back, and takes 0.7 ns to do so.

Open
----

- Clock tree, hold repair and routing have not run. The unrepaired hold figure is the macros' DIN and BM hold
  of about 1.05 ns at the slow corner, which the plan meets with an early macro clock.
- 768 macro read-data pins break their Liberty capacitance limit. The open flow platform's views of the 64x64
  and 256x64 macros give A_DOUT a limit of 6.4e-14 pF, where the kit's own views give 0.064 pF.
- The slack margins of 0.04 to 0.3 ns will not survive clock skew and routed parasitics: the window multiply,
  the FFT and IFFT twiddle products and the CORDIC iterations need another pipeline stage or a shorter stage.
