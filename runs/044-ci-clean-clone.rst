044 CI on a clean clone with fap_spare and revision C
=====================================================

CI now builds fap_spare beside the low-power derivative after the compact derivative, then revision C's
metal-only ECO, and runs revision C's bench, coverage and mutants with its macro beside the layout flows.

The first clean clone (commit 601bd95, in /work beside the working checkout, empty HOME) ran beside the kit's
extra DRC rules on the low-power derivative and the first sign-off runs of fap_spare with --only. It passed 45 of
46 steps in 44.4 minutes. The failing step was revision C's routed reports against its targets::

    8_eco_electrical.txt: 5
    FAIL: 8_eco_electrical.txt has 5 entries and fap_metal_eco:electrical is not listed

The ECO had loaded an address decode with a long new branch (0.958 ns of transition against 0.8), which the ECO
now mends with a spare buffer (runs/043-spare-revision-c-signoff.rst). The 44 minutes came from the nine
equivalence proofs and scan flushes, two to three minutes each, run one after the other after the flows. They
now start in the background as soon as their layout is built and are collected at the end.

The second clean clone (commit a56a10a) ran beside the kit's extra DRC rules on revision C (one to nine KLayout
processes, up to about 24 GB): 46 of 46 steps passed in 27.9 minutes (GNU time 27:52), with at most 3.1 GB in
one process. The longest steps left in sequence are revision A's flow (481 s, slower than the 245 s of run 040
for the load beside it) and the four early sign-off runs on placed layouts (111 to 128 s each). Every DEF
matched its recorded checksum: revisions A and B release 1.0's, the compact derivative release 1.1's, and the
low-power derivative, fap_spare and revision C those of runs/043-spare-revision-c-signoff.sha256.
