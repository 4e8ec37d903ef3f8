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

What went unchecked
-------------------

- The whole sign-off leaves out the kit's extra DRC rules (signoff/fap_common.toml). They were not run on this
  layout.
- The register skew of 0.410 ns stays over the plan's 0.25 ns aim, which no sign-off bar holds.
