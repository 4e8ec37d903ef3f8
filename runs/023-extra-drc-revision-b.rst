023 The kit's extra DRC rules on revision B
===========================================

The whole sign-off leaves the kit's extra rule set out for its time, and run 015 ran it on revision A alone.
Revision B adds 326 cells and reroutes 817 nets of that layout, so its released GDS (from the DEF of sha256
b9390f82...) went through the drc check alone with the extra set, in a run of its own. ``make extra-drc``
writes a copy of signoff/fap_eco.toml and of the shared file that it includes into build/extra-drc/fap_eco,
differing only in ``extra_rules = true`` and ``patience = 6``, and runs the drc check on it. Nothing else ran on
the machine but layout trials of four to six threads, and the run peaked at about 22 GB in use::

    PASS  drc          3 of 3 items passed, 5223 s
            gds/wires    0 shapes of the database are missing from the GDS
            gds/cells    0 cells differ between the GDS and the database
            deck         ran 862 KLayout rules
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The main deck's three parts and the extra set's six ran side by side, one thread each, and none of their
reports holds a marker. By the times at which their reports were written, the parts took 17 to 58 minutes and
the extra set's first part 87 minutes, as on revision A. Density was not checked, since the block has no metal
fill (doc/integration.rst, Fill and rule checks).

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
