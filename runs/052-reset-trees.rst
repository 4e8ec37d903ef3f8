052 Reset trees in every layout, and the layouts' whole sign-offs
=================================================================

Run 050 found the reset paths through the registers' clear arcs late at slow on every level, by up to 2.1 ns to
the macro enables, and met them on a trial build of revision A with reset trees of their own. That change is now
the committed flow (commit 8026a36), with one addition (7bc1be0): every net of a reset tree keeps the double
spacing that the tree builder gives its root, because repair's crosstalk estimate had flagged a 2.2 mm net of the
core tree at 0.68 of the supply. Every level was built again from the clock tree on, as CI builds it: revision A
at eight threads beside the compact derivative and then the low-power derivative at six, revision B's ECO after
revision A, and fap_spare and revision C's metal ECO after that. runs/052-reset-trees.sha256 holds the six routed
DEFs' checksums, which CI checks.

Revision C's ECO stopped on the new fap_spare: hold repair had put a buffer on caught[0]/D, and the script expected
bit 0's a21o there. It now finds the gates it copies behind buffers and delay cells (4572f84), and uses 29 spares
and reroutes 66 nets with no cell changed.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - level
     - setup at slow
     - hold at fast
     - cell area (µm²)
     - hold cells
     - changes
   * - revision A
     - +0.200 ns
     - +0.041 ns
     - 2,948,052
     - 0.51%
     -
   * - revision B
     - +0.200 ns
     - +0.074 ns
     - 2,950,525
     - 0.58%
     - 310 cells added, 44 resized, 24 moved
   * - compact derivative
     - +0.395 ns
     - +0.018 ns
     - 2,917,123
     - 0.60%
     -
   * - low-power derivative
     - +0.387 ns
     - +0.082 ns
     - 2,821,837
     - 1.06%
     -
   * - fap_spare
     - +0.242 ns
     - +0.079 ns
     - 2,844,221
     - 0.96%
     - 1,758 spares
   * - revision C
     - +0.242 ns
     - +0.079 ns
     - 2,844,221
     - 0.96%
     - no cell changed, 29 spares used, 66 nets rerouted

