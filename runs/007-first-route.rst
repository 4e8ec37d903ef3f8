007 First routed layout
=======================

The tree of run 006 was routed on Metal1 to Metal5 with global-route adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 on Metal4 and Metal5, then filled with plain fill cells. Timing is repaired once more on the global
routes, and antennas are repaired with diodes before detailed routing.

Global and detailed route
-------------------------

Global routing left no overflow: 291 gcell edges are over the adjusted capacity by 820 tracks, all with free
tracks. Repair on the global routes took setup from 0.355 to 0.434 ns and hold from -0.112 to 0.052 ns (macro
DIN at the slow corner). Detailed routing started from 54,270 violations, mostly Metal2 shorts, and was clean
after its second pass, in 47 s on 8 threads. The router's own antenna cure then added 12 diodes and 307 jumpers,
and check_antennas found nothing.

Hold margin
-----------

With repair aiming at 0.05 ns of hold slack after the tree and 0.03 ns on the global routes, the extracted
layout (the platform's nominal rules) kept only 0.016 ns at the slow corner and 0.021 ns at the fast one. Both
margins were raised to 0.08 ns. The extracted hold then rose to 0.063 and 0.038 ns, at a setup slack of 0.387 ns.

Sign-off on the routed DEF
--------------------------

``signoff run --only slack,clocks,electrical`` on a copy of the configuration that points at this layout::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    FAIL  electrical   10 of 19 items passed
      fail slew/func/slow_1p08V_125C: 63 pins over; worst ...u_sideband.rd_addr[2]$_DFFE_PN0P_/SCE 1.483 ns (at most 1.2)
      fail capacitance/func/slow_1p08V_125C: 93 pins over; worst ...g_column[0].u_sram.u_macro/A_DOUT[31] 158 fF (at most 64)
      fail port_buffers: 79 ports meet logic with no buffer or pad between: aclken, aresetn, pix_data[11], ...
    figures: setup_slack_ns=0.33749 hold_slack_ns=0.01414 clock_skew_ns=0.305 port_skew_ns=0.130

- The scan_en tree is held at 0 by case analysis, so repair after placement passed over it, and its routed
  leaves are slow.
- The platform's Liberty gives the read data of the 64x64 and 256x64 macros a limit of 6.4e-14 pF, which repair
  cannot meet, so it leaves those nets unbuffered. Sign-off holds the listed pins to 64 fF.
- No port had a buffer of its own.

Run 008 takes up all three. Sign-off's hold at the fast corner (0.014 ns, with minimum wires) is below the
flow's own 0.038 ns with nominal wires.
