025 Compact derivative: trial layouts at the new outline
========================================================

The derivative's outline, 2,874 by 1,983 µm, was first taken through the whole flow with revision A's floorplan
scaled to it and revision B's constraints, to size the plan of doc/plan.rst (Compact derivative) and to judge
the floorplan and tree ideas below before the plan was reviewed. Each trial ran synthesis' netlist through
detailed routing and the final stage in about five minutes at four threads, in build folders of its own. All but
the last timed on the platform's wire values and extraction.

Equal channels
--------------

The first trial kept five equal channels of 197 µm between the back end's pairs and placed them flush with the
core's east edge. Placement met setup (+0.090 ns) at a minimum feasible density of 0.66, and the router ended
with no violation, but the routed layout missed setup on the results path::

    -0.255 u_out_fifo.read_pointer[0]$_DFFE_PN0P_ -> u_res_port.res_data[6]$_DFFE_PN0P_
    -0.254 u_out_fifo.read_pointer[0]$_DFFE_PN0P_ -> u_res_port.res_data[1]$_DFFE_PN0P_

The output FIFO's 1,122 cells lay from x = 2,196 to 2,815 µm and from y = 499 to 1,055 µm (5% to 95%), round
the reference pair and over two channels, and the read pointer's decode reached the store through four slew
buffers of 0.2 to 1.0 ns each. At global route the same FIFO's enable net had taken a delay cell of 2.3 ns from
hold repair (-0.763 ns at global route). The cause is room: the FIFO and the results port need about
130,000 µm² at the planned density next to the pins, and a 197 µm channel less its halos holds 127,000 µm²
across the whole back end's width, which the back end's own logic shares.

The middle channel, in front of the results pins, was made 280 µm high, and the four others share the rest
(178 to 182 µm). The FIFO then sits between x = 1,872 and 2,847 µm and y = 983 ± 120 µm, and the same path
has 0.449 ns of slack.

Tree roots
----------

The tree builder roots every gated subtree at a buffer of the cell given as the tree's root, sg13g2_buf_16 in
revision A, so that 2,757 of its 4,034 buffers are buf_16 cells of 45.4 µm². Leaving buf_16 out of the
builder's buffer list changed nothing there (2,682 remained) and cost 1 ns of setup at global route. Smaller
roots were then tried on the 280 µm channel:

.. list-table::
   :header-rows: 1

   * - tree root cell
     - cell area (µm²)
     - routed setup, slow (ns)
     - insertion min / mean / max (ns)
     - register skew (ns)
   * - sg13g2_buf_16 (as revision A)
     - 2,881,875
     - +0.449
     - 1.457 / 1.591 / 1.749
     - 0.292
   * - sg13g2_buf_8
     - 2,828,426
     - +0.159
     - 1.670 / 1.798 / 2.005
     - 0.335
   * - sg13g2_buf_4
     - 2,805,509
     - -0.054
     - 1.536 / 1.695 / 2.018
     - 0.482

Smaller roots save up to 76,000 µm² but the builder then adds levels, each gate's registers arrive later and
further apart, and a buf_4 at the clk pin misses the results port's budget (res_ready to ready_q, -0.054 ns).
The die meets its area goal without that saving, so the derivative keeps the buf_16 root. A skew bound of 0.10 ns
in place of 0.15 gave the same tree, since the builder already holds 140 ps back for routing.

Calibrated wire values
----------------------

With the 280 µm channel, the buf_16 root and the calibrated wire values and extraction of run 024, in the first
form of that fit, which still set its wire values for each corner apart (run 024 says why that was dropped), the
routed layout had +0.431 ns of setup at slow and +0.079 ns of hold at fast on the calibrated extraction, no slew over
0.8 ns on it, no router violation and no antenna violation. Sign-off's slack and electrical checks passed on it
(42 and 19 items). Global route left 619 gcell edges over their adjusted capacity by 2,090 tracks, 4 of them
over their free tracks, all at the west end of the back end's middle channel, where the 76 µm gap beside the
half-spectrum pair meets it (x = 1,994 to 2,081 µm, y = 842 to 1,137 µm). Detailed routing ended clean.

.. list-table::
   :header-rows: 1

   * - trial
     - setup, global route (ns)
     - setup, routed (ns)
     - hold, fast (ns)
     - cell area (µm²)
     - hold cells
   * - equal channels
     - -0.763
     - -0.255
     - +0.053
     - 2,892,025
     - 1.12%
   * - 280 µm middle channel
     - +0.510
     - +0.449
     - +0.052
     - 2,881,875
     - 0.58%
   * - the same, calibrated wires
     - +0.246
     - +0.431
     - +0.079
     - 2,878,074
     - 0.78%

These trials ran at four threads. The derivative is built at its own pinned count of six, so its signed-off
layout is the rebuild of run 026, not these databases.
