run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-trial-synthesis,placement,-0.110,-0.495,-0.672,,,2676726
002-outline,placement,0.043,0.000,-0.668,,,2680551
003-rtl-update,placement,-0.032,-0.032,-0.673,,,2679375
004-repair-dont-use,placement,-0.325,-1.364,-0.669,,,2679179
005-rtl-update,placement,0.035,0.000,-0.674,,,2681201
006-clock-tree,cts,0.569,0.000,0.080,,,2832571
007-first-route,route,0.337,0.000,0.014,0,0,
008-electrical,route,0.287,0.000,0.019,0,0,2856825
009-macro-hold,route,0.305,0.000,0.075,0,0,2860735
011-new-placement,route,0.286,0.000,0.072,0,0,2860842
013-macro-gap,final,0.193,0.000,0.082,0,0,2875091
014-signoff-pass,signoff,0.157,0.000,0.031,0,0,2875091
015-extra-drc,signoff drc,,,,,0,
017-revision-b-eco,eco final,0.194,0.000,0.081,,0,2877878
018-revision-a-signoff,signoff,0.157,0.000,0.031,0,0,2875091
019-revision-b-signoff,signoff,0.166,0.000,0.033,0,0,2877878
021-release-1.0,signoff release A,0.157,0.000,0.031,0,0,2875091
021-release-1.0,signoff release B,0.166,0.000,0.033,0,0,2877878
022-eco-change-goal,signoff goals B,,,,,,
023-extra-drc-revision-b,signoff drc extra B,,,,,0,
024-rc-calibration,correlation A calibrated,0.107,0.000,0.012,,,
025-compact-trials,final equal channels,-0.255,-0.980,0.053,,0,2892025
025-compact-trials,final 280 um channel,0.449,0.000,0.052,,0,2881875
025-compact-trials,final calibrated wires,0.431,0.000,0.079,,0,2878074
026-compact-closure,final pair at 1299.8,-0.115,-0.291,0.077,1,0,2846213
026-compact-closure,final pair at 1259.8 leads corrected,0.411,0.000,0.022,0,0,2877834
027-compact-signoff,signoff,0.480,0.000,0.058,0,0,2877834
028-release-1.1,signoff release A,0.157,0.000,0.031,0,0,2875091
028-release-1.1,signoff release B,0.166,0.000,0.033,0,0,2877878
028-release-1.1,signoff release compact,0.480,0.000,0.058,0,0,2877834
029-extra-drc-compact,signoff drc extra compact,,,,,0,
030-ci-clean-clone,ci d3030bc beside drc,,,,,,
030-ci-clean-clone,ci 2bd3546 alone,,,,,,
031-rc-correlation-compact,correlation compact sign-off func,0.479,0.000,0.023,,,
031-rc-correlation-compact,correlation compact calibrated func,0.411,0.000,0.022,,,
031-rc-correlation-compact,correlation compact sign-off shift,5.965,0.000,0.058,,,
031-rc-correlation-compact,correlation compact calibrated shift,5.964,0.000,0.057,,,
033-low-power-trials,trial 1 cts (compact placement),-0.747,-0.747,0.080,,,2749480
033-low-power-trials,trial 3 cts (compact placement),0.029,0.000,0.080,,,2725051
033-low-power-trials,trial 4 cts (compact placement),0.363,0.000,0.080,,,2721910
033-low-power-trials,trial 5 cts (compact placement),0.548,0.000,0.080,,,2732626
033-low-power-trials,trial 6 routed (compact placement),-0.229,-0.229,0.021,,0,2767660
033-low-power-trials,trial 8 routed (compact placement),0.401,0.000,0.058,,0,2756246
033-low-power-trials,trial 9 routed (compact placement),0.275,0.000,0.034,,0,2756246
033-low-power-trials,trial 10 cts (compact placement),0.368,0.000,0.080,,,2724530
033-low-power-trials,low_power repair stopped on a macro lead,,,,,,
033-low-power-trials,low_power routed,0.183,0.000,0.088,,0,2758579
034-low-power-signoff,signoff low_power (fail clocks),0.269,0.000,0.074,,0,2758579
034-low-power-signoff,edge step 0.24 ns routed,0.465,0.000,0.088,,0,2763295
034-low-power-signoff,edge step 0.20 ns repair stopped on a macro lead,,,,,,
035-ci-clean-clone,ci e45f345 alone,,,,,,
036-low-power-merged-gates,low_power tree stage on estimates,0.558,0.000,0.080,,,2687003
036-low-power-merged-gates,low_power routed,0.188,0.000,0.087,,0,2720007
038-low-power-signoff,signoff low_power,0.258,0.000,0.056,,0,2720007
039-release-1.2,signoff release c948d08 (4 layouts pass),,,,,,
040-ci-clean-clone,ci 6eef38c alone (31 of 31 in 24.7 min),,,,,,
041-spare-cells,spare routed (five macro rounds: stopped in repair),,,,,,
041-spare-cells,spare routed,0.420,0.000,0.037,,0,2748465
042-extra-drc-low-power,extra drc low_power (0 markers of 862 rules),,,,,0,
043-spare-revision-c-signoff,spare routed (spares off the tree until its leaves: skew 1.292 ns),0.334,0.000,0.087,,0,2753399
043-spare-revision-c-signoff,spare routed (spares join after the leaf balance: repair stopped on a macro lead),,,,,,
043-spare-revision-c-signoff,signoff spare,0.488,0.000,0.046,,0,2748466
043-spare-revision-c-signoff,revc ECO (23 spares; 51 nets),0.420,0.000,0.037,,0,2748466
043-spare-revision-c-signoff,signoff revc,0.488,0.000,0.046,,0,2748466
044-ci-clean-clone,ci a56a10a beside extra drc (46 of 46 in 27.9 min),,,,,,
045-extra-drc-revision-c,extra drc revc (0 markers of 862 rules),,,,,0,
046-revision-c-mutants,nopeak mutants 17 of 17 killed (unit benches),,,,,,
047-release-1.3,release 5581ef6 six levels SIGNOFF PASS (4 h 11 min; six DEFs at their checksums),,,,,0,
048-ci-clean-clone,ci 74ccd46 alone (48 of 48 in 25.9 min),,,,,,
049-rtl-mends,bench 15 of 15; one lane and pause latency pass (fail before),,,,,,
050-reset-paths,reset paths check six levels (setup at slow -0.557 to -2.125),,,,,,
050-reset-paths,trial A reset trees attempt 2 (reset paths +0.701 and +1.244),0.223,0.000,0.050,,0,2948656
051-layouts-signoff,route A,0.206,0.000,0.072,,0,2959014
051-layouts-signoff,route B (ECO),0.204,0.000,0.086,,0,2960518
051-layouts-signoff,route compact,0.083,0.000,0.038,,0,2952332
051-layouts-signoff,route low-power,0.402,0.000,0.082,,0,2821149
051-layouts-signoff,route spare,0.256,0.000,0.079,,0,2831894
051-layouts-signoff,route revc (metal ECO),0.256,0.000,0.079,,0,2831894
051-layouts-signoff,signoff A SIGNOFF PASS,0.252,0.000,0.049,0,0,2959014
051-layouts-signoff,signoff B SIGNOFF PASS,0.252,0.000,0.030,0,0,2960518
051-layouts-signoff,signoff compact SIGNOFF PASS,0.167,0.000,0.035,0,0,2952332
052-reset-trees,route A (reset trees),0.200,0.000,0.041,,0,2948052
052-reset-trees,route B (ECO),0.200,0.000,0.074,,0,2950525
052-reset-trees,route compact,0.395,0.000,0.018,,0,2917123
052-reset-trees,route low-power,0.387,0.000,0.082,,0,2821837
052-reset-trees,route spare,0.242,0.000,0.079,,0,2844221
052-reset-trees,route revc (metal ECO; 29 spares; 66 nets),0.242,0.000,0.079,,0,2844221
052-reset-trees,reset paths six levels (macro +0.734 other clock +1.069 other reset +2.293; all -0.181 to -0.840),,,,,,
052-reset-trees,signoff A SIGNOFF PASS,0.135,0.000,0.038,0,0,2948052
052-reset-trees,signoff B SIGNOFF FAIL (design: 13 bench runs of at most 12),,,,,,
052-reset-trees,signoff B SIGNOFF PASS (second run),0.135,0.000,0.083,0,0,2950525
052-reset-trees,signoff revc SIGNOFF PASS,0.257,0.000,0.072,0,0,2844221
052-reset-trees,signoff low-power SIGNOFF PASS,0.482,0.000,0.083,0,0,2821837
052-reset-trees,signoff spare SIGNOFF PASS,0.257,0.000,0.072,0,0,2844221
052-reset-trees,signoff compact killed for memory twice beside run 055 (not run to its end),,,,,,
052-reset-trees,signoff compact SIGNOFF PASS (third run),0.471,0.000,0.020,0,0,2917123
053-ci-clean-clone,ci 92117d4 alone (52 of 52 in 45 min),,,,,,
054-register-skew,clock report of run 052 layouts: skew without the early stage 0.414 to 0.443 ns slow,,,,,,
055-extra-drc-revision-a,extra DRC rules on revision A of run 052: 862 rules 0 markers (169 min),,,,,0,
056-ci-clean-clone,ci 71f22b2 alone (52 of 52 in 43 min),,,,,,
