029 The kit's extra DRC rules on the compact derivative
=======================================================

The whole sign-off leaves the kit's extra rule set out for its time, and runs 015 and 023 ran it on revisions A
and B. The derivative's signed-off GDS, from the build of the release run (run 028, DEF sha256 638b8b2e...), went
through the drc check alone with the extra set: ``make extra-drc EXTRA_DRC_CONFIG=signoff/fap_compact.toml``
writes a copy of signoff/fap_compact.toml and of the shared file that it includes into build/extra-drc/fap_compact,
differing only in ``extra_rules = true`` and ``patience = 6``, and runs the drc check on it::

    PASS  drc          3 of 3 items passed, 4553 s
            gds/wires    0 shapes of the database are missing from the GDS
            gds/cells    0 cells differ between the GDS and the database
            deck         ran 862 KLayout rules
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The run's verdict line reads SIGNOFF PARTIAL, since it ran the one check; the derivative's sign-off is run 027's
and run 028's. For its first 24 minutes the CI run of run 030 ran beside it. The machine then had 32.0 GB in use
at its peak, and 24.6 GB with the DRC alone; GNU time gives 8.9 GB for the largest single process.

The main deck's three parts and the extra set's six ran side by side, one thread each, and none of their nine
reports holds a marker. By the times at which their reports were written, the parts took 17 to 53 minutes and
the extra set's first part 75 minutes; the run took 76 minutes in all. Density was not checked, since the block
has no metal fill (doc/integration.rst, Fill and rule checks).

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
