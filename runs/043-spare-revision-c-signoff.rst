043 fap_spare and revision C: whole sign-offs
==============================================

fap_spare's layout (runs/041-spare-cells.rst, DEF sha256 84a83992...) and revision C, the metal-only ECO on it
(DEF sha256 4ddf4ff0...), each went through the whole sign-off with ``--record``, one after the other. Their rows
are new in runs/signoff.csv. runs/043-spare-revision-c-signoff.sha256 holds both DEFs' checksums and the
low-power derivative's, which CI checks.

fap_spare
---------

``signoff run signoff/fap_spare.toml --record``: 25.7 minutes wall, 16.9 GB in the largest process. The layout was
then rebuilt from the same inputs after the two structures tried below, to the same DEF checksum::

    PASS  clocks       13 of 13 items passed, 575 s
    PASS  power        3 of 3 items passed, 927 s
    PASS  drc          3 of 3 items passed, 1518 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fap_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

equiv and rtl passed with the spares in the netlist and no entry for them, as the plan expected: the spare logic
drives nothing, and the spare flops hold 0 and reach no output with scan_en at 0. The worst recovery path now
ends at a spare flop's reset pin (u_core_reset_sync to spare_c2r5_sdfrbpq_1_0, +1.488 ns at slow), the reset
branches that the spares joined.

.. list-table::
   :header-rows: 1

   * - figure
     - low-power derivative (run 038)
     - fap_spare (this run)
   * - power on test=workload at typical
     - 111.01 mW
     - 112.66 mW (goal 122.6)
   * - of which clock network, registers, logic, macros
     - 25.23, 68.05, 13.16, 4.56 mW
     - 25.88, 69.06, 13.17, 4.55 mW
   * - setup at slow, func / shift
     - +0.258 / +5.955 ns
     - +0.488 / +5.952 ns
   * - hold at fast / slow, func; fast, shift
     - +0.067 / +0.270 ns; +0.056 ns
     - +0.046 / +0.271 ns; +0.046 ns
   * - clock edge at the registers, typical
     - 97.4 ps
     - 96.9 ps, over 25,251 pins
   * - clock latency, register skew, port-register skew (sign-off, slow)
     - 2.121 ns, 0.410 ns, 0.185 ns
     - 2.239 ns, 0.514 ns, 0.195 ns
   * - cell area, standard cells
     - 2,720,007 µm², 143,678
     - 2,748,466 µm², 144,887 (1,758 spares)
   * - static IR drop, worst rail
     - 0.120%
     - 0.070%
   * - hold cells (checks/hold_area.py)
     - 0.93%
     - 0.92%

The power rose by 1.65 mW, against the plan's estimate of 1.4 mW: the registers' group by 1.0 mW (152 clocked
spare flops) and the clock network by 0.65 mW. Setup is 0.23 ns better. The worst setup path of the low-power
derivative does not recur; the tree differs from the low-power derivative's throughout, since the spares change
its sinks. Hold at fast fell by 21 ps in func and 10 ps in shift, on the input port pix_data[7] into
u_distributor.in_data[7], whose leaf arrives 0.1 ns after the tree's mean.

Register skew
-------------

The register skew rose from 0.410 to 0.514 ns, and the mean insertion by 0.12 ns, which the plan had expected to
stay as it was. The project's clock report on the flow's extraction reads the same (skew 0.518 ns, insertion
2.033 to 2.551 ns, against 1.822 to 2.228). The spread is not a few outliers: between the 1st and 99th
percentiles the clk registers span 2.063 to 2.479 ns, against 1.897 to 2.184 ns in the low-power derivative. The
tree builder laid a different tree around the 152 more sinks (889 buffers against 847), and its leaf balance
moved 93 and 58 leaves in its two rounds, against 70 and 32.

Two other structures were tried on the same placement, each through routing and the clock report:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - spares as sinks of the tree (this layout)
     - routed, SIGNOFF PASS; skew 0.518 ns on the flow's extraction
   * - spares off the tree while it is built, joining the leaf of their clock nearest the mean arrival within
       150 µm before the leaf balance, so that the builder sees the low-power derivative's sinks
     - routed; skew 1.292 ns: 848 tree buffers, as in the low-power derivative, but the spares took 152 places
       below the fanout limit that the leaf balance moves leaves to, and the spares themselves arrived from
       1.464 ns, while the gated groups that could not be balanced arrived up to 2.757 ns
   * - the same, joining after the leaf balance
     - the leaf balance moved 62 and 37 leaves, but the repair stage stopped: column memory 2's lead stayed at
       0.285 ns after seven macro rounds, outside 0.3 to 0.5 ns

