018 Revision A, whole sign-off again
====================================

Revision A's layout did not change after run 014: the repair stage was renamed and the end of the final stage
became procs, and the rebuilt 7_final.def, 7_final.v and 7_final.spef were byte-identical to the earlier ones.
What changed was around it. The sign-off configuration was split into signoff/fap.toml and the shared
signoff/fap_common.toml, the locked limits gained the die-area goal, and the bench gained the STATUS reads in a
core reset and the run test=extremes (run 016). So revision A went through the whole sign-off once more.

The run started on commit 46e68ca. Commit b38fed5, which changed only a comment and a message string of the
bench, landed a minute into it. It took 32 minutes::

    SIGNOFF PASS fap: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 014
     - this run
   * - checks passed
     - 29
     - 30 (goals now holds the die area)
   * - bench runs
     - 11
     - 12
   * - mutants caught, all modules / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.1% / 99.5%
     - 99.1% / 99.5%
   * - setup slack, slow func (ns)
     - 0.157
     - 0.157
   * - hold slack, fast / slow (ns)
     - 0.031 / 0.207
     - 0.031 / 0.207
   * - worst slew (ns)
     - 1.157
     - 1.157
   * - clock slew, typical (ps)
     - 117.5
     - 117.5
   * - power, test=workload (mW)
     - 135.2
     - 135.2
   * - IR drop, VDD / VSS
     - 0.068% / 0.058%
     - 0.068% / 0.058%

The record check passed all 18 figures against runs/signoff.csv, so the file was not written again. The
survivors are the lane's fft_tag reset, the phase-line read enable stuck at 1 and the distributor constant in the
draw over all modules, and the reorder write select and the sideband stored flag in the control draw. Run 016
gives the reasons and margins. The mutants check also set aside three mutants of the draw and proved five
equivalent, which it does not count.
