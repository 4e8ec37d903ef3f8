Design review
=============

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it and recomputing its budgets.
A second round of cases came later, and the specification carries the fixes of
both. Each row gives the failing case, its severity, the fix or the reason for
none, and the bench run, assertion or flow run that covers it. Bench runs are
named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - A registered res_ready cannot keep valid/ready: a word shown while ready
       falls is either lost or shown twice.
     - serious
     - res_ready drives the output register's load enable and a one-word skid
       select directly; only the FIFO side uses the registered copy.
     - test=ready_random (ready toggled every cycle, each word once and in
       order); placed and signed-off timing of res_ready
   * - Settings copied at line start reach the previous line's last windows,
       which are still in the lanes when the next pix_sol arrives.
     - serious
     - Settings are captured once, at the taken pix_sol, into a two-entry
       store indexed by line parity, which travels with every window and
       column.
     - test=config_change
   * - The across-line unwrap has no valid first line after power-up, core
       reset or a bad line.
     - serious
     - Previous-line-valid flag, cleared by core reset and by a cut line;
       while clear, gy is 0 and the across-line step is skipped.
     - test=reset_core, test=framing; gate simulation from random starts
   * - A memory-window request waits for ever while the core is in reset, or
       for a coefficient slot that streaming never leaves.
     - serious
     - Memory accesses are refused with SLVERR during core reset;
       coefficients are served only while disabled and idle.
     - test=reset_core, test=axi_collide
   * - An output overflow at a line end drops res_eol and joins two lines.
     - serious
     - One FIFO entry is kept for the line end; after a drop the rest of the
       line is dropped except its last word.
     - test=stall_eol
   * - Peak interpolation cannot meet 16 cycles, since the neighbours of a
       late bin left the bit-reversed stream long before.
     - serious
     - Integer peak bin and a tracker with a power-of-two gain, 10 cycles.
     - tracker assertion of the 16-cycle bound; test=carrier_sweep
   * - The tracked centre changes during a window's own sideband read.
     - minor
     - The lane latches the centre once, at the start of the read, and carries
       it with the window.
     - test=carrier_sweep
   * - 7.9 µm² a logic cell is too small for this kit, which has no adder cells
       and gives flops without reset a tie cell.
     - serious
     - 10 µm² a logic cell, tie cells counted; outline fixed from the
       measured area at RTL freeze.
     - trial synthesis record in runs/
   * - The lanes are too dense in a 1,780 µm strip and the back-end pairs do not
       fit 900 µm with halos and a corridor.
     - serious
     - Lanes 2,000 µm and back end 850 µm in the first outline, redone from
       the measured area.
     - floorplan check script; placed density
   * - Separate clk and aclk trees give about 2 ns of skew on every crossing.
     - serious
     - aclk is a gated branch of clk's one tree (aclken port, divide-by-two
       generated clock at the gate).
     - clock report script after the tree
   * - Tracker stage count over 16 with interpolation and a multiplier.
     - minor
     - as the peak interpolation row
     - as that row
   * - SRAM fast corner and access figures were quoted wrongly.
     - minor
     - The memory table uses fast_1p32V_m55C and 4.88 to 5.57 ns.
     - corner set-up in the timing reports
   * - An asynchronous reset of one domain clears memory enables and addresses
       inside the macro's setup and hold window, and changes register outputs
       under running core flops.
     - serious
     - Both resets are sampled by two flops for assertion too, and each
       drives a tree of its own, so they reach every flop soon after a clock
       edge; memory controls fall together and are timed to the next edge.
     - test=reset_core, test=reset_axi (memory contents compared after
       resets); the reset paths through the clear arcs to macro pins, to
       the other clock and to registers that the other reset keeps (make
       checks-reset-paths)
   * - One dropped beat misaligns a lane, and its last window ends short.
     - serious
     - The first lost beat cuts the line in all lanes; the line is padded to
       full length, emitted whole and marked bad.
     - test=overrate
   * - Stages copy live registers at different times, and an AXI reset gives
       a line in flight default settings in its later stages.
     - serious
     - as the settings row: one capture at pix_sol, kept outside the AXI reset
     - test=config_change, test=reset_axi
   * - The centre that a window uses depends on the search band and on input
       gaps: a narrow band lets a window use its own peak.
     - serious
     - Windows are numbered in taking order, and the sideband read of window
       g waits until the tracker has applied window g-1.
     - test=carrier_sweep (narrow band and input gaps)
   * - A stall over two line ends loses a whole line and its res_eol.
     - serious
     - Line ends that find no entry are counted and sent later as zero words
       with res_eol, in line order, ahead of later lines.
     - test=stall_eol
   * - The single-delay-feedback FFT delivers a window's bins only while the
       next window enters, so the last windows of a line before a pause never
       leave, and a plain flush frame would overflow the lane FIFO at
       back-to-back lines.
     - serious
     - Windows are numbered across lines and dealt out in that order, which
       gives every lane at least 128 idle cycles at a line boundary; a lane
       flushes only 40 cycles after a line ends with no new line. Lines follow
       each other within 32 cycles or at least 600 apart. The flush and the gap
       rule were later replaced by an FFT-256 whose stages may run ahead of
       their input by up to their span, so a window's bins leave once it has
       entered and a lane neither flushes nor holds its FIFO back.
     - test=gap_lines, test=workload, test=pause_latency (pauses of 20,000
       cycles after complete windows)
   * - A classifier that takes results at the line rate on average can still
       lose words: with res_ready high in half the cycles at random, the
       bursts of a line's first and last windows, at one word a cycle,
       overfill the 33 places of the output FIFO, skid and port register.
     - minor
     - none in revisions A and B, RTL frozen; the interface specification
       and the integration notes give the bursts and the longest stall
       without loss, 29 cycles
     - test=extremes (stalls of 29 and 30 cycles, random res_ready with gaps
       inside a line)

