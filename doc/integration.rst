Integration notes
=================

These notes are for the chip integration team. The ports and their behaviour
are in the interface specification (doc/interface.rst), and the block's
function, floorplan and clocking are in the specification (doc/plan.rst).

Revisions
---------

Two revisions ship. Revision B is revision A with 60 ps of hold uncertainty and
a 0.8 ns transition limit on data nets, made by a script on revision A's routed
layout. It has the same function, ports, pins, outline, macros, clock tree and
supply grid, so the SoC can take either in the same place. It adds 326 cells
(hold cells and buffers), resizes 44 and moves 25 (runs/017-revision-b-eco.rst).

Hand-off views
--------------

``make views`` builds revision A's views from a clean checkout, into
build/flow/views, and ``make views-eco`` builds revision B's into
build/revb/views. Revision B's SDC adds constraints/fap_eco.sdc to each mode's own.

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

Line timing
-----------

The block takes a line's 4,096 beats at most one every second cycle, and the
interface specification's gap rule asks for the next pix_sol at most 32 cycles
after the previous pix_eol beat, or at least 600 cycles after it. Counted in
line periods (pix_sol to pix_sol) and blanking (cycles from pix_eol to the next
pix_sol), the SoC must keep to this:

.. list-table::
   :header-rows: 1

   * - beats
     - line period allowed (cycles)
     - blanking allowed (cycles)
     - ruled out
   * - every second cycle
     - 8,192 to 8,222, or 8,790 and more
     - 2 to 32, or 600 and more
     - periods of 8,223 to 8,789
   * - evenly, one every s cycles
     - 4,096 s with s at most 32 (131,072, 819.2 µs), or s of 600 and more
       (2,457,600, 15.36 ms)
     - s
     - s of 33 to 599

The cause is the lane flush. At the rated input each lane takes one sample a
cycle, so a lane never catches up on samples it could not take. A lane's FFT
delivers a window's last bins only after 275 more samples have entered, and
when no line follows, the lane pushes them out with two frames of zeros, 512
cycles in which it takes no sample. The flush starts 40 cycles after a line's
last beat, because the last columns of a line before a pause already leave 887
cycles after their pixels (test=workload) against the specification's limit of
900. The first 64 beats of a line feed window 0 alone, into one lane, whose
FIFO holds 8 beats (16 samples). A line whose first beats come during the flush
therefore loses its ninth beat and is cut as an input overflow, padded and
flagged as the interface specification describes.

Sweeps of the blanking on the bench (run record 016) found the cut band
narrower than the rule:

- with beats every second cycle, lines whose pix_sol comes 40 to 538 cycles
  after pix_eol are cut, for either lane of window 0
- with beats one every s cycles, lines are cut for s from 40 to 61, and taken
  from 62 on (measured to 70), since fewer than nine beats then arrive before
  the flush ends

The rule's bounds of 32 and 600 cycles therefore leave 7 and 61 cycles of
margin at the rated pacing. Run test=extremes takes lines 32, 33, 599 and 600
cycles after the previous pix_eol whole, and a line paced at one beat every 32
cycles. Blanking inside the ruled-out range is not supported even where this
revision happens to take the line.

Results port
------------

The output FIFO holds 32 words, and one entry is kept for a line end, so 31
inner words wait there, and the skid and the port register hold two more. The
back end passes a window's kept columns at one word a cycle as soon as the
window is complete, 32 words every 128 cycles at the rated input, and 48 at
once for window 0 and window 62 of a line. The FIFO side sees res_ready only
through a register, so pops stop late and resume late, and a stall of n cycles
inside such a burst leaves n + 4 words to hold. With 33 places, and res_ready
high before and after it, the longest stall that never loses a word is 29
cycles. Run test=extremes holds res_ready low for 29 cycles from the first word
of a line with no loss, and for 30 cycles from the first word of another line,
which drops its 34th word and the rest of the line but the last word, counts
them in DROP_COUNT and sets IRQ_STATUS.out_overflow.

A stall inside a line, away from windows 0 and 62, can last longer without
loss, but the SoC should not rely on that. Random res_ready is not enough
either. With res_ready high in half the cycles at random and random gaps
inside the line, line 5 of test=extremes loses the last 89 words of a line
that ends before a pause. Seeds 1 to 10 of that run lost 11 to 91 words at
that line end, and seed 5 lost the line from its 46th word, in the burst of
window 0.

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
sign-off ran the kit's main DRC deck clean on both revisions. Its extra rule set
ran on revision A alone, in a run of its own that took 85 minutes, and found no
marker.
