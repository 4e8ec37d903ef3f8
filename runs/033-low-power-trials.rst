033 Low-power derivative: trial trees and closure
=================================================

The low-power derivative ends the clock tree at the clock gates (doc/plan.rst, Low-power derivative). The first
trees below were built by the tree stage on the compact derivative's placed database (build/compact/4_place.odb,
copied to a scratch folder), before the section was reviewed. They set the wire figure of the load estimate and
showed how the builder treats the aclk tree. The low-power derivative's own placement, made after the review, is
byte-identical to the compact derivative's, since the two share every setting up to the tree.

Judging power
-------------

The flow's own power report on the workload could not be used, since the simulator gave no activity for it
(runs/032-workload-power-report.rst). Each idea was therefore judged at the tree stage by the flow's clock
report (skew, transitions, aclk offset, macro leads) and placed timing at slow with OCV and uncertainty, and its
routed layout by sign-off's own power check alone (``signoff run ... --only power`` in a folder of its own, with
the compact derivative's feed points), about 6 minutes a layout.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - at the tree stage (slow, placement estimates)
     - routed
   * - 1
     - tree on clk only, every gate drives its registers
     - 160 clock nets over the slew limit, 3.1 ns at registers of gates whose registers lie up to 2,260 µm apart;
       setup -0.747 ns
     -
   * - 2
     - gated nets buffered where the gate's slew over 0.35 ns, wide ones to the builder
     - 2,724 of 2,795 buffered: before the tree the gates see the unbuffered clk net's edge, so the timer's slew
       says nothing about their load; aclk 0.5 ns late
     -
   * - 3
     - load estimated from pins and half perimeter at 0.115 fF/µm, direct up to 50 fF
     - 2,639 direct; skew 0.239 ns; aclk +2.2 ns behind a halved buffer tree; 162 clock pins over 0.5 ns, gates
       far from their registers
     -
   * - 4
     - gates moved to their registers' median; the aclk gate's net to the builder
     - setup +0.363 ns; skew 0.291 ns; aclk +1.69 ns: the builder made the aclk tree 0.77 ns late for hold
       (its balance between trees)
     -
   * - 5, 6
     - the builder kept from that balance; the aclk gate hung on the tree by its measured arrival; wire figure
       0.24 fF/µm (90th percentile of the estimate on trial 4's gated nets)
     - setup +0.536 ns; skew 0.314 ns; aclk -0.104 ns; 2 pins at 0.513 ns
     - setup -0.229 ns at res_ready; skew 0.524 ns; sign-off power 123.22 mW
   * - 8
     - leaf balance on placement estimates; tree leaves from buf_2 and buf_4 only; buf_16 class; slow gated
       edges judged at the registers
     - setup +0.469 ns; skew 0.404 ns
     - setup +0.401 ns; skew 0.404 ns; worst clock transition 0.305 ns; a macro at 0.501 ns; sign-off power
       121.80 mW
   * - 9
     - leaf balance also on the routed wires, two rounds
     - as 8
     - skew 0.465 ns; macros 0.349 to 0.459 ns; sign-off power 122.05 mW
   * - 10
     - balance of whole tree branches as well as leaves
     - skew 0.525 ns
     - stopped

Trial 1 showed that synthesis groups registers by enable, not by place: the rotation flags of FFT stages 1, 3, 5
and 7 share one gate. Trials 2 and 3 showed that the timer cannot judge a gate's load before the tree, so the
load is estimated from the registers' pins and spread. In trial 6 the sign-off power check gave 123.2 mW, 0.6 mW
over the goal, with the tree above the gates at 23.5 mW: its leaf level drove the gates with 340 buf_8 cells at
full rate. Taking the leaf cells from buf_2 and buf_4 brought it to 22.2 mW and the total to 121.8 mW.

The skew did not follow. The builder's own tree has 0.215 ns of skew at the tree stage, the delays behind the
leaves differ by kind (the ungated leaves' buf_2 came 75 ps later on average than the gates, and the gates with a
buf_4 or buf_8 behind them 90 ps earlier), and routing adds about 0.1 ns, mostly in the back end behind the
116 µm gap. Moving leaves on placement estimates took the tree stage from 0.314 to 0.404 ns, no better, and
moving them again on the routed wires made it worse (0.465 ns), since a leaf's mean says nothing of its spread.
Moving whole branches made the extremes worse still. The derivative is closed with the leaf balance on placement
estimates only, and the skew aim is listed as missed.

Closure
-------

The first build of build/low_power with trial 8's tree and up to three routed macro rounds stopped in the repair
stage, as it must when a macro leaves its window::

    macro clock: macro_clock_1528897 from clknet_4_17__f_clk to clknet_4_16__f_clk, lead 0.509 ns before
    repair: round 1, 4 clock nets rerouted
    macro clock: macro_clock_528887 from clknet_leaf_63_clk to clknet_4_11__f_clk, lead 0.305 ns before
    macro clock: macro_clock_928891 from clknet_4_13__f_clk to clknet_4_17__f_clk, lead 0.343 ns before
    macro clock: macro_clock_1228894 from clknet_4_16__f_clk to clknet_4_14__f_clk, lead 0.288 ns before
    repair: round 2, 6 clock nets rerouted
    Error: repair.tcl, 59 macro clock leads outside 0.3 to 0.5 ns after the routed rounds:
    u_backend.u_column_memories.g_column[3].u_sram.u_macro/A_CLK 0.508

Macros inside the window but more than 40 ps off 0.4 ns were moved each round and swung out again. With only
macros more than 80 ps off moved, the rounds settled after one move. The macros of two column memories then
came later than at the tree stage, and 17 of their data and mask pins missed hold at fast by up to 42 ps, which
the tree stage's hold repair had not seen. A hold repair on the extracted routed wires, with only the new cells
placed and their nets rerouted, now follows the macro rounds.
