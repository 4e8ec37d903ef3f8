046 Mutants of revision C's logic
=================================

Sign-off's mutant check draws its mutants itself, and its draw from revision C's RTL (run 043) put none in the
lines that revision C adds. The project's own check stands in for that part: ``make check-nopeak-mutants`` makes
17 faulty copies of the RTL, one edit file each in tests/cases/nopeak_mutants, and runs the unit bench that each
names with revision C's macro (checks/nopeak_mutants.sh). Twelve hit the register file: the event lost, taken
from the framing event, or not held until an aclk edge; bit 3 not cleared by a write of 1, or cleared in the
cycle of its set; IRQ_ENABLE bit 3 not stored, ignored, or cut from irq; either bit resetting to 1; either bit
reading 0. Five hit the tracker's pulse: on valid peaks, on every peak, one cycle early as the peak is taken,
held for as long as an invalid peak waits, and never.

The tracker's unit bench had no check of the pulse. With the macro it now checks that trk_no_peak is high for
one cycle four cycles before trk_applied counts each window with an invalid peak, and at no other time, and
counts the pulses against the invalid peaks (76 of 335 windows). Without the macro it runs as before. Both unit
benches pass without and with the macro (make check-units-regfile check-units-tracker).

Output on commit 5581ef6 with these files added::

    r01_event_lost: killed by the regfile bench (ERROR at 6659000: no_peak pulse not caught: IRQ_STATUS reads 00000000/0, expected 00000008)
    r02_event_from_framing: killed by the regfile bench (ERROR at 1822000: read 000c gave 0000000a/0, expected 00000002/0)
    r03_event_not_held: killed by the regfile bench (ERROR at 6659000: no_peak pulse not caught: IRQ_STATUS reads 00000000/0, expected 00000008)
    r04_no_clear: killed by the regfile bench (ERROR at 6884000: no_peak not cleared by a write of 1: IRQ_STATUS reads 00000008/0, expected 00000000)
    r05_clear_wins: killed by the regfile bench (ERROR at 7272000: no_peak set in the cycle of its clear was lost (set before: 0): IRQ_STATUS reads 00000000/0, expected 00000008)
    r06_enable_not_stored: killed by the regfile bench (ERROR at 7609000: read 0010 gave 00000007/0, expected 0000000f/0)
    r07_enable_ignored: killed by the regfile bench (ERROR at 7722000: irq raised by no_peak with IRQ_ENABLE bit 3 clear)
    r08_not_into_irq: killed by the regfile bench (ERROR at 7834000: irq not raised within two aclk cycles of setting IRQ_ENABLE bit 3)
    r09_status_reset_1: killed by the regfile bench (ERROR at 284000: read 000c gave 00000008/0, expected 00000000/0)
    r10_enable_reset_1: killed by the regfile bench (ERROR at 322000: read 0010 gave 00000008/0, expected 00000000/0)
    r11_status_read_0: killed by the regfile bench (ERROR at 6659000: no_peak pulse not caught: IRQ_STATUS reads 00000000/0, expected 00000008)
    r12_enable_read_0: killed by the regfile bench (ERROR at 7609000: read 0010 gave 00000007/0, expected 0000000f/0)
    t01_valid_peaks: killed by the tracker bench (ERROR window 0: trk_no_peak 1 four cycles before it was applied, peak valid 1)
    t02_without_apply: killed by the tracker bench (ERROR cycle 9: trk_no_peak 1 four cycles before, and no window applied)
    t03_every_peak: killed by the tracker bench (ERROR window 0: trk_no_peak 1 four cycles before it was applied, peak valid 1)
    t04_early: killed by the tracker bench (ERROR window 1: trk_no_peak 0 four cycles before it was applied, peak valid 0)
    t05_never: killed by the tracker bench (ERROR window 1: trk_no_peak 0 four cycles before it was applied, peak valid 0)
    mutants of revision C's logic: PASS (17 of 17 killed)

The check was seen to fail on a mutant that changes only a comment (make check-nopeak-mutants-bad, in
checks-bad), and, by hand, on an edit that breaks the build, which it reports as undecided.

What this does not cover: the top's connection of the tracker's pulse to the register file has no mutant, and
the mutants were chosen by hand from the lines revision C adds or widens, not drawn. The top-level bench with
revision C's macro, which checks the bit against the model's invalid windows, was not run on these mutants.
