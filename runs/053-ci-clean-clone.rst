053 CI on a clean clone of run 052's layouts
============================================

A clean clone of commit 92117d4, in /work beside the working checkout, with an empty HOME, ran ``bash .ci/run``
after the last whole sign-off of run 052 had ended, with no other job on the machine: 52 of 52 steps passed in
45 minutes. All six DEFs rebuilt to the checksums of runs/052-reset-trees.sha256, revision C's among them, whose
ECO in run 052 had been run again by hand after its script was mended. The steps new since run 048 pass too:
the lane, back end, distributor and output unit benches, the testbench at one lane, behind a pause and with a
band from bin 0, and the project checks on their 22 bad inputs::

    --- compact derivative: rebuilds as recorded: passed (1 s)
    --- low-power derivative, fap_spare and revision C rebuild as recorded: passed (3 s)
    --- revisions A and B rebuild as recorded: passed (1 s)
    --- testbench: a band from bin 0, whose windows peak there: passed (40 s)
    --- project checks on bad inputs: passed (137 s)
    52 passed, 0 failed

The run took 45 minutes against run 048's 26; revision A's flow through routing alone took 591 seconds. The
commits after 92117d4 change only records and documents.
