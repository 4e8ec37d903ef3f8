034 Low-power derivative: whole sign-off
========================================

The low-power derivative's layout (build/low_power, trial 8's tree with the routed macro rounds and routed hold
repair of run 033) went through the whole sign-off with ``signoff run signoff/fap_low_power.toml --record``,
alone on the machine: 32 minutes wall, 17.1 GB in the largest process, 33.4 GB of the machine in use at most
(sampled every 15 s). Its rows went into runs/signoff.csv.

.. image:: ../doc/low_power_layout.png
   :width: 480

The picture (doc/low_power_layout.png) is drawn by flow/picture.py from the derivative's routed GDS
(``make low-power-picture`` writes the same into build/low_power/7_final.png).

Verdict
-------

::

    FAIL  clocks       11 of 13 items passed, 632 s
            fail slew/func/typ_1p20V_25C: 183.35 ps (at most 150), g_lane[1].u_lane.u_fft.g_stage[6].g_twiddle.u_twiddle.re_sin_high[4]$_DFFE_PP_/CLK; 4226 of 25099 pins over
            fail slew/shift/typ_1p20V_25C: 183.35 ps (at most 150), ...
    PASS  power        3 of 3 items passed, 934 s
    SIGNOFF FAIL fap_low_power (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, the power goal among them (121.87 mW against at most 122.6). The clocks check holds
the clock edge at every register to 150 ps at the typical corner, a bar that the plan had not named and the
review had not found. A gate that drives up to 50 fF itself gives 0.21 ns there, and a buf_2 at 100 fF 0.18 ns.

Power by group
--------------

Sign-off's power report on test=workload at the typical corner, against the compact derivative's (run 027):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - compact derivative
     - low-power derivative
   * - clock network
     - 49.94
     - 36.18
   * - registers
     - 68.48
     - 67.82
   * - logic
     - 13.30
     - 13.31
   * - macros
     - 4.56
     - 4.56
   * - leakage
     - 0.04
     - 0.04
   * - total
     - 136.27
     - 121.87

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative (run 027)
     - low-power derivative
   * - setup at slow, func / shift
     - +0.480 / +5.965 ns
     - +0.269 / +5.965 ns
   * - hold at fast / slow, func
     - +0.058 / +0.161 ns
     - +0.074 / +0.294 ns
   * - clock latency, skew (sign-off)
     - 1.734 ns mean, 0.348 ns
     - 1.785 ns, 0.463 ns
   * - clock slew at the registers, typical
     - 117.3 ps
     - 183.4 ps (limit 150)
   * - cell area, utilization
     - 2,877,834 µm², 72.9%
     - 2,758,579 µm², 70.8%
   * - static IR drop, VDD
     - 0.090%
     - 0.090%

The equivalence check (rtl) again rests 2,333 of 79,537 compare points on 20,000 random cycles and compares with
scan_en at 0.

Attempt at the typical edge
---------------------------

The load classes were then set for 125 ps at typical (direct up to 30 fF, buf_2 to 58 fF, buf_4 to 112 fF,
buf_8 to 228 fF), which put a buffer behind 2,551 of the 2,806 gates. With smaller data cells on paths with
slack as well (``repair_timing -recover_power 50``) the repair stage's macro rounds swung, two column memories
reading -0.35 ns, and the stage stopped. Without them it stopped too, with the phase-line memories at 0.13 and
0.23 ns: their tree nets come 0.17 ns later on the routed wires than estimated, and no ungated tree net within
reach was early enough. Neither layout reached sign-off.

Two further builds kept the released classes and tightened only the step after the tree, which gives a buffer
to every gate whose registers see a slower edge at slow on placement estimates, and the next larger cell to
every such buffer. Each was checked by sign-off's clocks and power checks alone (``--only clocks,power``):

.. list-table::
   :header-rows: 1

   * - edge after the tree, at slow
     - buffers added after the tree
     - clock pins over 150 ps at typical
     - power
   * - 0.35 ns (this layout)
     - 0
     - 4,226, worst 183.4 ps
     - 121.87 mW
   * - 0.24 ns
     - 677, and 37 larger cells
     - 578, worst 164.9 ps
     - 122.54 mW
   * - 0.20 ns
     - 1,937, and 119 larger cells
     - not reached: the repair stage stopped with a column memory's macro lead at 0.507 ns
     -

The clock edge at typical and the power goal pull against each other on this tree. Each buffer behind a gate
costs about 0.8 µW, the 0.24 ns step left 0.06 mW of the goal and 578 pins over, and on the 0.20 ns tree the
routed macro correction moved a column memory from 0.319 ns to 0.507 ns and found no better net. The routed
correction picks a net by its estimated arrival, and keeps a move that turns out worse. The layout of this run
stays the low-power derivative, and its clock edge at typical stays listed in signoff/pending.

Clock report, side by side
--------------------------

From ``make clock-compare`` (checks/clock_compare.py) on the clock reports of both routed layouts, each on its
own calibrated extraction, one session a corner:

.. list-table:: Clock trees
   :header-rows: 1
   :stub-columns: 1

   * - figure
     - compact
     - low power
   * - clock buffers above the gates
     - 1149
     - 1138
   * - clock buffers above the gates, sg13g2_buf_2
     - 487
     - 448
   * - clock buffers above the gates, sg13g2_buf_4
     - 69
     - 224
   * - clock buffers above the gates, sg13g2_buf_8
     - 502
     - 404
   * - clock buffers above the gates, sg13g2_buf_16
     - 91
     - 62
   * - clock buffers below the gates
     - 2946
     - 507
   * - clock buffers below the gates, sg13g2_buf_2
     - 166
     - 373
   * - clock buffers below the gates, sg13g2_buf_4
     - 11
     - 113
   * - clock buffers below the gates, sg13g2_buf_8
     - 46
     - 9
   * - clock buffers below the gates, sg13g2_buf_16
     - 2723
     - 12
   * - clock gates
     - 2807
     - 2807
   * - tree cell area (um²)
     - 234235.4
     - 112019.2
   * - other loads of the tree
     - none
     - none
   * - slow, clk insertion min (ns)
     - 1.601
     - 1.596
   * - slow, clk insertion mean (ns)
     - 1.734
     - 1.795
   * - slow, clk insertion max (ns)
     - 1.945
     - 2.059
   * - slow, clk register skew (ns)
     - 0.344
     - 0.463
   * - slow, aclk offset from clk (ns)
     - +0.096
     - -0.068
   * - slow, macro lead min (ns)
     - 0.345
     - 0.336
   * - slow, macro lead max (ns)
     - 0.494
     - 0.499
   * - slow, worst clock transition (ns)
     - 0.268
     - 0.301
   * - slow, clock report
     - PASS
     - PASS
   * - fast, clk insertion min (ns)
     - 0.702
     - 0.696
   * - fast, clk insertion mean (ns)
     - 0.794
     - 0.804
   * - fast, clk insertion max (ns)
     - 0.907
     - 0.953
   * - fast, clk register skew (ns)
     - 0.205
     - 0.257
   * - fast, aclk offset from clk (ns)
     - +0.034
     - -0.025
   * - fast, macro lead min (ns)
     - 0.126
     - 0.087
   * - fast, macro lead max (ns)
     - 0.225
     - 0.237
   * - fast, worst clock transition (ns)
     - 0.184
     - 0.185
   * - fast, clock report
     - PASS
     - PASS
