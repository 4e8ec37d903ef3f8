045 The kit's extra DRC rules on revision C
===========================================

The whole sign-off leaves the kit's extra rule set out for its time. Run 042 ran it on the low-power
derivative; revision C's metal-only layout had not had it. Its routed GDS (DEF sha256 4ddf4ff0..., that of
run 043 and of runs/043-spare-revision-c-signoff.sha256; GDS sha256 60a2ea56...) went through the drc check
alone with the extra set: ``make extra-drc EXTRA_DRC_CONFIG=signoff/fap_metal_eco.toml``, which writes a copy of
the configuration and of the shared file it includes into build/extra-drc/fap_metal_eco, differing only in
``extra_rules = true`` and ``patience = 6``::

    PASS  drc          3 of 3 items passed, 5370 s
            gds/wires    0 shapes of the database are missing from the GDS
            gds/cells    0 cells differ between the GDS and the database
            deck         ran 862 KLayout rules
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The three item lines are read from the run's report.json; the console printed only the check line and the
notes. None of the nine reports of the main deck's three parts and the extra set's six holds a marker (each
report file was searched for items). The run took 90 minutes (GNU time 1:29:34, at most 8.3 GB in one process).
As in run 042, the extra set's first part ran from the start to the end; the other eight parts had ended within
64 minutes. A CI run on a clean clone (run 044), the views of fap_spare and revision C and their read-back ran
beside it, but no whole sign-off. Density was not checked, since the block has no metal fill
(doc/integration.rst, Fill and rule checks).

fap_spare's own GDS did not get the extra set: revision C changes only Metal1 to Metal5 wires and vias and
connections on it, so its base layers are fap_spare's (held by sign-off's frozen check in run 043), but the
wires that fap_spare has and revision C replaced were not checked with the extra set.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - rules
     - markers
     - time
   * - 015
     - revision A
     - main deck and extra set, 862 rules
     - 0
     - 85 minutes
   * - 023
     - revision B
     - main deck and extra set, 862 rules
     - 0
     - 87 minutes
   * - 029
     - compact derivative
     - main deck and extra set, 862 rules
     - 0
     - 76 minutes
   * - 042
     - low-power derivative
     - main deck and extra set, 862 rules
     - 0
     - 87 minutes
   * - 045
     - revision C (fap_metal_eco)
     - main deck and extra set, 862 rules
     - 0
     - 90 minutes