Every level passes its closure targets (make check-flow and the -eco, -compact, -low-power, -spare and -revc
targets). The hold cells fell from 0.85% to 0.51% of the cell area on revision A, since the reset chains had
taken hold buffers of their own. The core reset's tree has 383 buffers (two sg13g2_buf_16, the rest sg13g2_buf_8)
over 2,469 loads at six levels on revision A, and the AXI reset's 34 over 216 at four; the derivatives' trees have
376 and 35. Repair's crosstalk estimate still gives three long nets of the core tree 0.62 to 0.69 of the supply with the
wider spacing (0.66 on revision A, 0.69 in revision B's ECO). No crosstalk analysis of the routed wires was run.

Reset paths
-----------

``make checks-reset-paths`` now judges a fourth class, the registers of the launching clock that the other reset
keeps (38dadf8): mem_ack and the two write_ack registers run on clk under the AXI reset, and their paths from the
core reset had stood only in the class of all paths. The check finds each synchronizer's registers by the recovery
paths to their clear pins, and its bad layout gained such a register behind the late core reset, on which it fails
(-2.864 ns). Its endpoint file now lists every endpoint that misses and every port (b0c1de3).

Worst setup slack at the slow corner, in ns, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - level
     - macro pins
     - other clock
     - other reset
     - all paths (ends below 0)
   * - revision A
     - +0.734
     - +1.143
     - +3.204
     - -0.840 (1,683)
   * - revision B
     - +0.737
     - +1.141
     - +3.208
     - -0.837 (1,667)
   * - compact derivative
     - +0.994
     - +1.446
     - +2.293
     - -0.368 (334)
   * - low-power derivative
     - +1.058
     - +1.142
     - +2.378
     - -0.181 (97)
   * - fap_spare
     - +0.847
     - +1.071
     - +2.320
     - -0.622 (756)
   * - revision C
     - +0.847
     - +1.069
     - +2.319
     - -0.622 (756)

Hold at slow and setup and hold at fast pass in every class on every level; the least hold is +0.288 ns at fast
to a macro pin (low-power derivative) and +0.239 ns in the class of all paths. Revision A at slow::

    reset paths slow macro pins  setup  +0.734 ns   138 ends  hold   +1.102 ns   138 ends
    reset paths slow other clock setup  +1.143 ns   348 ends  hold   +1.012 ns   348 ends
    reset paths slow other reset setup  +3.204 ns     5 ends  hold   +1.128 ns     5 ends
    reset paths slow all         setup  -0.840 ns 16545 ends  hold   +0.932 ns 16545 ends

The class of all paths misses at slow, and signoff/pending lists it. On revision A its 1,683 endpoints below zero
are 1,673 registers without a reset, 1,472 of them in the FFT stages' delay lines, four registers that the core
reset clears itself, four clock gates whose registers have no reset, and the output res_data[3] (-0.123 ns), whose
res_valid meets its edge (+0.295 ns). On the compact and low-power derivatives every one is a register without a
reset, and on fap_spare and revision C all but the tracker's c[13] and c[14], which the core reset clears. None
holds contents that a reset keeps. The worst macro path shows why the class cannot be met: the synchronizer is
clocked at 1.33 ns, its output leaves at 1.66 ns, and the register it clears takes the reset about 0.8 ns after its
own clock edge at 2.0 ns. A reset that reached the clear pins before that edge at slow would reach them ahead of it
at fast too, where the removal checks forbid it, so a path from a cleared register through a long cone into an
unreset register has less than a cycle.

Sign-off
--------

Each level had a whole sign-off with ``--record``, one at a time, in the order revision A, revision B, revision C,
the low-power derivative, fap_spare and the compact derivative. Revision A's ran beside the layouts, checks and
bench runs, the others beside the views and checks only, but for the last two: fap_spare's beside the clock reports
of run 054 and bench runs, and the compact derivative's as below. Revision C's first run was stopped when revision
B's showed the bench's thirteenth run (Mutant survivors, below). The compact derivative's sign-off was killed by
the kernel for want of memory twice while the extra DRC rules ran on revision A beside it (run 055): 29 minutes in,
after its sdc check, with the rules' parts holding about 21 GB, and 24 minutes in, after its power check, with
their last part holding 13 GB. Its third run began with the DRC run made the kernel's first victim, ran alone once
that had ended 14 minutes later, and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - compact derivative
     - low-power derivative
     - fap_spare
     - revision C
   * - verdict, checks passed, minutes
     - PASS, 29, 58
     - PASS, 30, 45
     - PASS, 29, 45
     - PASS, 29, 47
     - PASS, 29, 47
     - PASS, 30, 43
   * - setup at slow, func / shift (ns)
     - +0.135 / +5.784
     - +0.135 / +5.784
     - +0.471 / +5.915
     - +0.482 / +5.923
     - +0.257 / +5.918
     - +0.257 / +5.918
   * - hold, func at fast / slow, shift at fast (ns)
     - +0.038 / +0.079, +0.038
     - +0.083 / +0.177, +0.055
     - +0.020 / +0.215, +0.020
     - +0.083 / +0.258, +0.083
     - +0.072 / +0.304, +0.084
     - +0.072 / +0.304, +0.084
   * - worst data transition at slow (ns)
     - 0.968
     - 0.732
     - 0.686
     - 0.677
     - 0.671
     - 0.671
   * - clock edge at typical (ps)
     - 113.0
     - 113.1
     - 140.2
     - 99.4
     - 101.1
     - 101.1
   * - power on test=workload (mW)
     - 123.91
     - 123.91
     - 120.98
     - 104.73
     - 106.73
     - 106.73
   * - of which clock, registers, logic, macros (mW)
     - 45.68, 59.71, 14.05, 4.48
     - 45.66, 59.70, 14.06, 4.48
     - 42.59, 59.51, 14.40, 4.48
     - 26.63, 59.34, 14.29, 4.48
     - 27.66, 60.34, 14.25, 4.48
     - 27.66, 60.34, 14.26, 4.48
   * - IR drop, VDD / VSS
     - 0.046% / 0.076%
     - 0.046% / 0.076%
     - 0.137% / 0.077%
     - 0.080% / 0.067%
     - 0.051% / 0.058%
     - 0.051% / 0.058%
   * - clock latency, register skew, port skew at slow (ns)
     - 1.855, 0.618, 0.212
     - 1.855, 0.618, 0.213
     - 1.944, 1.035, 0.147
     - 1.972, 1.165, 0.108
     - 1.934, 1.123, 0.162
     - 1.931, 1.123, 0.162
   * - cell area (µm²), placed cells
     - 2,948,052, 150,532
     - 2,950,525, 150,842
     - 2,917,123, 151,642
     - 2,821,837, 150,346
     - 2,844,221, 152,220
     - 2,844,221, 152,220

Revision A's run::

    PASS  slack        42 of 42 items passed, 1406 s
    PASS  macros       19 of 19 items passed, 1866 s
    PASS  mutants      2 of 2 items passed, 2239 s
    PASS  drc          3 of 3 items passed, 3451 s
    SIGNOFF PASS fap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B's second run::

    PASS  frozen       6 of 6 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 2684 s
    SIGNOFF PASS fap_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Revision C's run (43 minutes)::

    PASS  slack        42 of 42 items passed, 572 s
    PASS  frozen       5 of 5 items passed, 1110 s
    PASS  power        3 of 3 items passed, 1276 s
    PASS  drc          3 of 3 items passed, 2554 s
    SIGNOFF PASS fap_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The low-power derivative's run (47 minutes)::

    PASS  slack        42 of 42 items passed, 555 s
    PASS  power        3 of 3 items passed, 1471 s
    PASS  drc          3 of 3 items passed, 2833 s
    SIGNOFF PASS fap_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

fap_spare's run (47 minutes)::

    PASS  slack        42 of 42 items passed, 724 s
    PASS  power        3 of 3 items passed, 1527 s
    PASS  drc          3 of 3 items passed, 2794 s
    SIGNOFF PASS fap_spare: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The compact derivative's run (45 minutes)::

    PASS  slack        42 of 42 items passed, 630 s
    PASS  power        3 of 3 items passed, 1503 s
    PASS  drc          3 of 3 items passed, 2676 s
    SIGNOFF PASS fap_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Project checks
--------------

- Revisions A and B: the bench with assertions (12 runs), the scan flush (16 chains), the four-state reset check,
  the hold cells, the ECO forecast, the region density and the grid comparison pass. The clock report fails at slow
  on three macros, listed pending: the column memories g_column[1] and g_column[2] lead by 0.262 and 0.263 ns, and
  lane 0's window memory by 0.509 ns (0.508 on revision B), against the window of 0.3 to 0.5 ns. The other 15 lie
  at 0.312 to 0.490 ns.
- The compact derivative passes the region density (back end 0.728 against 0.74, run 051: 0.748) and the clock
  report (leads 0.335 to 0.458 ns, run 051: one at 0.553), so both of its rows leave signoff/pending.
- The low-power derivative, fap_spare and revision C pass the hold cells, density and clock report (leads 0.327 to
  0.456 ns, and 0.327 to 0.489 ns on the other two). fap_spare's spare reach passes (largest 308 µm against 350).
- Every scan flush passes (16 chains), the equivalence proofs of revisions B and C and of the three derivatives end
  EQUIVALENT (make equiv), and the project checks on their bad inputs pass with all 21 (make checks-bad).

The clock report's register skew now counts the synchronizers, which are the earliest sinks: 0.609 ns at slow on
revision A (earliest 1.264 ns, mean 1.626 ns), against 0.549 ns in run 051.

Mutant survivors
----------------

Revision A's mutants check passed its bars (27 of 30, control 16 of 20) with the seven survivors of run 049.
test=dc_peak first joined sign-off's bench as a thirteenth run (commit a44b09d). Revision B's whole sign-off with it
killed survivor 33, and failed on the design check, which holds the bench to twelve runs::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL fap_eco (not signed off): 29 passed; failed: design; not applicable: rebuilt, levels, faults, record

Every other check of that run passed. The run now stands outside sign-off as a project check (make check-dc-peak,
in CI, commit 6a2381a), so sign-off's draw still lists survivor 33, which that check kills. Revision B's sign-off
was started again, and revision C's, which had begun with thirteen runs, was stopped.

- Survivor 33, the elastic FFT's first-slot compare with bit 1 inverted in lane 1, moves the first output slot to
  slot 2, so bin 0 leaves the window's peak search. Every run had a band from bin 8 or more. test=dc_peak runs two
  lines under BAND 0 to 120 with bright zones whose windows peak at bin 0. It passes on the RTL, with and without
  revision C's macro, and fails with the mutant (line 0 column 1520: got 0000fff6, expected 0000fff9). The kill is
  narrower than it looks: with the Hann window bin 1 carries half of the DC, so the mutant picks bin 1, and the
  words differ only in the recovery after each zone.
- Survivor 101 names the step of the shared inverse-FFT step net, and its mutated register is the stage-4 twiddle's
  cosine, loaded in every cycle. The lockstep table index moves only at a step, so the mutant differs only at a
  step that follows a cycle without one. A frame enters at one bin every two cycles and is followed by two flush
  frames stepped in every cycle, and each sample j reaches the stage-4 twiddle 69 + j steps after its frame's
  first, so all 64 real samples pass it during unbroken flush steps. Samples after a gap are flush zeros, or after
  a core reset data of frames that leave before the first real output and never reach the CORDIC. All 13 runs
  (sign-off's twelve and test=dc_peak) pass with the mutant on stage 4 and on every lockstep twiddle of both lanes,
  and a shadow assertion found the changed cosine only against zero inputs or those frames.
- Survivor 107 is bit 39 of lane 0's fft_tag, which is bit 5 of entry 1's sequence number. At two lanes lane 0's
  k-th push has sequence 2k mod 256 and goes to entry k mod 4, and at most one push falls between an entry's push
  and its pop, so the held bit is bit 5 of s - 2 or s + 2, which equals bit 5 of s for every s that entry 1 holds.
  A core reset clears the numbers, pointers and entries together, and a cut line still sends all 63 windows. All 13
  runs pass with the mutant in one and in both lanes, and a shadow assertion at every pop of entry 1 found the bit
  equal. At three lanes the argument fails, and no level uses three.

These runs and assertions were made on scratch copies of the bench and RTL and are not in the project's checks. The
probe also found that the 64x64 wrapper's read-spacing assertion has no reset guard: built with random initial
values, every run stopped on it at 3 µs.
