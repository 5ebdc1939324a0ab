run,commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,router_drc,logic_cells,cell_area_um2,utilization_pct,record
r01_window_128,0ee1c40,synthesis,,,,,,26430,,,r01_window_sizing.rst
r01_window_256,0ee1c40,synthesis,,,,,,36441,,,r01_window_sizing.rst
r01_window_512,0ee1c40,synthesis,,,,,,58071,,,r01_window_sizing.rst
r02_first_place,b263de4,detailed placement,-0.56,-13.50,,,,26430,483891,53.8,r02_first_placement.rst
r03_window_masks,ae686d7,detailed placement,-0.49,-6.11,,,,,,,r03_window_masks.rst
r04_first_signoff,a84ff8d,sign-off,0.16,0.00,0.11,0,0,26419,,54,r04_first_signoff.rst
r05_signoff_pass,f05c6f9,sign-off,0.78,0.00,0.065,0,0,26467,675481,54.5,r05_signoff_pass.rst
r06_rebuild_own_checks,d23dbdf,sign-off and own checks,0.78,0.00,0.065,0,0,26467,675481,54.5,r06_rebuild_own_checks.rst
r08_closing_signoff,3ba435c,sign-off and own checks,0.488,0.00,0.091,0,0,26684,680349,54.6,r08_closing_signoff.rst
r09_release_1_0,17bd1dc,release sign-off and own checks,0.488,0.00,0.091,0,0,26684,680349,54.6,r09_release_1_0.rst
r10_clock_tree_spares,2a4359a,sign-off and own checks,0.521,0.00,0.059,0,0,26259,664655,54.2,r10_clock_tree_spares.rst
r11_release_1_1,f1a5138,release sign-off and own checks,0.521,0.00,0.059,0,0,26259,664655,54.2,r11_release_1_1.rst
r12_release_1_2_patch,1be321b,metal-only patch: sign-off and own checks,0.521,0.00,0.059,0,0,26271,664655,54.2,r12_release_1_2_patch.rst
r13_release_1_2,50be5e4,release sign-off and own checks,0.521,0.00,0.059,0,0,26271,664655,54.2,r13_release_1_2.rst
r14_w256_first_pass,8b7c275,derivative cumbres_cmp_w256: first full sign-off,0.462,0.00,0.087,0,0,35819,865436,54.8,r14_w256_first_pass.rst
r15_base_release_at_w256,8b7c275,base release sign-off and own checks (record failed),0.521,0.00,0.059,0,0,26271,664655,54.2,r15_base_release_at_w256.rst
r16_base_release_at_w256,94eaf4e,base release sign-off and own checks,0.521,0.00,0.059,0,0,26271,664655,54.2,r15_base_release_at_w256.rst
r17_w256_repeat,94eaf4e,derivative cumbres_cmp_w256: sign-off and own checks,0.462,0.00,0.087,0,0,35819,865436,54.8,r14_w256_first_pass.rst
r18_w256_release,4c637e2,derivative cumbres_cmp_w256: release sign-off and own checks (library check failed),0.462,0.00,0.087,0,0,35819,865436,54.8,r22_release_2_0.rst
r19_base_release_2_0,4c637e2,base release sign-off and own checks,0.521,0.00,0.059,0,0,26271,664655,54.2,r22_release_2_0.rst
r22_w256_release_2_0,55513ae,derivative cumbres_cmp_w256: release sign-off and own checks,0.462,0.00,0.087,0,0,35819,865436,54.8,r22_release_2_0.rst
r23_base_release_2_0,55513ae,base release sign-off and own checks,0.521,0.00,0.059,0,0,26271,664655,54.2,r22_release_2_0.rst
r26_s125_trial,b53f4c1,S125 at 8 ns: placement of release 2.0's RTL,-1.354,,,,,,,,r26_speed_grade_s125.rst
r26_s125_trial_grt,b53f4c1,S125 at 8 ns: global route of release 2.0's RTL,-0.390,,,7,,,,,r26_speed_grade_s125.rst
r28_s125_place,82956ae,S125 at 8 ns: placement of the grade's RTL (working tree),0.088,0.00,,0,,28503,,,r26_speed_grade_s125.rst
r28_s125,82956ae,S125: sign-off with --record (working tree),0.606,0.00,0.090,0,0,28503,,,r26_speed_grade_s125.rst
r31_s125,4e759b4,S125: sign-off with --record and own checks (two listed fails),0.471,0.00,0.085,0,0,28503,702815,55.1,r26_speed_grade_s125.rst
r33_s125_release,70a1198,S125: release sign-off and own checks from a clean checkout (two listed fails),0.471,0.00,0.085,0,0,28503,702815,55.1,r26_speed_grade_s125.rst
r36_s31_tree_trial,working tree on 33091d3,3.1 trial t8: the new clock tree on release 3.0's netlist (power only: 60.84 mW),,,,,,,,,r36_power_area_recovery.rst
r36_s31_first,working tree,3.1 first working layout (power 51.66 mW; core_clk 24 ps early at fast),0.191,0.00,0.081,,,,,,r36_power_area_recovery.rst
r36_s31_second,working tree,3.1 second working layout (power 51.75 mW; core_clk 25 ps early at fast),0.241,0.00,0.072,,,,,,r36_power_area_recovery.rst
r37_s31,a29f021,3.1: sign-off with --record and own checks (two listed fails; power 51.73 mW),0.322,0.00,0.092,0,0,27369,663909,54.2,r36_power_area_recovery.rst
r38_s31_release,a29f021,3.1: release sign-off and own checks from a clean checkout (two listed fails),0.322,0.00,0.092,0,0,27369,663909,54.2,r36_power_area_recovery.rst
r41_s31_ports,working tree on fd7c632,3.1 port stage trials on r37's build (LEF against release 3.0: 8 differences to none),,,,,,,,,r36_power_area_recovery.rst
r42_s31,f3662b9,3.1 with the port stage: sign-off with --record and own checks (one listed fail; power 51.72 mW),0.322,0.00,0.084,0,0,27369,663918,54.2,r36_power_area_recovery.rst
r43_s31_release,f3662b9,3.1: release sign-off and own checks from a clean checkout (one listed fail),0.322,0.00,0.084,0,0,27369,663918,54.2,r36_power_area_recovery.rst
r47_p125_first_place,working tree on 2cace16,P125 placement without regions (placed setup at slow before and after repair; tree target 2.601 ns),-1.773,,,,,27369,,52.02,r47_portrait_p125.rst
r48_p125_regions,working tree on 2cace16,P125 placement with the manager and ring regions (before and after repair -1.977 and +0.209 ns; global route),0.209,,,0,,27369,,52.02,r47_portrait_p125.rst
r49_p125_trees,working tree on 2cace16,P125 tree variants on r48's placement (register target 3.108 to 2.340 ns at slow),,,,,,27369,,52.02,r47_portrait_p125.rst
r50_p125_first_layout,4e321be,P125 routed (setup +0.070 ns at slow after the route repair); the sizing stage stopped at -0.26 ns,0.070,,0.080,,0,27369,,52.02,r47_portrait_p125.rst
r51_p125_trees,working tree on 4e321be,P125 final floorplan and tree trials t5 to t7 (register target 2.608 / 2.394 / 2.352 ns),,,,0,,27369,,52.02,r47_portrait_p125.rst
r52_s31_rebuild,working tree on 4e321be,3.1 layout rebuilt with the shared portrait scripts (the same final DEF),0.322,0.00,0.084,0,0,27369,663918,52.19,r47_portrait_p125.rst
r53_p125_layout,3c9d4ee,P125 layout to GDS (flow extraction; placed -0.034 ns after repair),0.210,0.00,0.100,0,0,27369,693277,52.02,r47_portrait_p125.rst
r54_p125,3c9d4ee,P125 sign-off with --record and own checks (SIGNOFF PASS; power 57.26 mW),0.104,0.00,0.079,0,0,27369,693277,52.02,r47_portrait_p125.rst
r55_p125_release,e63b3a1,P125 release sign-off and own checks from a clean checkout (SIGNOFF PASS; the same DEF as r53),0.104,0.00,0.079,0,0,27369,693277,52.02,r47_portrait_p125.rst
r56_p125_extra_drc,3c9d4ee,P125 the kit's extra DRC rules on r53's layout (drc PASS),,,,,0,,,,r47_portrait_p125.rst
r57_s31_rebuild,326ae66,3.1 layout from a clean checkout with the scripts of release 4.0 (the same final DEF as release 3.1),0.322,0.00,0.084,0,0,27369,663918,52.19,r47_portrait_p125.rst
r58_s32_first,working tree on 0e6ccb1,3.2 first layouts with the mended RTL: the answer word's enable form and its own gate (register target 2.359 and 2.422 ns),0.190,0.00,0.090,,,,,52.19,r58_shared_rtl_mends.rst
r59_p41_first,working tree on 0e6ccb1,4.1 first layouts with the mended RTL (register target 3.063 ns with the enable form; 2.410 ns with the own gate),0.220,0.00,0.090,,,,,52.02,r58_shared_rtl_mends.rst
r60_tree_trials,working trees on a52c1fc,group tree trials at both outlines (register targets 2.262 to 2.472 ns; see the record),,,,,,,,,r58_shared_rtl_mends.rst
r61_s32_trial_signoff,working tree on 30d013d,3.2 trial layout (anchors; fanout counted twice): sign-off (SIGNOFF PASS; two own checks listed),0.160,0.00,0.092,0,0,27433,667948,52.19,r58_shared_rtl_mends.rst
r62_base_trial_signoff,working tree on 30d013d,the base at 100 MHz on r61's layout (31 passed; record failed before --record),1.855,0.00,0.092,0,0,27433,667948,52.19,r58_shared_rtl_mends.rst
r63_w21,working tree on 30d013d,2.1 sign-off with --record from release 2.0's commit and the patch (SIGNOFF PASS; library check failed in the extracted folder),0.498,0.00,0.082,0,0,35807,860604,52.24,r58_shared_rtl_mends.rst
r64_s32_ports,working tree on 30d013d,3.2 port stage with core_rst_n and scan_in[6] at release 3.0's places (stopped on an overlap),,,,,,,,,r58_shared_rtl_mends.rst
r65_s32,working tree (layout scripts as in 1484453),3.2 at 125 MHz: sign-off with --record and own checks (SIGNOFF PASS; two listed own checks),0.160,0.00,0.092,0,0,27433,667948,52.19,r58_shared_rtl_mends.rst
r66_base32,working tree (layout scripts as in 1484453),3.2 at 100 MHz on the same layout: sign-off with --record and own checks (SIGNOFF PASS),1.855,0.00,0.092,0,0,27433,667948,52.19,r58_shared_rtl_mends.rst
r67_p41,working tree (layout scripts as in 1484453),4.1: sign-off with --record and own checks (SIGNOFF PASS; port skew 0.283 ns over the bar),0.056,0.00,0.102,0,0,27433,697486,52.02,r58_shared_rtl_mends.rst
r68_w21_release,756a1ff,2.1 release sign-off and own checks from release 2.0's commit with the patch (SIGNOFF PASS; own checks PASS),0.498,0.00,0.082,0,0,35807,860604,52.24,r58_shared_rtl_mends.rst
r69_s32_release,756a1ff,3.2 at 125 MHz: release sign-off and own checks from a clean checkout (SIGNOFF PASS; two listed own checks),0.160,0.00,0.092,0,0,27433,667948,52.19,r58_shared_rtl_mends.rst
r71_p41_release,756a1ff,4.1: release sign-off and own checks from a clean checkout (SIGNOFF PASS; own checks PASS),0.056,0.00,0.102,0,0,27433,697486,52.02,r58_shared_rtl_mends.rst
r72_w21_faults,1392e32,2.1 fault table alone with the first-stop mutant (faults 9 of 9),,,,,,,,,r58_shared_rtl_mends.rst
r70_base32_release,756a1ff,3.2 at 100 MHz: release sign-off and own checks from a clean checkout on r69's layout (SIGNOFF PASS; own checks PASS),1.855,0.00,0.092,0,0,27433,667948,52.19,r58_shared_rtl_mends.rst
r73_period_bench,265c7e2,period bench before and after the mend (9 of 213 frames failed before; all pass after) and probes,,,,,,,,,r73_match_reads_at_maximum.rst
r74_s33_layout,265c7e2,3.3 first layout in the flow (gds),0.200,0.00,0.100,,,28618,,52.45,r73_match_reads_at_maximum.rst
r74_w22_layout,265c7e2,2.2 first layout in the flow (gds; adopted),0.470,0.00,0.090,,,35795,,52.26,r73_match_reads_at_maximum.rst
r74_p42_layout,265c7e2,4.2 first layout: sizing stage stopped at +0.02 ns; with its setup round +0.20 ns,0.200,0.00,0.080,,,28618,,,r73_match_reads_at_maximum.rst
r75_w22_record,265c7e2,2.2 record sign-off of the first layout (SIGNOFF FAIL on the fault text alone; port skew 0.280 ns),0.551,0.00,0.100,0,0,35795,863527,52.26,r73_match_reads_at_maximum.rst
r76_s33_layout,16f0a32,3.3 second layout with clusters cut on both sides (gds),0.250,0.00,0.100,,,28618,,52.45,r73_match_reads_at_maximum.rst
r76_p42_layout,16f0a32,4.2 second layout with clusters cut on both sides (gds),0.150,0.00,0.070,,,28618,,52.28,r73_match_reads_at_maximum.rst
r77_s33_record,16f0a32,3.3 at 125 MHz: record sign-off (SIGNOFF PASS; two listed own checks),0.212,0.00,0.055,0,0,28618,680690,52.45,r73_match_reads_at_maximum.rst
r79_p42_record,16f0a32,4.2: record sign-off (SIGNOFF PASS; own checks PASS),0.059,0.00,0.066,0,0,28618,703657,52.28,r73_match_reads_at_maximum.rst
r80_base33_record,16f0a32,3.3 at 100 MHz: record sign-off on r77's layout (SIGNOFF PASS; own checks PASS),1.600,0.00,0.055,0,0,28618,680690,52.45,r73_match_reads_at_maximum.rst
r81_s33_release,3f2f44d,3.3 at 125 MHz: release sign-off and own checks from a clean checkout (SIGNOFF PASS; two listed own checks),0.212,0.00,0.055,0,0,28618,680690,52.45,r73_match_reads_at_maximum.rst
r82_w22_release,35472e8,2.2 release sign-off and own checks from release 2.0's commit with the patch (SIGNOFF PASS; own checks PASS),0.551,0.00,0.100,0,0,35795,863527,52.26,r73_match_reads_at_maximum.rst
r83_p42_release,3f2f44d,4.2: release sign-off and own checks from a clean checkout (SIGNOFF PASS; own checks PASS),0.059,0.00,0.066,0,0,28618,703657,52.28,r73_match_reads_at_maximum.rst
r84_base33_release,3f2f44d,3.3 at 100 MHz: release sign-off and own checks from a clean checkout on r81's layout (SIGNOFF PASS; own checks PASS),1.600,0.00,0.055,0,0,28618,680690,52.45,r73_match_reads_at_maximum.rst
r85_w22_extra_drc,35472e8,2.2 extra DRC rules (drc PASS),,,,,,,,,r73_match_reads_at_maximum.rst
r86_s33_extra_drc,3f2f44d,3.3 extra DRC rules (drc PASS),,,,,,,,,r73_match_reads_at_maximum.rst
r87_p42_extra_drc,3f2f44d,4.2 extra DRC rules (drc PASS),,,,,,,,,r73_match_reads_at_maximum.rst
r88_period_probes,3f020e8,RTL benches and probes before and after the period mend (period bench 12 of 229 frames failed before; all pass after),,,,,,,,,r88_match_period_register.rst
r89_p125_intermediate,working trees,4.3 layouts of two intermediate netlists: stopped in the route stage's global route (overflow 377 and 409),,,,409,,,,,r88_match_period_register.rst
r90_s34_mutants,82aa308,3.4 record sign-off at 125 and 100 MHz (SIGNOFF FAIL: mutants 25 of 30),0.240,0.00,0.092,0,0,27488,667270,52.20,r88_match_period_register.rst
r91_w23_first,82aa308,2.3 first layout and record sign-off (SIGNOFF FAIL: electrical; eg_data[48] port buffer 321.7 fF),,,,0,0,,,,r88_match_period_register.rst
r92_quality,8705a34,bench with coverage and mutants (PASS: 26 of 30; 17 of 20),,,,,,,,,r88_match_period_register.rst
r93_s34_first,8705a34,3.4 layout and record sign-off (SIGNOFF PASS; own checks: LEF 33 and 10),0.153,0.00,0.070,0,0,27555,673042,52.21,r88_match_period_register.rst
r94_w23_record,8705a34,2.3 layout and record sign-off (SIGNOFF PASS; own checks PASS),0.334,0.00,0.088,0,0,36163,875114,52.04,r88_match_period_register.rst
r95_p43_record,8705a34,4.3 layout and record sign-off (SIGNOFF PASS; own checks PASS; port skew 0.268 ns),0.129,0.00,0.067,0,0,27555,699898,52.04,r88_match_period_register.rst
r96_base34_stopped,b5531f3,3.4 at 100 MHz record sign-off on r93's layout (stopped by hand),,,,,,,,,r88_match_period_register.rst
r97_s34_ports5,b5531f3,3.4 port stage with five more pins (stopped: overlap),,,,,,,,,r88_match_period_register.rst
r98_s34_ports4,efcbdf2,3.4 port stage with four more pins (LEF 32 and 6; adopted),0.150,,0.090,0,0,27555,,52.21,r88_match_period_register.rst
r99_s34_record,efcbdf2,3.4 at 125 MHz record sign-off on r98's layout (SIGNOFF PASS; own checks: LEF 32 and 6),0.153,0.00,0.070,0,0,27555,673041,52.21,r88_match_period_register.rst
r100_base34_record,efcbdf2,3.4 at 100 MHz record sign-off on r98's layout (SIGNOFF PASS; own checks PASS),1.524,0.00,0.070,0,0,27555,673041,52.21,r88_match_period_register.rst
r101_s34_release_full_disk,e4e936b,3.4 at 125 MHz release sign-off (SIGNOFF FAIL: faults not run on a full disk),,,,,,,,,r88_match_period_register.rst
r102_base34_release_full_disk,e4e936b,3.4 at 100 MHz release sign-off (stopped: full disk),,,,,,,,,r88_match_period_register.rst
r103_w23_release_full_disk,d302d92,2.3 release sign-off (SIGNOFF FAIL: mutants and faults on a full disk),,,,,,,,,r88_match_period_register.rst
r104_p43_release_full_disk,d302d92,4.3 release sign-off (stopped: full disk),,,,,,,,,r88_match_period_register.rst
r105_s34_release,e4e936b,3.4 at 125 MHz release sign-off and own checks in r101's clone (SIGNOFF PASS; own checks: LEF 32 and 6 in signoff/pending),0.153,0.00,0.070,0,0,27555,673041,52.21,r88_match_period_register.rst
r106_base34_release,e4e936b,3.4 at 100 MHz release sign-off and own checks in r102's clone (SIGNOFF PASS; own checks PASS),1.524,0.00,0.070,0,0,27555,673041,52.21,r88_match_period_register.rst
r107_w23_release,d302d92,2.3 release sign-off and own checks in r103's extracted tree (SIGNOFF PASS; own checks PASS),0.334,0.00,0.088,0,0,36163,875114,52.04,r88_match_period_register.rst
r108_p43_release,d302d92,4.3 release sign-off and own checks in r104's clone (SIGNOFF PASS; own checks PASS),0.129,0.00,0.067,0,0,27555,699898,52.04,r88_match_period_register.rst
