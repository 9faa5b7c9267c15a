run,level,stage,corner,wns_func_ps,tns_func_ps,wns_mbist_ps,tns_mbist_ps,wns_shift_ps,hold_ps,overflow,drc,cells,hold_buffers,area_note,record
synth-1,eca_slice,synthesis,SS estimate,2,0,,,,,,,40539,,,synthesis_first.rst
synth-1,eca_top,synthesis,SS estimate,0,0,,,,,,,35949,,,synthesis_first.rst
cols2-1,eca_top,RTL simulation,,,,,,,,,,,,NUM_COLUMNS=2 latency 19 cycles against 14,synthesis_first.rst
place-1,eca_slice,detailed placement,SS,132.9,0,-29.5,-180.1,5080,-9.2 (ideal clock),,,40727,,73.7% of a 109 x 163 um core,placement_first.rst
place-1,eca_top,detailed placement,SS,20.0,0,20.0,0,5420,,,,,,25.3% of spine and channels,placement_first.rst
synth-2,eca_top,synthesis,SS estimate,-46,,,,,,,,25519,,write queue written in place,synthesis_first.rst
place-2,eca_slice,detailed placement,SS,77.1,0,77.1,0,5052.4,15.1,,,,,54.2% of a 127.44 x 191.16 um core,slice_route.rst
route-1,eca_slice,final (extracted),SS/FF,61.4,0,61.4,0,5048.3,11.6 (FF),0,0,,,56.4%; sign-off electrical failed on scan_en slew,slice_route.rst
route-2,eca_slice,final (extracted),SS/FF,70.6,0,70.6,0,5036.5,11.4 (FF),0,0,,,56.1%; sign-off layout and timing groups pass (setup 85.2 ps),slice_route.rst
place-2,eca_top,detailed placement,SS,57.1,0,57.1,0,5459.6,,,,,,die 301.86 x 410.40 um on the routed slice views,slice_route.rst
route-3,eca_slice,sign-off (whole),SS/FF,80.5,0,82.4,0,5030.5,10.5 (FF),0,0 (sampled),40681,,56.1%; SIGNOFF PASS; IR 0.71%,signoff_first.rst
route-1,eca_top,sign-off (whole),SS/FF,47.3,0,47.3,0,5447.3,11.1 (FF),0,2177 M4.W.3 in slices,25517,,die 301.86 x 410.13 um; IR 0.37%,signoff_first.rst
flat-1,both,flat timing,SS/FF,31.9,0,31.9,0,5438.2,11.9 (FF),,,,,make flat-timing,signoff_first.rst
grid-1,eca_slice,sign-off (drc and ir),TT,,,,,,,,0 (sampled),,,M5 0.120 um on 2.16 um; IR 0.584% VDD and 0.583% VSS; M4.W.3 0 over the whole GDS,slice_grid.rst
route-4,eca_slice,final (extracted),SS/FF,44.2,0,44.2,0,5039.8,14.5 (FF),0,0,,,126.36 x 189.54 um; 56.3%; 2605 hold buffers; chains in leaf order,slice_hold.rst
route-2,eca_top,final (extracted),SS/FF,41.9,0,42.8,0,5447.5,14.5 (FF),0,0,,,die 299.70 x 406.89 um; 25.6%; 4830 hold buffers,slice_hold.rst
flat-2,both,flat timing,SS/FF,14.8,0,16.0,0,5427.9,4.6 (FF),,,,,make flat-timing; least slice input arrival 45.8 ps,slice_hold.rst
route-5,eca_slice,sign-off (whole),SS/FF,55.9,0,55.9,0,5046.4,13.0 (FF),0,0 (sampled; seeds 0 and 7),40681,,56.3%; SIGNOFF PASS; IR 0.534%,signoff_second.rst
route-3,eca_top,sign-off (all but drc; drc apart),SS/FF,44.0,0,44.0,0,5451.9,13.8 (FF),0,0 (sampled; stale pending row),25517,,die 299.70 x 406.89 um; 28 passed; IR 1.486% with the slices' power,signoff_second.rst
release-1,eca_slice,sign-off (whole; make signoff from a clean clone),SS/FF,62.0,0,62.1,0,5012.0,2.2 (FF),0,0 (56 of 280 windows),45226,,131.22 x 196.83 um; 56.6%; SIGNOFF OPEN on the outline goal; IR 0.532%,signoff_third.rst
release-1,eca_top,sign-off (whole; make signoff from a clean clone),SS/FF,51.3,0,51.3,0,5451.3,13.7 (FF),0,0 (267 of 1333 windows),26661,,die 309.42 x 421.47 um; SIGNOFF OPEN on the outline goal and levels; IR 1.564% with the slices,signoff_third.rst
release-1,both,flat timing,SS/FF,20.3,0,20.7,0,5457.6,11.7 (FF),,,,,make flat-timing in the release run,signoff_third.rst
release-1.1,eca_slice,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone),SS/FF,62.0,0,62.1,0,5012.0,2.2 (FF),0,0 (56 of 280 windows),45226,2641,131.22 x 196.83 um; SIGNOFF FAIL on mutants by the top bench alone (24/30); faults 2/2,release_1_1.rst
release-1.1,eca_top,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone),SS/FF,51.3,0,51.3,0,5451.3,13.7 (FF),0,0 (267 of 1333 windows),26661,3816,die 309.42 x 421.47 um; SIGNOFF FAIL on levels (follows the slice); faults 5/5,release_1_1.rst
release-1.1,both,flat timing,SS/FF,20.3,0,20.7,0,5457.6,11.7 (FF),,,,,make flat-timing in the release 1.1 run,release_1_1.rst
eco-1,eca_top,ECO on the routed top (make eco-final; signoff --only groups),SS/FF,50.0,0,50.0,0,5450.0,13.7 (FF),0,0 (267 of 1333 windows),,,902 cells added; 301 removed; 0 resized; frozen placement and clock tree pass with 80 flops and 301 removed cells excepted,eco_rejection_counts.rst
eco-2,both,flat timing (make eco-flat-timing),SS/FF,20.4,0,20.7,0,5457.7,11.7 (FF),,,,,the ECO netlist and parasitics with the slices of release 1.1; hand-off of release 1.2 in build/handoff-eco,eco_handoff.rst
eco-drc-seed1,eca_top-eco,sign-off --only drc --seed 1 on the ECO of the release 1.1 build,,,,,,,,,0 (267 of 1333 windows; 23 of the 26 with changed cells),,,draw holds 1200 of the 1203 added and removed cells,release_1_2.rst
eco-drc-seed2,eca_top-eco,sign-off --only drc --seed 2 on the ECO of the release 1.1 build,,,,,,,,,0 (267 of 1333 windows; 25 of the 26 with changed cells),,,draw holds 1202 of the 1203 added and removed cells,release_1_2.rst
release-1.2,eca_slice,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone),SS/FF,62.0,0,62.1,0,5012.0,2.2 (FF),0,0 (56 of 280 windows),45226,2641,131.22 x 196.83 um; SIGNOFF PASS; mutants by its own bench 27/30 and 16/20; power 114.0 mW; faults 2/2,release_1_2.rst
release-1.2,eca_top,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone),SS/FF,51.3,0,51.3,0,5451.3,13.7 (FF),0,0 (267 of 1333 windows),26661,3816,die 309.42 x 421.47 um; SIGNOFF PASS; IR 1.567%; faults 5/5,release_1_2.rst
release-1.2,eca_top-eco,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone),SS/FF,50.0,0,50.0,0,5450.0,13.7 (FF),0,0 (267 of 1333 windows; 21 of the 26 with changed cells),27288,3819,SIGNOFF PASS; equiv against the kept netlist; frozen 0 moved; faults 10/10,release_1_2.rst
release-1.2,both,flat timing (make flat-timing),SS/FF,20.3,0,20.7,0,5457.6,11.7 (FF),,,,,the top of release 1.1 in the release 1.2 run,release_1_2.rst
release-1.2,both,flat timing (make eco-flat-timing),SS/FF,20.4,0,20.7,0,5457.7,11.7 (FF),,,,,the top with the ECO in the release 1.2 run,release_1_2.rst
synth-2.0,eca_slice,synthesis (first of release 2.0),SS estimate,,,,,,,,,48551,,"13,445 um2 with macros; 14,279 flops; 26 scan chains",release_2_0.rst
synth-2.0,eca_top,synthesis (first of release 2.0),SS estimate,,,,,,,,,26994,,"10,690 flops; 20 scan chains",release_2_0.rst
layout-2.0,eca_slice,sign-off whole (first layout of release 2.0),SS/FF,64.5,0,64.5,0,5049.8,13.0 (FF),0,0 (59 of 294 windows),48538,2881,135.54 x 203.31 um; routed 56.3%; IR 0.508%; power 114.46 mW; FAIL on record only (before its renewal); goals open,release_2_0.rst
layout-2.0,eca_top,sign-off whole (first layout of release 2.0),SS/FF,46.4,0,46.4,0,5446.4,11.9 (FF),0,0 (282 of 1408 windows),26988,5326,die 318.06 x 434.43 um; bench and its groups failed on a bench fault fixed after; levels read no slice run of its own folder,release_2_0.rst
layout-2.0,both,flat timing (make flat-timing),SS/FF,10.7,0,13.7,0,5441.4,5.5 (FF),,,,,first layout of release 2.0,release_2_0.rst
release-2.0,eca_slice,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone),SS/FF,64.5,0,64.5,0,5049.8,13.0 (FF),0,0 (59 of 294 windows),48538,2881,135.54 x 203.31 um; SIGNOFF FAIL on goals die_area_um2 only (pending); faults 3/3; IR 0.508%,release_2_0.rst
release-2.0,eca_top,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone),SS/FF,46.4,0,46.4,0,5446.4,11.9 (FF),0,0 (282 of 1408 windows),26988,5326,die 318.06 x 434.43 um; SIGNOFF FAIL on goals die_area_um2 (pending) and levels (follows the slice); faults 16/16; IR 1.306%,release_2_0.rst
release-2.0,both,flat timing (make flat-timing),SS/FF,10.7,0,13.7,0,5441.4,5.5 (FF),,,,,in the release 2.0 run,release_2_0.rst
release-2.0-R22,eca_slice,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone at d27723c),SS/FF,73.0,0,87.3,0,5023.0,11.6 (FF),0,0 (59 of 294 windows),48405,2626,135.54 x 203.31 um; SIGNOFF PASS (30 passed); faults 5/5; clock skew 27.7 ps; IR 0.508%,release_2_0.rst
release-2.0-R22,eca_top,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone at d27723c),SS/FF,72.1,0,72.1,0,5479.2,14.7 (FF),0,0 (282 of 1408 windows),26988,5661,die 318.06 x 434.43 um; SIGNOFF PASS (31 passed); faults 18/18; clock skew 29.8 ps; IR 1.306%,release_2_0.rst
release-2.0-R22,both,flat timing (make flat-timing),SS/FF,23.0,0,22.4,0,5431.9,1.5 (FF; mbist; func 2.2),,,,,in the release run R22; hold at SS 5.9,release_2_0.rst
layout-2.1-T1,eca_slice,layout trial (slice macros two tree levels up),SS/FF,,,,,,,,,,1541,macro input chains 1633 -> 54; slice latency +23 ps at SS,release_2_1.rst
layout-2.1-T2,both,layout trial (slices at the top's mean; input delay at the ports; scan order by arrival),SS/FF,,,,,,,,,,1234 / 4725 (global route),top detailed routing left 2160 markers at the north edge,release_2_1.rst
layout-2.1-T3,both,layout trial (delay cells in hold repair; top setup margins 20/10) with make flat-timing,SS/FF,0.4,0,7.2,0,5433.3,12.7 (FF),,,,1116 / 3389,flat setup at SS 0.4 ps: margins back to 45/35,release_2_1.rst
layout-2.1-T4,both,layout trial (margins 45/35; slice outputs' delay; port slack over all scenes; M7 pins every other track) with make flat-timing,SS/FF,47.5,0,38.2,0,5445.8,12.7 (FF),,,,1116 / 4736,hold repair padding took about 1900 buffers on the top's global routes,release_2_1.rst
layout-2.1-T5,both,layout trial (hold repair without padding) with make flat-timing,SS/FF,45.4,0,45.4,0,5449.7,10.0 (FF),,,,588 / 2232,slice routed wire +2.6%; slice latency +23 ps,release_2_1.rst
layout-2.1-T6,both,layout trial (macros one tree level up) with make flat-timing,SS/FF,42.0,0,36.8,0,5446.3,9.6 (FF),,,,595 / 2224,taken for release 2.1,release_2_1.rst
release-2.1-R23,eca_slice,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone at 07b0a8c),SS/FF,60.1,0,60.1,0,5028.8,7.4 (FF),0,0 (59 of 294 windows),48405,595,135.54 x 203.31 um; SIGNOFF PASS (30 passed); faults 5/5; clock skew 27.8 ps; IR 0.508%; power 114.04 mW,release_2_1.rst
release-2.1-R23,eca_top,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone at 07b0a8c),SS/FF,49.3,0,49.3,0,5449.3,13.0 (FF),0,0 (282 of 1408 windows),26988,2224,die 318.06 x 434.43 um; SIGNOFF PASS (31 passed); faults 18/18; clock skew 16.0 ps; IR 1.301%; power 477.19 mW,release_2_1.rst
release-2.1-R23,both,flat timing (make flat-timing),SS/FF,42.0,0,36.8,0,5446.3,9.6 (FF; every mode),,,,,in the release run R23; hold at SS 28.4,release_2_1.rst
layout-2.2-T1,both,working build (make signoff on 3998e6a; its layouts equal R24's) with make flat-timing and make checks,SS/FF,39.0,0,38.9,0,5437.1,10.2 (FF; every mode),,,,504 / 2243,flat and own checks passed; record renewed from it before R24,release_2_2.rst
release-2.2-R24,eca_slice,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone at 871b966),SS/FF,95.5,0,95.5,0,5059.1,8.4 (FF),0,0 (59 of 294 windows),48983,504,135.54 x 203.31 um; SIGNOFF PASS (30 passed); faults 5/5; clock skew 45.3 ps; IR 0.508%; power 114.11 mW,release_2_2.rst
release-2.2-R24,eca_top,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 from a clean clone at 871b966),SS/FF,38.2,0,38.2,0,5438.2,1.9 (FF),0,0 (282 windows),27040,2243,die 318.06 x 434.43 um; SIGNOFF PASS (31 passed); faults 18/18; clock skew 26.2 ps; IR 1.302%; power 477.79 mW,release_2_2.rst
release-2.3-R25,both,layouts and hand-off (make signoff SIGNOFF_RELEASE=1 from a clean clone at 0dd610c; stopped at the start of the slice's sign-off),SS/FF,50.9,0,50.9,0,5013.9,11.9 (FF; slice stage report),,,49309 / 27055,,slice setup below the record's 2%; its layouts gave the --record figures of 630f562,release_2_3.rst
release-2.3-R26,eca_slice,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=10 from a clean clone at 630f562),SS/FF,66.2,0,66.8,0,5016.2,10.4 (FF),0,0 (59 of 294 windows),49309,538,135.54 x 203.31 um; SIGNOFF PASS (30 passed); faults 5/5; clock skew 28.3 ps; IR 0.508%; power 114.15 mW,release_2_3.rst
release-2.3-R26,eca_top,sign-off --release (whole; make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=10 from a clean clone at 630f562),SS/FF,51.4,0,51.4,0,5467.9,9.4 (FF),0,0 (282 of 1408 windows),27055,1888,die 318.06 x 434.43 um; SIGNOFF PASS (31 passed); faults 18/18; clock skew 15.8 ps; IR 1.303%; power 478.08 mW,release_2_3.rst
release-2.3-R26,both,flat timing (make flat-timing),SS/FF,42.2,0,42.4,0,5458.1,12.7 (FF; every mode),,,,,in the release run R26; hold at SS 26.1,release_2_3.rst
