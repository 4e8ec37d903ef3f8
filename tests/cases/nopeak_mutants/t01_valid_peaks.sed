# The tracker flags valid peaks in place of invalid ones.
# bench: tracker
s/assign trk_no_peak = diff_valid \&\& !diff_ok;/assign trk_no_peak = diff_valid \&\& diff_ok;/
