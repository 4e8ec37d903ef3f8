Integration notes
=================

These notes are for the chip integration team. The block is one flat hard macro of 3,030 by 2,090 µm in IHP
SG13G2, clocked at 160 MHz, or of 2,874 by 1,983 µm in the compact and low-power derivatives (below). Its
ports and their behaviour are in the interface specification, and its function, floorplan and clocking in the
specification.

The figures are those of run 052. Its six layouts were built from the RTL of run 051 by the flow that gives each
reset synchronizer a buffer tree of its own (the specification, Reset trees), so every layout figure differs from
run 051's. Revisions A, B and C and the low-power derivative passed their whole sign-offs on their run 052 layouts.
For the compact derivative and fap_spare the slacks, transitions and cell areas are the flow's own reports, which
time the flow's extraction. A figure that only sign-off measures is marked as not yet measured on run 052's layout,
and an earlier figure is given only where it helps, with the run or release that it comes from.

Revisions
---------

Two revisions ship. Revision B is the one to take for continuous duty beside the furnace, since it holds 60 ps of
hold uncertainty and 0.8 ns transitions on data nets, where revision A holds 40 ps and 1.2 ns. Revision B is a
script on revision A's routed layout with no functional change. Its function, ports, pins, outline, macros, clock
tree, reset trees and supply grid are those of revision A, so the SoC can take either in the same place with the
same connections. The compact derivative carries revision B's figures in a die 10% smaller, as a hard macro of
its own with its own pin positions.

.. list-table::
   :header-rows: 1

   * - figure (run 052)
     - revision A
     - revision B
   * - hold uncertainty, data transition limit
     - 40 ps, 1.2 ns
     - 60 ps, 0.8 ns
   * - whole sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup slack, slow, func
     - +0.135 ns
     - +0.135 ns
   * - hold slack, fast / slow, func
     - +0.038 / +0.079 ns
     - +0.083 / +0.177 ns
   * - worst data transition, slow
     - 0.968 ns
     - 0.732 ns
   * - cells added / resized / moved
     -
     - 310 / 44 / 24 of 150,532
   * - nets rerouted
     -
     - 687
   * - cell area
     - 2,948,052 µm²
     - 2,950,525 µm²

Both columns are the revisions' whole sign-offs of run 052 but for the changes and rerouted nets, which are the
ECO's own reports. Revision B passed on its second sign-off. Its first failed only the design check, on a
thirteenth testbench run that has since moved into a project check. The 310 added cells
are 295 hold buffers and 15 buffers of the slew repair. The two abstracts differ only in the antenna figures of
res_data[15], res_data[21] and scan_en, whose wires the ECO changed.

Hand-off views
--------------

``make views`` builds the views of all six layouts, each into a folder of its own, and ``make views-base`` or
``make views-eco`` builds one revision's. Each corner's SPEF is sign-off's own extraction of that revision at that
corner, and each corner's Liberty is written from it, in a session with that corner alone and from the
functional SDC without its driving cells. Revision B's SDC adds constraints/fap_eco.sdc to each mode's own.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - views
     - build/flow/views
     - build/revb/views
   * - routed database
     - build/flow/7_final.odb
     - build/revb/8_eco.odb
   * - GDS
     - build/flow/7_final.gds
     - build/revb/8_eco.gds
   * - sign-off report
     - build/signoff/fap/report.json
     - build/signoff/fap_eco/report.json

.. list-table::
   :header-rows: 1

   * - file of a views folder
     - contents
   * - fap_top.gds
     - the layout, with the kit's cells and macros as references
   * - fap_top.lef
     - abstract with pins, and obstructions on Metal1 to Metal5 and TopMetal1
   * - fap_top_CORNER.lib
     - timing view at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - fap_top_CORNER.spef
     - parasitics of the routed layout at the same corners
   * - fap_top.v
     - the routed netlist, scan stitched
   * - fap_func.sdc, fap_shift.sdc
     - the constraints of the func and shift modes, with fap_eco.sdc after each in revision B
   * - fap_views.sdc
     - the functional constraints that the timing views were written from