Compact derivative
------------------

The section of the specification on the compact derivative was reviewed on its own, with the rest of the
specification, the interface specification and the kit's views, before the placements that close the
derivative. The trial layouts of runs/025-compact-trials.rst came before the review and gave its figures.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The half-spectrum pair covers the middle back-end channel's west side and the back-end pairs reach the
       core's east edge, so all north-south wiring of the channel passes the 76 µm gap beside the pair: 316
       tracks on Metal2 and Metal4 against up to 437 nets of the phase-line buses.
     - serious
     - The pair moves 40 µm west, to x = 1,259.8 µm, which makes the gap 116 µm (484 tracks).
     - global route of runs/026-compact-closure.rst: edges over their adjusted capacity from 738 (2,160
       tracks, one over its free tracks) to 561 (1,474 tracks, all with free tracks)
   * - The routed design fills 72.9% of the core, over the 72% limit that the section gave the floorplan
       check, and 73.5% was not cells and macros over the core.
     - minor
     - The section states the formula and both stages, 69.6% placed and 72.9% routed, and the floorplan
       check and the region check hold the derivative to 74%.
     - floorplan check and region density of runs/026-compact-closure.rst
   * - The south pin table listed the scan ports before the control pins, which would put clk at 2,041.5 µm,
       not 1,980, and reads as a change of order from revision A.
     - minor
     - The section gives the clock group's order pin by pin, which is revision A's, with clk at its centre.
     - floorplan check (pin sides); the pins of the final DEF (doc/integration.rst)
   * - The area table's halo and core figures do not follow from 519 rows and 20 µm halos.
     - minor
     - The table takes the placer's and the legalizer's own figures of the cut floorplan (518 rows, halos
       and row ends together).
     - the stage logs of runs/026-compact-closure.rst
   * - The IR note assumed a shorter way to the feed points; the feed lattice is unchanged and the current
       density rises by 11%.
     - minor
     - The note expects about 0.08% of drop, for that reason.
     - sign-off ir of runs/027-compact-signoff.rst
   * - The results port budget left out the port register's clock offset from the mean arrival.
     - minor
     - The section counts it.
     - sign-off slack of runs/027-compact-signoff.rst

