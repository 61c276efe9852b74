run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,cells,record
001,2026-12-22,ff47e30,tcm_search,synthesis,,,,,,5578,37623,001_trial_synthesis.rst
002,2026-12-22,ff47e30,tcm_search,placement,-0.85,-0.85,37,,,5831,37384,002_search_placement.rst
003,2026-12-22,a055bb8,tcm_search,placement,57.65,0.00,,,,5831,37139,002_search_placement.rst
004,2026-12-22,a055bb8,tcm_search,synthesis P=9,,,,,,,39954,001_trial_synthesis.rst
005,2026-12-22,a055bb8,tcm_search,synthesis P=10,,,,,,,42401,001_trial_synthesis.rst
006,2026-12-22,a055bb8,tcm_search,synthesis P=8,,,,,,,37469,001_trial_synthesis.rst
007,2026-12-22,b591b22,tcm_top,synthesis,,,,,,3093,11367,004_top_placement.rst
008,2026-12-22,b591b22,tcm_top,placement,-5.94,-10.88,39.02,0,,2110,12069,004_top_placement.rst
009,2026-12-23,3438e75,tcm_top,placement,-375.79,-5466.13,40.20,,,,12006,004_top_placement.rst
010,2026-12-23,3ef99fe,tcm_search,clock tree,1.96,0.00,-5.64,,,6027,,005_search_backend.rst
011,2026-12-23,3ef99fe,tcm_search,routing,-81.23,-1592.86,0.17,0,0,,,005_search_backend.rst
012,2026-12-23,3ef99fe,tcm_search,final (sign-off),10.10,0.00,0.17,0,0,5977,40513,005_search_backend.rst
013,2026-12-23,41f653c,tcm_search,gate-level simulation,,,,,,,,005_search_backend.rst
014,2026-12-23,24f9974,tcm_top,placement with partition views,-21.29,-153.00,40.70,,,,,006_top_first_pass.rst
015,2026-12-23,24f9974,tcm_top,clock tree,-613.98,-208013.53,1.45,,,,,006_top_first_pass.rst
016,2026-12-23,24f9974,tcm_top,routed (sign-off),-804.92,-313265.28,-7.02,0,0,2727,17577,006_top_first_pass.rst
017,2026-12-23,2eb2a01,tcm_top,placement,-177.34,-290508.16,40.76,,,,,006_top_first_pass.rst
018,2026-12-23,ec2b768,tcm_top,routed (sign-off timing and layout),-776.84,-267200,-13.15,0,0,2716,17493,006_top_first_pass.rst
019,2026-12-23,1cd6871,tcm_top,placement,-109.23,-16518.60,40.03,,,,,007_top_handshakes.rst
019,2026-12-23,1cd6871,tcm_top,clock tree,-587.33,-156412.78,3.56,,,,,007_top_handshakes.rst
019,2026-12-23,1cd6871,tcm_top,global route,-681.94,-233233.34,-29.84,0,,,,007_top_handshakes.rst
019,2026-12-23,1cd6871,tcm_top,routed (sign-off timing and layout),-765.59,-203100,-31.98,0,0,2892,18882,007_top_handshakes.rst
020,2026-12-23,eaa10cf,tcm_top,placement,-52.80,-2768.82,40.20,,,,,007_top_handshakes.rst
020,2026-12-23,eaa10cf,tcm_top,clock tree,-442.47,-90470.74,-0.71,,,,,007_top_handshakes.rst
020,2026-12-23,eaa10cf,tcm_top,global route,-431.17,-109092.24,-0.22,0,,,,007_top_handshakes.rst
020,2026-12-23,eaa10cf,tcm_top,routed (sign-off),-502.86,-126600,-38.08,0,0,2848,18253,007_top_handshakes.rst
021,2026-12-23,1137b80,tcm_top,placement,-253.47,-1523.70,40.63,,,,,008_top_reset_and_tree.rst
021,2026-12-23,1137b80,tcm_top,clock tree,-429.54,-18029.09,-17.71,,,,,008_top_reset_and_tree.rst
021,2026-12-23,1137b80,tcm_top,global route,-620.25,-38933.31,-12.19,,,,,008_top_reset_and_tree.rst
022,2026-12-23,44d7596,tcm_top,placement,-4.38,-8.56,39.13,,,,,008_top_reset_and_tree.rst
023,2026-12-23,df1f6e6,tcm_top,placement,-90.58,-385.56,40.52,,,,,008_top_reset_and_tree.rst
023,2026-12-23,df1f6e6,tcm_top,clock tree,-190.53,-2662.79,2.13,,,,,008_top_reset_and_tree.rst
023,2026-12-23,df1f6e6,tcm_top,global route,-174.29,-3187.21,-0.12,0,,,,008_top_reset_and_tree.rst
024,2026-12-23,cfa79ea,tcm_top,placement,-107.25,-539.97,38.88,,,,,008_top_reset_and_tree.rst
024,2026-12-23,cfa79ea,tcm_top,clock tree,-84.64,-5655.86,-3.20,,,,,008_top_reset_and_tree.rst
025,2026-12-23,bef81c2,tcm_top,placement,-98.84,-449.28,39.99,,,,,008_top_reset_and_tree.rst
025,2026-12-23,bef81c2,tcm_top,clock tree,-156.72,-1977.49,4.84,,,,,008_top_reset_and_tree.rst
025,2026-12-23,bef81c2,tcm_top,global route,-200.92,-2199.27,0.14,0,,,,008_top_reset_and_tree.rst
026,2026-12-24,9bd22f7,tcm_top,placement,-43.50,-158.30,40.83,,,,,009_partition_pass_and_top_tree.rst
026,2026-12-24,9bd22f7,tcm_top,clock tree,-152.00,-2288.23,4.79,,,,,009_partition_pass_and_top_tree.rst
026,2026-12-24,9bd22f7,tcm_search,detailed route,-45.23,-650.21,-5.67,,,,,009_partition_pass_and_top_tree.rst
027,2026-12-24,9bd22f7,tcm_top,clock tree,-553.27,-102207.04,-119.23,,,,,009_partition_pass_and_top_tree.rst
028,2026-12-24,9bd22f7,tcm_top,clock tree,-468.83,-255427.41,-549.68,,,,,009_partition_pass_and_top_tree.rst
029,2026-12-24,9bd22f7,tcm_top,placement,-97.82,-421.18,40.33,,,,,009_partition_pass_and_top_tree.rst
029,2026-12-24,9bd22f7,tcm_top,clock tree,-175.29,-20424.45,-49.78,,,,,009_partition_pass_and_top_tree.rst
030,2026-12-24,fa11187,tcm_top,clock tree,-148.26,-2262.61,4.79,,,,,009_partition_pass_and_top_tree.rst
030,2026-12-24,fa11187,tcm_top,global route,-119.61,-4460.34,-36.12,0,,,,009_partition_pass_and_top_tree.rst
030,2026-12-24,fa11187,tcm_top,detailed route,-113.24,-689.61,-7.56,,,,,009_partition_pass_and_top_tree.rst
031,2026-12-24,be903aa,tcm_search,global route,-2.35,-2.35,9.87,,,,,009_partition_pass_and_top_tree.rst
031,2026-12-24,be903aa,tcm_search,detailed route,-82.77,-1931.00,2.09,,,,,009_partition_pass_and_top_tree.rst
031,2026-12-24,be903aa,tcm_search,sign-off,10.11,0,2.09,,0,6111,,009_partition_pass_and_top_tree.rst
031,2026-12-24,6e78eb0,tcm_top,placement,-110.58,-1120.59,40.42,,,,,009_partition_pass_and_top_tree.rst
031,2026-12-24,6e78eb0,tcm_top,clock tree,-168.64,-2350.01,3.48,,,,,009_partition_pass_and_top_tree.rst
031,2026-12-24,6e78eb0,tcm_top,global route,-169.00,-2987.85,-28.45,0,,,,009_partition_pass_and_top_tree.rst
031,2026-12-24,6e78eb0,tcm_top,detailed route,-206.22,-3735.40,-35.31,,0,,,009_partition_pass_and_top_tree.rst
032,2026-12-24,7953102,tcm_search,global route,-9.62,-13.59,14.63,,,,,010_top_trunk.rst
032,2026-12-24,7953102,tcm_search,detailed route,-68.37,-1783.32,1.63,,,,,010_top_trunk.rst
032,2026-12-24,7953102,tcm_search,sign-off,10.31,0,1.63,,0,6111,42353,010_top_trunk.rst
033,2026-12-24,658775c,tcm_top,placement,-541.21,-6719.70,40.40,,,,,010_top_trunk.rst
034,2026-12-24,7fc7e4f,tcm_search,global route,-22.18,-97.87,13.77,,,,,010_top_trunk.rst
034,2026-12-24,7fc7e4f,tcm_search,detailed route,-21.27,-44.51,8.07,,,,,010_top_trunk.rst
035,2026-12-24,d22aea6,tcm_top,placement,-32.05,-91.88,39.94,,,,,010_top_trunk.rst
035,2026-12-24,d22aea6,tcm_top,clock tree,-21.78,-59.26,4.98,,,,,010_top_trunk.rst
035,2026-12-24,d22aea6,tcm_top,global route,-44.32,-300.99,6.77,0,,,,010_top_trunk.rst
035,2026-12-24,d22aea6,tcm_top,detailed route,-76.30,-7479.19,-8.20,,0,,,010_top_trunk.rst
035,2026-12-24,d22aea6,tcm_top,sign-off,-76.30,-7479.19,-8.20,,0,2983,20056,010_top_trunk.rst
036,2026-12-24,ef79ee4,tcm_search,placement,57.65,0.00,,,,,,011_clock_layers_and_views.rst
036,2026-12-24,ef79ee4,tcm_search,clock tree,0.14,0.00,-5.64,,,,,011_clock_layers_and_views.rst
037,2026-12-24,be773b1,tcm_top,clock tree (trial),-34.82,-57.04,3.73,,,,,011_clock_layers_and_views.rst
037,2026-12-24,be773b1,tcm_top,global route before repair (trial),-91.61,-4672.84,-41.53,,,,,011_clock_layers_and_views.rst
038,2026-12-24,be773b1,tcm_top,placement (trial),-32.05,-91.88,,,,,,011_clock_layers_and_views.rst
038,2026-12-24,be773b1,tcm_top,clock tree (trial),-44.06,-173.11,5.00,,,,,011_clock_layers_and_views.rst
038,2026-12-24,be773b1,tcm_top,global route (trial),-32.99,-139.92,12.66,0,,,,011_clock_layers_and_views.rst
038,2026-12-24,be773b1,tcm_top,detailed route (trial),-74.38,-4655.64,-18.32,,0,,,011_clock_layers_and_views.rst
038,2026-12-24,be773b1,tcm_top,clock trim (trial),-29.54,-226.96,-14.82,,0,,,011_clock_layers_and_views.rst
039,2026-12-24,ef79ee4,tcm_search,global route,-1.34,-1.34,10.66,0,,,,011_clock_layers_and_views.rst
039,2026-12-24,ef79ee4,tcm_search,detailed route,-48.91,-189.38,2.00,,0,,,011_clock_layers_and_views.rst
039,2026-12-24,ef79ee4,tcm_search,sign-off,10.38,0.00,2.00,,0,6112,42321,011_clock_layers_and_views.rst
040,2026-12-24,ef79ee4,tcm_top,placement,-3.59,-3.59,,,,,,011_clock_layers_and_views.rst
040,2026-12-24,ef79ee4,tcm_top,clock tree,-3.54,-7.83,4.00,,,,,011_clock_layers_and_views.rst
040,2026-12-24,ef79ee4,tcm_top,global route,-71.24,-81.75,8.80,0,,,,011_clock_layers_and_views.rst
040,2026-12-24,ef79ee4,tcm_top,detailed route,-56.88,-2564.21,-13.27,,0,,,011_clock_layers_and_views.rst
040,2026-12-24,ef79ee4,tcm_top,clock trim,-56.88,-1149.24,-13.27,,0,,,011_clock_layers_and_views.rst
040,2026-12-24,ef79ee4,tcm_top,sign-off (timing only),-56.88,-1153.00,-13.27,,,,,011_clock_layers_and_views.rst
041,2026-12-24,d384ce3,tcm_top,routed repair,9.02,0.00,1.44,0,,,,013_routed_repair_and_eco.rst
041,2026-12-24,d384ce3,tcm_top,second detailed route,-5.16,-5.16,7.05,,0,,,013_routed_repair_and_eco.rst
041,2026-12-24,d384ce3,tcm_top,touch-up,5.57,0.00,7.05,,0,,,013_routed_repair_and_eco.rst
041,2026-12-24,d384ce3,tcm_top,sign-off,3.30,0.00,4.66,,0,3081,,013_routed_repair_and_eco.rst
042,2026-12-24,29b6e1b,tcm_search_eco,sign-off,0.15,0.00,0.38,,0,6112,,013_routed_repair_and_eco.rst
043,2026-12-24,29b6e1b,tcm_search_eco,detailed route (new cells),,,,,277,,,013_routed_repair_and_eco.rst
044,2026-12-24,fb8af0b,tcm_top_eco,ECO start (updated kit),-47.78,-1727.70,2.83,,,,,013_routed_repair_and_eco.rst
044,2026-12-24,fb8af0b,tcm_top_eco,ECO repair,2.88,0.00,5.57,,,,,013_routed_repair_and_eco.rst
044,2026-12-24,fb8af0b,tcm_top_eco,ECO route and final,-16.06,-16.06,5.29,,0,,,013_routed_repair_and_eco.rst
045,2026-12-25,053c6c1,tcm_search,sign-off (make signoff in a clean clone),10.38,0.00,2.00,,0,6112,,014_clean_signoff_and_eco_round.rst
046,2026-12-25,ea392d7,tcm_search_eco,sign-off,0.15,0.00,0.38,,0,6112,,014_clean_signoff_and_eco_round.rst
047,2026-12-25,ad66764,tcm_search_eco,detailed route (new cells),,,,,1201,,,014_clean_signoff_and_eco_round.rst
048,2026-12-25,05503f0,tcm_top_eco,ECO route and final,-1.68,-1.68,9.84,,0,,,014_clean_signoff_and_eco_round.rst
049,2026-12-25,5b59b90,tcm_top_eco,touch-up,0.20,0.00,9.84,,,,,014_clean_signoff_and_eco_round.rst
050,2026-12-25,bdd2eef,tcm_top_eco,ECO repair,20.00,0.00,10.02,,,,,014_clean_signoff_and_eco_round.rst
050,2026-12-25,bdd2eef,tcm_top_eco,touch-up,0.24,0.00,9.84,,0,,,014_clean_signoff_and_eco_round.rst
050,2026-12-25,bdd2eef,tcm_top_eco,sign-off,0.24,0.00,4.37,,0,3091,,014_clean_signoff_and_eco_round.rst
051,2026-12-25,0ef5e65,tcm_search,sign-off (make signoff in a clean clone),10.38,0.00,2.00,,0,6112,,015_eco_reroute_and_pass.rst
051,2026-12-25,0ef5e65,tcm_top,sign-off (make signoff in a clean clone),3.30,0.00,4.66,,0,3081,,015_eco_reroute_and_pass.rst
051,2026-12-25,0ef5e65,tcm_search_eco,sign-off (make signoff in a clean clone),0.15,0.00,0.38,,0,6112,,015_eco_reroute_and_pass.rst
052,2026-12-25,0ef5e65,tcm_search_eco,detailed route (new cells; router change of 854805c),,,,,0,,,015_eco_reroute_and_pass.rst
052,2026-12-25,0ef5e65,tcm_search_eco,sign-off (hold margin 5 ps),0.50,0.00,-0.06,,0,6115,,015_eco_reroute_and_pass.rst
053,2026-12-25,854805c,tcm_search_eco,detailed route (new cells),,,,,0,,,015_eco_reroute_and_pass.rst
053,2026-12-25,854805c,tcm_search_eco,sign-off,0.29,0.00,9.68,,0,6116,,015_eco_reroute_and_pass.rst
054,2026-12-25,854805c,tcm_top_eco,touch-up,0.45,0.00,6.97,,0,,,015_eco_reroute_and_pass.rst
054,2026-12-25,854805c,tcm_top_eco,sign-off,0.45,0.00,5.10,,0,3091,,015_eco_reroute_and_pass.rst
055,2026-12-25,cfda62c,tcm_top,placement (trial lockup stitch; latch placed freely; not committed),-32.00,-107.88,,,,,,016_scan_lockup_and_release.rst
055,2026-12-25,cfda62c,tcm_top,clock tree (trial; stopped after it),-42.20,,,,,,,016_scan_lockup_and_release.rst
056,2026-12-25,e586714,tcm_top,placement (trial lockup stitch beside the ctrl flops),-27.46,-129.50,,,,,,016_scan_lockup_and_release.rst
056,2026-12-25,e586714,tcm_top,clock tree (trial),-7.82,-8.16,6.36,,,,,016_scan_lockup_and_release.rst
056,2026-12-25,e586714,tcm_top,global route (trial),-120.20,-218.49,22.00,0,,,,016_scan_lockup_and_release.rst
056,2026-12-25,e586714,tcm_top,routed repair (trial),10.11,0.00,14.07,,,,,016_scan_lockup_and_release.rst
056,2026-12-25,e586714,tcm_top,reroute (trial; stopped at the third start; not converging),,,,,2190,,,016_scan_lockup_and_release.rst
057,2026-12-25,cfda62c,tcm_search,sign-off (make signoff in a clean clone),10.38,0.00,2.00,,0,6112,,016_scan_lockup_and_release.rst
057,2026-12-25,cfda62c,tcm_search_eco,sign-off (make signoff in a clean clone),0.29,0.00,9.68,,0,6116,,016_scan_lockup_and_release.rst
057,2026-12-25,cfda62c,tcm_top,sign-off (make signoff in a clean clone),3.30,0.00,4.66,,0,3081,,016_scan_lockup_and_release.rst
057,2026-12-25,cfda62c,tcm_top_eco,sign-off (make signoff in a clean clone),0.45,0.00,5.10,,0,3091,,016_scan_lockup_and_release.rst
057,2026-12-25,cfda62c,tcm_search,signoff run --release,10.38,0.00,2.00,,0,6112,,016_scan_lockup_and_release.rst
057,2026-12-25,cfda62c,tcm_search_eco,signoff run --release,0.29,0.00,9.68,,0,6116,,016_scan_lockup_and_release.rst
057,2026-12-25,cfda62c,tcm_top,signoff run --release,3.30,0.00,4.66,,0,3081,,016_scan_lockup_and_release.rst
057,2026-12-25,cfda62c,tcm_top_eco,signoff run --release,0.45,0.00,5.10,,0,3091,,016_scan_lockup_and_release.rst
058,2026-12-25,e894878,tcm_top,reroute of every net on run 056's repair (snapshot),,,,,0,,,017_scan_balance_third_attempt.rst
058,2026-12-25,e894878,tcm_top,touch-up,-14.77,-59.89,2.41,,,,,017_scan_balance_third_attempt.rst
058,2026-12-25,e894878,tcm_top,sign-off (slack and electrical fail; slew 0.332 ns on a trunk riser),-12.58,,2.41,,0,3070,20432,017_scan_balance_third_attempt.rst
059,2026-12-25,6c96559,tcm_top,reroute keeping untouched wires without the clock rule (7 threads; stopped at DRT-1231),,,,,83,,,017_scan_balance_third_attempt.rst
060,2026-12-25,e894878,tcm_search,sign-off (make signoff in a clean clone; stopped later in the top's route),10.38,0.00,2.00,,0,6112,42321,017_scan_balance_third_attempt.rst
061,2026-12-25,6c96559,tcm_top,reroute keeping untouched wires without the clock rule (three starts; 64 passes),,,,,154,,,017_scan_balance_third_attempt.rst
061,2026-12-25,6c96559,tcm_top,touch-up,-6.49,-12.78,4.42,,,,,017_scan_balance_third_attempt.rst
062,2026-12-25,6c96559,tcm_top,route of the 77 nets in run 061's markers,,,,,0,,,017_scan_balance_third_attempt.rst
063,2026-12-25,b03c8a2,tcm_top,routed repair (25 ps margin),19.83,0.00,5.76,,,,,017_scan_balance_third_attempt.rst
063,2026-12-25,b03c8a2,tcm_top,reroute of signal nets (clock wires kept),,,,,0,,,017_scan_balance_third_attempt.rst
063,2026-12-25,b03c8a2,tcm_top,touch-up,9.44,0.00,3.11,,,,,017_scan_balance_third_attempt.rst
063,2026-12-25,b03c8a2,tcm_top,sign-off (staged),6.74,0.00,3.11,,0,3071,20439,017_scan_balance_third_attempt.rst
064,2026-12-25,b03c8a2,tcm_top_eco,ECO touch-up on run 063's top,2.82,0.00,10.46,,,,,017_scan_balance_third_attempt.rst
064,2026-12-25,b03c8a2,tcm_top_eco,sign-off (frozen and electrical fail; slew 0.340 ns on the west trunk riser),5.79,0.00,8.58,,0,3075,20465,017_scan_balance_third_attempt.rst
065,2026-12-26,9a7ee5f,tcm_top,hold-fix cells by class on run 057's top (5818 cells; 424.13 um2),3.30,0.00,4.66,,,3081,20673,018_top_hold_recovery.rst
066,2026-12-26,31c91b0,tcm_top,global route (HB4xp67 hold cells; 3088 hold-fix cells),-73.82,-137.69,-9.15,0,,,,018_top_hold_recovery.rst
067,2026-12-26,c163aa0,tcm_top,global route (066 and chains ordered along the tree; 1290 hold-fix cells),-150.20,-391.04,-16.51,0,,,,018_top_hold_recovery.rst
068,2026-12-26,1ddf7c6,tcm_top,global route (067 with each chain's tail near its port; 1298 hold-fix cells),-278.84,-368.54,-27.01,0,,,,018_top_hold_recovery.rst
069,2026-12-26,40da5f8,tcm_top,global route (hold once at global route to 6 ps; 984 hold-fix cells),-80.78,-264.24,-15.88,0,,,,018_top_hold_recovery.rst
070,2026-12-26,3426d1a,tcm_top,global route (HB4xp67 where 20 ps of setup remain; 1066 hold-fix cells),-80.78,-293.98,-14.51,0,,,,018_top_hold_recovery.rst
070,2026-12-26,e5192d4,tcm_top,detailed route (6253 to 0 violations in 1932 s),,,,,0,,,018_top_hold_recovery.rst
070,2026-12-26,87a7128,tcm_top,routed repair (183 endpoints short; 48 cells; hold again after the slew repair),8.34,0.00,10.00,,,,,018_top_hold_recovery.rst
070,2026-12-26,a4f044b,tcm_top,touch-up (two swaps undone for hold),4.64,0.00,4.82,,,,,018_top_hold_recovery.rst
070,2026-12-26,a4f044b,tcm_top,sign-off (clocks and electrical fail; 1241 hold-fix cells; 117.59 um2),3.91,0.00,1.73,,,2773,16074,018_top_hold_recovery.rst
071,2026-12-26,a4f044b,tcm_top_eco,ECO repair on run 070's top (stopped after the repair),-2.01,-2.01,-13.63,,,,,018_top_hold_recovery.rst
072,2026-12-26,c08db2a,tcm_top,global route (chain ends near the mean; 1057 hold-fix cells),-30.04,-492.79,-25.06,0,,,,018_top_hold_recovery.rst
072,2026-12-26,c08db2a,tcm_top,detailed route (5990 to 0 violations in 1889 s),,,,,0,,,018_top_hold_recovery.rst
072,2026-12-26,c08db2a,tcm_top,routed repair (stopped; pix_in_ready[0] short),-21.83,-91.07,10.00,,,,,018_top_hold_recovery.rst
073,2026-12-26,2fd21d3,tcm_top,routed repair on run 072's route (synchronizer clock moved),7.86,0.00,10.00,,,,,018_top_hold_recovery.rst
073,2026-12-26,2fd21d3,tcm_top,reroute of 2563 nets (DRT-1231 restart; stopped at 814 violations after 3909 s),,,,,814,,,018_top_hold_recovery.rst
073,2026-12-26,2fd21d3,tcm_top,final (unclean layout; 1759 hold-fix cells; 170.34 um2; flow's timing),-6.48,-6.77,3.05,,814,,16599,018_top_hold_recovery.rst
074,2026-12-26,d407e66,tcm_search,sign-off (rebuilt from an empty build folder; equal to run 039),10.38,0.00,2.00,,0,6112,42321,019_distributor_mend.rst
074,2026-12-26,d407e66,tcm_search_eco,sign-off (156 cells changed; equal to run 053),0.29,0.00,9.68,,0,6116,42349,019_distributor_mend.rst
075,2026-12-26,296e486,tcm_top,placement (mended distributor),-38.27,-147.56,,,,,,019_distributor_mend.rst
075,2026-12-26,296e486,tcm_top,clock tree,-65.52,-544.03,4.89,,,,,019_distributor_mend.rst
075,2026-12-26,296e486,tcm_top,global route,-84.98,-332.76,11.77,0,,,,019_distributor_mend.rst
075,2026-12-26,296e486,tcm_top,detailed route (0 violations in 2303 s),-62.26,-797.77,-6.48,,0,,,019_distributor_mend.rst
075,2026-12-26,296e486,tcm_top,routed repair (stopped; pix_in_ready[1] with the synchronizer 49 ps after the mean),-78.93,-314.85,10.04,,,,,019_distributor_mend.rst
076,2026-12-26,7743ea9,tcm_top,routed repair (synchronizer moved to the nearest leaf or tap net: 663.7 ps against a target of 607.8; stopped),-54.92,-195.72,10.04,,,,,019_distributor_mend.rst
077,2026-12-26,fe42e0b,tcm_top,routed repair (synchronizer on a net 64 ps ahead of the mean),0.22,0.00,10.04,,,,,019_distributor_mend.rst
077,2026-12-26,fe42e0b,tcm_top,second detailed route (0 violations in 2194 s),,,,,0,,,019_distributor_mend.rst
077,2026-12-26,fe42e0b,tcm_top,touch-up (3 flavour swaps),6.73,0.00,9.25,,0,,,019_distributor_mend.rst
077,2026-12-26,fe42e0b,tcm_top,sign-off (lvs and routing: one short at the moved clock pin; clocks: port skew and copy-register clock slew; slack passed; stopped before drc and mutants),,,,,,,,019_distributor_mend.rst
078,2026-12-26,fe42e0b,tcm_top,routed repair trial on run 075's route (synchronizer on a net 38 ps ahead of the mean),-26.31,-82.39,10.04,,,,,019_distributor_mend.rst
079,2026-12-26,fe42e0b,tcm_top_eco,run 077 on the updated kit before the ECO repair (riser 346.6 ps at SS; copy gate clones 76.0 and 85.7 ps at TT; stopped),-24.02,-188.77,8.32,,,,,019_distributor_mend.rst
080,2026-12-27,074a943,tcm_top,routed repair again with moved clock nets routed again (312 nets),0.22,0.00,10.04,,,,,019_distributor_mend.rst
080,2026-12-27,074a943,tcm_top,second detailed route (0 violations),,,,,0,,,019_distributor_mend.rst
080,2026-12-27,074a943,tcm_top,touch-up,6.36,0.00,9.26,,0,,,019_distributor_mend.rst
080,2026-12-27,074a943,tcm_top,sign-off (lvs and routing clean; clocks fail: port skew and copy-register clock slew; record differs),6.36,0.00,3.89,,0,3096,20477,019_distributor_mend.rst
081,2026-12-27,a9a8ba1,tcm_top_eco,ECO on run 080 (riser repeater; 6 route threads; touch-up),-3.75,-3.75,10.20,,,,,019_distributor_mend.rst
082,2026-12-27,be352cb,tcm_top,routed repair on run 080's first route (synchronizer net within the port skew; pix_valid up a level; copy gate clones upsized; repeaters to pix_in_ready; gate enables after hold),6.11,0.00,10.04,,,,,020_top_repair_port_skew.rst
082,2026-12-27,be352cb,tcm_top,second detailed route (0 violations; a first attempt stopped at DRT-0222 on a leaf buffer left with no load),,,,,0,,,020_top_repair_port_skew.rst
082,2026-12-27,be352cb,tcm_top,touch-up,3.58,0.00,5.18,,0,,,020_top_repair_port_skew.rst
082,2026-12-27,be352cb,tcm_top,sign-off (electrical: west riser 328.6 ps; clocks: port skew at SS on 2 port registers; record row listed),3.58,0.00,4.61,,0,3097,20489,020_top_repair_port_skew.rst
083,2026-12-27,8136ec4,tcm_top,routed repair on run 080's first route (port registers moved in the tree; riser repeater),0.75,0.00,10.04,,,,,020_top_repair_port_skew.rst
083,2026-12-27,8136ec4,tcm_top,second detailed route (0 violations),,,,,0,,,020_top_repair_port_skew.rst
083,2026-12-27,8136ec4,tcm_top,touch-up,2.27,0.00,5.17,,0,,,020_top_repair_port_skew.rst
083,2026-12-27,8136ec4,tcm_top,sign-off (SIGNOFF PASS 29 checks; record written),2.27,0.00,1.50,,0,3097,20488,020_top_repair_port_skew.rst
084,2026-12-27,8136ec4,tcm_top_eco,ECO on run 083 (no clock change; touch-up),19.42,0.00,10.20,,,,,020_top_repair_port_skew.rst
085,2026-12-27,8136ec4,tcm_search,sign-off of run 074's layout on this build (SIGNOFF PASS 29 checks; record compared),,,,,,,,020_top_repair_port_skew.rst
085,2026-12-27,8136ec4,tcm_search_eco,sign-off of run 074's layout on this build (SIGNOFF PASS 30 checks; record compared),,,,,,,,020_top_repair_port_skew.rst
086,2026-12-27,32ffb8a,all,make signoff (SIGNOFF PASS at all four levels with the record compared: 29; 30; 30; 31 checks; every own check passed; hand-off views built),,,,,,,,020_top_repair_port_skew.rst
087,2026-12-27,2661f0a,tcm_top,bench at CANDIDATES = 10 (own check: 12 of 12 pass; the reversed column step fails 10 of 12),,,,,,,,021_bench_at_ten_candidates.rst
