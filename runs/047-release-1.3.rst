047 Release 1.3
===============

A fresh clone of commit 5581ef6 beside the working checkout, with an empty build folder under /var/cache, ran
``make signoff SIGNOFF_FLAGS=--release`` alone on the machine. It built revision A, revision B's ECO, the compact
derivative, the low-power derivative, fap_spare and revision C's metal-only ECO, ran the six whole sign-offs
against the release bars one after the other, then the project's checks on all six layouts, the equivalence
proofs of every level after revision A, and the views of all six with their read-back. Every step passed and
make exited 0 after 4 h 11 min::

    SIGNOFF PASS fap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fap_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fap_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fap_low_power: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fap_spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fap_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

Each run read the lock against the locked limits and passed it, and the record check compared every main figure
with runs/signoff.csv and passed. The goals passed: the die area of the four derivatives, 5,699,142 of at most
5,699,430 µm²; revision B's cells added and resized together, 370 of at most 4,370, and cells moved, 25 of at
most 2,913; the power of the low-power derivative, fap_spare and revision C, 110.9, 112.7 and 112.7 of at most
122.6 mW; and revision C's cells added, removed, resized and moved, each 0 of at most 0. Revision C's frozen
check held its base layers, ports, pins, pin order and outline to fap_spare's routed layout. No check is listed
as not run in any of the six reports, and signoff/pending is empty.

All six routed DEFs are byte-identical to their records (runs/047-release-1.3.sha256, and ``sha256sum -c`` on
runs/021-release-1.0.sha256, runs/028-release-1.1.sha256 and runs/043-spare-revision-c-signoff.sha256: all six
OK). Revisions A and B are release 1.0's layouts, the compact derivative release 1.1's, the low-power
derivative release 1.2's, and fap_spare and revision C those signed off in run 043.

The power figures of the four earlier levels read 0.08 to 0.10 mW under release 1.2's on the same layouts
(revision A 135.07 against 135.17 mW, low-power derivative 110.92 against 111.01). Sign-off's power check
simulates the bench's workload, and the bench gained revision C's register reads and writes between the
releases (commit d3cba9d): the workload is now 646,309 ns long, against 645,522 ns in the low-power derivative's
run of record, for nearly the same energy. The record check's tolerance holds both.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory in use on the machine
   * - synthesis and the six layouts to GDS
     - 23 minutes
     - 14.7 GB
   * - whole sign-off, revision A, --release
     - 27 minutes
     - 40.0 GB
   * - whole sign-off, revision B, --release
     - 30 minutes
     - 41.7 GB
   * - whole sign-off, compact derivative, --release
     - 30 minutes
     - 39.2 GB
   * - whole sign-off, low-power derivative, --release
     - 27 minutes
     - 39.6 GB
   * - whole sign-off, fap_spare, --release
     - 27 minutes
     - 38.7 GB
   * - whole sign-off, revision C, --release
     - 30 minutes
     - 40.2 GB
   * - checks on all six, equivalence of the five later levels, views and read-back
     - 60 minutes
     - 18.2 GB
   * - make signoff in all
     - 4 h 11 min
     - 20.0 GB in the largest single process

Memory in use is free's "used" in MB, sampled every 15 seconds, over 1,000. Nothing else heavier than a unit-bench simulation ran
on the machine during the release. The largest single process is GNU time's figure for the whole make. The step
times come from the reports' and the last GDS's file times.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
     - compact derivative
     - low-power derivative
     - fap_spare
     - revision C
   * - setup slack, slow, func / shift (ns)
     - 0.157 / 5.938
     - 0.166 / 5.938
     - 0.480 / 5.965
     - 0.258 / 5.955
     - 0.488 / 5.952
     - 0.488 / 5.952
   * - hold slack, fast / slow, func (ns)
     - 0.031 / 0.207 at 40 ps
     - 0.033 / 0.190 at 60 ps
     - 0.058 / 0.161 at 60 ps
     - 0.067 / 0.270 at 60 ps (0.056 at fast, shift)
     - 0.046 / 0.271 at 60 ps
     - 0.046 / 0.271 at 60 ps
   * - clock slew, typical (ps); skew, latency (ns)
     - 117.5; 0.267, 1.856
     - 119.7; 0.265, 1.852
     - 117.3; 0.348, 1.825
     - 97.4; 0.410, 2.121
     - 96.9; 0.514, 2.239
     - 96.9; 0.514, 2.239
   * - port-register skew (ns)
     - 0.151
     - 0.148
     - 0.166
     - 0.185
     - 0.195
     - 0.195
   * - IR drop, worst rail
     - 0.068%
     - 0.068%
     - 0.090%
     - 0.120%
     - 0.070%
     - 0.070%
   * - power, test=workload (mW)
     - 135.1
     - 135.1
     - 136.2
     - 110.9
     - 112.7
     - 112.7
   * - cell area (µm²), utilization
     - 2,875,091, 65.4%
     - 2,877,878, 65.5%
     - 2,877,834, 72.9%
     - 2,720,007, 70.1%
     - 2,748,466, 70.6%
     - 2,748,466, 70.6%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The project's checks passed on all six: scan flush (16 chains, on the stitched and the routed netlists), flow
result, hold-cell area (0.64% on revision A to 0.93% on the low-power derivative), density by region,
clock report at slow and fast, and fap_spare's spare reach (every kind within 350 µm, the largest 315.9 µm). The five equivalence proofs (revision B, the compact
and low-power derivatives, fap_spare, and revision C against the changed RTL) each ended EQUIVALENT, and the
views of all six read back. The release took 4 h 11 min against release 1.2's 2 h 21 min for four levels: two more
whole sign-offs of about 28 minutes each, and one hour of checks, proofs and views against 30 minutes.

The commits between 5581ef6 and this record (the tracker's unit bench, the hand-made mutants of revision C's
logic and their CI steps, run 046, and docs) change no input of synthesis, layout or sign-off; tag v1.3 is on
this record's commit.

Not run in this release: the kit's extra DRC rules (runs 015, 023, 029, 042 and 045 ran them on five of the six
layouts; fap_spare's own GDS has not had them) and the density rules, since the block has no metal fill.
