035 CI on a clean clone with the low-power derivative
=====================================================

``bash .ci/run`` ran on a clean clone of commit e45f345 in /work beside the working checkout, with an empty
HOME, alone on the machine: 31 of 31 steps passed in 43 minutes. The later commits change only the plan and the
design review.

The six new steps are the low-power derivative's flow through routing, early sign-off run, floorplan check,
routed reports and equivalence proof, and the compact derivative's DEF against its release checksum
(runs/028-release-1.1.sha256). Revisions A and B and the compact derivative rebuilt byte for byte, and the
low-power derivative's DEF equals that of its whole sign-off (run 034).

The run is 15 minutes over the 28 of run 030 and over the 30 minutes that CI aims at. The low-power derivative's
flow runs after the compact derivative's, beside revision A's, since running all three at once would ask 20
threads of the machine's 15, and revision A's steps then wait for it. This was not tuned further.
