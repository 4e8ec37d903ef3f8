024 Wire values and extraction calibrated against sign-off
==========================================================

The flow's own extraction of revision A reads slews up to 0.24 ns lower than sign-off's extraction of the same
wires, so a layout closed on the flow's numbers can miss at sign-off. We fitted the flow's wire and via resistance
and capacitance, per layer and at the slow and fast corners, to sign-off's extraction of revision A
(``make eco-base``), and timed revision A on both extractions. A new derivative layout is to take the calibrated
values from its first placement. Revisions A and B keep the platform's values and are not rebuilt.

All figures come from this run, on revision A's routed layout in build/flow (7_final.def, sha256 77e7d3e9…)
and sign-off's SPEFs in build/revb/base/parasitics, with ``make calibration`` and ``make correlation`` at four
threads (flow/calibration.mk, about 25 s and 60 s).

Cause
-----

flow/rc_calibrate.py reads the routed length on each metal layer and the cuts on each via layer of every net from
the DEF, and fits each extraction's resistor sum and total capacitance of the 146,639 routed nets to them. Its
report (build/calibration/rc_fit.txt) shows two causes::

    resistor sum on routed length and cuts (ohm/um, ohm a cut)
       flow: Metal1 0.6859 Metal2 0.4385 Metal3 0.4391 Metal4 0.4395 Metal5 0.4396 | Via1 1.93 Via2 2.01 Via3 1.98 Via4 2.02  rms 0.18 ohm  r2 0.99999
       slow: Metal1 0.6889 Metal2 0.4380 Metal3 0.4427 Metal4 0.4356 Metal5 0.4407 | Via1 20.11 Via2 20.04 Via3 20.09 Via4 20.01  rms 0.83 ohm  r2 0.99996
      sign-off = 1.0015 x flow + Via1 18.18 Via2 18.05 Via3 18.08 Via4 17.95 ohm a cut  rms 0.89 ohm (difference before: rms 169.1 ohm)

    slow capacitance = 1.1080 x flow  rms 0.496 fF  r2 0.99885  (sum ratio 1.0795)
      nets      0-20 um:  71937, flow x factor / sign-off median 1.1053, 5% 0.999, 95% 1.330
      nets    20-200 um:  69374, flow x factor / sign-off median 1.0273, 5% 0.978, 95% 1.111
      nets  200-1000 um:   5114, flow x factor / sign-off median 0.9998, 5% 0.962, 95% 1.049
      nets over 1000 um:    214, flow x factor / sign-off median 0.9961, 5% 0.971, 95% 1.026
    fast capacitance = 0.8706 x flow  rms 0.390 fF  r2 0.99885  (sum ratio 0.8482)

- Via resistance. Wire resistance agrees within 1% on every layer, but the flow's extraction gives 2 ohm a cut
  where sign-off gives 20. Extraction reads cut resistance from the technology, and the platform's wire values
  (``set_layer_rc -via ... -resistance 2.0E-3`` in kohm, without a corner) overwrite it there: revision A's
  database reads 2.0 ohm on Via1 to Via4. Sign-off extracts with the LEF's 20 ohm. The 1,095,614 signal and
  clock cuts of revision A make up 87% of sign-off's resistor sum (21.9 of 25.3 Mohm), and along the paths from
  driver to load the flow's resistance is 0.28 of sign-off's (median over the 62,572 load pins with more than
  1 ps of Elmore delay).
- Capacitance. One factor a corner explains sign-off's net capacitance: 1.108 at slow and 0.871 at fast, which are
  sign-off's corner factors of 1.12 and 0.88 on its nominal extraction, 1.1% below the flow's. After the factor,
  nets over 200 um are within 0.4% in the median. Nets under 20 um read 10% high, because the flow's extraction
  counts the metal pads of each via (19 to 101 aF a cut in a one-off fit of the difference of the two
  extractions) and sign-off's does not.

