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
