037 The flow's power report on workload activity
================================================

The flow's power report now gives a figure on the workload. ``make activity`` runs test=workload in the simulator on
the routed netlist of the low-power derivative (run 034), in four states from X, with the kit's cell models, the
kit's models of the four macros and no delays or timing checks. It writes the toggles of every net of the block as
SAIF. ``make power-report`` reads that activity into run 034's routed database at the typical corner and reports
power by sign-off's groups. The whole test, 645.5 us, ran in 3 minutes on 4 threads and 1.3 GB, and the bench
passed as it does on the RTL::

    FIGURE line_cycles 8192
    FIGURE latency_cycles 887
    BENCH PASS

Cause and fix
-------------

The simulator writes the block's nets at the scope fap_tb/dut, so the wrapper and trace settings of run 032 are
gone. A SAIF with nets was still not enough. read_saif looks up pins, and in a flat netlist the only pins at the top
scope are the ports. The first SAIF annotated 220 of 525,316 pins. The report now writes each net's record again for
every pin on that net, taken from the database's connections, and reads that copy. Every pin is then annotated,
and the step takes 3 s.

Most datapath nets are X until the first line reaches them, 50.3% of all net time over the run. The report shares
that time between 0 and 1 in the ratio of the known time, so that it lowers no duty. A second run with every
register started at 0 gave the same groups within 0.1 mW, so the X time does not move the figure.

The walk from the clock ports no longer fills clock pins. The simulated netlist is the database's own, so no tree
buffer lacks activity. On the ungated tree and on the aclk tree the timer keeps its own clock rate over the file's,
and set_power_activity did not change that on the aclk gate's output. The report counts those loads instead (7,894
of 29,569 clock loads). The annotated share must now be 99%, since every pin should match.

Report lines
------------

With the slow extraction, the default of the flow::

    activity_duration 645521875 x 1 ps
    activity_nets 144547 of 144547 found, X for 50.3% of their time
    annotated_pins 525316 of 525316 (100.0%)
    clock_loads_at_timer_rate 7894 of 29569

    group                       cells  internal_mw switching_mw   leakage_mw     total_mw
    clock_network                           18.257       19.152        0.002       37.411
    registers                               37.714        3.192        0.018       40.923
    logic                                    4.277        9.463        0.014       13.755
    macros                                   4.543        0.020        0.002        4.565
    total                                   64.791       31.827        0.036       96.655

    tree_above_gates             1138        9.084       14.158        0.001       23.243
    gates                        2807        8.437        3.173        0.001       11.611
    tree_below_gates              507        0.736        1.821        0.000        2.557

Comparison with sign-off
------------------------

The flow extracts only the slow and fast corners. They scale the platform's rules by 1.108 and 0.871. We take the
unscaled rules as typical, and give the flow's figure between the two in proportion as an estimate. Sign-off's
figures are those of its power check on the same layout (run 034).

.. list-table::
   :header-rows: 1

   * - group (mW)
     - sign-off
     - slow extraction
     - fast extraction
     - typical, estimate
     - estimate against sign-off
   * - clock network
     - 36.18
     - 37.41
     - 35.46
     - 36.53
     - +1.0%
   * - registers
     - 67.82
     - 40.92
     - 40.56
     - 40.76
     - -39.9%
   * - logic
     - 13.31
     - 13.76
     - 12.85
     - 13.34
     - +0.2%
   * - macros
     - 4.56
     - 4.57
     - 4.56
     - 4.56
     - +0.1%
   * - leakage
     - 0.04
     - 0.04
     - 0.04
     - 0.04
     -
   * - total
     - 121.87
     - 96.66
     - 93.43
     - 95.19
     - -21.9%

Clock network, logic and macros agree within 3.5% at either extraction and within 1% on the typical estimate.
The split of the clock network (23.2, 11.6 and 2.6 mW) is also close to that of sign-off's trial layout in the
plan's power budget (22.2, 11.7 and 2.3 mW). The registers do not agree. They are 26.9 mW (40%) under sign-off.

We looked for the cause and did not find it:

* The Liberty revision is not the cause. The kit's own typical Liberty in place of the platform's moved no group by
  more than 0.02 mW.
* The X time is not the cause. The run that started every register at 0 gave 40.83 mW.
* The time window is not the cause. A window of the four lines alone, from the first line's pix_sol (edge 69,732,
  435.8 us) to the end, gives 98.2 mW on the registers, but also 41.8 mW of logic and 32.1 mW of macros. Only the
  whole run matches sign-off's other groups.
* The gated clock rate is not the cause. The gate outputs switch in 17% of the cycles, and sign-off's clock network,
  which carries that switching, agrees. The plan's power budget gives the same 17% from sign-off's own report.
* Register clock pins at the full clock rate give 99.4 mW, with the clock network unchanged. Sign-off's figure lies
  between the two. It would need the gated registers' clock pins active in about 57% of the cycles, against about
  20% simulated.

Our split of the 40.9 mW is about 13 mW from data and output toggles, 13 mW from the 3,764 registers on the ungated
tree, and 15 mW from the gated registers' clock pins. These parts come from reports with the gated clock pins set
to 0 and to the full rate.

On the merged-gate layout
-------------------------

``make activity power-report`` with its default paths then ran on the low-power derivative's merged-gate layout
(commit a162233, the layout of run 038), in build/activity and build/power-report, and once more with the fast
extraction (``POWER_SPEF=build/low_power/7_final_fast.spef POWER_NAME=7_final_fast``):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - sign-off (run 038)
     - slow extraction
     - fast extraction
     - typical, estimate
   * - clock network
     - 25.23
     - 26.49
     - 24.88
     - 25.76 (+2.1%)
   * - of which above the gates, gates, below the gates
     -
     - 16.00, 3.61, 6.88
     - 14.83, 3.52, 6.52
     - 15.47, 3.57, 6.72
   * - registers
     - 68.05
     - 41.02
     - 40.68
     - 40.86 (-40%)
   * - logic
     - 13.16
     - 13.59
     - 12.71
     - 13.19 (+0.2%)
   * - macros
     - 4.56
     - 4.57
     - 4.56
     - 4.56
   * - total
     - 111.01
     - 85.66
     - 82.83
     - 84.37 (-24%)

The clock network again agrees within a few percent, and the registers again read 40% under sign-off's. The split
of the clock network falls inside the plan's estimates for the merged gates (16 to 19, 3.8 to 4.5 and 6.2 to
7.3 mW), the gates a little under.

Not run or unchecked
--------------------

* The cause of the 27 mW difference on the registers is not known. The flow's figure is 22% under sign-off's in
  total, so it is no stand-in for sign-off's power check.
* No typical extraction exists, so the typical column is an estimate.
* The aclk tree (its gate, 33 buffers, 12 further gates and 134 registers) is reported at the timer's rate for the
  generated clock, 2.4e8 toggles per second, against the simulated 1.6e8.
* ``make check-power-report-bad`` ran through make and failed on its input, a SAIF of RTL net names (2 of 9 nets
  and 4 pins found, "annotated share 0.0% is below 99%"). The good path ran through make on the layout copy of
  run 034 and, with the default paths, on the merged-gate layout. Neither runs in CI.
* The window of the four lines (224.0 mW in all) is not a figure that sign-off reports, and is given for
  information only.
