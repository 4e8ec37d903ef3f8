019 Revision B, whole sign-off: SIGNOFF PASS
============================================

The layout of run 017's second try, which make eco rebuilds byte-identical (flow/eco.tcl of commit fb672ab),
went through the whole sign-off with signoff/fap_eco.toml and ``--record``. The run started on commit f812e91
and took 28 minutes, DRC last. The 16 figures it wrote are the fap_eco rows of runs/signoff.csv::

    PASS  lock, design, bench, size, coverage, placement, structure, antenna, grid, equiv, crossings, parasitics,
          electrical (19 of 19), corners, slack (42 of 42), macros, exceptions, clocks (13 of 13), constrained,
          sdc, frozen (6 of 6), mutants (2 of 2), gatesim (24 of 24), power, routing (6 of 6), rtl, ir,
          lvs (13 of 13), drc (3 of 3), goals (6 of 6)
    N/A   rebuilt, levels, faults, record
    SIGNOFF PASS fap_eco: 30 passed

The figures applied were revision B's own: the effective SDC of every timing session holds
``set_clock_uncertainty -hold 0.060000`` on clk and aclk, and the slew items are judged "at most 0.8" at the slow
and typical corners (the fast corner's 0.38 ns comes from the macros' own input limits).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (run 018)
     - revision B
   * - setup slack, slow, func / shift (ns)
     - 0.157 / 5.938
     - 0.166 / 5.938
   * - hold slack, fast / slow, func (ns)
     - 0.031 / 0.207 at 40 ps
     - 0.033 / 0.190 at 60 ps
   * - worst slew, slow (ns)
     - 1.157
     - 0.722 (g_lane[0].u_lane.ifft_tag[1][6], D)
   * - clock slew, typical (ps)
     - 117.5
     - 119.7
   * - clock skew (ns)
     - 0.267
     - 0.265
   * - IR drop, VDD / VSS
     - 0.068% / 0.058%
     - 0.068% / 0.058%
   * - power, test=workload (mW)
     - 135.2
     - 135.2
   * - cell area (um2)
     - 2,875,091
     - 2,877,878
   * - cells added / resized / moved / removed
     -
     - 326 / 44 / 25 / 0
   * - nets rerouted
     -
     - 817
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

The worst hold path at fast is now res_ready into u_res_port.ready_q (33 ps). frozen found no change of logic,
ports, pins, pin order, outline or clock tree. The goals on changed cells passed at 326, 44 and 25 against 4,370,
4,370 and 2,913.

Project checks on revision B
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routed reports against revision B's targets (make check-flow-eco)
     - PASS; flow WNS 0.194 ns, hold 0.210 / 0.081 ns slow / fast at 60 ps, no router, antenna or slew
       violation, 370 added or resized and 25 moved
   * - hold-cell area
     - PASS, 20,646 um2 of 2,877,878 um2 (0.72%), revision A's hold cells and the ECO's together
   * - density by region
     - PASS; 100 of 473 100-um bins over 0.70 in the filled layout (99 in revision A's), worst 0.828
   * - clock report, extracted
     - PASS; clk skew 0.254 ns over 24,884 registers, aclk branch +0.100 ns, macro clocks 0.308 to 0.447 ns
       ahead, worst clock-pin transition 0.186 ns
   * - scan flush of the ECO netlist
     - PASS, 16 chains, 25,095 flops
   * - supply grid against revision A (checks/grid_compare.py)
     - PASS; 57,058 VDD and 58,402 VSS shapes, supply pins the same
   * - equivalence of the ECO netlist with the RTL
     - EQUIVALENT, exit 0, 205 s

Not run on revision B: the kit's extra DRC rule set and the density rules, as for revision A.
