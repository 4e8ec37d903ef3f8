010 Equivalence of the synthesized and placed netlists
======================================================

We proved the synthesized netlist (118,415 cells, 25,099 registers) and the placed netlist (scan flops stitched
into 16 chains, 12,947 buffers) equal to the RTL that carries the clamped reorder read and the res_eol fix.
Both proofs end in under a minute on six threads, which makes ``make equiv`` cheap enough for every landing.

The reference is written from the RTL on each run, with the macros as boxes compared at their pins. scan_en is
held at 0, and scan_out is taken off both designs. Both resets are held low together for four clocks before the
comparison starts, since each passes a two-flop synchronizer. Registers are related by behaviour rather than
one to one, because synthesis removes register bits that nothing reads.

Cause of the earlier runs without an answer
-------------------------------------------

Three earlier jobs used up their budget without an answer. The first held no reset, and no relation between the
registers could be found from an arbitrary start. The other two held both resets and named 24 points that differ
in lane 0's col_phase, a real difference. fap_reorder read its buffer past the end, which the reference leaves
unknown, and synthesis picked its own value there. With the clamp on the read index such a job passes in
30 seconds. Note that the checker does not stop with a counterexample when the netlist is wrong. It searches
until its budget is gone and then names the points that differ, so a run without an answer has to be read as a
likely fault and never as a pass.

The 3,880 reference registers without a partner are mostly bits that nothing reads, such as the four low phase
bits of every reorder buffer entry and bit 6 of each stored ref_bin, which synthesis removes. They do not stop a
pass, and only the diagnosis of a failing run lists them.

While this work ran, the RTL changed under the placed netlist (the res_eol fix). The placed job against a
reference of the older RTL ran for 20 minutes without an answer and named the data pin of
``u_res_port.res_eol`` as the only point that differs. That reference had been written by hand before the
change. The make target writes the reference on every run, and the content stamps rebuild the netlist when the
RTL changes, so the two stay in step.

Job settings
------------

- An unknown value in the reference is no longer taken as a don't-care. The netlist has to agree whatever the
  unknown holds, and it does now that the reorder read is clamped.
- The guard against pulses on clocks and resets is on. It is a best-effort check and gives no sign-off of the
  crossings between clk and aclk.
- Clock gates are compared as cells. Letting them stand for enables was tried and gives the same result.
- The synthesis stages guide the search. Without them the placed proof took 2 minutes 22 seconds.
- Six threads and a wall budget of 15 minutes, so that a faulty netlist fails within a CI run.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - job
     - result
     - wall time
   * - placed, older RTL
     - no reset, unknowns free
     - no answer, no relation between the registers
     - 8.5 min
   * - placed, older RTL
     - both resets for four clocks
     - no answer, 24 points differ in col_phase
     - 52 min
   * - synthesized, older RTL
     - as above, registers without a reset free after it
     - no answer, the same 24 points
     - 29 min
   * - synthesized
     - this job
     - equivalent
     - 30 s
   * - placed
     - this job
     - equivalent
     - 32 s
   * - placed
     - this job without the stage hints
     - equivalent
     - 2 min 22 s
   * - routed, from the RTL before the reorder clamp
     - this job against that RTL, unknowns as don't-care, no stage hints
     - equivalent
     - 1 min 57 s
   * - placed, reference from the RTL before the res_eol fix
     - this job
     - no answer, res_eol named
     - 19.6 min
   * - placed, one xor2 of lane 1's IFFT twiddle made an xnor2
     - this job
     - no answer, the changed cell named first
     - 13 min
   * - synthesized, one xor2 of the output FIFO count made an xnor2
     - 10-minute budget
     - no answer, the changed cell named first
     - 10 min

Both proofs compare 4,243 points (76 output bits and the macro pins) with 26,174 register bits in the reference.
The checker's own lines from these runs are kept with the tool notes.

Not checked
-----------

- The routed netlist of the current RTL has not been proved. The routed layout at hand was built from the RTL
  before the reorder clamp, and it proved equal to that RTL with unknowns taken as don't-cares (that RTL still
  read past the end of the reorder buffer), in a job run by hand. ``make equiv`` covers the synthesized and placed netlists only.
- Only the reset of both domains together starts the proof. A reset of one domain alone is covered by the
  testbench, not by this proof.
- Scan shift is not proved, since scan_en is held at 0. The scan flush check covers the chains.
- CI does not run the proof yet.
