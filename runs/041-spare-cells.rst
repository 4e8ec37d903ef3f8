041 fap_spare: spare cells in the compact placement
====================================================

fap_spare adds the plan's spare clusters (doc/plan.rst, Spare cells and revision C) to the compact derivative's
placed database and then runs the low-power derivative's stages. These trials ran in build/spare at six threads,
each about five minutes from the placed database to the GDS.

Placement of the clusters
-------------------------

The first insertion followed the plan's first draft: a 9 by 7 grid, one aclk cluster at the median of the aclk
registers, and each cluster's cells laid out in one line from its centre. checks/spare_reach.py failed it::

    FAIL sg13g2_buf_4: 64 cells, reach 381.8 um (bar 350)
    FAIL sg13g2_dlygate4sd3_1: 64 cells, reach 382.2 um (bar 350)
    FAIL aclk flops: 4 cells, 146 aclk registers, reach 497.3 um (bar 150)

The cells at the end of a 90 µm line lay far from the centre, and the aclk registers span 580 by 465 µm. The
review then showed that the aclk domain has 215 registers, 81 of them behind its gates. Cells now start in a
block about 20 µm wide, the grid has 10 columns, and three register-file clusters stand around the aclk
registers by the farthest-register rule, against a bar of 350 µm for every kind. Splitting the aclk registers
by y into two or four groups left 356 and 375 µm; the farthest-register rule gives 283 µm::

    ok sg13g2_xor2_1: 73 cells, reach 315.9 um (bar 350)
    ok sg13g2_inv_1: 146 cells, reach 304.9 um (bar 350)
    ok aclk flops: 6 cells, 215 aclk registers, reach 283.0 um (bar 350)

The legalizer moved no cell of the base. Spare cells moved up to 76 µm from their start into free sites.

Macro clock rounds
------------------

With the final population the repair stage stopped::

    macro clock: macro_clock_831652 from clknet_leaf_15_clk to clknet_4_9__f_clk, +0.116 ns off its lead
    macro clock: macro_clock_831652 back to clknet_leaf_15_clk, +0.127 ns off its lead against +0.116
    Error: repair.tcl, 84 macro clock leads outside 0.3 to 0.5 ns after the routed rounds:
        u_backend.u_column_memories.g_column[0].u_sram.u_macro/A_CLK 0.516

The column memory's branch had moved twice toward its lead and overshot, and the move back used round 3 of
five, whose last only judges. No round was left for the resize that the plan gives as the fallback. fap_spare
sets macro_clock_rounds to 7 (flow/spare_cells.tcl), which leaves the low-power derivative's stages as they
are. In round 4 the branch's buffer went from buf_8 to buf_4, and every lead lay within 0.3 to 0.5 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - figure (flow's own reports)
     - low-power derivative
     - fap_spare
   * - standard cells
     - 143,678
     - 144,887, of which 1,758 spares
   * - cell area
     - 2,720,007 µm²
     - 2,748,465 µm² (+1.05%, spares 24,355 µm²)
   * - clock tree buffers
     - 847, for 25,100 sinks
     - 889, for 25,252 sinks
   * - setup at slow, routed
     - +0.188 ns
     - +0.420 ns
   * - hold at fast and slow, routed
     - +0.087 / +0.268 ns
     - +0.037 / +0.224 ns
   * - hold cells
     - 0.93% of cell area
     - 0.92%

Hold at fast is tighter than in the low-power derivative. The worst path is an input port into a distributor
register (pix_data[7] to u_distributor.in_data[7], 0.037 ns), whose leaf arrives 0.1 ns after the tree's mean,
which the port budget counts from. The routed hold repair ran with the low-power derivative's 30 ps margin and
found no violation. Sign-off's figures for this layout are in the record of its whole run.

The project's equivalence proof of the routed netlist against the RTL ran (make equiv EQUIV_OF=spare) and gave
EQUIVALENT (eqcheck let off 76 cells that only load a net).
