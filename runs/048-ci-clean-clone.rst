048 CI on a clean clone after release 1.3
=========================================

The CI run on record before this one, on a clean checkout of a867b2c, failed after 681 seconds with 30 of 46
steps failed: the disk was full. The low-power derivative's and fap_spare's repair stages stopped, and the compact
derivative's proof ended "No space left on device"; the later steps found no layout. Build folders of release 1.2,
of earlier CI clones and of trials, about 66 GB under /var/cache and /work, had filled it. They were removed; none
is an input of any build.

A clean clone of commit 74ccd46 (the release 1.3 record), in /work beside the working checkout, with an empty
HOME and alone on the machine, then ran ``bash .ci/run``: 48 of 48 steps passed in 25.9 minutes (real 25m53s),
with 72 GB of disk free during the run. The two steps added after run 044, the tracker's unit bench without and
with revision C's macro and the 17 mutants of revision C's logic (all killed), take under 15 seconds together,
and the comment-only mutant failed the mutant check as expected among the failing cases. All six DEFs matched
their recorded checksums: revisions A and B release 1.0's, the compact derivative release 1.1's, and the
low-power derivative, fap_spare and revision C those of runs/043-spare-revision-c-signoff.sha256, which are
also release 1.3's (runs/047-release-1.3.sha256).
