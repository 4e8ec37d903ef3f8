012 First whole sign-off run
============================

The frozen RTL went through the whole flow from synthesis to GDS in one ``make flow``, and the whole sign-off
ran on it with ``--record``. An earlier start of the same run was stopped: a flow rerun had rewritten the DEF
while the GDS was still the older one, and the lvs check stopped on a master (sg13g2_mux2_2) that only the newer
DEF held. The run below read one consistent set of files.

Flow
----

The stages of ``make flow`` after placement take under two minutes together on eight threads (tree 25 to 45 s,
routing about 70 s, final 12 s, GDS 15 s). The flow's own reports, with nominal extraction::

    wns_slow 0.335   tns_slow 0.000   hold_slow 0.238   hold_fast 0.084
    hold_area 13044 (0.46%)   router violations 0   antenna 0   overflow 0

Sign-off
--------

::

    PASS  lock, design, bench, size, coverage, placement, structure, antenna, grid, crossings, equiv,
          parasitics, electrical (19 of 19), corners, slack (42 of 42), macros, exceptions, constrained, clocks,
          sdc, power, gatesim (22 of 22), mutants (2 of 2), routing (6 of 6), rtl, ir, lvs (13 of 13)
    drc   main deck: back.lyrdb 6,198 markers of M2.b, wells.lyrdb 1,036 of NW.b1; front and extra parts 1 to 5
          clean; extra part 0 still running 80 minutes in, when the run was left

    worst slack, func (same in shift):  setup slow 0.286 ns, typical 1.423, fast 1.627
                                        hold  slow 0.227 ns, typical 0.143, fast 0.072
    IR drop (static, typical corner):   VDD 0.84 mV (0.07%), VSS 0.99 mV (0.08%)

The exceptions check notes that the two-cycle macro reads rest on the project's proof; checks/bench_assert.sh runs
every bench run with the wrappers' read-spacing assertions on and passes 11 of 11. The IR drop uses the feed
points of signoff/fap_power.toml (an assumed SoC TopMetal2 strap every 151.2 um over the block's TopMetal1 straps)
and stays far inside the block's 2% share.

Project checks on the final layout
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, routed netlist
     - PASS, 16 chains of 1,568 or 1,569 flops
   * - four-state reset
     - PASS, 9 control outputs known in 202 cycles after reset
   * - clock report, slow and fast, extracted
     - PASS; macro clocks 0.336 to 0.487 ns ahead of the mean register arrival at slow; aclk branch +0.055 ns
       against clk; worst clock-pin transition 0.196 ns
   * - hold-buffer area
     - PASS, 13,044 um2 of 2,860,842 um2 (0.46%)
   * - ECO forecast
     - 4 nets over 0.8 ns at slow (worst 0.898 ns, macro read data into dout_q); no endpoint under 20 ps of hold
   * - density by region
     - PASS, 3 regions under 0.70; 93 of 473 100-um bins over 0.70, worst 0.796
   * - equivalence of the routed netlist
     - EQUIVALENT, exit 0
   * - bench with assertions
     - PASS, 11 runs

DRC markers
-----------

Both rules fire along lines where two macros abut back to back: y = 1,736.6 um across the back end's first pair
and the same seam of the other three pairs, and y = 1,000 um across the half-spectrum pair. The edge pairs of M2.b
lie 0.05 um apart, one shape on each macro, and NW.b1 marks their n-wells. The kit's macros do not allow abutment,
so the floorplan needs a gap between the two macros of a pair (a few um, kept free of rows by the halo). That
change moves the floorplan and was not made in this run; the router's own checker saw none of these, since it
checks routing only.

Not run
-------

The ECO revision, which no configuration holds yet, and the hand-off views (``make views`` was written and has
not run).