Low-power derivative
--------------------

The section of the specification on the low-power derivative was reviewed with the specification's limits and
the compact derivative's clock report only, before the derivative's own placements. Trees of the structure had
been tried on the compact derivative's placed database before the review, and the section gave their wire figure.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Removing the buf_16 cells behind the gates saves at most 12.7 mW from the typical Liberty (10.6 mW of
       internal power, 1.8 mW of input), against 13.7 mW needed. The table dropped the 4.2 mW of switching that
       moves to the gates and gave the logic a saving without reason.
     - serious
     - The table shows the switching that moves, and the tree above the gates gives the rest: its leaf buffers
       are taken from buf_2 and buf_4 only. Smaller data cells are kept in reserve.
     - sign-off power of the trials and of the whole run (runs/033-low-power-trials.rst,
       runs/034-low-power-signoff.rst)
   * - The delay behind a gate ranges from 0.21 to 0.59 ns at slow with the plan's load classes, so one leaf
       cluster can hold 0.375 ns of skew, and balancing it with buffers in the ungated tree costs full-rate power.
     - serious
     - A leaf balance step after the tree moves each leaf whose registers' mean arrival is more than 60 ps off
       to a tree net whose arrival makes up the difference, with no cells added. It did not bring the skew to
       the 0.25 ns aim (0.463 ns at sign-off), and the same step on the routed wires made it worse, so the miss
       stays open.
     - clock report (register skew) of runs/033 and runs/034
   * - The buf_8 class has no upper bound: a gate whose registers span 2,260 µm reads 0.455 ns at the buffer.
       The section's "under 0.3 ns" at the class limits is wrong (0.327 to 0.330 ns).
     - minor
     - A buf_16 class above 400 fF, and the figures corrected. After the tree, a buffer whose registers see an
       edge over 0.35 ns takes the next larger cell.
     - clock report (worst clock transition) of runs/033 and runs/034
   * - Moving a gate to its registers lengthens its enable net, and a gate with a buffer behind it needs its
       enable earlier, by up to 0.16 ns. The section did not time the enable paths.
     - serious
     - The gates' setup checks are timed with every path from the tree stage on, and the stage reports give the
       worst of them.
     - clock-gating setup in the tree stage's reports of runs/033; sign-off slack of runs/034
   * - A longer insertion moves the Liberty view's clock-to-output at res_data and setup and hold at every input
       by the same amount, which the SoC sees although the block's budgets do not.
     - serious
     - The integration notes give the low-power derivative's insertion and clock-to-output against the compact
       derivative's at each corner.
     - views read-back and doc/integration.rst
   * - The section said the gates are slower than gate and buf_16; the Liberty gives 0.39 ns at 50 fF against
       0.42 to 0.44 ns, so insertion need not grow.
     - minor
     - The section derives insertion from the delays behind the leaves and drops the 2.2 ns target.
     - clock report (insertion) of runs/034
   * - The repair rule offered the next larger cell for a gate, which the kit does not have (sg13g2_slgcp_1 is the
       only scan clock gate).
     - minor
     - Gates get a buffer, buffers the next larger cell.
     - the tree stage's log of runs/033
   * - Counts did not agree (25,095 registers against 24,884 + 215; 2,795 gates on clk counting the aclk gate; the
       aclk gate's loads); the merging argument did not follow from eight registers a gate; the cloning figure
       used the slow corner's pin capacitance.
     - minor
     - Counts from the netlist, the merging argument restated, and the cloning cost taken at typical (3.9 µW).
     - this section
   * - Found by the first whole sign-off, not by the review: sign-off holds the clock edge at every register to
       150 ps at the typical corner, and a gate driving up to 50 fF gives 0.21 ns there. 4,226 register clock
       pins were over.
     - serious
     - Load classes set for 125 ps at typical put a buffer behind 2,551 gates, and the routed macro correction
       then failed on that tree. The second structure below merges gates by enable and puts a buffer behind every
       former gate's registers, which meets the edge within the power goal.
     - clocks of runs/034-low-power-signoff.rst; runs/036 and runs/038 for the second structure

Results of the first structure
------------------------------

The low-power derivative's first structure was reviewed after its whole sign-off (runs 031 to 035, the section,
the README and the layout picture), before the second structure was planned.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Merging gates was rejected on a count of loads, while the section's own figures (a gate 3.9 µW, a buffer
       behind it 0.6 to 0.8 µW, a full-rate sink on the tree above) favour it, and the number of enables among
       the 2,807 gates was not given.
     - serious
     - The section gives the gates per enable (374 enables) and merges gates of one enable that lie close.
     - runs/036 and runs/038: 973 gates, 111.0 mW
   * - Placement was not used: the registers of one gate lie up to 2,260 µm apart.
     - serious
     - Named as the second attempt, to run only if merging missed. Merging met every bar, so it was not tried;
       a gate's registers spread over more than 200 µm are split into parts, each with its own buffer.
     - the plan's section (Outcome)
   * - The routed macro correction picked nets by estimate and kept moves that made a lead worse, and stopped
       the flow twice.
     - serious
     - Moves are judged on the re-extracted wires and undone when they do no good; a buffer resize is the
       fallback; the stage stops outside the window.
     - make check-macro-window-bad; runs/036 and runs/038 (no move needed)
   * - The targets table left out the 150 ps clock edge at typical.
     - serious
     - The table lists every sign-off bar that the tree touches, with the flow's target and margin.
     - the plan's section; sign-off clocks in runs/038 (97.4 ps)
   * - Skew 0.463 ns against the 0.25 ns aim; leaves of different kinds are misjudged by up to 0.15 ns.
     - minor
     - Every gated leaf is now a gate and a buffer. Skew fell to 0.410 ns at sign-off and stays over the aim,
       which is no sign-off bar; the port-register item passes at 0.185 ns.
     - runs/038; open in the README
   * - The flow's power report gave no figure, and was tried only in Verilator.
     - minor
     - Activity from the team's simulator over the whole workload; the report agrees with sign-off on the clock
       network, logic and macros, and reads the registers 40% under, cause not found.
     - runs/037; open in the README
   * - CI took 43 minutes, partly because the low-power derivative placed again a placement identical to the
       compact derivative's.
     - minor
     - The low-power derivative starts from the compact derivative's placed database; revision B's ECO and the
       mutants run beside the layout flows.
     - the CI record after release 1.2
   * - repair.tcl extracted twice with no change between; balance_leaves returned an unused value;
       retap_subtree_gates repeats the tree stage's macro-buffer steps; the Makefile near-copied the
       derivatives' extraction and views rules.
     - minor
     - The second extraction and the return value are gone, the Makefile rules come from one template (same
       commands under make -n). The macro-buffer steps are left apart, since sharing them would change the
       compact derivative's tree stage, whose layout must stay release 1.1's byte for byte.
     - the compact derivative rebuilt after these changes to its release checksum; for the low-power derivative
       they came with the second structure, so there is no layout from before them to compare, only the trial
       layout of runs/036 that make rebuilt byte for byte (runs/038)

