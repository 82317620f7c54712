run,level,stage,engines,rtl_sha256,cells,registers,std_cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,record
001,dm_partition,synthesis,4,82befbba6c9b,10751,2192,1399.9,,0.011,,,,,001_first_synthesis.rst
001,dm_partition,synthesis,3,82befbba6c9b,8761,1833,1113.0,,0.009,,,,,001_first_synthesis.rst
002,dm_partition,placement,4,82befbba6c9b,11754,2192,1809.9,53.41,0.061,0.000,0.043,,,002_first_placement.rst
003,vitoria_dm,synthesis,4,d05e3b0128e9,12945,3432,1887.9,,0.004,,,,,003_top_synthesis.rst
004,vitoria_dm,placement,4,d05e3b0128e9,20866,3432,2510.3,80.27,0.064,0.000,-0.007,,,004_top_placement.rst
005,vitoria_dm,placement_budget_view,4,d05e3b0128e9,21050,3432,2533.6,80.28,-0.010,-0.036,,,,004_top_placement.rst
006,vitoria_dm,placement,4,d05e3b0128e9,20850,3432,2508.2,80.27,0.058,0.000,,,,006_top_constraint_check.rst
007,vitoria_dm,placement,4,d05e3b0128e9,21338,3432,2556.2,80.30,0.092,0.000,,,,007_top_scan_chains.rst
008,vitoria_dm,route,4,d05e3b0128e9,25819,3432,2962.8,80.5,0.042,0.000,0.010,0,0,008_top_route.rst
009,vitoria_dm,sign-off,4,d05e3b0128e9,25819,3432,2962.8,80.5,0.049,0.000,0.003,0,0,009_top_signoff.rst
011,dm_partition,clock tree,4,82befbba6c9b,,2192,2147.2,55.25,0.078,0.000,-0.085,,,011_first_clock_tree.rst
011,dm_partition,clock tree,4,82befbba6c9b,,2192,1929.2,54.06,0.096,0.000,0.010,,,011_first_clock_tree.rst
012,dm_partition,detailed route,4,82befbba6c9b,,2192,,,,,,,7431,012_first_route.rst
012,dm_partition,detailed route,4,82befbba6c9b,,2192,2004.4,54.45,0.091,0.000,0.013,0,0,012_first_route.rst
013,dm_partition,sign-off,4,82befbba6c9b,,2192,,,0.099,0.000,-0.007,0,0,013_routed_signoff.rst
014,dm_partition,sign-off,4,82befbba6c9b,16819,2192,1971.6,54.27,0.104,0.000,0.010,0,0,013_routed_signoff.rst
015,dm_partition,sign-off,4,82befbba6c9b,13469,2192,1971.6,54.27,0.104,0.000,0.010,0,0,015_partition_signoff.rst
016,vitoria_dm,flat targets,4,d05e3b0128e9,,,,,0.024,0.000,0.011,,,016_target_checks.rst
017,vitoria_dm,sign-off,4,d05e3b0128e9,20078,3432,,,0.049,0.000,0.003,0,0,017_top_signoff.rst
018,dm_partition,sign-off,4,82befbba6c9b,13469,2192,1971.6,54.27,0.104,0.000,0.010,0,0,018_clean_signoff.rst
018,vitoria_dm,sign-off,4,d05e3b0128e9,20078,3432,,,0.049,0.000,0.003,0,0,018_clean_signoff.rst
018,vitoria_dm,flat targets,4,d05e3b0128e9,,,,,0.024,0.000,0.011,,,018_clean_signoff.rst
019,dm_partition,sign-off,4,82befbba6c9b,13469,2192,1971.6,54.27,0.104,0.000,0.010,0,0,019_clean_signoff_repeat.rst
019,vitoria_dm,sign-off,4,d05e3b0128e9,20078,3432,,,0.049,0.000,0.003,0,0,019_clean_signoff_repeat.rst
019,vitoria_dm,flat targets,4,d05e3b0128e9,,,,,0.024,0.000,0.011,,,019_clean_signoff_repeat.rst
020,dm_partition,placement,4,82befbba6c9b,11790,2192,1813.1,53.41,-0.006,-0.006,,,,020_fixed_outline.rst
023,vitoria_dm,port timing,4,d05e3b0128e9,,,,,0.104,0.000,0.053,,,023_forwarded_clocks.rst
024,vitoria_dm,hand-off views,4,d05e3b0128e9,,,,,0.024,0.000,0.011,,,024_handoff_views.rst
025,dm_partition,post-route ECO,4,82befbba6c9b,,,,,0.104,0.000,0.016,,,025_post_route_eco.rst
025,vitoria_dm,post-route ECO,4,d05e3b0128e9,,,,,0.058,0.000,0.012,,,025_post_route_eco.rst
027,dm_partition,sign-off,4,82befbba6c9b,13248,2192,1946.4,54.14,0.104,0.000,0.016,0,0,027_release_signoff.rst
027,vitoria_dm,sign-off,4,d05e3b0128e9,19226,3432,,,0.055,0.000,0.012,0,0,027_release_signoff.rst
027,vitoria_dm,flat targets,4,d05e3b0128e9,,,,,0.038,0.000,0.013,,,027_release_signoff.rst
028,vitoria_dm_realign,ECO,4,a1311834a0f3,19256,3440,,,0.056,0.000,0.012,0,0,028_realignment_eco.rst
029,dm_partition,sign-off,4,82befbba6c9b,13248,2192,1946.4,54.14,0.104,0.000,0.016,0,0,029_release_1_1.rst
029,vitoria_dm,sign-off without drc,4,d05e3b0128e9,19226,3432,,,0.055,0.000,0.012,0,,029_release_1_1.rst
029,vitoria_dm_realign,sign-off,4,a1311834a0f3,19256,3440,,,0.055,0.000,0.012,0,0,029_release_1_1.rst
029,vitoria_dm_realign,flat targets,4,a1311834a0f3,,,,,0.038,0.000,0.013,,,029_release_1_1.rst
032,dm_partition,proof,4,82befbba6c9b,,,,,,,,,,032_map_read_proof.rst
034,dm_partition,sign-off,4,82befbba6c9b,13248,2192,1946.4,54.14,0.104,0.000,0.016,0,0,034_release_1_1_1.rst
034,vitoria_dm_realign,sign-off,4,a1311834a0f3,19256,3440,,,0.055,0.000,0.012,0,0,034_release_1_1_1.rst
034,vitoria_dm_realign,flat targets,4,a1311834a0f3,,,,,0.038,0.000,0.013,,,034_release_1_1_1.rst
035,vitoria_dm_realign,bench and mutants,4,a1311834a0f3,,,,,,,,,,035_seed3_survivors.rst
036,dm_partition,coverage and mutants,4,,,,,,,,,,,036_grade_verification.rst
036,vitoria_dm,coverage and mutants,4,,,,,,,,,,,036_grade_verification.rst
037,dm_partition,post-route ECO,4,,12627,2369,1987.6,53.44,0.043,0.000,0.015,,,037_grade_closure.rst
037,vitoria_dm,post-route ECO,4,,18114,3530,2718.8,,0.027,0.000,0.013,,,037_grade_closure.rst
038,dm_partition,sign-off,4,,12627,2369,1987.6,54.36,0.043,0.000,0.015,0,0,038_release_1_2.rst
038,vitoria_dm,sign-off,4,,18114,3530,2719.0,,0.029,0.000,0.014,0,0,038_release_1_2.rst
038,vitoria_dm,flat targets,4,,,,,,0.007,0.000,0.014,,,038_release_1_2.rst
039,dm_partition,coverage and mutants,4,,,,,,,,,,,039_verification.rst
039,vitoria_dm,coverage and mutants,4,,,,,,,,,,,039_verification.rst
040,dm_partition,placement,4,,,,,,0.013,0.000,,,,040_latency_closure.rst
041,dm_partition,sign-off,4,,12822,2327,1958.3,54.20,0.024,0.000,0.016,0,0,041_release_1_2_1.rst
041,vitoria_dm,sign-off,4,,17926,3553,2679.9,,0.027,0.000,0.013,0,0,041_release_1_2_1.rst
041,vitoria_dm,flat targets,4,,,,,,0.018,0.000,0.013,,,041_release_1_2_1.rst
042,dm_partition,sign-off,4,,13418,2327,2028.9,54.59,0.031,0.000,0.015,0,0,042_release_1_3.rst
042,vitoria_dm,sign-off,4,,19136,3553,2817.4,,0.033,0.000,0.013,0,0,042_release_1_3.rst
042,vitoria_dm,flat targets,4,,,,,,0.007,0.000,0.013,,,042_release_1_3.rst
