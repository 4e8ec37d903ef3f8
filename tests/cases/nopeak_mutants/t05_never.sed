# The tracker never flags a peak.
# bench: tracker
s/assign trk_no_peak = diff_valid \&\& !diff_ok;/assign trk_no_peak = 1'b0;/
