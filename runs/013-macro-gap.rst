013 Macro-pair gap and routed-wire repair
=========================================

Run 012 left 6,198 M2.b and 1,036 NW.b1 markers along the seams of the five back-to-back macro pairs. The
floorplan now keeps the two macros of each pair one row (3.78 um) apart, above the 1.8 um that NW.b1 asks of two
n-wells on different nets, and the floorplan check fails any two macros closer than that. The whole sign-off ran
with ``--record`` on commit 8d7929d, with the kit's main deck only (see below).

What it showed
--------------

::

    PASS  drc          main deck: front, back and wells clean
    FAIL  electrical   slew/func/slow_1p08V_125C: 9 pins over; worst
                       g_lane[0].u_lane.u_cordic.z[16][13]$_DFF_P_/SCE 1.249 ns (at most 1.2)
    figures: setup_slack_ns=0.14961 hold_slack_ns=0.031558

All nine pins hang on one net of scan_en's tree, a buf_1 that the placement's repair had put there and that drove
430 um of wire (0.18 pF). The flow held scan_en at 0 in every timing step after the route stage's own repair of
the tree, so the timer saw no edge on it, and the final reports, taken with the same case analysis, showed nothing.
With scan_en free and nominal wires the pin read 1.12 ns; sign-off's slow corner takes 1.12 times the wire
capacitance.

Fixes tried
-----------

.. list-table::
   :header-rows: 1

   * - change
     - flow setup WNS, slow (ns)
     - result
   * - none (this run)
     - 0.183
     - 9 scan-enable pins over 1.2 ns at sign-off
   * - route stage repair margins 30% slew, 15% load
     - 0.019
     - taken back: 1,967 buffers, and a chain of five buf_1 on a butterfly operand cost 0.16 ns of setup
   * - scan_en's tree walked with the tie-cell trees, drivers of nets over 150 um made size 4
     - 0.195
     - 731 drivers resized; one data net into a column memory then came out of detailed routing 770 um round
       the half-spectrum pair (0.23 pF, 1.47 ns)
   * - as above, plus a repair stage on the extracted routed wires
     - 0.193
     - 3 cells resized, 6 nets rerouted; the detoured net runs straight (0.035 pF)

The last row is the flow of commit 223d0dd. A partial sign-off of electrical and slack on it passed both
(electrical 19 of 19, setup +0.157 ns, hold +0.031 ns).

Not run
-------

The kit's extra rule set stays out of sign-off: in run 012 its first part spent over 70 minutes on rule Act.c
without ending, on one thread, and a release of over 10,000 cells leaves it out too. Its other five parts were
clean on the layout of run 012.
