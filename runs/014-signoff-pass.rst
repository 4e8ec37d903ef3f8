014 Whole sign-off run: SIGNOFF PASS
====================================

The layout of commit 3b51518 (macro-pair gap, scan_en's tree sized, repair on the extracted routed wires, empty
pending list) went through the whole sign-off with ``--record``. It took 25 minutes, DRC last (main deck, 2.6
minutes of its own after LVS). runs/signoff.csv holds the figures it wrote.

::

    PASS  lock, design, bench, size, placement, structure, grid, antenna, coverage, crossings, parasitics,
          electrical (19 of 19), equiv, corners, slack (42 of 42), exceptions, clocks (13 of 13), constrained,
          macros, sdc, power, gatesim (22 of 22), mutants (2 of 2), rtl, ir, lvs (13 of 13), routing (6 of 6),
          drc (3 of 3), goals
    N/A   frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fap: 29 passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, slow / typical / fast (ns)
     - 0.157 / 1.305 / 1.555
     - 5.938 / 6.065 / 6.127
   * - hold slack, slow / typical / fast (ns)
     - 0.207 / 0.123 / 0.031
     - 0.208 / 0.123 / 0.031
   * - removal slack, fast (ns)
     - 0.206
     - 0.206
   * - worst slew, slow (ns)
     - 1.157 (a reset pin in the output FIFO)
     - 1.157
   * - clock slew, typical (ps)
     - 117.5
     - 117.5

The worst setup path runs from a gain register into the back end's first partial product (u_backend.gain8[0] to
u_backend.part0[0][19]). The worst hold path is a scan hop between two phase-line read registers on different
clock-gate branches, which func mode times as well. Power on test=workload at the typical corner is 135.2 mW;
static IR drop is 0.068% on VDD and 0.058% on VSS with the assumed SoC feed points of signoff/fap_power.toml.
Coverage reached 99.1% of lines and 99.5% of branches.

The mutants check passed its bars with four survivors of the draw over all modules (fft_tag's reset in the
lane, the phase-line wrapper's read enable stuck at 1, bit 0 of the constant in the distributor's ``seq_a - 1``,
the lane FIFO's out_valid reset) and two of the control draw (a write select in the reorder buffer, the stored
flag in the sideband queue).

Project checks on this layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench with assertions
     - PASS, 11 runs
   * - routed reports against the targets
     - PASS; flow WNS 0.193 ns slow, hold 0.232 / 0.082 ns slow / fast, no router or antenna violation
   * - scan flush, routed netlist
     - PASS, 16 chains, 25,095 flops
   * - four-state reset
     - PASS, 9 control outputs known in 202 cycles
   * - clock report, extracted
     - PASS; clk skew 0.255 ns at slow over 24,884 registers, aclk branch +0.102 ns, macro clocks 0.307 to
       0.445 ns ahead, worst clock-pin transition 0.183 ns
   * - hold-buffer area
     - PASS, 18,331 um2 of 2,875,091 um2 (0.64%)
   * - ECO forecast
     - 7 nets over 0.8 ns at slow (worst 0.931 ns), no endpoint under 20 ps of hold slack
   * - density by region, placed layout
     - PASS; 1 of 473 100-um bins over 0.70 (0.736)
   * - equivalence of the routed netlist
     - EQUIVALENT, exit 0, 105 s

``make views`` then wrote the hand-off views from this layout in 19 s: GDS, abstract LEF, the three Liberty
models (one session a corner), netlist, SPEF and the two SDC files.

Not run
-------

The kit's extra DRC rule set (see runs/013-macro-gap.rst) and the kit's density rules, which sign-off skips for a
block without metal fill. Both are left to chip integration with the fill.
