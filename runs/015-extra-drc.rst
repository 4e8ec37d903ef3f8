015 The kit's extra DRC rules on the signed-off layout
======================================================

The whole sign-off leaves out the kit's extra rule set, whose first part had not ended after 70 minutes in
run 012. This run took the layout of commit 3b51518 (rebuilt with the same figures) through the drc check alone,
from a copy of signoff/fap.toml that differs only in ``extra_rules = true`` and ``patience = 6``, with its own
output folder.

::

    PASS  drc          3 of 3 items passed, 5079 s
          gds/wires    0 shapes of the database are missing from the GDS
          gds/cells    0 cells differ between the GDS and the database
          deck         ran 862 KLayout rules
    Rule Act.c: 0 error(s)

The main deck and all six parts of the extra set found no marker. The parts ran side by side, one thread each.
The first part took 4,740 s and set the check's 85 minutes, the other five 706 to 2,073 s. The time of single
rules was not measured. The whole sign-off keeps the extra set out for that time, and this run stands for it on
this layout. Density was not checked, since the block has no metal fill.
