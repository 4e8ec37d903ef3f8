028 Release 1.1
===============

A fresh clone of commit d3030bc, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``. It
built revision A, revision B's ECO and the compact derivative, ran the three whole sign-offs against the release
bars one after the other, then the project's checks on all three layouts, the equivalence proofs of revision B
and the derivative, and the views of all three with their read-back. Every step passed and make exited 0 after
1 h 46 min::

    SIGNOFF PASS fap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fap_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fap_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run read the lock against the locked limits and passed it, and the record check compared every main figure
with runs/signoff.csv (18 of 18 for fap and fap_compact, 19 of 19 for fap_eco). The goals passed: the die area of
the derivative, 5,699,142 of at most 5,699,430 µm², and revision B's cells added and resized together, 370 of at
most 4,370. No check is listed as not run in any of the three reports.

The rebuilt routed DEFs of revisions A and B are those of release 1.0, byte for byte
(``sha256sum -c runs/021-release-1.0.sha256``: both OK), and the derivative's is the one of runs 026 and 027
(sha256 638b8b2e...), so these runs repeat those figures exactly.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory in use on the machine
   * - synthesis, revision A's layout, the ECO to revision B, the derivative's layout, all to GDS
     - 10 minutes
     - 14.8 GB
   * - whole sign-off, revision A, --release
     - 25 minutes
     - 38.5 GB
   * - whole sign-off, revision B, --release
     - 26 minutes
     - 40.4 GB
   * - whole sign-off, compact derivative, --release
     - 24 minutes
     - 38.6 GB
   * - checks on all three, equivalence of revision B and the derivative, views and read-back
     - 19 minutes
     - 14.9 GB
   * - make signoff in all
     - 1 h 46 min
     - 20.3 GB in the largest single process

Memory in use is free's "used", sampled every 15 seconds while the step ran with nothing else on the machine. The
largest single process is GNU time's figure for the whole make.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - compact derivative
   * - setup slack, slow, func / shift (ns)
     - 0.157 / 5.938
     - 0.166 / 5.938
     - 0.480 / 5.965
   * - hold slack, fast / slow, func (ns)
     - 0.031 / 0.207 at 40 ps
     - 0.033 / 0.190 at 60 ps
     - 0.058 / 0.161 at 60 ps
   * - worst data transition, slow (ns)
     - 1.157 (limit 1.2)
     - 0.722 (limit 0.8)
     - 0.666 (limit 0.8)
   * - clock slew, typical (ps); skew (ns); latency (ns)
     - 117.5; 0.267; 1.856
     - 119.7; 0.265; 1.852
     - 117.3; 0.348; 1.825
   * - IR drop, worst rail
     - 0.068%
     - 0.068%
     - 0.090%
   * - power, test=workload (mW)
     - 135.2
     - 135.2
     - 136.3
   * - cell area (µm²), utilization
     - 2,875,091, 65.4%
     - 2,877,878, 65.5%
     - 2,877,834, 72.9%
   * - die area (µm²)
     - 6,332,700
     - 6,332,700
     - 5,699,142
   * - hold-cell area (checks/hold_area.py)
     - 0.64%
     - 0.72%
     - 0.66%
   * - cells added / resized / moved; nets rerouted
     -
     - 326 / 44 / 25; 817
     -
   * - mutants, all / control; coverage, lines / branches
     - 27 of 30 / 18 of 20; 99.1% / 99.5%
     - the same
     - the same
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
   * - res_data clock-to-output in the views, slow / typical / fast (ns)
     - 3.006 / 1.911 / 1.278
     - 3.008 / 1.911 / 1.278
     - 2.572 / 1.651 / 1.122

The project's checks that ran after the sign-offs all passed: the bench with assertions (12 runs), the
four-state reset check, the routed reports against each layout's targets, scan flush of all 16 chains on each
routed netlist, clock report at slow and fast, hold-cell area, region density, the ECO forecast, revision B's grid
against revision A's, and the equivalence proofs of revision B's and the derivative's routed netlists with the
RTL (EQUIVALENT, certificate accepted), then the views of the three layouts and their read-back.

What went unchecked
-------------------

- At a release the whole sign-off leaves out the kit's extra DRC rules on a design of over 10,000 cells. They ran
  in runs of their own: revision A in run 015, revision B in run 023, and the derivative in run 029, after this release.
- Density rules were not checked, since the block has no metal fill (doc/integration.rst, Fill and rule checks).
- The SRAM macros are black boxes to DRC and LVS (the kit's cells).
- Sign-off's equivalence check compares with scan_en at 0, leaves the 16 scan outputs uncompared, and rests about
  2,330 of 79,537 compare points on 20,000 random cycles in each of the three runs; the project's own proofs of
  revision B and the derivative are complete, but hold scan_en at 0 too.

Runs that did not become the release
------------------------------------

Two earlier starts of the same command were stopped:

- Commit d5a7902 from a clone in a folder where the lock check found no locked files to compare: the lock check
  read not applicable (``SIGNOFF PASS fap: 29 passed; not applicable: lock, ...``). It was stopped after revision
  A's run, and the release runs from a clone beside the working checkout since.
- Commit d5a7902 again, from such a clone: revision A passed as above, and revision B failed only its record
  check, ``1 figures are not in runs/signoff.csv (--record writes them): cells_added_resized``, the figure of the
  goal that run 022 introduced. It was stopped during the derivative's run. Commit d3030bc adds the figure, written
  by a frozen and goals run with ``--record`` on the same layout (run 022).