checks/views_readback.sh reads one views folder back as the chip would. It reads the abstract and each Liberty with
the kit's LEFs, links the netlist against the kit's cells and macros and reads each corner's SPEF onto it, links a
wrapper around fap_top against the abstract, compares the GDS top cell with the abstract's size, and times the
results port from the Liberty, the netlist and the database. The views of all six layouts of run 052 pass it (make
check-views).

Pins
----

Every signal pin sits on the die edge, and the pins are the same in both revisions (frozen, run 019). Positions
are the pins' placed locations along the edge in revision A's routed DEF of run 052.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (µm)
     - pitch (µm)
   * - west
     - pix_data[23:0], pix_eol, pix_sol, pix_valid
     - Metal3
     - y = 1,014.30 to 1,079.82
     - 2.52
   * - east
     - res_data[31:0], res_eol, res_ready, res_valid
     - Metal3
     - y = 1,004.22 to 1,089.90
     - 2.52
   * - south
     - scan_in[i] and scan_out[i] in pairs for chains 0 to 7, then aclken, rst_n, clk, aresetn and scan_en,
       then the pairs of chains 8 to 15
     - Metal2
     - x = 1,968.00 to 2,106.24, clk at 2,037.12
     - 3.84
   * - south
     - s_axi_* in name order, then irq
     - Metal2
     - x = 2,199.84 to 2,660.64
     - 3.84
   * - all, north to south
     - VDD and VSS, 40 straps of 4 µm each
     - TopMetal1
     - VDD x = 66.78 to 3,015.18, VSS x = 28.98 to 2,977.38
     - 75.6 each

The block leaves TopMetal2 free for the SoC.

Clocks and resets
-----------------

``clk`` enters at the south edge at x = 2,037.12 µm, where the block's tree is rooted. The port budgets and the
timing views count from the mean arrival at the block's registers, so the SoC's tree should reach the clk pin
the mean insertion delay ahead of the registers that talk to the block.

.. list-table::
   :header-rows: 1

   * - insertion delay from the clk pin
     - slow
     - fast
   * - clk registers, min / mean / max
     - 1.264 / 1.626 / 1.873 ns
     - 0.579 / 0.744 / 0.846 ns
   * - aclk registers, mean
     - 1.805 ns
     - 0.785 ns

These are the clock report's figures (checks/clock_report.tcl) on revision A's layout of run 052, with the flow's
own extraction. The minimum at both corners is the core reset synchronizer's output flop (Reset trees, below).
Sign-off's timing of the same layout puts the mean arrival at 1.718 ns at slow and 0.786 ns at fast for the clk
registers, and at 1.855 and 0.802 ns for the aclk registers. Revision B adds nothing to the tree, and its clock
report matches revision A's within 3 ps. At slow 15 of the 18 macro clock pins lead the mean register arrival by
0.312 to 0.490 ns. Three lie outside the specification's window of 0.3 to 0.5 ns, which signoff/pending lists.
The column memories g_column[1] and g_column[2] lead by 0.262 and 0.263 ns, and lane 0's window memory by
0.509 ns. Sign-off's setup and hold of every path, macro paths included, pass on both revisions.

- ``aclken`` must be high in each clk cycle that ends on a rising edge of the SoC's AXI clock, and low in the
  others. It gates clk into aclk inside the block, and the SoC's AXI clock itself does not enter it.
- ``rst_n`` resets the core and ``aresetn`` the AXI slave and registers. Each is asserted low and sampled by two
  flops on its own clock for assertion and release, so the block enters and leaves reset right after the second
  edge that sees the new level. clk must run while either is low, for at least three cycles. Either may be
  asserted alone, with the outcomes that the interface specification gives.

Reset trees
~~~~~~~~~~~

Each synchronizer drives the clear pins of its flops through a buffer tree of its own. The SoC should know three
things of it:

- The reset reaches the block's flops soon after a clk edge and well ahead of the next. On revision A at sign-off
  the removal checks at the clear pins pass by at least 0.273 ns (fast corner) and the recovery checks by at least
  4.292 ns (slow corner).
