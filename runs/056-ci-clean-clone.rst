056 CI on a clean clone after the last sign-offs of run 052
===========================================================

A clean clone of commit 71f22b2, in /work beside the working checkout, with an empty HOME, ran ``bash .ci/run``
after the compact derivative's whole sign-off had ended, with no other job on the machine: 52 of 52 steps passed
in 43 minutes. All six DEFs rebuilt to the checksums of runs/052-reset-trees.sha256. The commit holds the changes
since run 053 to the clock report (run 054) and to checks/bench_assert.sh, whose one build of the unedited RTL now
serves the three bench targets::

    --- bench with assertions: passed (43 s)
    --- testbench at one lane and its rated input: passed (47 s)
    --- testbench: latency of complete windows that a pause follows: passed (1 s)
    --- testbench: a band from bin 0, whose windows peak there: passed (1 s)
    --- project checks on bad inputs: passed (142 s)
    52 passed, 0 failed

The later commits change only records and documents.
