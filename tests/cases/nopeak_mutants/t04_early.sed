# The tracker flags an invalid peak one cycle early, as it takes it.
# bench: tracker
s/assign trk_no_peak = diff_valid \&\& !diff_ok;/assign trk_no_peak = take \&\& !take_ok;/