- The two synchronizer output flops are the earliest registers of clk and aclk, so that their trees finish
  within the cycle. The core reset's flop is clocked at 1.264 ns at slow, against the mean register arrival
  of 1.626 ns. The register skew that the clock report counts therefore widens to 0.609 ns at slow on revision A,
  from 0.549 ns in run 051, and sign-off reads 0.618 ns; without the two synchronizer flops it is 0.416 ns
  (run 054). The port registers, from which the port budgets count, lie closer. Sign-off puts the farthest of
  them 0.189 ns from the mean arrival on clk and 0.076 ns on aclk, at slow.
- At the edge that starts a core reset, res_data[3] can reach its pin 0.123 ns after its output budget at slow
  (0.119 ns on revision B), on its path through the clear of its port register. res_valid falls in time, with
  0.295 ns to spare, so the SoC must take res_data only while res_valid is high. These figures are from the
  project's reset path check, on the flow's extraction.

Timing budgets
--------------

The port budgets are the specification's limits (signoff/fap.limits.toml), and they hold for both revisions.
They are counted from the mean clock arrival at the block's registers, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - pix_*
     - clk
     - 2.8 ns
     -
   * - res_ready / res_data, res_valid, res_eol
     - clk
     - 4.06 ns
     - 4.06 ns
   * - s_axi_*, irq
     - aclk
     - 6.25 ns
     - 6.25 ns
   * - aclken
     - clk
     - 3.125 ns
     -
   * - scan_en, scan_in / scan_out, func
     - clk
     - 3.125 ns
     - 3.125 ns
   * - scan_en, scan_in / scan_out, shift at 40 ns
     - clk
     - 20 ns
     - 20 ns
   * - rst_n, aresetn
     - none
     - 6.25 ns to the first synchronizer flop, no hold check
     -

The classifier takes res_data straight into its threshold compare, so the block drives it from a register at the
east edge. Both revisions meet every budget at sign-off, with +0.834 ns of output setup at res_data at slow on
each.

Timing views at the results port
--------------------------------

The Liberty's delay arcs leave out the block's 5% OCV derate, while its setup arcs include it. The chip must
therefore derate the block's delay arcs by its own 5%, as it does its own cells, and add its setup uncertainty to
the setup arcs. Read without the derate, each clock-to-output below is the figure divided by 1.05. Note also that
the views leave out exceptions with -through or -to, which here are only the two-cycle macro reads inside the
block.

The figures below are the chip's view of the block, as the read-back's wrapper session times it. They are read
from the Liberty tables at an ideal clk edge and at 20 fF on each output, between the tables' load points, with
the 5% derate on the delay arcs and 190 ps of setup uncertainty added to the setup arcs. Clock-to-output is
counted from the clk pin and is the worse of rise and fall, and setup at res_ready is the time that res_ready
must arrive at its pin ahead of a clk edge there, uncertainty included.

.. list-table::
   :header-rows: 1

   * - figure (views, run 052)
     - revision A, slow / typ / fast
     - revision B, slow / typ / fast
   * - clock-to-output, res_data (worst bit)
     - 2.877 / 1.812 / 1.214 ns
     - 2.877 / 1.812 / 1.214 ns
   * - clock-to-output, res_valid
     - 2.459 / 1.583 / 1.082 ns
     - 2.459 / 1.583 / 1.082 ns
   * - setup at res_ready
     - -0.529 / -0.323 / -0.205 ns
     - -0.528 / -0.322 / -0.205 ns

Line timing
-----------

The block takes a line's 4,096 beats at most one every second cycle, and the
next line's pix_sol may come two cycles after the previous pix_eol beat, so a
line at the rated input lasts 8,192 cycles from pix_sol to pix_sol
(test=workload). Any longer blanking is allowed, and so are gaps inside a
line. No band of blanking is ruled out, because the lanes never flush. A
lane's FFT delivers a window's bins once the window has entered, so the last
columns of a line leave without waiting for the next line. A pixel's
gradients leave at most 786 cycles after its beat at the rated input
(test=workload), against the specification's limit of 900, also where the
input pauses for 20,000 cycles after its window (test=pause_latency). In run
test=gap_lines, two lines that start 101 cycles after the previous pix_eol are
taken whole.