Per-layer capacitance factors do not explain the data better. The fit of both extractions on length per layer
with a term for pins and one for cuts gives sign-off to flow ratios of 1.10 to 1.17 with r2 0.963, against 0.99885
for one factor. In a one-off run outside the make targets we extracted revision A once with each layer's
capacitance doubled in turn, which splits every net's capacitance by layer exactly. Sign-off's totals fitted on
those parts give 1.128, 1.069, 1.102, 1.159 and 1.093 on Metal1 to Metal5, which lowers the rms only from 0.496 to
0.431 fF, and the factors move with the sample (Metal2 1.069 over all nets, 1.140 over nets longer than 200 um).
The extraction therefore takes one capacitance factor a corner. TopVia1 carries no signal in revision A (no signal
or clock cut in the DEF), so it keeps its value.

Fix
---

``make calibration`` writes flow/rc_calibrated.tcl from revision A's DEF and SPEF, sign-off's SPEFs at slow and
fast, and a placement estimate of revision A (flow/rc_steiner.tcl). The file is committed and no stage remakes it.

- ``extract_calibrated BUILD STAGE`` writes two copies of the platform's rules into BUILD, with every coupling and
  fringe capacitance scaled by 1.1080 (slow) and 0.8706 (fast) and the resistances kept. For each corner it sets
  Via1 to Via4 to 20.11, 20.04, 20.09 and 20.01 ohm, extracts, writes BUILD/STAGE_slow.spef or _fast.spef and puts
  the cut resistances back, then reads each file for its corner. A DEF written from revision A's database before
  and after it was byte-identical to 7_final.def, and the cuts read 2.0 ohm again.
- ``set_calibrated_wire_values`` sets sign-off's slow figures for the estimates: the fitted wire resistance per layer
  and 20 ohm a cut, capacitance per layer fitted on routed length alone (114, 170, 176, 150 and 121 aF/um on Metal1
  to Metal5), signal wires at 1.664 ohm and 171 aF per um of the placement estimate's Steiner length, and clock
  wires at 2.045 ohm and 115 aF per um of route. Then it sets the routing layers.

Every corner takes the slow values without ``-corner``, as the platform's values are taken. We first wrote them
per corner, and then the router's global-route estimate added about 0.6 fF at every pin: nets under 20 um had 1.87
times sign-off's capacitance, and setup on the 100 endpoints below read 0.478 ns pessimistic on average. The same
values without ``-corner`` give 0.945 times and 0.027 ns optimistic. One ``set_layer_rc -layer`` or
``set_wire_rc`` line with ``-corner`` was enough to bring the first behaviour back, while a via with ``-corner``
was not. Without a corner the cut resistances also go into the technology, so a later plain
extraction in the derivative reads 20 ohm as sign-off does.

Correlation
-----------

