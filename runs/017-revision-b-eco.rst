017 Revision B: the ECO on revision A's routed layout
=====================================================

Revision B tightens two figures of revision A: hold uncertainty from 40 to 60 ps, and the transition limit on
data nets from 1.2 to 0.8 ns. Clock nets keep their 0.5 ns. The clock tree, macros, pins and grid are frozen,
and at most 3% of revision A's instances may be added or resized and 2% moved. With 145,691 instances besides
fill that is 4,370 and 2,913. The ECO stage (flow/eco.tcl) starts from revision A's routed database and never
reruns revision A's stages.

Revision A under revision B's constraints
-----------------------------------------

Before the ECO was written we ran sign-off's slack and electrical checks on revision A's layout with
signoff/fap_eco.toml. Its report shows that 0.8 ns and 60 ps were the figures applied (``set_clock_uncertainty
-hold 0.060000`` in its effective SDC, slew items "at most 0.8")::

    FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 57 pins over; worst u_out_fifo.store[13][10]$_DFFE_PP_/RESET_B 1.157 ns (at most 0.8)
          fail slew/func/typ_1p20V_25C: 2 pins over; worst u_out_fifo.store[13][10]$_DFFE_PP_/RESET_B 0.8946 ns (at most 0.8)
    PASS  slack        42 of 42 items passed
    figures: setup_slack_ns=0.15745 hold_slack_ns=0.010895

The 57 pins at slow lie on 40 nets. We sorted them by what drives the net:

.. list-table::
   :header-rows: 1

   * - class
     - nets (pins)
     - cause
   * - setup-repair buffers and inverters on long nets
     - 20 (26)
     - revision A's routed-wire repair aimed at 1.2 ns less 15%, so nets up to 1.02 ns were left as they were
   * - read data of the first column memory
     - 13 (13)
     - its dout_q registers sit far from the macro, reached through a size-2 buffer on each bit, since the
       two-cycle read leaves those paths slack
   * - scan-enable branches
     - 2 (5)
     - size-4 buffers on long branches into u_res_port and a clock gate's test enable
   * - register outputs and gates on long nets
     - 3 (9)
     - a size-1 register output (start_centre[0] of lane 0's sideband) and two gates, each driving loads far away
   * - constant nets in the output FIFO
     - 2 (4)
     - the reset pins of u_out_fifo's store registers, which the RTL does not reset, are tied high through a
       buffer tree; the timer sees no edge behind a tie cell, so no repair saw these slews

Hold had no miss: the worst endpoint had 11 ps at fast, a scan hop between phase-line read registers on different
clock-gate branches. The flow's own extraction read these slews up to 0.24 ns lower than sign-off (0.902 against 1.142 ns
on dout_q[56] of the first column memory), since sign-off extracts with its own via resistances and takes
1.12 times the capacitance at the slow corner. The ECO therefore times revision A's wires on sign-off's own
extraction of them (``make eco-base`` runs ``signoff run signoff/fap.toml --only parasitics``).

The script
----------

In order: the clock nets and their drivers become dont_touch (6,914 nets, 6,897 cells), every cell of revision A
is locked, drivers of long constant nets are made size 16, every driver whose load sees more than 0.72 ns takes
the next size of its own function (three rounds), what is left is buffered, hold cells go in at the endpoints
for 30 ps beyond the uncertainty at both corners with scan_en free, and setup is repaired without cell moves.
Only resized and new cells are then legalized, only the nets on changed cells are rerouted, antennas are checked
on the detailed wires, and the layout is filled and written as build/revb/8_eco.*.

First try
---------

The first complete ECO passed slack but failed two checks::

    FAIL  frozen    fail clock_tree: 1 changes: clkbuf_0__002038_ (was ... at 3002.88 975.24 MX, is ... at 3004.32 975.24 MX)
    FAIL  electrical  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_out_fifo.store[31][32]$_DFFE_PP_/RESET_B 0.9907 ns

- The repair commands place what they add themselves and push neighbours aside to make room, dont_touch or
  not. Detailed placement then had nothing to move (total displacement 0.0). The fix locks every cell of
  revision A before the repairs, and frees only resized cells before legalization.
- On a constant net the timer gives the driver no transition at all, so the slews it reports there are the
  wire's share alone: 0.60 ns on net3565, where sign-off reads 0.99 ns. repair_design saw 0.60 ns and left the
  net. The fix makes the driver of every constant net whose wire alone gives more than 0.3 ns the largest of its
  kind (two nets). A global-route antenna repair in that try also bridged 122 nets of revision A that had routed
  clean, so antennas are now judged on the detailed wires only.

Result
------

The second try passed the same checks (``--only slack,electrical,frozen``), on the layout that make eco rebuilds:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, revision B's constraints
     - revision B
   * - slew over 0.8 ns, slow (pins)
     - 57, worst 1.157 ns
     - 0, worst 0.722 ns
   * - slew over 0.8 ns, typical (pins)
     - 2
     - 0, worst 0.527 ns
   * - setup slack, slow func (ns)
     - 0.157
     - 0.166
   * - hold slack at 60 ps, fast (ns)
     - 0.011
     - 0.033 (func and shift)
   * - hold slack at 60 ps, slow (ns)
     - 0.187
     - 0.190
   * - cells added / resized / moved / removed
     -
     - 326 / 44 / 25 / 0
   * - nets rerouted (sign-off)
     -
     - 817
   * - hold-cell area (checks/hold_area.py)
     - 0.64%
     - 0.72%

The 326 added cells are 306 hold cells and 20 buffers. Added and resized together are 370 (0.25% of revision
A's instances), and the 25 moved cells are 0.02%. frozen passed logic, ports, pins, pin order, outline and
clock tree with no change, and the supply nets' shapes and pins are those of revision A (checks/grid_compare.py).
The router ended with no violation and check_antennas found none.

Not run here: the whole sign-off of revision B, with DRC, LVS, IR drop and the bench on its netlist, is the next
run.
