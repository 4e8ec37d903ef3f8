022 Revision B: one goal on cells added and resized together
=============================================================

The specification allows at most 3% of revision A's instances to be added or resized, together. The sign-off
configuration of revision B bounded ``cells_added`` and ``cells_resized`` by two goals of 4,370 each, which would
have let up to 8,740 changed cells through, 6%. The two goals are now one, on the formula
``cells_added + cells_resized`` at 4,370, and ``cells_moved`` keeps its own bound of 2,913.

Revision B's released layout (DEF sha256 b9390f82...) was run through the frozen check and the goals alone, into
a folder of its own (``signoff run signoff/fap_eco.toml --only frozen,goals --out build/signoff/goals_b``)::

    PASS  frozen       6 of 6 items passed, 173 s
    ERROR goals        2 of 5 items passed, 0 s
            error bench_line_cycles: this run measured no figure bench_line_cycles; ...
            error bench_latency_cycles: this run measured no figure bench_latency_cycles; ...
            error die_area_um2: this run measured no figure die_area_um2; ...
            pass cells_added_resized: 370 (at most 4370)
            pass cells_moved: 25 (at most 2913)
    figures: cells_added=326 cells_removed=0 cells_resized=44 cells_moved=25 nets_rerouted=817 cells_added_resized=370

The new goal reads 370 of 4,370 and passes. The three goals that erred need figures from the bench and the
placement check, which this run left out; the whole sign-off of the release run judges them with the rest.

The goal's figure was not recorded with it, and a release run of commit d5a7902 then failed revision B's record
check on it alone (``1 figures are not in runs/signoff.csv (--record writes them): cells_added_resized``, run
028). The same two checks ran again with ``--record`` into a folder of their own, on the same DEF, and wrote the
one figure, ``fap_eco,cells_added_resized,370``, to runs/signoff.csv.