flow/rc_correlation.tcl times revision A's routed database with constraints/fap_func.sdc and
constraints/fap_eco.sdc (revision B's figures) and propagated clocks. The functional file carries the 5% early
and late derates on cells and on nets that sign-off applies. "Sign-off" below is sign-off's own SPEF at each
corner read into the router's timer with the same constraints and derates. It gives 0.157 ns setup at slow,
0.011 ns hold at fast and 1.145 ns on dout_q[56] of the first column memory, where sign-off's own checks gave
0.157, 0.011 and 1.142 ns (run 017). Sign-off's worst transition, 1.157 ns on a reset pin of u_out_fifo that is
tied high through buffers, has no figure in the router's timer, which sees no edge behind a tie cell, so such
constant nets are not among the 100 pins.

On sign-off's SPEF we chose the 100 endpoints with the worst setup slack at slow, the 100 with the worst hold slack
at fast and the 100 pins with the largest transition. The transition figure is the larger of the two corners,
which is the slow one on all of these pins: the worst transition at fast is 0.580 ns, below the smallest of the
100 (0.751 ns). Every other state reports the same endpoints and pins. The difference is the state's figure less
sign-off's, in ns, and optimistic means a larger slack or a smaller transition than sign-off's
(build/calibration/correlation.txt; all 300 rows are in runs/024-rc-calibration.csv, generated by
flow/rc_correlation.py).

.. list-table::
   :header-rows: 1

   * - figure, extraction
     - mean difference
     - mean absolute
     - largest optimistic
     - largest pessimistic
     - worst of the 100 (sign-off's)
   * - transition, before
     - -0.093
     - 0.093
     - 0.242
     - 0.000
     - 0.931 (1.145)
   * - transition, after
     - 0.000
     - 0.011
     - 0.035
     - 0.046
     - 1.145 (1.145)
   * - setup slack at slow, before
     - +0.055
     - 0.055
     - 0.132
     - 0.005
     - 0.193 (0.157)
   * - setup slack at slow, after
     - -0.056
     - 0.056
     - 0.000
     - 0.096
     - 0.107 (0.157)
   * - hold slack at fast, before
     - +0.028
     - 0.028
     - 0.060
     - 0.000
     - 0.062 (0.011)
   * - hold slack at fast, after
     - 0.000
     - 0.001
     - 0.004
     - 0.004
     - 0.012 (0.011)

Before is the flow's extraction as released (build/flow/7_final.spef at both corners), and after is
``extract_calibrated``. The worst of the whole design equals the worst of the 100 in every state of this table.
Along each path from driver to load pin, at slow::

    before   62572 pins over 1 ps: path resistance 0.280 (0.162 to 0.524), Elmore 0.302 (0.148 to 0.582); 1278 pins over 20 ps: Elmore 0.588 (0.390 to 0.813)
    after    62572 pins over 1 ps: path resistance 0.997 (0.993 to 1.003), Elmore 1.128 (0.956 to 1.565); 1278 pins over 20 ps: Elmore 1.062 (0.935 to 1.420)

Transitions and hold now agree with sign-off. Setup reads 56 ps pessimistic on average, at most 96 ps. In a
one-off run with the via resistances calibrated and the capacitance left at the flow's, the same endpoints read
42 ps optimistic on average, so setup follows the capacitance of the many short nets on its paths, which the
factor that fits the long nets puts 10% high through the via pads. No rules factor can take the pads out alone,
and the error is on the safe side.

Global-route estimates
----------------------

On the global routes stored in revision A's database, ``estimate_parasitics -global_routing`` with the platform's
values (``source setRC.tcl`` as the flow does now) and with ``set_calibrated_wire_values``, on the same endpoints
and pins:

.. list-table::
   :header-rows: 1

   * - figure, values
     - mean difference
     - mean absolute
     - largest optimistic
     - largest pessimistic
     - worst of the 100
   * - transition, platform
     - -0.160
     - 0.174
     - 0.419
     - 0.261
     - 1.406
   * - transition, calibrated
     - -0.053
     - 0.109
     - 0.306
     - 0.132
     - 1.173
   * - setup slack at slow, platform
     - +0.047
     - 0.060
     - 0.174
     - 0.068
     - 0.096
   * - setup slack at slow, calibrated
     - +0.027
     - 0.039
     - 0.122
     - 0.048
     - 0.123
   * - hold slack at fast, platform
     - +0.063
     - 0.063
     - 0.261
     - 0.003
     - 0.081
   * - hold slack at fast, calibrated
     - +0.004
     - 0.023
     - 0.130
     - 0.049
     - -0.038

The calibrated values cut the mean absolute error of the estimates by a third (transition, setup) to two thirds
(hold), but single pins are still off by up to 0.31 ns of transition on the optimistic side. Over the whole
design, both estimates put their worst setup at u_res_port.res_data[13] (-0.253 ns with the platform's values,
-0.542 ns with the calibrated ones), behind net22336, which they price at 0.24 and 0.30 pF where sign-off extracts
65 fF. Its global route was not examined.

Not done
--------

- No layout was placed or routed with these procs in this run, so their effect on a layout is not seen here.
- Only revision A's layout was fitted. The factors hold for the platform's rules file and the kit's LEF as they
  are, and ``make calibration`` must be run again if either changes, or sign-off's extraction does.
- Setup at fast, hold at slow and the scan mode were not compared.
- Placement estimates were compared on net totals only, not timed: with the calibrated values their capacitance
  is 0.985 of sign-off's (0.997 with the platform's) and their resistor sum 0.894 (0.620).
