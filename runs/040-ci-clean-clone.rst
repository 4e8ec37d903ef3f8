040 CI on a clean clone after release 1.2
=========================================

``bash .ci/run`` ran on a clean clone of commit 6eef38c in /work beside the working checkout, with an empty HOME,
alone on the machine: 31 of 31 steps passed in 24.7 minutes (1,481 s), against 43 minutes in run 035 and the
30 minutes that CI aims at. Machine memory in use peaked at 16.3 GB. The later commits change only records and
documents.

Three changes shortened it:

- The low-power derivative starts from the compact derivative's placed database instead of placing the same
  netlist again, so its flow after the compact one took about four minutes.
- Revision B's ECO starts as soon as revision A is routed, beside the derivatives' flows, and was done before they
  were.
- The mutants (4.6 minutes on their own) run beside the layout flows instead of ahead of them.

Each step now prints its time. The longest steps that remain in sequence are revision A's flow (245 s), the
equivalence proofs (110, 137, 22 and 109 s), the two scan flushes (120 and 109 s) and the early sign-off runs on
the placed layouts (about 90 s each).

The low-power derivative's routed DEF from the clean clone is that of runs 038 and 039 (sha256 c6add5c7...), and
revisions A and B and the compact derivative passed their release checksums.
