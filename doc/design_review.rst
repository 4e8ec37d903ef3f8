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
     - Both resets are sampled by two flops for assertion too, so they reach
       every flop right after a clock edge; memory controls fall together
       and are timed to the next edge.
     - test=reset_core, test=reset_axi (memory contents compared after
       resets); timing of the reset nets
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
       each other within 32 cycles or at least 600 apart.
     - test=gap_lines, test=workload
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
     - none yet. Load classes set for 125 ps at typical (direct up to 30 fF, buf_2 to 58 fF, buf_4 to 112 fF,
       buf_8 to 228 fF) put a buffer behind 2,551 gates, and the routed macro correction then failed to converge
       on that tree. The miss is listed in signoff/pending.
     - clocks of runs/034-low-power-signoff.rst
