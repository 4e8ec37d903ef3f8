016 Bench runs at the interface's extremes
==========================================

Run 014 passed its mutant bars with four survivors of the draw over all modules and two of the control draw.
This work added bench checks for one of them and a twelfth bench run, test=extremes, that drives the pixel and
results ports at the limits of the interface specification. The RTL is unchanged.

STATUS in a core reset
----------------------

The lane FIFO's out_valid without its reset (mutant 22) leaves lane 0's FIFO not empty in the first cycle of a
core reset, until the lane's ready clears it at the next edge, so STATUS.idle reads 0 only at clk edge 3 of the
reset, and only an aclk edge there shows it. The bench now drops rst_n so that clk edges 1 and 3 of the reset are aclk edges, with a read of STATUS
presented before edge 1, and expects the read taken at edge 3 with exactly 0x3. It also expects 0x3 later in
every core reset and during the core reset at power-up, and after each AXI reset it expects line_active to show
whether a line is still in progress. The value 0x3 follows from the definitions of STATUS's bits, since a core
reset empties the distributor, lanes, back end and output FIFO and takes no beat. The interface specification
now states it. A copy of the RTL with out_valid's reset removed failed test=reset_core with::

    ERROR at edge 80331: STATUS at the first aclk edge of a core reset: response 0, 00000001, expected 00000003

Run test=extremes
-----------------

The case is written with the reference model by its own generator in the case folder, from the model's
scenario writer. Its eight lines and the outcomes that the run checks:

.. list-table::
   :header-rows: 1

   * - line
     - condition
     - outcome
   * - 0
     - res_ready low for 30 cycles from the line's first word
     - 33 words, then the line's last word; 2,014 words counted in DROP_COUNT, IRQ_STATUS.out_overflow set
   * - 1
     - starts 32 cycles after line 0's pix_eol; res_ready low for 29 cycles from its first word
     - all 2,048 words as the model gives them
   * - 2
     - starts 33 cycles after pix_eol
     - taken whole
   * - 3
     - starts 599 cycles after pix_eol
     - taken whole
   * - 4
     - starts 600 cycles after pix_eol
     - taken whole
   * - 5
     - random gaps inside the line, random res_ready, then a pause of 2,000 cycles
     - 1,958 words, then the line's last word; 89 words lost
   * - 6
     - one beat every 32 cycles (131,072 cycles), the next pix_sol 32 cycles after pix_eol
     - taken whole
   * - 7
     - normal line after line 6
     - taken whole

The run takes 1.2 s. The bench fails a line with a planned loss that loses nothing, and a line without one that
loses a word. Both failures were seen: a stall of 30 cycles on line 1 gave ``line 0: res_eol on word 33``, and
a planned loss after a stall of 29 cycles gave ``a res_ready stall of 29 cycles lost no word``. The sign-off
bench passes with the twelve runs (17 s, 9.4 s of simulation), and so does the bench with assertions::

    +test=extremes: pass
    bench with assertions: PASS (12 runs)

Gate simulation of all twelve runs on the synthesized and final netlists then in the build folder, from three
random starts and from all ones, passed as well::

    PASS  gatesim      24 of 24 items passed, 867 s

Sweeps behind the figures
-------------------------

These ran on the bench built outside the repository, with edited copies of the workload case.

- Line gap, beats every second cycle: the second line of the workload case is cut (its ninth beat lost, an
  input overflow) when its pix_sol comes 40 to 538 cycles after pix_eol, and taken whole at 39 and at 539.
  Both lanes of window 0 gave the same edges.
- Evenly paced beats: with the gap and the spacing of the next line's first 16 beats both s cycles, the line is
  cut for s from 40 to 61 and taken for 39 and for 62 to 70.
- Stall length: a stall from the first word of a line, or from its ninth word, loses no word at 29 cycles and
  loses the 34th word of the burst at 30.
- Random res_ready with gaps inside the line: seeds 1 to 10 of test=extremes lost 11 to 91 words at line 5's
  end, and seed 5 lost the line from its 46th word. The run keeps seed 1.

Margins of the two control survivors
------------------------------------

A copy of the bench with monitors on the survivors' registers, which the sign-off bench may not reach, measured
how much later a read would have to come before the mutant changes an output:

- reorder write select (mutant 90, lane 1): the number of cycles from the read of a kept phase to the first
  cycle at which the mutant writes another value into that entry. Entry 0 of window 0 is written again in the
  cycle after its read, but that read always comes in the cycle in which the window completes, since the lane's
  output register is free then.
- sideband stored flag (mutant 98, lane 0): the number of cycles from the start of a window's sideband read to
  the first cycle at which the mutant writes another window number into its queue entry, which happens once
  the lane's next window is stored.

.. list-table::
   :header-rows: 1

   * - bench
     - reorder, lane 1 (cycles)
     - sideband queue, lane 0 (cycles)
   * - test=extremes line 0, stall of 30 cycles
     - 178
     - 145
   * - line 1, after 32 cycles, stall of 29 cycles
     - 164
     - 141
   * - line 2, after 33 cycles
     - 164
     - 137
   * - line 3, after 599 cycles
     - 164
     - 149
   * - line 4, after 600 cycles
     - 178
     - 145
   * - line 5, random gaps and res_ready
     - 154
     - 257
   * - line 6, one beat every 32 cycles
     - 178
     - 253
   * - line 7, after the slow line
     - 164
     - 141
   * - the other eleven runs, least
     - 154
     - 137

Lines are counted by the result line in flight when the margin was taken. The monitors ignore resets, so
the entries that test=reset_core empties by its reset were left out of its figures. Neither margin comes near zero at
any extreme. The output FIFO drops words instead of stopping the back end, so res_ready never delays a lane's
reads, and the blanking changes only when a line's first window starts, not the spacing of windows inside a
lane. Slow or gappy input widens the sideband margin, and gaps inside a line cost the reorder margin at most 10
cycles. No port or register shows either mutant within the specification, so both stay listed as survivors
for that reason.

Mutants
-------

``signoff run signoff/fap.toml --only mutants``, before and after:

.. list-table::
   :header-rows: 1

   * - draw
     - run 014's bench
     - this bench
   * - all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - control
     - 18 of 20 (90%)
     - 18 of 20 (90%)

Mutant 22 is now caught by test=reset_core. The survivors and the reasons they stay:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - 8, fft_tag never reset (lane 1)
     - equivalent by reading the RTL: every entry is written by a push before a pop reads it, so the reset value
       never reaches an output
   * - 13, phase-line wrapper's read enable stuck at 1
     - the wrapper then captures DOUT in every cycle, which gives the same data in a simulation without delays;
       only its read-spacing assertion fires, and the mutant check builds the bench without assertions
   * - 17, bit 0 of the constant in ``seq_a - 1``
     - equivalent at two lanes by reading the RTL: the lane takes a window's number only with its first sample, which always comes
       from the a side of the distributor, so common_b's number is never used
   * - 90, reorder write select (lane 1)
     - margins of 154 cycles or more at every extreme above
   * - 98, sideband stored flag (lane 0)
     - margins of 137 cycles or more at every extreme above

Not run
-------

Beats spaced 600 cycles or more inside a line, the other legal pacing of the gap rule, take 2.5 million cycles
a line and were not simulated. The latency limit is checked only at the rated input (test=workload). The
equivalence of mutants 8 and 17 is argued from the RTL above, not proved, and mutant 13 was not run with
assertions on.
