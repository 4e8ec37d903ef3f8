039 Release 1.2
===============

A fresh clone of commit c948d08 beside the working checkout, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release``. It built revision A, revision B's ECO, the compact derivative and the low-power
derivative, ran the four whole sign-offs against the release bars one after the other, then the project's checks
on all four layouts, the equivalence proofs of revision B and both derivatives, and the views of all four with
their read-back. Every step passed and make exited 0 after 2 h 21 min::

    SIGNOFF PASS fap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fap_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fap_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fap_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run read the lock against the locked limits and passed it, and the record check compared every main figure
with runs/signoff.csv; for the low-power derivative those are the rows of run 038. The goals passed: the die area
of both derivatives, 5,699,142 of at most 5,699,430 µm², revision B's cells added and resized together, 370 of at
most 4,370, and the low-power derivative's power, 111.0 of at most 122.6 mW. No check is listed as not run in any
of the four reports, and signoff/pending is empty.

The rebuilt routed DEFs of revisions A and B are those of release 1.0, byte for byte
(``sha256sum -c runs/021-release-1.0.sha256``: both OK), the compact derivative's is release 1.1's
(runs/028-release-1.1.sha256: OK), and the low-power derivative's is that of run 038 (sha256 c6add5c7...). These
runs therefore repeat those figures exactly.

An earlier start of the same command, from a clone of commit 6991b15 with the first structure of the low-power
derivative, was stopped during revision A's sign-off, once the merged gates had passed sign-off's clocks and power
checks on a trial layout (run 036), so that the release could carry the signed-off derivative.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory in use on the machine
   * - synthesis and the four layouts to GDS
     - 13.5 minutes
     - 16.1 GB
   * - whole sign-off, revision A, --release
     - 22.7 minutes
     - 36.5 GB
   * - whole sign-off, revision B, --release
     - 27.0 minutes
     - 40.1 GB
   * - whole sign-off, compact derivative, --release
     - 24.4 minutes
     - 35.5 GB
   * - whole sign-off, low-power derivative, --release
     - 23.4 minutes
     - 36.5 GB
   * - checks on all four, equivalence of revision B and both derivatives, views and read-back
     - 29.8 minutes
     - 14.7 GB
   * - make signoff in all
     - 2 h 21 min
     - 19.6 GB in the largest single process

Memory in use is free's "used", sampled every 15 seconds. The machine was not alone during the first 15 minutes:
the flow's power report (simulation of the workload, 1.3 GB, and two report runs) and the derivatives' project
checks ran beside the layout builds and the start of revision A's sign-off. The largest single process is GNU
time's figure for the whole make. The step times come from the reports' and the last GDS's file times.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - compact derivative
     - low-power derivative
   * - setup slack, slow, func / shift (ns)
     - 0.157 / 5.938
     - 0.166 / 5.938
     - 0.480 / 5.965
     - 0.258 / 5.955
   * - hold slack, fast / slow, func (ns)
     - 0.031 / 0.207 at 40 ps
     - 0.033 / 0.190 at 60 ps
     - 0.058 / 0.161 at 60 ps
     - 0.067 / 0.270 at 60 ps (0.056 at fast, shift)
   * - clock slew, typical (ps); skew, latency (ns)
     - 117.5; 0.267, 1.856
     - 119.7; 0.265, 1.852
     - 117.3; 0.348, 1.825
     - 97.4; 0.410, 2.121
   * - port-register skew (ns)
     - 0.151
     - 0.148
     - 0.167
     - 0.185
   * - IR drop, worst rail
     - 0.068%
     - 0.068%
     - 0.090%
     - 0.120%
   * - power, test=workload (mW)
     - 135.2
     - 135.2
     - 136.3
     - 111.0
   * - cell area (µm²), utilization
     - 2,875,091, 65.4%
     - 2,877,878, 65.5%
     - 2,877,834, 72.9%
     - 2,720,007, 70.1%
   * - hold-cell area (checks/hold_area.py)
     - 0.64%
     - 0.72%
     - 0.66%
     - 0.93%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - res_data clock-to-output in the views, slow / typical / fast (ns)
     - 3.006 / 1.911 / 1.278
     - 3.008 / 1.911 / 1.278
     - 2.572 / 1.651 / 1.122
     - 2.807 / 1.813 / 1.240

The project's checks that ran after the sign-offs all passed: the bench with assertions (12 runs), the four-state
reset check, the routed reports against each layout's targets, scan flush of all 16 chains on each routed netlist,
clock report at slow and fast on each layout, hold-cell area, region density, the ECO forecast, revision B's grid
against revision A's, and the equivalence proofs of revision B's and both derivatives' routed netlists with the
RTL (EQUIVALENT, certificate accepted), then the views of the four layouts and their read-back.

What went unchecked
-------------------

- At a release the whole sign-off leaves out the kit's extra DRC rules on a design of over 10,000 cells. They
  ran in runs of their own on revision A (run 015), revision B (run 023) and the compact derivative (run 029), and
  have not run on the low-power derivative.
- Density rules were not checked, since the block has no metal fill (doc/integration.rst, Fill and rule checks).
- The SRAM macros are black boxes to DRC and LVS (the kit's cells).
- Sign-off's equivalence check compares with scan_en at 0, leaves the 16 scan outputs uncompared, and rests about
  2,330 of 79,537 compare points on 20,000 random cycles in each run; the project's own proofs of revision B and
  the derivatives are complete, but hold scan_en at 0 too.

Commits after c948d08 change the tools' simulator command and the flow's power report (outside ``make
signoff``), the Makefile's rules of the derivatives' views (the same commands under ``make -n``), the CI script,
and documents and records only.