The second structure's tree stage was the same code as the low-power derivative's with the spares detached, and
its tree still differed, since the spare cells occupy free sites that the tree's buffers and the gates' moves
had used. The tree's result on this placement turns on small changes, as the compact derivative's record already
notes for its macro rounds (runs/026-compact-closure.rst). The first structure is kept: it is the plan's, it
signs off, and it is the only one whose macro rounds converged. The register skew stays open at 0.514 ns against
the low-power derivative's 0.410 ns. No sign-off bar holds it; sign-off's port-register item, the bar behind it,
passes at 0.195 ns.

Revision C
----------

``make metal-eco`` on that layout took under a minute. Its first run put the address decode !a4 & !a5 (a nor2_1
near the register file) at 0.958 ns of transition, since the read path's new and2 hung 500 µm of wire on it; CI
caught this in the ECO's report. The ECO now hands the spares on any rerouted net over 90% of the 0.8 ns limit to a
spare buf_4 beside the net's driver, and on this layout did so for that net alone. Its report::

    spares used 23, nets rerouted 51
    spare_rf0_sdfrbpq_1_1/D slow 1.565 0.637 fast 2.405 0.202
    spare_rf0_aclk_sdfrbpq_1_1/D slow 4.531 0.909 fast 5.501 0.274
    spare_rf0_aclk_sdfrbpq_1_0/D slow 7.878 1.123 fast 10.641 0.384
    u_regfile.irq$_DFF_PN0_/D slow 9.965 1.068 fast 11.486 0.370
    u_axi_slave.s_axi_rdata\[3\]$_DFFE_PN0P_/D slow 1.149 1.564 fast 4.188 0.517

(setup and hold slack in ns at each corner, for caught[3], irq_status[3], irq_enable[3], irq and read data bit 3).
No new input was under the 80 ps hold margin, so no delay cell was used. The router reported no violation and
check_antennas none, and no cell was added, removed, resized or moved.

``signoff run signoff/fap_metal_eco.toml --record``: 27.9 minutes wall, 19.7 GB in the largest process::

    PASS  frozen       5 of 5 items passed, 745 s
    PASS  gatesim      24 of 24 items passed, 947 s
    PASS  rtl          7 of 7 items passed, 1413 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fap_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record

frozen found no change of base layers, ports, pins, pin order or outline against fap_spare's routed DEF, and the
goals held cells added, removed, resized and moved at 0. equiv proved all 25,102 registers of the netlist
against the synthesis of the RTL with revision C's macro (three more than fap_spare's), and rtl against that RTL,
with 2,332 of 79,546 compare points resting on random cycles as in the other layouts. gatesim ran revision C's
bench, with the macro, on the routed netlist. Timing, power, clocks and IR drop read as fap_spare's to within
0.1 ps and 0.01 mW: setup +0.488 ns, hold +0.046 ns at fast, 112.66 mW, register skew 0.514 ns.

The project's equivalence proof of the routed netlist against the RTL with the macro (make equiv EQUIV_OF=revc)
gave EQUIVALENT, and the project's checks on both layouts passed (make checks-spare checks-revc: routed reports,
spare reach, hold area 0.92%, density by region, clock report, scan flush of 16 chains of 1,568 to 1,589 flops).

The hand-off views of both (make views-spare views-revc) were built from sign-off's extraction at each corner
and read back against their own databases within 2 ps (checks/views_readback.sh): res_data's clock-to-output is
3.128 / 1.973 / 1.305 ns at slow, typical and fast, 0.32 ns later at slow than the low-power derivative's, which
the integration notes give.

What went unchecked
-------------------

- The whole sign-off leaves out the kit's extra DRC rules; their run on revision C is run 045 (no marker). fap_spare's
  own GDS has not had them.
- The top-level bench cannot align a set of no_peak with its clear; the register file's unit bench tests that
  case (make check-units-regfile), and was seen to fail on a copy whose clear wins.
- The mutant draw, from revision C's RTL, put no mutant in the new bit's logic; 17 hand-made mutants there are
  killed by the unit benches (run 046).