Second structure of the low-power derivative
--------------------------------------------

The revised section (gates merged by enable, a buffer behind every former gate, targets for every bar that the
clock network touches) was reviewed with the specification's limits, sign-off's list of bars, and run 034's
verdict and clock report only, before the first tree of the new structure.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - The routed edge limit of 0.175 ns at slow leaves no margin: with the correlation's 57 ps it is 150.6 ps at
       typical, and a wire-dominated pin scales by about 1.23 from typical to slow, not by the cells' 1.54.
     - serious
     - Register edges are held to 0.16 ns at slow on placement estimates and again on the routed wires.
     - sign-off clocks on the trial layout, 97.4 ps at typical (runs/036-low-power-merged-gates.rst), and the
       whole sign-off (runs/038-low-power-signoff.rst)
   * - buf_16 has no upper bound: a gate whose registers span 2,260 µm loads its buffer with 566 fF, 155 ps at
       typical before any wire resistance.
     - serious
     - A gate's registers are split into parts of at most 200 µm, each with its own buffer; a driver still over
       the edge at buf_16 stops the flow.
     - the tree stage's log of runs/036 (no driver over the edge at buf_16)
   * - A gate and a buffer give 0.29 to 0.75 ns at slow, not 0.21 to 0.59 ns; gate clocks run up to 0.31 ns
       earlier than in the compact derivative, and the enable paths were given no budget. Insertion can rise by
       about 0.3 ns.
     - serious
     - The enable paths are timed and repaired with every other path from the tree on; the section and the
       integration notes give the new leaf delays and insertion.
     - setup at slow of the tree stage (+0.558 ns on estimates), the routed layout (+0.188 ns) and sign-off
       (runs/038)
   * - A macro hung on a leaf net that drives gates can take it to nine loads, and its buffer's input slows the
       net's gates by up to 70 ps. A delay cell adds 0.278 ns, more than the 0.2 ns window.
     - serious
     - Tree nets are offered to a macro only below the fanout limit; moves are judged on the extracted wires and
       the hold repair on the routed wires runs after them. The fallback resizes the macro's buffer only, with
       no delay cell.
     - electrical and slack of the whole sign-off (runs/038); the repair stage's stop on a window that no net
       meets (make check-macro-window-bad)
   * - The power table counted the register nets twice and gave buffers only their internal power: below the
       gates comes to 6.2 to 7.3 mW, and the total to 112 to 118 mW.
     - minor
     - Table recomputed with every net charged to its driver.
     - sign-off power of the trial layout, 111.0 mW (runs/036)
   * - Merging to 50 fF leaves no room for buffers that grow after the tree: two buf_8 members that become
       buf_16 take the gate to 67 fF, near the 0.44 ns limit.
     - minor
     - Gates merge to 45 fF.
     - the gate-edge stop of the tree and repair stages, which did not act in runs/036
   * - The targets row on port registers read "met" for a skew of 0.463 ns, and at fast run 034's latest arrival is
       149 ps from the mean.
     - minor
     - The row gives sign-off's port-register item as the bar and the skew as the plan's aim only.
     - sign-off clocks of the trial layout, port-register skew 0.185 ns (runs/036)

