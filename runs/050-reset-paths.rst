050 Reset paths through the registers' clear arcs
=================================================

Sign-off and the flow time the two resets only up to the registers' clear pins, since the timer leaves the
preset and clear arcs off (its variable sta_preset_clear_arcs_enabled is 0 by default). Nothing timed the path from
a synchronizer through the reset tree and a register's clear-to-Q arc to a macro pin or to a register of the other
clock, which the plan's rule that a memory's controls fall in time for the next edge rests on.
``make check-reset-paths`` (checks/reset_paths.tcl, commit 5461790) turns the arcs on and times those paths on each
level's routed database with the flow's own extraction, one corner a session.

The check was seen to fail on a hand-written layout of both synchronizers with the core reset net made 7 ns late,
and on the same layout with constraints that declare no aclk (make check-reset-paths-bad, in checks-bad)::

    FAIL setup slack -1.713 ns to a register of the other clock, at u_status/D (1 of 2 endpoints below 0)
    FAIL setup slack -2.946 ns to a macro pin, at u_macro/A_MEN (1 of 2 endpoints below 0)
    FAIL no clock aclk
    FAIL no setup path to a register of the other clock

Results on the layouts of run 051
---------------------------------

Worst slack at the slow corner, in ns, with the endpoints below zero. Hold at slow, and setup and hold at fast,
pass on every level (fast setup to macro pins +2.729 ns and hold +0.848 ns on revision A).

.. list-table::
   :header-rows: 1

   * - level
     - macro pins, setup
     - registers of the other clock, setup
     - all paths, setup
   * - revision A
     - -1.749 (11 of 138)
     - -0.557 (72 of 348)
     - -2.825
   * - revision B
     - -1.729
     - -0.564
     - -2.805
   * - compact derivative
     - -2.125
     - -0.761
     - -3.828
   * - low-power derivative
     - -1.752
     - -0.867
     - -3.236
   * - fap_spare
     - -1.623
     - -1.327
     - -3.489
   * - revision C
     - -1.628
     - -1.330
     - -3.493

Revision A, slow corner::

    reset paths slow macro pins  setup  -1.749 ns   138 ends  hold   +2.011 ns   138 ends
    reset paths slow other clock setup  -0.557 ns   348 ends  hold   +1.085 ns   348 ends
    reset paths slow all         setup  -2.825 ns 16545 ends  hold   +0.986 ns 16545 ends

On revisions A and B, fap_spare and revision C every macro pin below zero is an enable of a memory whose words a
core reset does not keep: A_MEN and A_REN of the four FFT delay macros and A_MEN and A_WEN of the two spectrum
stores. On the compact derivative the window memory's A_MEN (-0.445 ns) and A_REN (-0.066 ns) miss as well. Its
A_WEN meets the edge there, so the late enable can make a read at that edge but no write. The controls of the
reference and gain memories meet their edge on every level. Every register of the other
clock below zero is in u_mem_access (its address, data, write and state registers) and one read data register of
the AXI slave, reached from the core reset through the lanes' and back end's idle terms and the window memory's
acknowledge. The class of all paths also holds registers of the same clock without a reset, whose contents a core
reset leaves undefined by design.

The worst path on revision A leaves u_core_reset_sync at 2.43 ns, reaches the first clear pin about 2.6 ns later
through a chain of about 12 repair buffers (rebuffer and load_slew cells), and runs about 3.3 ns from the cleared
register to A_MEN, which needs it by 6.98 ns. The flow's repair never sees these paths, since the arcs are off in
its timing too, and it only holds recovery at the clear pins, which passes by about 1.3 ns.

signoff/pending lists the miss under reset-paths with these figures.

Attempts on revision A
----------------------

Two attempts were made on a trial build of revision A, judged after the clock tree and by the check on the routed
layout. Neither is in the committed flow, since flow/cts.tcl serves every level and the six layouts of run 051
were signed off before they were known. runs/050-reset-tree-trial.diff holds the second as a change to
flow/cts.tcl against commit 5461790.

The paths showed why turning the arcs on in the flow's repair could not suffice: placement's repair had buffered
the core reset net's 2,470 loads for fanout alone (584 buffers, 15 levels after the tree stage's setup repair),
reaching the clear pins 0.6 to 3.7 ns after their own registers' clock, and the synchronizer itself is clocked at
a leaf of the tree, 2.03 ns late. To meet the worst macro path the reset would have had to arrive within 0.8 ns
of the synchronizer, where a tree over the die takes 1.3 to 1.8 ns.

- Attempt 1: the placement buffers of both reset nets are removed, the tree builder makes a tree of buf_8 and
  buf_16 on each reset net ahead of the clock tree (max slew 0.2 ns), and each synchronizer's output flop gets a
  buffer of its own fed from the tree net that launches the reset as early as its hold and removal checks at the
  fast corner allow, with 0.15 ns to spare. Repair on the routed wires then cut one branch into seven weak
  buffers.
- Attempt 2: the same, with the reset trees' buffers and nets kept from repair. The core tree has 383 buffers and
  2,467 sinks at depth 6, the AXI tree 34 buffers at depth 4, and the reset reaches the clear pins 0.70 to 1.29 ns
  after their registers' clock.

.. list-table::
   :header-rows: 1

   * - figure, revision A
     - run 051's layout
     - attempt 1
     - attempt 2
   * - macro pins, setup at slow
     - -1.749 ns
     - +0.290 ns
     - +0.701 ns
   * - registers of the other clock, setup at slow
     - -0.557 ns
     - +0.016 ns
     - +1.244 ns
   * - macro pins and other clock, hold at fast
     - +0.848 / +0.434 ns
     - +0.576 / +0.407 ns
     - +0.486 / +0.415 ns
   * - all paths, setup at slow (ends below 0)
     - -2.825 ns (6,354)
     - -1.656 ns (2,935)
     - -0.768 ns (1,734)
   * - flow's setup at slow, hold at fast
     - +0.206 / +0.072 ns
     - +0.457 / +0.036 ns
     - +0.223 / +0.050 ns
   * - cell area, hold cells
     - 2,959,014 µm², 0.85%
     - 2,957,817 µm², 0.52%
     - 2,948,656 µm², 0.53%

What attempt 2 leaves open: the class of all paths still misses by 0.768 ns at slow, on registers of the same
clock without a reset or under the same reset; the router's repair warns that switching neighbours could move a
reset tree net by 0.68 of the supply, which it can no longer mend on a net kept from repair; in a one-corner fast
session the worst port hold falls to +0.009 ns (scan_in[13] into an aclk register); the synchronizers become the
earliest clock sinks, which raises the clock report's clk skew to 0.687 ns at slow; and the other five levels,
the low-power derivative's clock-gate leaves among them, were not built with it. Sign-off was not run on the trial.
