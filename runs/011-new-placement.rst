011 Clock tree to sign-off on the current placement
===================================================

The stages after placement ran through the make fragment on the placed database of the current RTL (reorder read
clamp and res_eol fix; placed WNS 0.072 ns). The whole run from the tree to the layout picture took under three
minutes on 8 threads.

Macro clock correction
----------------------

On this placement one macro would not settle. Its buffer was moved by the error of the last choice alone, and the
tree nets near it arrive in steps of about 0.2 ns::

    macro clock: u_backend.u_phase_lines.g_line[0].u_sram.u_macro lead 0.257 ns, moved to clknet_4_9_0_clk
    macro clock: u_backend.u_phase_lines.g_line[0].u_sram.u_macro lead 0.527 ns, moved to clknet_6_54__f_clk
    final lead 0.255 ns (outside 0.3 to 0.5)

A macro outside 0.36 to 0.44 ns now tries the four tree nets that the error points to, measures each, and keeps
the best. The correction runs after the first choice and again after setup repair, and the macro buffers are
dont_touch so that repair keeps them. All 18 clock pins then lead the mean register arrival by 0.367 to 0.461 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at sign-off, slow (ns)
     - 0.286
   * - hold slack at sign-off, fast / slow (ns)
     - 0.072 / 0.227
   * - clock latency, skew, port skew at sign-off (ns)
     - 1.853, 0.315, 0.138
   * - clock slew at sign-off (ps)
     - 112
   * - flow setup slack, slow (ns)
     - 0.335
   * - flow hold slack, slow / fast (ns)
     - 0.238 / 0.084
   * - hold buffer area
     - 13,044 um2 (0.46%)
   * - global route
     - no overflow (427 gcell edges over the adjusted capacity, all with free tracks)
   * - router violations, antenna violations
     - 0, 0

Slack (42 of 42 items), clocks (13 of 13) and electrical (19 of 19) passed at sign-off. The flow's preview finds
4 pins over 0.8 ns and no endpoint under 20 ps of hold slack with nominal wires. Placement, grid, routing and
antenna were checked at sign-off on run 009's layout only; power, IR, DRC, LVS and equivalence of this netlist
were not run.