Spare cells and revision C
--------------------------

The section was reviewed with the statement of work, the limits of both levels, sign-off's help on the frozen,
equivalence and closing topics, run 038, and the placed and routed databases of the compact and low-power
derivatives, before the first sign-off of either level. The reviewer ran no timing; the hold figures are from
run 038's arrivals and the Liberty.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - Spare flops take "the reset of the nearest register", but 22,644 of the 24,884 clk registers have no
       reset (RESET_B on a tie cell); for 58 of 63 grid clusters, that of the one beside the register file
       included, the nearest register has none, and caught[3] would not reset with the core.
     - serious
     - Each spare flop takes a branch of its own clock's synchronized reset, found by tracing reset nets back to
       the synchronizer. The ECO checks that each flop it takes has the clock and reset sources of the register
       it stands beside.
     - the spare stage's log (2,240 core and 213 AXI reset registers found); equiv and rtl of revision C's
       sign-off (reset item)
   * - The 150 µm bar for aclk spares cannot be met by one cluster: the aclk domain has 215 registers (81 behind
       its gates), over 580 by 465 µm, and one cluster leaves 604 µm; two leave 405 µm.
     - serious
     - Three register-file clusters, placed around the aclk registers by the farthest-register rule, and a bar
       of 350 µm from every aclk register, as for the other kinds; the counts were recomputed (1,758 cells,
       1.22%).
     - make check-spare-reach (aclk flops 283 µm); make check-spare-reach-bad
   * - "A path shorter than the hold uncertainty takes the delay cell" never applies: clock-to-output alone is
       0.147 ns at fast. The risk is leaf skew: caught[3] on the earliest clk leaf against the aclk mean leaves
       about 20 ps of hold beyond the uncertainty. The delay cell was given as 0.28 ns at slow; it is 0.58 to
       0.78 ns.
     - serious
     - The ECO times every new register input at both corners on the extracted wires and puts the cluster's
       delay cell in front of each with less than 80 ps, then routes again; delay figures corrected.
     - the ECO's new-path report and hold of revision C's sign-off
   * - The statement of work asks for an ECO's RTL and test change as a patch in eco/ applied to a copy; the
       plan edits the RTL, the synthesis script and the bench in place behind a macro.
     - serious
     - Not taken. The job asks for the change behind a setting in the specification, model and RTL, so that
       every level rebuilds from one checkout and the bench, coverage and mutants run on both revisions. The
       frozen levels are held by their checksums instead: the synthesis without the macro is byte-identical to
       release 1.2's, and CI checks the released DEFs.
     - CI's release checksums; the synthesis checksum in the record of revision C
   * - A window applied at edge 1 or 2 of a core reset is lost: the reset clears caught[3] before aclk takes it.
     - minor
     - The interface specification says such a window may be lost.
     - test=reset_core
   * - The population is not derived from an event bit, which needs two flops in two domains; revision C would
       use both a21oi and both and2 within reach of the register file.
     - minor
     - The section derives the register-file clusters from two event bits: three clusters with two clk and
       two aclk flops each.
     - the ECO's spare report (spares used by kind and distance)
   * - No diode can be added in a metal-only change, and a 600 µm wire on one layer has an antenna ratio of 400
       to 650.
     - minor
     - Every cluster holds an open sg13g2_antennanp; the ECO checks antennas on the detailed wires and stops on a
       violation.
     - the ECO's antenna report and revision C's sign-off (antenna)
   * - The reason for clocked flops said the leaves are at the fanout limit; 240 of 670 clk leaf nets have room.
       The spare clock pins count in the clock edge at typical.
     - minor
     - Reasons restated: a metal-only change can neither resize nor rebalance a leaf; the clock pins are sized
       for like any other.
     - sign-off clocks of fap_spare
   * - Nothing holds fap_spare's setup and register skew to the low-power derivative's.
     - minor
     - The sign-off records of both levels compare setup, skew, power and utilization with run 038. No flow check
       was added, since the flow's own slack moves by a few picoseconds between layouts with no change of path.
     - the records of fap_spare and revision C; fap_spare's register skew came out at 0.514 ns against 0.410,
       and stays open (runs/043-spare-revision-c-signoff.rst)

