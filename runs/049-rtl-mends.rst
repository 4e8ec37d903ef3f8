049 RTL mends: one lane at its rated input, latency behind a pause, memory writes met by a core reset
=====================================================================================================

Three faults of release 1.3's RTL, each with a testbench run that failed on it and passes on the mended RTL
(commit 5ec7d34, tests in 43b4f57). All runs are sign-off's bench or the project's bench targets on the RTL alone.

One lane at its rated input
---------------------------

The sideband read and the inverse FFT held a window for 260 cycles: the start one cycle after ready_to_start, the
first read a cycle later and its data three cycles after that, 64 bins at one every two cycles, then two flush
frames of 64 steps. At one lane the FFT stores a window every 256 cycles, so each read began four cycles later
than the one before, and from about window 33 the bins of window w + 2 overwrote the half of the spectrum store
that window w was still read from. The next read may now start in the last five steps of the last flush frame,
since its first bin reaches the inverse FFT five cycles after it is decided. A window then holds the inverse FFT
for 255 cycles, at one and at two lanes.

``make check-one-lane`` (one line of random pixels at one beat every four cycles, LANES = 1)::

    before:  line 0 column 1232: got 000005e6, expected 0000063b  ...  one lane: FAIL
    after:   NOTE line 0: 2048 columns at the rated input, the worst latency 1041 cycles at column 0
             one lane: PASS

At two lanes the mend alone removed the lag that had spread the two lanes' last windows of a line, and the
longest burst at the results port grew from 48 to 80 words, which lost 88 words of test=ready_random's last line.
The elastic FFT below brought it back to 48, and test=ready_random passes unchanged.

Latency behind a pause
----------------------

The single-delay-feedback FFT delivers a frame only while the next one enters, and the lane flushed only once a
line had ended, so a line's last complete windows waited for whatever samples came next. The lane's FFT-256 is now
elastic (fap_fft_elastic, fap_fft_elastic_stage): each stage counts its own input and output positions, and in the
first half of a block, whose output is the difference kept from the previous block, its output may run ahead of
its input by up to its span. A window therefore leaves once it has entered, the lane has no flush frames, and it
never holds its FIFO back. The macro stages fetch a word only once the elements that it must hold are written.

``make check-pause-latency`` (pix_sol two cycles after the previous pix_eol, then 20,000 idle cycles; and a line
paused 20,000 cycles after beat 3,007)::

    before:  line 0: 144 columns at the rated input over 900 cycles, from column 1904, worst 20848
             line 1: 96 columns at the rated input over 900 cycles, from column 1392, worst 20721
    after:   line 0: the worst latency 786 cycles at column 0
             line 1: the worst latency 722 cycles at column 48
             pause latency: PASS

Windows 59 to 62 waited, not only the last two, since a lane's next window gives 256
samples where the FFT needed 275.

The FFT unit bench (tb/unit/run_fft_units.sh) runs the elastic FFT-256 on twelve frames with one pause of 512
cycles in every hundred samples on average, wherever it falls, and requires every complete frame to have left
by the end of each pause; all 3,072 slots are bit for bit the array algorithm's, for three seeds.

Memory writes met by a core reset
---------------------------------

The column memories register men and wen at the issue edge, and the macro writes at the next. The core reset
then cleared the acknowledge before the AXI side saw it, and the access unit answered SLVERR for a write that had
landed. The window memory did the same from BUS_ACCESS. Both acknowledges are now set at the edge at which the
macro takes the write and cleared only by the withdrawn request or the AXI reset.

test=reset_core with ``+memory_reset`` (a write taken at aclk edge H, rst_n low so that clk edge H + k is its
first low sample, k = 1 to 8, then a read back)::

    before:  BENCH FAIL: 6 errors (window memory at k = 3 and 4, reference and gain at k = 5 and 6:
             SLVERR, yet the word written)
    after:   reference and gain: SLVERR with the word kept for k = 1 to 4, OKAY with it written for 5 to 8;
             window memory: from k = 3 on, OKAY with it written

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - mended RTL
   * - line rate at two lanes (test=workload)
     - 8,192 cycles
     - 8,192 cycles
   * - worst latency (test=workload)
     - 887 cycles
     - 786 cycles, at column 0
   * - longest burst with res_ready high (test=workload, counted by hand on the bench)
     - 48 words
     - 48 words
   * - coverage, lines and branches (sign-off)
     - 99.1% and 99.5%
     - 99.57% and 99.49%
   * - sign-off mutants
     - pass, five survivors
     - pass in 571 s: all 27 of 30 caught (90%, at least 85), control 16 of 20 (80%, at least 70), seven
       survivors
   * - synthesized cells
     - about 118,000
     - 123,591

Of the seven survivors, four are of kinds that release 1.3 left too: the phase-line read enable stuck at 1,
fft_tag never reset, the reorder write select and the sideband stored flag. Three are new. The elastic FFT's
out_first with bit 1 of the slot compare inverted moves the first slot to slot 2, so only bin 0, outside every
band the bench uses, falls to the previous window's search. A frame tag's bit select inverted, and the lockstep
twiddle's table register of the inverse FFT's stage 4 loaded in every cycle, were not analysed. None was given a
better test in this run.
