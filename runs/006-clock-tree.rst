006 Clock tree and early macro clock
===================================

The tree was built on the placed database of run 005 (25,117 clock sinks behind one port, 2,807 clock gates) with
clusters of eight and buffers of sizes 2 to 16. Figures are at the slow corner with placement parasitics.

Skew bound
----------

The first tree had no bound on skew. The tree builder then spent skew on data paths: leaf latencies spread from
1.21 to 2.16 ns, and the macros were clocked at 0.63 ns, 1.2 ns ahead of their registers::

    Latency 1205.7 - 2156.8 ps, skew 951.1 ps, largest slew at a register 170.1 ps
    worst slack max -0.89   worst slack min -2.00   (before the port budgets followed the tree)

With a bound of 0.15 ns on skew the tree is two levels shallower and even::

    Latency 1846.3 - 1998.3 ps, skew 152.0 ps, largest slew at a register 175.1 ps
    By the timer the registers of clk lie 307.9 ps apart, derates included

The bound is an option of the router's own tree builder, so it is passed in CTS_ARGS from the tools' make include.

Macro clock lead
----------------

The macros leave the tree while it is built. Each is then hung on an ungated tree net that brings its clock pins
0.4 ns ahead of the mean register arrival. A first try joined the pins straight to the tree nets. The macros
landed 0.31 to 0.53 ns ahead, two of them outside the range, and the lane 1 half-spectrum pins, 479 um from their
net, had a 0.51 ns clock slew against the 0.38 ns that repair aims at. Each macro now has its own sg13g2_buf_8 just
outside its halo, and a second pass corrects the choice by what the first measured. Run 011 later made the
correction measure its choices (see there).

.. list-table::
   :header-rows: 1

   * - figure
     - pins joined to the tree
     - own buffer, corrected
   * - lead over the mean register arrival (ns)
     - 0.311 to 0.527
     - 0.341 to 0.472
   * - worst macro clock slew (ns)
     - 0.51
     - under 0.38
   * - setup WNS after repair (ns)
     - 0.302
     - 0.569
   * - hold after repair (ns, both corners)
     - 0.050
     - 0.050
   * - hold buffer area
     - 8,401 um2 (0.30%)
     - 6,176 um2 (0.22%)

The lead is measured after timing repair and written to the stage's macro clock report. Repair at this stage
aims at 0.05 ns of setup slack and, since run 007, 0.08 ns of hold slack, at the slow and fast corners in one
session (7,671 um2 of hold buffers, 0.27%).

Open
----

- The tree roots at the clk port and builds its own levels; the H-tree from the die centre that the plan names
  was not built. Insertion is 1.75 to 1.88 ns at the slow corner.
- The lead is checked against the mean register arrival by the project's report only; it does not stop the flow.
