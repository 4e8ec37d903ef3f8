036 Low-power derivative: gates merged by enable
=================================================

The first structure of the low-power derivative (runs 033 and 034) met the power goal but missed sign-off's
clock edge at typical on 4,226 register clock pins, because a gate that drives its registers itself gives
0.21 ns there. The second structure, as the plan's section now gives it, merges the gates of one enable that lie
close and puts a buffer behind every former gate's registers, so that the gates no longer drive registers.
This is the first attempt of that structure, and it met both bars, so the other two levers that the plan names
(registers placed with their gates, and the tree above the gates sized for its own sinks) were not tried.

Trial layouts
-------------

The tree stage ran on the low-power derivative's placed database (the compact derivative's, byte for byte),
followed by routing, the repair stage, the final stage and the GDS, in scratch folders at six threads. The
first trial (build/lp-try1) went through sign-off's clocks check. Its power check stopped before any figure::

    ERROR power        0 of 1 items passed, 224 s
            error run: yosys exited with 1: .../final.v:591542: ERROR: Cannot add cell `\gated_clock_gate_0'
            because a signal with the same name was already created

A gate copied for a group whose gates all served other groups had the same name as its output net. The copies
are now merged_clock_gate_N with the net merged_clock_gate_N_clock. The second trial (build/lp-try2) is the same
layout with those names, and the tree stage's log reads::

    gated clock nets: 972 gates (4 copies) for 373 enables, 1838 removed, buffers sg13g2_buf_4 296 sg13g2_buf_2 2940, 1 nets to the tree builder
    register clock edges over 0.160 ns at slow: resized sg13g2_buf_4 6
    subtree gate: u_aclk_gate.u_cell on clknet_1_0_0_clk, aclk was 1.119 ns off clk

On the routed wires one more buffer was resized, every macro lay within 80 ps of its 0.4 ns lead, so the macro
rounds made no change, and the hold repair on the routed wires rerouted 357 nets.

Sign-off's clocks and power checks on the second trial (``--only clocks,power``)::

    PASS  power        3 of 3 items passed
    PASS  clocks       13 of 13 items passed, 466 s
    figures: power_mw=111.01

The clock edge at typical is 97.4 ps at worst (limit 150), the port-register skew 0.185 ns. The pending row of
the clock edge is gone. The project's checks on the trial passed (routed reports, hold area 0.93%, region
density, clock report at slow and fast, scan flush of 16 chains), and the equivalence check proved the routed
netlist equal to the RTL (EQUIVALENT, certificate accepted).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first structure (run 034)
     - merged gates (second trial)
   * - clock gates; buffers below them; buffers above them
     - 2,807; 507; 1,138
     - 973; 3,313; 787
   * - power on the workload at typical (sign-off)
     - 121.87 mW
     - 111.01 mW
   * - of which clock network
     - 36.18 mW
     - 25.23 mW
   * - registers, logic, macros, leakage
     - 67.82, 13.31, 4.56, 0.04 mW
     - 68.05, 13.16, 4.56, 0.03 mW
   * - clock edge at the registers, typical (sign-off)
     - 183.4 ps, 4,226 pins over 150
     - 97.4 ps
   * - setup at slow; hold at slow / fast (flow, routed)
     - +0.269; +0.294 / +0.074 ns (sign-off)
     - +0.188; +0.268 / +0.087 ns
   * - clk insertion mean, register skew at slow (clock report, routed)
     - 1.795 ns, 0.463 ns
     - 2.034 ns, 0.405 ns
   * - macro leads at slow
     - 0.336 to 0.499 ns
     - 0.327 to 0.453 ns
   * - aclk mean against clk, slow
     - -0.068 ns
     - +0.090 ns
   * - worst clock transition, slow
     - 0.301 ns
     - 0.398 ns (the aclk gate's own buffer input)
   * - clock tree cell area
     - 112,019 µm²
     - 75,223 µm²
   * - hold-cell area
     - 0.81%
     - 0.93%

The power fell by 10.9 mW, within the plan's estimate of 112 to 118 mW and below it, since the tree above the
gates lost more buffers (351) than the estimate assumed. The insertion rose by 0.24 ns, as the review predicted
for a gate and a buffer at every gated leaf, and the register skew stays over the plan's 0.25 ns aim. That aim is
no sign-off bar; sign-off's port-register item passes at 0.185 ns.

Not run
-------

- The trial layouts were checked by sign-off's clocks and power checks only. The whole sign-off runs on the
  layout that make builds from the committed flow.
- The macro rounds' undo and resize paths did not act on these layouts, since no macro was off its lead by more
  than 80 ps. Their stop is checked by ``make check-macro-window-bad``.