A lane FIFO holds 8 beats and drains one every second cycle, so only beats
that come closer together than that can fill it. The beat that finds it full
cuts the line as an input overflow, padded and flagged as the interface
specification describes. Run test=overrate sends 200 beats of a line in
consecutive cycles.

Results port
------------

The output FIFO holds 32 words, and one entry is kept for a line end, so 31
inner words wait there, and the skid and the port register hold two more. The
back end passes a window's kept columns at one word a cycle as soon as the
window is complete, 32 words every 128 cycles at the rated input, and 48 at
once for window 0 and window 62 of a line (test=workload). The FIFO side sees
res_ready only through a register, so pops stop late and resume late, and a
stall of n cycles inside such a burst leaves n + 4 words to hold. With 33
places, and res_ready high before and after it, the longest stall that never
loses a word is 29 cycles. Run test=extremes holds res_ready low for 29 cycles
from the first word of a line with no loss, and for 30 cycles from the first
word of another line, which drops its 34th word and the rest of the line but
the last word, counts them in DROP_COUNT and sets IRQ_STATUS.out_overflow.

A stall inside a line, away from windows 0 and 62, can last longer without
loss, but the SoC should not rely on that. Random res_ready is not enough
either. Line 5 of test=extremes has res_ready high in half the cycles at random
and random gaps inside the line. Of seeds 1 to 10, seed 8 lost that line from
its 48th word, in the burst of window 0, and the other nine lost no word.

Power
-----

The block's supply pins are its TopMetal1 straps (Pins), which the SoC joins from TopMetal2. The static IR limit
of 3% a rail is the SoC's total, and the block takes 2% of it (21.6 mV at 1.08 V). On the run 052 layouts of
both revisions sign-off measured 0.047% on VDD and 0.076% on VSS, with feed points where an assumed SoC TopMetal2
pattern of straps every 151.2 µm east-west crosses the block's straps. These are 560 points on VDD at y = 75.6 to
2,041.2 µm and 520 on VSS at y = 151.2 to 1,965.6 µm (signoff/fap_power.toml, generated by flow/power_sources.py).
The figures hold for that pattern only, and a sparser SoC grid raises the block's drop. The sustained workload
drew 123.9 mW on both revisions.

Scan
----

16 chains run on clk, from scan_in[i] to scan_out[i], stitched by placement, with 1,584 or 1,585 flops each
(25,353 in all). The scan flush passes through every chain on all six layouts of run 052. scan_en selects shift,
at 25 MHz (40 ns), and must be low in operation. The four reset synchronizer flops are not on a chain. Setup in
shift had 5.784 ns of slack on both revisions at sign-off.

Fill and rule checks
--------------------

The GDS carries the kit's filler cells in every free row site but no metal or active fill, so the kit's density
rules were not run on it. We leave fill to chip integration, where it is drawn over the whole die at once, and the
chip's density run must cover the block's area. Sign-off ran the kit's main DRC deck clean on the run 052 layouts
of both revisions. The kit's extra rule set has not been run on the layouts of run 051 or run 052. On the earlier
layouts it ran in runs of its own, 85 minutes on revision A (run 015), 87 on revision B (run 023) and 76 on the
compact derivative (run 029), and found no marker on any of them.

Compact derivative
------------------

The compact derivative (fap_compact) is the same block in a die 10% smaller, 2,874 by 1,983 µm, with revision
B's figures: 60 ps of hold uncertainty and 0.8 ns of data transition. Its RTL, function, ports and port budgets
are those of revisions A and B, and its sign-off configuration is signoff/fap_compact.toml. It is a new layout,
not an ECO, so its pins, supply straps, clock and reset trees and insertion delay are its own, and the SoC places
it as a hard macro of its own.

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
   * - views
     - build/compact/views (``make views-compact``)
   * - routed database, DEF, GDS
     - build/compact/7_final.odb, .def, .gds
   * - sign-off report
     - build/signoff/fap_compact/report.json
   * - die, core
     - 2,874 by 1,983 µm, core 10.08 µm inside it

