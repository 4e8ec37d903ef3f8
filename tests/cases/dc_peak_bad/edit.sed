# The elastic FFT flags slot 2 as a frame's first, so bin 0 leaves the peak search.
s/assign out_first = out_slot == '0;/assign out_first = (out_slot ^ 2) == '0;/
