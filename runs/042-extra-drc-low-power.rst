042 The kit's extra DRC rules on the low-power derivative
=========================================================

The whole sign-off leaves the kit's extra rule set out for its time, and runs 015, 023 and 029 ran it on
revisions A and B and the compact derivative. The low-power derivative, released in 1.2, had not had it. Its
routed GDS of this build (DEF sha256 c6add5c7..., that of runs 038 and 039) went through the drc check alone with
the extra set: ``make extra-drc EXTRA_DRC_CONFIG=signoff/fap_low_power.toml``, which writes a copy of the
configuration and of the shared file it includes into build/extra-drc/fap_low_power, differing only in
``extra_rules = true`` and ``patience = 6``::

    PASS  drc          3 of 3 items passed, 5241 s
            gds/wires    0 shapes of the database are missing from the GDS
            gds/cells    0 cells differ between the GDS and the database
            deck         ran 862 KLayout rules
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

None of the nine reports of the main deck's three parts and the extra set's six holds a marker. The run took
87 minutes (GNU time 1:27:25, at most 8.6 GB in one process). The extra set's first part ran longest, from the
start to the end; the other parts had ended within 60 minutes. Layout flows, proofs and sign-off checks of other
levels with --only ran beside it for most of that time, but no whole sign-off. Density was not checked, since
the block has no metal fill (doc/integration.rst, Fill and rule checks).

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