.. list-table::
   :header-rows: 1

   * - figure (flow's reports, run 052)
     - compact derivative
   * - setup slack, slow, func
     - +0.395 ns
   * - hold slack at 60 ps, fast / slow, func
     - +0.018 / +0.209 ns
   * - data transitions over 0.8 ns, slow
     - none
   * - cell area
     - 2,917,123 µm²

The whole sign-off of run 052 passed (SIGNOFF PASS, 29 checks): setup +0.471 ns at slow, hold at fast +0.020 ns and
at slow +0.215 ns, 121.0 mW on the workload (clock 42.6 mW), static drop 0.137% on VDD and 0.077% on VSS, mean
clock latency 1.944 ns and register skew 1.035 ns at slow, with 0.147 ns of port-register skew.

Pins
~~~~

The pins keep revision A's edges, layers, pitch and order, at new positions along the edges. Positions are the
pins' placed locations in the derivative's routed DEF of run 052.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (µm)
     - pitch (µm)
   * - west
     - pix_data[23:0], pix_eol, pix_sol, pix_valid
     - Metal3
     - y = 957.60 to 1,023.12
     - 2.52
   * - east
     - res_data[31:0], res_eol, res_ready, res_valid
     - Metal3
     - y = 947.52 to 1,033.20
     - 2.52
   * - south
     - scan_in[i] and scan_out[i] in pairs for chains 0 to 7, then aclken, rst_n, clk, aresetn and scan_en,
       then the pairs of chains 8 to 15
     - Metal2
     - x = 1,910.88 to 2,049.12, clk at 1,980.00
     - 3.84
   * - south
     - s_axi_* in name order, then irq
     - Metal2
     - x = 2,130.24 to 2,591.04
     - 3.84
   * - all, north to south
     - VDD, 37 straps, and VSS, 38 straps, of 4 µm each
     - TopMetal1
     - VDD x = 66.78 to 2,788.38, VSS x = 28.98 to 2,826.18
     - 75.6 each

Clocks
~~~~~~

``clk`` enters at the south edge at x = 1,980.00 µm, where the derivative's tree is rooted. The port budgets and
timing views count from the mean arrival at its registers, as in revisions A and B. The figures below are the
clock report's (checks/clock_report.tcl) on the derivative's layout of run 052, with its own extraction.

.. list-table::
   :header-rows: 1

   * - insertion delay from the clk pin
     - slow
     - fast
   * - clk registers, min / mean / max
     - 1.061 / 1.862 / 2.109 ns
     - 0.525 / 0.872 / 1.023 ns
   * - aclk registers, mean
     - 1.945 ns
     - 0.896 ns
   * - macro clocks ahead of the mean register arrival
     - 0.335 to 0.458 ns
     - 0.119 to 0.209 ns

As on revision A, the minimum is the core reset synchronizer's output flop. It leads the mean by more here, so
the clock report's register skew at slow is 1.047 ns, far wider than on revision A, and 0.355 ns without it
(run 054). Sign-off reads 1.035 ns of register skew and 0.147 ns of port-register skew.

The derivative's views, read as those of revisions A and B (Timing views at the results port), give the figures
below. They pass the read-back, as the other layouts' do.

.. list-table::
   :header-rows: 1

   * - figure (views, run 052, slow / typ / fast)
     - compact derivative
   * - clock-to-output, res_data (worst bit)
     - 2.747 / 1.792 / 1.242 ns
   * - clock-to-output, res_valid
     - 2.661 / 1.743 / 1.212 ns
   * - setup at res_ready
     - -0.538 / -0.353 / -0.242 ns

Budgets, power and differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of Timing budgets hold unchanged. The block's share of the IR limit is 2%, as before, and the
feed points follow the same assumed SoC pattern of TopMetal2 straps every 151.2 µm: 481 points on VDD at
y = 75.6 to 1,890.0 µm and 494 on VSS at y = 151.2 to 1,965.6 µm (signoff/fap_compact_power.toml).

The static drop of run 052's layout of the derivative has not been measured yet. On run 051's layout sign-off
measured 0.097% on VDD and 0.117% on VSS, where revision A's layout of that run measured 0.073% and 0.060% with the
same pattern on its larger die. As there, the figures hold for that pattern only.

Against revisions A and B the derivative differs in these points, and in no other that the SoC sees:

- outline, pin positions and the count and positions of the supply straps
- the clock insertion delay and the timing views
- its own feed points and static drop
- its back end's macros stand against its east edge, with a 280 µm channel at the results pins, and its
  half-spectrum pair 116 µm from them (the specification, Compact derivative)

Low-power derivative
--------------------

The low-power derivative (fap_low_power) is the compact derivative with a clock tree that ends at the clock
gates, whose gates of one enable are merged where they lie close and drive only buffers. In release 1.3 this
gave 19% less power on the workload. Its RTL, netlist, outline, pins, supply straps, feed points and port budgets
are the compact derivative's, and so is its placement, byte for byte. Its sign-off configuration is
signoff/fap_low_power.toml, and it is built in build/low_power (``make low-power``). It signed off in run 038 and
ships in releases 1.2 and 1.3 (runs 039 and 047).

.. list-table::
   :header-rows: 1

   * - figure (run 052)
     - low-power derivative
   * - setup slack, slow, func (flow)
     - +0.387 ns
   * - hold slack at 60 ps, fast / slow (flow)
     - +0.082 / +0.259 ns
   * - cell area (flow)
     - 2,821,837 µm²
   * - clock gates (clock report)
     - 1,240, against the compact derivative's 2,815
   * - clk insertion at slow, min / mean / max (clock report)
     - 1.083 / 1.988 / 2.255 ns
   * - clk insertion at fast, min / mean / max (clock report)
     - 0.498 / 0.877 / 1.072 ns
   * - macro clocks ahead of the mean register arrival, slow / fast (clock report)
     - 0.327 to 0.456 ns / 0.118 to 0.179 ns

The whole sign-off of run 052 passed (SIGNOFF PASS, 29 checks): setup +0.482 ns at slow, hold +0.083 ns at fast and
+0.258 ns at slow, 104.7 mW on the workload (clock 26.6 mW), static drop 0.080% on VDD and 0.067% on VSS, mean
clock latency 1.972 ns and register skew 1.165 ns at slow (the clock report's earliest register is the core reset
synchronizer, and without it the registers spread over 0.442 ns, run 054), with 0.108 ns of port-register skew.

Against the compact derivative it differs in the clock tree, the insertion delay and so the timing views, and the
power. Every gated register sits behind a gate and a buffer. The SoC sees the tree as a shift of the Liberty
view's clock-to-output and of setup and hold at every input. The views of ``make views-low-power``
(build/low_power/views), read as those of the other layouts, give these figures:

.. list-table::
   :header-rows: 1

   * - figure (views, run 052, slow / typ / fast)
     - low-power derivative
   * - clock-to-output, res_data (worst bit)
     - 2.683 / 1.704 / 1.150 ns
   * - clock-to-output, res_valid
     - 2.636 / 1.676 / 1.127 ns
   * - setup at res_ready
     - -0.487 / -0.276 / -0.157 ns

Spare cells and revision C
--------------------------

fap_spare is the low-power derivative with 1,758 spare cells designed in, and revision C (fap_metal_eco) is a
change made on it with those cells and metal alone. Both have the compact derivative's outline, pins, supply
straps, feed points and port budgets, and fap_spare's cells, fill and places are revision C's, byte for byte. Their
sign-off configurations are signoff/fap_spare.toml and signoff/fap_metal_eco.toml, and they are built in
build/spare and build/revc (``make spare``, ``make metal-eco``). Both signed off in run 043 and ship in release 1.3
(run 047). Both passed their whole sign-offs again on the layouts of run 052.

Spare population
~~~~~~~~~~~~~~~~

Spares stand in 73 clusters: 70 on a grid of 10 by 7 over the core, 285 by 280 µm, and three among the aclk
registers of the AXI slave, register file and memory access unit. Every spare of a kind lies within 350 µm, in x
plus y, of any point of the rows (largest 308 µm), and every aclk register within 223 µm of an aclk spare flop
(checks/spare_reach.py on run 052's placed layout).

.. list-table::
   :header-rows: 1

   * - kind
     - each cluster
     - in all
     - connections
   * - sg13g2_sdfrbpq_1 on clk
     - 2
     - 146
     - sink of the clk tree, core reset, in a scan chain, D tied low
   * - sg13g2_sdfrbpq_1 on aclk
     - 2, register-file clusters only
     - 6
     - sink of the aclk tree, AXI reset, in a scan chain, D tied low
   * - inv_1, nand2_1, nor2_1
     - 2 each
     - 146 each
     - inputs tied low, output open
   * - nand3_1, and2_1, or2_1, xor2_1, a21oi_1, o21ai_1, a22oi_1, mux2_1
     - 1 each
     - 73 each
     - inputs tied low, output open
   * - buf_4 (drive), dlygate4sd3_1 (hold delay)
     - 1 each
     - 73 each
     - input tied low, output open
   * - antennanp
     - 1
     - 73
     - open
   * - tielo
     - 5
     - 365
     - at most eight inputs each

Instances are named spare_CLUSTER_KIND_N (grid clusters c0r0 to c9r6, register-file clusters rf0 to rf2, aclk
flops spare_rfN_aclk_sdfrbpq_1_N). The logic and tie cells are dont_touch in the database, and a change clears it
on the cells it uses. The spare flops lengthen the 16 scan chains to 1,585 to 1,604 flops (25,505 in all, in run
052's netlists of both), so the test program of fap_spare and revision C differs from the other layouts'. A spare
flop drives only the next scan input until a change uses it.

Revision C
~~~~~~~~~~

Revision C adds IRQ_STATUS bit 3 (no_peak) and IRQ_ENABLE bit 3 (the interface specification, Invalid peaks).
Every other layout reads both bits as 0 and ignores writes to them, so software tells the revisions apart by
writing 1 to IRQ_ENABLE bit 3 and reading it back. Nothing else changes at the ports.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - revision C
     - other layouts
   * - IRQ_STATUS (0x000C)
     - 3, no_peak
     - set when the tracker applies an invalid peak, write 1 to clear, reset 0
     - reads 0
   * - IRQ_ENABLE (0x0010)
     - 3
     - enables no_peak into irq, reset 0
     - reads 0, ignores writes

The flow's reports of run 052 give both fap_spare and revision C +0.242 ns of setup at slow and +0.079 ns of hold
at fast. Their clock reports give a mean clk insertion of 1.941 and 1.938 ns at slow, and macro clocks 0.327 to
0.489 ns ahead of the mean. The views of ``make views-spare`` and ``make views-revc``, read as those of the other
layouts, give these figures:

.. list-table::
   :header-rows: 1

   * - figure (views, run 052, slow / typ / fast)
     - fap_spare
     - revision C
   * - clock-to-output, res_data (worst bit)
     - 2.781 / 1.815 / 1.253 ns
     - 2.778 / 1.813 / 1.251 ns
   * - clock-to-output, res_valid
     - 2.726 / 1.784 / 1.234 ns
     - 2.724 / 1.782 / 1.233 ns
   * - setup at res_ready
     - +0.011 / +0.001 / +0.007 ns
     - +0.013 / +0.003 / +0.009 ns

The block's own budgets at the results port count from the mean register arrival and not from the clk pin, so these
figures do not show whether the budgets hold. The whole sign-offs of run 052 time them, and give both levels the
same figures to the last digit shown: revision C SIGNOFF PASS with 30 checks, fap_spare with 29 (it has no frozen
check); setup +0.257 ns at slow, hold +0.072 ns at fast, 106.7 mW on the workload, static drop 0.051% on VDD and
0.058% on VSS, and 0.162 ns of port-register skew.

The ECO (flow/metal_eco.tcl) used 29 spares (3 flops, 21 gates and 5 buf_4) and rerouted 66 nets in run 052,
with no cell added, moved or resized. Its new register inputs have at least +1.477 ns of setup and +0.238 ns of
hold at either corner on the flow's extraction (build/revc/reports/8_eco_new_paths.txt).