Elastic FFT-256
---------------

The change that made the lane's FFT-256 elastic was reviewed from the specification (Lane FFT and drain, Rate
and latency, Units), the interface specification (Pixel port), the RTL of the FFT, its butterfly stage, the elastic
twiddle multiplier and the lane, and the two commits that brought the RTL and its tests. The RTL was already in
and passed the bench. Cases that reading left open were run outside the project's checks, and none of these runs
is part of them:

- The FFT-256 alone on 300 random frames, compared bit for bit with the array algorithm, under 265 input
  patterns: input in 1% to 100% of cycles at random, bursts and gaps of 1 to 700 cycles, 121 periodic patterns
  of 1 to 129 cycles on and off, a pause of 1 to 600 cycles at a moving point of every frame, a core reset inside
  every fifth frame, and 40 more runs from random register and macro contents. Every pause of 400 cycles or more
  must end with all complete frames out. Monitors record the age of the queue's head word at each input taken in
  step, the fetch margin, pending pairs overwritten, and inputs that pass their stage's output.
- The top-level testbench at LANES = 1 on cases made with the case generator outside tests/cases: a line cut at
  beat 60, 100 or 150 followed by a line whose pix_sol comes a set number of edges after line_active falls, three
  lines back to back at one beat every four cycles, and one line with gaps of up to 1,000 cycles. At both lane
  counts a monitor records how long each stored window waits for its sideband read.
