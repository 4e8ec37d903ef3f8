009 Hold margin at the macro inputs
===================================

After run 008 the thinnest hold slack at sign-off was 0.019 ns at the fast corner, on macro inputs::

    0.0192  g_lane[1].u_lane.u_fft.out_slot[2]        -> g_lane[1].u_lane.u_spectrum.u_ram.u_macro
    0.0197  ...u_fft.g_stage[2].u_stage.g_memory.write_word[41] -> ...g_stage[2].u_stage.g_memory.u_memory.u_macro
    0.0303  u_backend.u_phase_lines.din[60]           -> u_backend.u_phase_lines.g_line[3].u_sram.u_macro

Hold repair on the global routes had left them at 0.1 ns. The short nets into the macros extract faster than
their global routes foretell, and sign-off takes minimum wires at the fast corner. The ECO stepping adds 20 ps of
hold uncertainty, which these endpoints would not survive.

Two cures were tried on the same tree:

- a hold margin of 0.15 ns for every endpoint on the global routes
- the margin kept at 0.1 ns, and 0.08 ns of extra hold uncertainty on the 18 macro clock pins while hold repair
  runs (the constraints file is unchanged, so sign-off does not see it)

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - margin 0.15 ns
     - macro pins only
   * - flow hold slack, slow / fast (ns)
     - 0.072 / 0.032
     - 0.091 / 0.044
     - 0.218 / 0.063
   * - flow setup slack, slow (ns)
     - 0.354
     - 0.318
     - 0.367
   * - hold buffer area
     - 13,867 um2 (0.49%)
     - 27,566 um2 (0.96%)
     - 17,678 um2 (0.62%)
   * - sign-off hold, fast (ns, func / shift)
     - 0.019 / 0.072
     - not run
     - 0.087 / 0.075
   * - sign-off setup, slow (ns)
     - 0.287
     - not run
     - 0.305

The macro-pin uncertainty stays. With it, slack, clocks and electrical pass at sign-off::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    figures: period_ns=6.25 setup_slack_ns=0.30493 hold_slack_ns=0.074851
    clock_latency_ns=1.882 clock_skew_ns=0.222 port_skew_ns=0.108 clock_slew_ps=115.9

The worst hold at sign-off is now in shift mode (0.075 ns at the fast corner), which the flow does not repair.
The flow's own preview finds no net over 0.8 ns and no endpoint under 20 ps of hold slack with nominal wires.

A second sign-off run on the same DEF, ``--only placement,macros,grid,routing,antenna``, passed all five checks
(routing 6 of 6 items, 0 router violations, 7.17 m of signal wire, utilization 65.2%). Power, IR, DRC, LVS,
equivalence and the gate-level checks were not run on this layout.
