# The tracker flags every peak it applies.
# bench: tracker
s/assign trk_no_peak = diff_valid \&\& !diff_ok;/assign trk_no_peak = diff_valid;/
