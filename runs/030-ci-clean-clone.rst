030 CI on a clean clone
=======================

The test command ran as CI runs it: ``bash .ci/run`` on a fresh clone of commit d3030bc, with an empty build
folder and an empty HOME. All 25 steps passed, and it took 24 minutes::

    25 passed, 0 failed

It ran beside the kit's extra DRC run on the derivative (run 029), which took nine of the machine's 15 cores and
about 22 GB, so its time there is not that of an idle machine. The steps that took longest:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - signoff mutants
     - 4 minutes
   * - revision A's flow through routing and the GDS, with the derivative's beside it
     - 3 minutes (the derivative's finished 33 s later)
   * - the three equivalence proofs of routed netlists with the RTL
     - 1.7 minutes each
   * - revision B's ECO on the routed layout
     - 3.7 minutes
   * - early sign-off run on each placed layout
     - 1.3 and 1.4 minutes
   * - scan flush of revision B's and revision A's routed netlists
     - 1.6 minutes each

A second run, of commit 2bd3546, which adds the wire-value fit's failing cases to the project checks on bad
inputs, ran alone on the machine: again all 25 steps passed, in 28 minutes, four more than the first run beside
the DRC. The difference between the two times was not looked into; both are near the 30 minutes that CI is to
keep to. The commits after 2bd3546 change records and documents, and one puts the two recipes of the fit's
failing cases into one make function with the same commands; after it ``make checks-bad`` passed on its own,
and the whole CI was not run again.
