Integration notes
=================

These notes are for the chip integration team. The ports and their behaviour
are in the interface specification (doc/interface.rst), and the block's
function, floorplan and clocking are in the specification (doc/plan.rst).

Hand-off views
--------------

``make views`` builds, from a clean checkout, the views that the SoC takes:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - the block's layout, with the kit's cells and macros as references
   * - LEF
     - abstract with pins and obstructions on Metal1 to Metal5 and TopMetal1
   * - Liberty
     - timing views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each
       written in a session with that corner alone
   * - netlist
     - the final Verilog netlist, scan stitched
   * - SPEF
     - parasitics of the final layout at each corner
   * - SDC
     - the constraints of the func and shift modes

Clocks and resets
-----------------

- ``clk`` enters at the south edge at x = 2,037 µm, where the block's tree is
  rooted. The SoC's tree should deliver it with the latency that the timing
  views state.
- ``aclken`` must be high in each clk cycle that ends on a rising edge of the
  SoC's AXI clock. The SoC's AXI clock itself does not enter the block.
- ``rst_n`` and ``aresetn`` are sampled by two flops each, for assertion and
  release. clk must run while either is low, for at least three cycles.

Timing budgets
--------------

The port budgets are the specification's limits (signoff/fap.limits.toml),
counted from the mean clock arrival at the block's registers: 2.8 ns of input
delay on pix_*, 4.06 ns on res_* in and out, 6.25 ns on the AXI ports and irq
against aclk, 3.125 ns on aclken and 20 ns on the scan ports in shift. The
classifier takes res_data straight into its threshold compare, so the block
drives it from a register at the east edge.

Power
-----

The block's supply pins are the TopMetal1 straps, 4 µm wide every 75.6 µm,
north-south. The SoC joins them from TopMetal2, which the block leaves free.
The static IR limit of 3% a rail is the SoC's total. The block takes 2% of it
(21.6 mV at 1.08 V), measured with feed points at the crossings of an assumed
SoC TopMetal2 pattern of straps every 151.2 µm east-west, and the SoC's grid
keeps the other 1%.

Scan
----

16 chains run on clk, from scan_in[i] to scan_out[i], stitched by placement,
with 1,568 or 1,569 flops each. scan_en selects shift and must be low in
operation. The four reset synchronizer flops are not on a chain.

Fill and rule checks
--------------------

The GDS carries the kit's filler cells in every free row site but no metal or
active fill, so the kit's density rules were not run on it. We leave fill to
chip integration, where it is drawn over the whole die at once. The block's
sign-off ran the kit's main DRC deck clean, and its extra rule set, in a run of
its own that took 85 minutes, found no marker either.
