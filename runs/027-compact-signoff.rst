027 Compact derivative: whole sign-off
======================================

The derivative's layout of run 026 (build/compact, DEF sha256 638b8b2e...) went through the whole sign-off with
``signoff run signoff/fap_compact.toml --record``, alone on the machine, in 29 minutes::

    SIGNOFF PASS fap_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_line_cycles=8192 bench_latency_cycles=887 synth_cells=1.184e+05 die_area_um2=5.6991e+06
             core_area_um2=5.5875e+06 cell_area_um2=2.8778e+06 wire_length_um=7.2532e+06 power_mw=136.27
             period_ns=6.25 setup_slack_ns=0.47966 hold_slack_ns=0.057628 ...

The run checked revision B's figures from the SDC (60 ps of hold uncertainty, 0.8 ns of data transition) and the
derivative's locked limits, its die-area goal among them::

    goals die_area_um2 pass 5.6991e+06 (at most 5.6994e+06)
    slack setup/func/slow_1p08V_125C pass 0.47966 ns (at least 0)
    slack output_setup/func/slow_1p08V_125C pass 1.1531 ns (at least 0), u_res_port.res_data[30]$_DFFE_PN0P_/Q to res_data[30]
    slack hold/func/fast_1p32V_m40C pass 0.057632 ns (at least 0)
    electrical slew/func/slow_1p08V_125C pass 0 pins over; worst u_backend.u_phase_lines.g_line[3].u_sram.dout_q[40]$_DFFE_PP_/D 0.6657 ns (at most 0.8)
    ir drop/VDD pass 0.09025 % (at most 3), 1.08 mV at rebuffer21343 (1238.47, 952.282)
    ir drop/VSS pass 0.069167 % (at most 3), 0.83 mV at clkbuf_6_49__f_clk (2047.92, 1795.89)
    drc deck pass ran 590 KLayout rules
    lvs top/fap_top pass compared 281359 instances, 146321 nets and 222 ports

runs/signoff.csv received the run's 16 main figures under fap_compact.

.. image:: ../doc/compact_layout.png
   :width: 480

The picture is drawn by flow/picture.py from the derivative's routed GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative, calibrated flow (run 026)
     - derivative, sign-off
     - revision B, sign-off (run 019)
   * - setup slack, slow, func (ns)
     - +0.411
     - +0.480
     - +0.166
   * - hold slack at 60 ps, fast / slow (ns)
     - +0.022 / +0.172
     - +0.058 / +0.161
     - +0.033 / +0.190
   * - worst data transition, slow (ns)
     - under 0.8
     - 0.666
     - 0.722
   * - clock skew (ns)
     - 0.344 (registers)
     - 0.348
     - 0.265
   * - IR drop, VDD / VSS
     -
     - 0.090% / 0.069%
     - 0.068% / 0.058%
   * - power (mW)
     -
     - 136.3
     - 135.2
   * - cell area (µm²), utilization
     - 2,877,834
     - 2,877,834, 72.9%
     - 2,877,878, 65.5%
   * - die area (µm²)
     - 5,699,142
     - 5,699,142
     - 6,332,700

Sign-off read 69 ps more setup slack and 36 ps more hold slack at fast than the calibrated flow, which run 024
found pessimistic on setup by 56 ps on average. Bench, coverage (99.11% of lines, 99.46% of branches), mutants
(27 of 30 and 18 of 20 caught), gate simulation, equivalence, crossings, LVS, the main DRC deck, antennas, the
grid and the power checks passed with the rest.

The project's checks on the same layout: routed reports against the closure targets, hold-cell area (0.66%),
region density (lanes 0.708 and 0.711, back end 0.719, limit 0.74), clock report at slow and fast, and the scan
flush of all 16 chains passed (``make checks-compact``). The four-state reset simulation runs on the RTL, which
the derivative shares with revisions A and B, and passed in CI.

Not run here: the kit's extra DRC rules, which the whole run leaves out (they ran clean in run 029), and density
rules, since the block has no metal fill.
