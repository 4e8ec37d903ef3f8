026 Compact derivative: closure after the review
================================================

After the review of the derivative's plan (doc/design_review.rst, Compact derivative), the flow ran with the
calibrated wire values of run 024 from the first placement, built by ``make compact`` at its pinned six threads.
Two causes were closed here, each at its cause: the gap beside the half-spectrum pair, and macro clocks that the
routed wires moved off their lead. The layout that the flow now builds is the one of run 027.

The gap beside the half-spectrum pair
-------------------------------------

With the pair at x = 1,299.8 µm and the calibrated values, the routed layout missed setup at the results pins and
broke the clock transition limit::

    -0.115 u_res_port.res_data[24]$_DFFE_PN0P_ -> res_data[24]
    clkbuf_4_13_0_clk/A                     0.50    0.64   -0.14 (VIOLATED)

Global route had left 738 gcell edges over their adjusted capacity by 2,160 tracks, and after its incremental
repairs one edge held more wires than free tracks, at (2,044.8, 1,123.2) µm, the north mouth of the 76 µm gap
that the review found too narrow. The clock branch into the middle channel ran through it, and the results port registers were
clocked late. With the pair at x = 1,259.8 µm (116 µm gap) global route left 561 edges over by 1,474 tracks, none
over its free tracks, and the same paths met setup with 0.411 ns to spare. The layout at six threads was the one at
four, byte for byte.

Macro clock leads
-----------------

That layout passed every routed report, but the clock report failed four macros at slow on the calibrated
extraction::

    macro clocks early by 0.115 to 0.438 ns (target 0.3 to 0.5 ns at the slow corner)
    FAIL macro clock u_backend.u_phase_lines.g_line[1].u_sram.u_macro/A_CLK is early by 0.115 ns, outside 0.3 to 0.5 ns

The clock-tree stage corrects each macro's lead on placement estimates, and there all 18 pins lay between 0.340
and 0.438 ns. On the routed wires the back end's tree nets came later than estimated, most of all
clknet_6_55__f_clk (0.473 ns a stage, 0.383 ns of slew at the next buffer), which fed phase line 1's macro. For
comparison, revision A's routed layout on the same calibrated extraction has leads of 0.289 to 0.451 ns, three of
them under 0.3 ns, so the window that revision A met on the flow's extraction was partly its optimism.

The repair stage now corrects the leads on the routed wires where the settings ask for it (``macro_clock_relead``,
set for the derivative only): after the routed repair it extracts the wires, joins the buffer of each macro that is
more than 0.04 ns off the 0.4 ns lead to the ungated tree net whose measured arrival comes nearest, reroutes only
the nets that lost or gained a buffer, and does this a second time on the wires of the first. Two other forms were
tried and dropped:

.. list-table::
   :header-rows: 1

   * - correction of the leads on routed wires
     - leads at slow (ns)
     - clk register skew (ns)
     - hold, fast (ns)
   * - none
     - 0.115 to 0.438, 4 outside
     - 0.432
     - +0.057
   * - one round, before the routed repair's reroute
     - 0.299 to 0.471, 1 outside
     - 0.426
     - +0.054
   * - two rounds, only macros outside 0.33 to 0.47 ns
     - 0.282 to 0.481, 1 outside
     - 0.426
     - +0.046
   * - two rounds, macros off 0.4 ns by more than 0.04 ns (kept)
     - 0.345 to 0.494
     - 0.344
     - +0.022

Eight macros moved in the first round and four in the second, on 11 and 6 rerouted clock nets. The kept form also
lowered the register skew, since two of the back end's late nets lost their macro buffer's load.

Result
------

.. list-table::
   :header-rows: 1

   * - figure (calibrated extraction)
     - pair at 1,299.8 µm
     - pair at 1,259.8 µm, leads corrected
   * - setup slack, slow (ns)
     - -0.115
     - +0.411
   * - hold slack, slow / fast, at 60 ps (ns)
     - +0.238 / +0.077
     - +0.172 / +0.022
   * - pins over 0.8 ns (data) or 0.5 ns (clock)
     - 2 (clock)
     - 0
   * - clk insertion min / mean / max, slow (ns)
     -
     - 1.601 / 1.734 / 1.945
   * - clk register skew, slow (ns)
     -
     - 0.344
   * - cell area (µm²), hold cells
     - 2,846,213, 1.29%
     - 2,877,834, 0.66%
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The floorplan check passed the placed database (utilization 69.6%, 16 chains of 1,568 or 1,569 flops), the region
check the routed one (lanes 0.708 and 0.711, back end 0.719, limit 0.74), the routed reports their targets, and
the clock report both corners. Hold at fast keeps 22 ps beyond its 60 ps of uncertainty, on an extraction that
run 024 found within 4 ps of sign-off's for hold.

The plan's aims for the tree, a mean insertion of at most 1.6 ns and a skew of at most 0.25 ns, are not met:
1.734 and 0.344 ns. Both aims were revision A's figures on the flow's own extraction, and on the calibrated one
revision A's tree reads 1.785 ns and 0.271 ns, so the derivative's tree is 51 ps shorter and 73 ps wider. Its
earliest register is in lane 0's FFT and its latest in lane 1's CORDIC.

Revisions A and B rebuilt byte-identical from the changed scripts, at every step of this work: their DEFs were
compared with run 021's (sha256 77e7d3e9... and b9390f82...) after each change to a shared script, in build
folders of their own.
