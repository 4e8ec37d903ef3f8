055 The kit's extra DRC rules on revision A of run 052
=====================================================

The whole sign-off leaves the kit's extra rule set out for its time, and it had not run on any layout of run 052.
Revision A's routed GDS (DEF at runs/052-reset-trees.sha256) went through the drc check alone with the extra set:
``make extra-drc EXTRA_DRC_CONFIG=signoff/fap.toml``, which writes a copy of the configuration and of the shared
file it includes into build/extra-drc/fap, differing only in ``extra_rules = true`` and ``patience = 6``::

    PASS  drc          3 of 3 items passed, 10154 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The three items, from the run's report.json: gds/wires, 0 shapes of the database missing from the GDS; gds/cells,
0 cells differing between the GDS and the database; deck, 862 KLayout rules run. None of the nine reports of the
main deck's three parts and the extra set's six holds a marker (each report file was searched for items).
Density was not checked, since the block has no metal fill (doc/integration.rst, Fill and rule checks).

The run took 2 hours 49 minutes (GNU time 2:49:24, at most 9.0 GB in one process), against 85 minutes for
release 1.0's revision A (run 015). The extra set's first part ran from the start to the end; the other eight
parts had ended by 125 minutes. The compact derivative's sign-off ran beside it in its first 29 minutes and in
most of its last 45; the cause of the longer run was not looked into further.

The run also showed that it must not share the machine with a whole sign-off: its parts held about 21 GB
together in their first hour, and the compact derivative's sign-off beside it was killed by the kernel for want
of memory twice, 29 and 24 minutes in (runs/052-reset-trees.rst, Sign-off). For the second, the extra set's
last part held 8 GB alone. The Makefile's note on the target says so.

The other five layouts of run 052 did not have the extra set: the compact and low-power derivatives, fap_spare
and revision C last had it on release 1.3's layouts (runs 029, 042 and 045), and revision B on release 1.0's
(run 023). Revision B differs from revision A by its ECO's 354 added or resized cells, 24 moved cells and
their wires, which have not been checked with the extra set on this layout.