- Setup at the slow corner of the new paths, on the routed and extracted layouts of revision A and the
  low-power derivative.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - An input comes in step with a macro stage's output before the word it needs is in the read-ahead queue
       ("input with no delay word"). The tightest case is a long burst at full rate that starts with the queue
       full, not a run-ahead: the queue settles at one word, and the head word lands two cycles before it is used.
     - minor
     - None, since it cannot happen with the present read path, but the margin is one cycle. A copy of the stage
       with one more cycle of read latency passes every pattern with none to spare, and one with two more fails,
       so a change of the macro's capture or wrapper needs a deeper queue.
     - the stage's assertion in every bench run; the FFT unit bench, which fails on the copy with two more
       cycles; the extra FFT runs (head word at least two cycles old in both macro stages)
   * - A pair is overwritten in write_word before its write is issued, or a first-half input overwrites a
       difference in the macro before the word holding it is fetched.
     - none
     - None needed. Odd positions come at most every second input, and the pending write issues in the next cycle
       with phase low, at the latest in the cycle of the next odd input, which loads write_word only at its end.
       An input never passes its stage's output, since an input in step produces in the same cycle. The input of
       element p + 1 is therefore taken only once the output has reached p + 1, and the word that the output
       needed for p and p + 1, at the same address, was read four cycles or more before.
     - the extra FFT runs: no pending pair overwritten, and no input ahead of its stage's output in any of the
       eight stages
   * - The fetch gate's modular comparison (the sign of written - (fetch_position + 2 - SPAN) in 10 bits) wraps,
       and a word is fetched before its elements are written or fetching stops.
     - none
     - None needed. fetch_position advances only while the difference is 0 or more, and written never passes the
       input count, which never passes the output position, so the difference stays between -2 and SPAN - 2, far
       inside the 512 that 10 bits allow.
     - the extra FFT runs (-2 to 120 at span 128, -2 to 56 at span 64); a copy with the count as wide as the span
       fails in the first frame
   * - Reset and the first frame: a stage sends an element before its first block has entered, or uses a delay
       register, queue entry or macro word from before the reset.
     - none
     - None needed. Every output position resets to SPAN, in the second half of a block, so the first SPAN inputs
       are only stored. fetch_position resets to SPAN and written to 0, so the first fetch waits for the first
       pair written after the reset. The twiddle index counts samples from reset, as the stage index does.
     - test=reset_core; the extra FFT runs with core resets inside frames and from random register and macro
       contents, all bit for bit
   * - A burst after a long run-ahead: the output has run through a first half and waits at the second, the
       queue is empty, and the input comes back at one sample a cycle.
     - none
     - None needed. The fetch gate closes only while the output leads the input by more than SPAN - 13 elements,
       which the input must bring before it meets the output, and a word is in the queue within seven cycles of
       its pair being taken.
     - the FFT unit bench (pauses of 512 cycles); the extra FFT runs with pauses at every offset of a frame and
       bursts of 1 to 700 samples
   * - Frame tags and out_first after a drain: a frame's first slot leaves before its last sample has entered,
       so the lane takes the previous tag or none, or out_first marks another slot.
     - none
     - None needed. Slot 0 of a frame needs the first stage's element 127, a sum that comes in step with sample
       255, so fft_tag_pop comes after fft_frame_end has counted the frame. Every frame is real, and out_first
       decodes the last stage's index, which counts from reset.
     - test=pause_latency (windows behind pauses of 20,000 cycles); the FFT unit bench and the extra FFT runs check
       out_first at every slot, and in every pattern slot 0 left 20 and slot 255 275 cycles after the frame's last
       sample. Sign-off's mutants run on the top-level testbench only, where the one that moves out_first to slot 2
       survives.
   * - The 255-cycle inverse FFT window and the reorder buffer: the next read's first bin misses step 0 of the
       frame after the last flush frame, two reads start in one window, a read falls behind its window, or the
       reorder buffer gets a third window.
     - none
     - None needed. The first bin reaches the inverse FFT five cycles after ifft_free (start register, rd_en and
       the three-cycle read), so a start at flush step 59 lands on step 0 and a later one waits in IFFT_READ at
       count 0. ifft_next_read and sideband_start allow one start a window, and windows_after_read keeps the
       reorder buffer to two windows. Since the drain latency is fixed, a lane stores windows at least 256 cycles
       apart, and window w + 2 writes its first bin 258 cycles or more after window w's bin 254 has left the FFT,
       while w's read takes 128 cycles from its start.
     - the lane's assertions on the frame counters and tag queues; make check-one-lane (worst latency 1,041
       cycles); the extra top-level runs: every read started at most 2 cycles after its window was stored, at one
       and two lanes, gaps included
   * - lane_idle and the coefficient bus: a coefficient write reaches the window memory while a lane still takes
       samples.
     - none
     - None needed. A coefficient access is refused unless the block is disabled and idle, idle needs every
       lane_idle, and lane_idle needs windows_in_fft at 0, which counts a window from its first sample to its
       stored bins, and every later unit empty. The window memory is read only in the cycle that takes a sample,
       and a disabled, idle distributor takes none. The change only removed the flush term.
     - the window multiply's assertion (sample during a coefficient access); test=axi_collide, which writes a
       coefficient only inside a line. No run writes one between a line's last beat and the lanes going idle.
   * - One lane with the overlap store: the interface specification lets the line after a cut line send pix_sol
       128 cycles after the first clk edge at which STATUS.line_active reads 0. The padding ends with the lane FIFO
       full of window 62's second half just as the overlap store starts to replay its first half, so the FIFO
       frees its first entry only when that replay of 128 samples is done.
     - minor
     - None. The figure is exact for cuts at beats 60, 100 and 150: a pix_sol sampled 128 edges after the first
       edge at which a STATUS read returns 0 loses no beat, and one sampled an edge earlier loses the first beat
       and cuts the line. The rule has no margin and must be counted as the interface specification words it.
       Lines back to back at one beat every four cycles lose nothing.
     - no run of the project, since make check-one-lane sends one line; the extra top-level runs at LANES = 1
   * - Scan and the clock gating of the new enables.
     - none
     - None needed. Synthesis gates the registers enabled by produce, by the delay-register entry decode, by
       read_landed and by the twiddle steps, with sg13g2_slgcp_1 and its test enable on scan_en, and the wrapper
       holds the macro's enable low in shift. The elastic twiddles' table registers load in every cycle and have
       no gate (96 flops in revision A's netlist), which costs clock power only.
     - the scan flush of revision A's routed netlist (25,353 flops on 16 chains); the enables' timing in the next
       row
   * - Timing: the read multiplexers of the delay registers of stages 3 to 8 (up to 32 entries of 32 bits,
       selected by the output position), the in-step compare on the gates' enables, and the fetch comparison in
       front of the macro's A_MEN.
     - none
     - None needed. At the slow corner on the extracted wires, revision A and the low-power derivative keep at
       least 0.417 and 0.464 ns on the butterfly registers behind the multiplexers, 0.533 and 0.517 ns on the
       delay registers, 1.541 and 1.849 ns on the gate enables fed from the stages, and 1.110 and 1.037 ns at A_MEN
       after the 10-bit subtraction and the macro's 0.486 ns setup.
     - setup of these paths on both routed layouts, timed for this review; CI's timing of every level
   * - The macro's output changes on the write that lands between a read and its two-cycle capture.
     - none
     - None needed. Reads and writes issue on opposite phases, so A_REN is never high with A_WEN, and the kit's
       model keeps A_DOUT on a write without A_REN. This rests on the model, as the lockstep stage did.
     - every bench run through the kit's model
