008 Port buffers, macro read data and constant nets
===================================================

Run 007 passed slack and clocks at sign-off and failed electrical on three counts. Each got its own step in the
flow, and two more sign-off runs followed.

Fixes
-----

- Every port that switches now gets a buffer beside its pin before the tree is built (188 buffers, clk and
  scan_en left out).
- After global routing, each macro read-data net with more than 0.045 pF of estimated load gets a buffer just
  outside the macro halo (93 nets, all on the 64x64 and 256x64 macros).
- scan_en is freed from case analysis while repair runs on the global routes, with 15% slew and 10% capacitance
  margin, as placement does.
- The second sign-off run then failed on one reset net alone::

      fail slew/func/slow_1p08V_125C: 7 pins over; worst g_lane[0].u_lane.u_peak.power[29]$_DFF_P_/RESET_B 1.386 ns

  That net carries a tie cell's value through a chain of repair buffers (rebuffer2565 to rebuffer2592, sg13g2_buf_1
  on 0.2 pF). The flow's timer sees no edge on it and reported 0.09 ns, so repair left it alone. The buffers and
  inverters behind tie cells are now walked after timing repair, and each whose net spans over 150 um is made a
  size-4 cell (273 of about 4,000).
- Repair on the global routes now runs on global-route parasitics: the read-data buffers are placed inside an
  incremental route, which is closed before repair. Hold repair there aims at 0.1 ns.

Results
-------

Sign-off figures come from ``signoff run --only slack,clocks,electrical`` on the routed DEF. The flow's own
figures use one nominal extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - port and read buffers
     - constant nets
   * - electrical at sign-off
     - 10 of 19 items
     - 17 of 19
     - 19 of 19
   * - setup slack at sign-off, slow (ns)
     - 0.337
     - 0.294
     - 0.287
   * - hold slack at sign-off, fast / slow (ns)
     - 0.014 / 0.104
     - 0.021 / 0.108
     - 0.019 / 0.104
   * - clock skew, latency at sign-off (ns)
     - 0.305, 1.785
     - 0.229, 1.888
     - 0.225, 1.885
   * - flow setup slack, slow (ns)
     - 0.387
     - 0.361
     - 0.354
   * - flow hold slack, slow / fast (ns)
     - 0.063 / 0.038
     - 0.088 / 0.039
     - 0.072 / 0.032
   * - hold buffer area
     - not measured
     - 13,867 um2 (0.49%)
     - 13,867 um2 (0.49%)
   * - router violations
     - 0
     - 0
     - 0

Global routing left no overflow in any of these runs, and check_antennas found no violation after detailed
routing.

Open
----

- Hold at the fast corner with minimum wires is the thinnest margin. Sign-off's figure lies about 20 ps under the
  flow's, which extracts with nominal wires only.
- About 4,000 buffers and inverters carry tie values across the die. They come from repair before the tree.
- The routing, antenna, DRC, LVS, IR and power checks of sign-off were not run on this layout, and the GDS was
  not held to the kit's decks.
