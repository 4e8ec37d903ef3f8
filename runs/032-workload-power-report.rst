032 Workload activity and the flow's power report
=================================================

The clock tree of the low-power derivative is to be judged at the clock-tree stage on the workload's activity.
Two pieces were written for that. ``make activity`` runs the workload test on the compact derivative's placed
netlist in Verilator and is meant to write every net's toggles as SAIF into build/activity. ``make power-report``
reads a saved stage database at the typical corner, reads that SAIF and reports power by sign-off's groups. The
report also splits the clock network into the tree above the gates, the gates and the tree below them.

Activity
--------

The SAIF output failed, so no power figure on the workload exists yet. Three things went wrong:

* With the bench traced, Verilator 5.046 stopped during conversion with an internal error. A VCD trace of
  the same build stopped the same way::

      %Error: Internal Error: tb/fap_tb.sv:881:7: ../V3Localize.cpp:210: AstVarRef not under function

  With ``-fno-localize`` it stopped with an internal fault instead. Taking the bench and the wrapper out of the
  trace (flow/power_activity.vlt) let the build finish in 5 to 6 minutes.
* The bench then built, but its SAIF held six empty instances under ``power_activity/bench/dut`` and no net.
  This happened with ``$dumpvars(0, bench.dut)`` and with a bare ``$dumpvars``. The rule now stops on a SAIF
  without nets. The cause was not found.
* With a random start state the bench failed (20 errors, the first ``LINE_COUNT before the first line reads
  4f0a4edc``). The Liberty cell models take the reset on an edge only, so registers behind closed gates were
  never reset. When every register and latch starts at zero, the reset value of every flop in the netlist, the
  bench passes::

      FIGURE line_cycles 8192
      FIGURE latency_cycles 887
      BENCH PASS
      - Verilator: $finish at 646us; walltime 5.556 s; speed 116.215 us/s

The whole workload was simulated, 646 us against sign-off's 645.5 us. The figure of 5.6 s holds only while
almost nothing is traced, so the time of a full SAIF run is unknown.

Power report
------------

The report was run on build/compact/5_cts.odb with placement estimates. The input was a SAIF of one net, made
by hand outside the project. The annotation check stopped it as it should::

    power report: 1 of 523529 pins annotated from /tmp/tiny.saif (0.0%)
    power report: annotated share 0.0% is below 80%, so scope power_activity/bench/dut does not fit this netlist

The same SAIF was then read with the share check switched off, which tested only how the report works. The
walk from the clk port found 6,902 clock cells (1,149 buffers above the gates, 2,807 gates and 2,946 buffers
below them). That is the same number of instances as sign-off's clock group on the routed layout. Their power
matched the timer's clock group exactly. It filled 8,190 clock pins, and every gate output lacked activity. The
report took 6 s. Its figures rest on default activity and mean nothing.

Not run
-------

* The comparison with sign-off's 136.3 mW split (clock network 49.9, registers 68.5, logic 13.3, macros 4.6,
  leakage 0.04 mW) was not made, on 5_cts.odb or on 7_final.odb with 7_final_slow.spef, since no SAIF exists.
* ``make check-power-report-bad`` (case tests/cases/power_report_bad, the bench's scope without the wrapper)
  was not run through make. Its failure path was seen only on the hand-made SAIF above.
* The read of escaped flat names (``g_lane[0].u_lane...``) by read_saif, and the origin that it gives the
  annotated pins, are untested.
