021 Release 1.0
===============

A fresh clone of commit 56c38c9, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``. It
built both revisions, ran both whole sign-offs against the release bars one after the other, then the project's
checks on both revisions, revision B's equivalence proof, both revisions' views and their read-back. Every step
passed and make exited 0 after 73 minutes::

    SIGNOFF PASS fap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fap_eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs read the lock against the locked limits and passed it. At a release the kit's extra DRC rules are left
out on a design of over 10,000 cells, and the record check compared every figure with runs/signoff.csv (18 of 18
in each run). The rebuilt routed DEFs are the ones of runs 018 and 019, byte for byte (sha256 77e7d3e9... for
revision A and b9390f82... for revision B), so these runs repeat those figures exactly.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis to revision A's GDS, then the ECO and revision B's GDS
     - 7 minutes
     -
   * - whole sign-off, revision A, --release
     - 27 minutes
     - 37.9 GB in use on the machine
   * - whole sign-off, revision B, --release
     - 26 minutes
     - 40.1 GB in use on the machine
   * - checks on both revisions, equivalence of revision B, views and read-back
     - 13 minutes
     -
   * - make signoff in all
     - 73 minutes
     - 19.4 GB in the largest single process

Peak memory of each whole run is the machine's memory in use (free's "used") sampled every 15 seconds while it
ran, with nothing else running; it stays close to the machine's 47 GB, so a whole run must not share the machine
with another. The largest single process is GNU time's figure for the whole make.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, slow, func / shift (ns)
     - 0.157 / 5.938
     - 0.166 / 5.938
   * - hold slack, fast / slow, func (ns)
     - 0.031 / 0.207 at 40 ps
     - 0.033 / 0.190 at 60 ps
   * - worst data transition, slow (ns)
     - 1.157 (limit 1.2)
     - 0.722 (limit 0.8)
   * - clock slew, typical (ps); skew (ns)
     - 117.5; 0.267
     - 119.7; 0.265
   * - IR drop, VDD / VSS
     - 0.068% / 0.058%
     - 0.068% / 0.058%
   * - power, test=workload (mW)
     - 135.2
     - 135.2
   * - cell area (um2)
     - 2,875,091
     - 2,877,878
   * - hold-cell area
     - 0.64%
     - 0.72%
   * - cells added / resized / moved; nets rerouted
     -
     - 326 / 44 / 25; 817
   * - mutants, all / control; coverage, lines / branches
     - 27 of 30 / 18 of 20; 99.1% / 99.5%
     - the same
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean

Project checks in the same run: bench with assertions (12 runs), routed reports, scan flush, four-state reset,
clock report, hold-cell area, ECO forecast and region density on revision A; routed reports against revision B's
bounds, hold-cell area, region density, clock report, scan flush and the supply grid against revision A on
revision B; eqcheck EQUIVALENT for revision B's netlist; views read-back PASS for both revisions' views.

Not run at this release: the kit's extra DRC rules (revision A only, runs/015) and its density rules (no metal
fill), and the checks' failing cases, which CI runs.
