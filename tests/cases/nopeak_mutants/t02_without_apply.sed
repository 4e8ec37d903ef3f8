# The tracker flags an invalid peak for as long as it is held, not once when it is applied.
# bench: tracker
s/assign trk_no_peak = diff_valid \&\& !diff_ok;/assign trk_no_peak = !diff_ok;/
