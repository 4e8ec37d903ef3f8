054 Register skew without the early-clocked synchronizer stages
================================================================

Sign-off's register skew on the layouts of run 052 (0.618 ns on revisions A and B, 1.123 to 1.165 ns on the
others) counts the output stage of each reset synchronizer, which flow/cts.tcl clocks early on purpose by a buffer
of its own (the specification, Reset trees). The clock report (checks/clock_report.tcl) now gives the registers of
each clock a second line without the stages on a ``reset_clock_*`` net, and names the earliest of the rest.
checks/clock_compare.py reads the line and tabulates it.

The report was run on the six routed layouts of run 052 (DEFs at runs/052-reset-trees.sha256), at slow and at
fast, each corner in its own session on its own extracted wires (``make check-clock`` with CLOCK_DB and
CLOCK_SPEF set as in the level's checks). Latencies are midway between the early and the late arrival, so the
derates cancel. One stage on clk and one on aclk were set apart on every level.

.. list-table:: clk register skew (ns), all registers / without the early-clocked stage
   :header-rows: 1
   :stub-columns: 1

   * - level
     - slow
     - fast
     - synchronizer stage at slow, against the rest's minimum (ns)
   * - revision A
     - 0.609 / 0.416
     - 0.268 / 0.148
     - 1.264 / 1.457
   * - revision B
     - 0.608 / 0.414
     - 0.268 / 0.148
     - 1.263 / 1.457
   * - compact derivative
     - 1.047 / 0.355
     - 0.498 / 0.219
     - 1.061 / 1.754
   * - low-power derivative
     - 1.172 / 0.442
     - 0.573 / 0.280
     - 1.083 / 1.814
   * - fap_spare
     - 1.133 / 0.443
     - 0.504 / 0.220
     - 1.078 / 1.768
   * - revision C
     - 1.133 / 0.442
     - 0.504 / 0.220
     - 1.075 / 1.765

Without its synchronizer stage, aclk spreads over 0.072 to 0.112 ns at slow. The earliest clk register of the
rest is in lane 1's inverse FFT on every level but the compact derivative (a twiddle scale flag of lane 1's FFT).

What this shows:

- The synchronizer stage accounts for 0.19 ns of revision A's skew and 0.69 to 0.73 ns of the derivatives'. The
  derivatives hang it 0.69 to 0.73 ns ahead of their other registers, against 0.19 ns on revision A: their
  trees are deeper (mean insertion 1.86 to 1.99 ns at slow against 1.63), and the stage's buffer takes the tree
  net that leaves 0.15 ns of hold margin at fast on the reset tree that it launches.
- The other registers still spread wider than release 1.3's sign-off skew (0.267 ns on revision A, 0.514 ns on
  revision C): 0.416 ns on revision A and 0.442 ns on revision C. Run 051, built from the mended RTL before the
  reset trees, already read 0.593 ns at sign-off on revision A; the cause of the wider spread was not looked
  into. Setup, hold and sign-off's port-register skew pass on every level that was signed off.

The reports are in the build folder (build/skew52) and not committed; the figures above are copied from them.
Revisions A and B fail their clock report on the three macro leads of the pending row clock-report, as in run 052;
the four other levels pass.
