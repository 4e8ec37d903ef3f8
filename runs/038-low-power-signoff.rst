038 Low-power derivative: whole sign-off of the merged gates
============================================================

The low-power derivative's layout of commit a162233, built by ``make low-power`` from the compact derivative's
placed database (commit 2bd875d), went through the whole sign-off with ``signoff run
signoff/fap_low_power.toml --record``: 26.5 minutes wall, 16.2 GB in the largest process, 37.9 GB of the machine in
use at most (sampled every 15 s, with the repair stage of the macro window check running beside it for its first
minutes). Its routed DEF is byte-identical to the second trial layout of run 036 (sha256 c6add5c7...). Its rows
replaced run 034's in runs/signoff.csv.

Verdict
-------

::

    PASS  clocks       13 of 13 items passed, 583 s
    PASS  power        3 of 3 items passed, 992 s
    PASS  lvs          13 of 13 items passed, 1395 s
    SIGNOFF PASS fap_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

signoff/pending holds no row of the derivative any more. The power goal passed with 111.0 mW against at most
122.6 mW, and the clock edge at typical with 97.4 ps against at most 150 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative (run 027)
     - first structure (run 034)
     - merged gates (this run)
   * - power on test=workload at typical
     - 136.27 mW
     - 121.87 mW
     - 111.01 mW
   * - of which clock network, registers, logic, macros
     - 49.94, 68.48, 13.30, 4.56 mW
     - 36.18, 67.82, 13.31, 4.56 mW
     - 25.23, 68.05, 13.16, 4.56 mW
   * - setup at slow, func / shift
     - +0.480 / +5.965 ns
     - +0.269 / +5.965 ns
     - +0.258 / +5.955 ns
   * - hold at fast / slow, func; fast, shift
     - +0.058 / +0.161 ns
     - +0.074 / +0.294 ns
     - +0.067 / +0.270 ns; +0.056 ns
   * - clock edge at the registers, typical
     - 117.3 ps
     - 183.4 ps (limit 150)
     - 97.4 ps
   * - clock latency, register skew, port-register skew
     - 1.734 ns, 0.348 ns
     - 1.785 ns, 0.463 ns
     - 2.121 ns, 0.410 ns, 0.185 ns
   * - cell area, utilization
     - 2,877,834 µm², 72.9%
     - 2,758,579 µm², 70.8%
     - 2,720,007 µm², 70.1%
   * - static IR drop, worst rail
     - 0.090%
     - 0.090%
     - 0.120% (1.44 mV)
   * - wire length; router violations; DRC markers
     -
     - 7,230,250 µm
     - 7,128,053 µm; 0; 0

The IR drop rose from 0.090% to 0.120%, well inside the plan's 2% share of the 3% limit. The mean insertion at
slow rose by 0.34 ns over the first structure, as the review foresaw, and the views' clock-to-output moves with it
(doc/integration.rst). The equivalence check (rtl) again rests 2,333 of 79,537 compare points on 20,000 random
cycles and compares with scan_en at 0; the project's own proof of the routed netlist (eqcheck) is complete.

.. image:: ../doc/low_power_layout.png
   :width: 480

The picture (doc/low_power_layout.png) is drawn by flow/picture.py from this layout's GDS (``make
low-power-picture``).

Clock report, side by side
--------------------------

From ``make clock-compare`` (checks/clock_compare.py) on the clock reports of both routed layouts
(``make checks-compact checks-low-power``, which also passed the hold area, region density and scan flush of 16
chains), each on its own calibrated extraction, one session a corner:

.. list-table:: Clock trees
   :header-rows: 1
   :stub-columns: 1

   * - figure
     - compact
     - low power
   * - clock buffers above the gates
     - 1149
     - 787
   * - clock buffers above the gates, sg13g2_buf_2
     - 487
     - 482
   * - clock buffers above the gates, sg13g2_buf_4
     - 69
     - 52
   * - clock buffers above the gates, sg13g2_buf_8
     - 502
     - 165
   * - clock buffers above the gates, sg13g2_buf_16
     - 91
     - 88
   * - clock buffers below the gates
     - 2946
     - 3313
   * - clock buffers below the gates, sg13g2_buf_2
     - 166
     - 2950
   * - clock buffers below the gates, sg13g2_buf_4
     - 11
     - 354
   * - clock buffers below the gates, sg13g2_buf_8
     - 46
     - 5
   * - clock buffers below the gates, sg13g2_buf_16
     - 2723
     - 4
   * - clock gates
     - 2807
     - 973
   * - tree cell area (um²)
     - 234235.4
     - 75223.2
   * - other loads of the tree
     - none
     - none
   * - slow, clk insertion min (ns)
     - 1.601
     - 1.822
   * - slow, clk insertion mean (ns)
     - 1.734
     - 2.034
   * - slow, clk insertion max (ns)
     - 1.945
     - 2.228
   * - slow, clk register skew (ns)
     - 0.344
     - 0.405
   * - slow, aclk offset from clk (ns)
     - +0.096
     - +0.090
   * - slow, macro lead min (ns)
     - 0.345
     - 0.327
   * - slow, macro lead max (ns)
     - 0.494
     - 0.453
   * - slow, worst clock transition (ns)
     - 0.268
     - 0.398
   * - slow, clock report
     - PASS
     - PASS
   * - fast, clk insertion min (ns)
     - 0.702
     - 0.815
   * - fast, clk insertion mean (ns)
     - 0.794
     - 0.914
   * - fast, clk insertion max (ns)
     - 0.907
     - 1.032
   * - fast, clk register skew (ns)
     - 0.205
     - 0.218
   * - fast, aclk offset from clk (ns)
     - +0.034
     - +0.049
   * - fast, macro lead min (ns)
     - 0.126
     - 0.115
   * - fast, macro lead max (ns)
     - 0.225
     - 0.196
   * - fast, worst clock transition (ns)
     - 0.184
     - 0.246
   * - fast, clock report
     - PASS
     - PASS

What went unchecked
-------------------

- The whole sign-off leaves out the kit's extra DRC rules (signoff/fap_common.toml). They were not run on this
  layout.
- The register skew of 0.410 ns stays over the plan's 0.25 ns aim, which no sign-off bar holds.
