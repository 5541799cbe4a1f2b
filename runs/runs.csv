run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
001_first_placement,place,-423.7,-280537.6,-13.2,,,21825,6753253
002_prefix_adders,place,-199.3,-68571.1,-13.2,,,21358,73e723a
003_rtl_path_fixes,place,-91.0,-3101.9,-13.4,,,20708,072bc56
004_clock_tree,place,-119.3,-4726.5,-13.0,,,20952,edc043c
004_clock_tree,cts,-148.3,-6074.1,-91.5,,,,edc043c
005_carry_select_flat,place,-159.4,-6118.2,-13.4,,,20831,uncommitted
005_fence_0.55,place,-809.3,-262155.5,-13.3,,,21064,uncommitted
005_fence_0.50,place,-585.3,-142229.8,-13.1,,,20970,uncommitted
005_carry_select_per_module,place,-277.7,-5666.5,-13.1,,,20868,uncommitted
005_per_module_mapping,place,-141.4,-7420.2,-13.3,,,21090,4c49cc5
006_first_full_pass,cts,-164.2,-10455.5,-103.5,,,,4c49cc5
006_first_full_pass,grt,-193.1,-22221.7,,0,,,d1874fd
007_density_0.62_net_weights,place,-141.4,-7420.2,-13.3,,,21090,d1874fd
007_density_0.75,place,-89.6,-3796.5,-13.2,,,20999,d1874fd
007_density_0.80,place,-67.5,-1992.8,-13.0,,,20899,d1874fd
007_density_0.85,place,-40.2,-1493.7,-13.0,,,20903,d1874fd
007_make_place_0.88,place,-44.2,-937.8,-13.3,,,20896,cd59f9b
008_tree_dense_placement,cts,-85.7,-6209.3,-64.7,,,,b83f529
009_closure_stage,cts,-66.1,-195.8,-2.0,,,,984489d
009_closure_stage,grt,-150.6,-8489.3,,0,,,984489d
010_first_route_signoff,route,,,,0,14849,,984489d
010_first_route_signoff,final,-125.2,-9155.1,-56.3,,12893,,bf45ce2
011_density_0.72,place,-179.2,-4922.1,-13.1,,,20978,uncommitted
011_density_0.80_padding_1,place,-128.3,-8668.8,-13.1,,,21036,uncommitted
011_drain_after_accumulator,place,-42.7,-756.6,-13.3,,,20984,22888dd
011_pe_requant_mapped_apart,place,-24.0,-154.3,-12.9,,,21975,uncommitted
011_tree_without_balance_levels,cts,-26.7,-134.5,-76.7,,,,uncommitted
011_routable_placement,cts,-67.7,-468.6,9.2,,,,22888dd
011_routable_placement,grt,-89.3,-16467.4,-6.8,0,,,22888dd
011_untangled_hold_chains,cts,-8.6,-61.8,7.9,,,,671bbe9
011_untangled_hold_chains,grt,-50.6,-14493.8,-6.4,0,,,671bbe9
011_chains_by_clock_net,place,-64.1,-1990.4,-13.3,,,,39eacd6
011_chains_by_clock_net,cts,0.1,0.0,9.2,,,,39eacd6
011_chains_by_clock_net,grt,-49.9,-10868.4,-1.0,0,,,39eacd6
011_untangled_hold_chains,route,,,,0,6307,,671bbe9
012_density_080,place,-85.3,-6366.0,-12.1,,,,e4950ff
012_density_080,cts,0.0,0.0,8.9,,,,e4950ff
012_density_080,grt,-4.0,-13.9,4.5,0,,,e4950ff
012_density_072,place,-111.3,-9496.8,-12.2,,,,e4950ff
012_density_066_routability,place,-111.3,-9496.8,-12.2,,,,e4950ff
012_spread_placement,place,-80.5,-3232.0,-12.1,,,21388,e4950ff
012_spread_placement,cts,-4.8,-7.4,10.0,,,,e4950ff
012_spread_placement,grt,-1.2,-4.9,3.3,0,,22558,e4950ff
012_spread_placement,route,12.7,0.0,-5.0,0,3575,16802,e4950ff
013_routed_eco,eco,12.7,0.0,-7.2,,3575,,c498ed0
013_routed_eco,route,-65.4,-226.6,-0.3,0,3808,,c498ed0
013_routed_eco,swap,4.2,0.0,0.6,0,3808,,5a8bbcd
013_recovered,signoff,1.6,0.0,0.6,0,2812,16131,5a8bbcd
014_converged_route,route,-62.4,-216.3,0.6,0,0,,2e8da36
014_converged_route,swap,10.4,0.0,4.7,0,0,,5288dbd
014_csid,signoff,8.8,0.0,4.7,0,0,16131,5288dbd
014_recovered,signoff,8.6,0.0,4.7,0,0,16131,5288dbd
015_clean_checkout,place,-78.8,-3159.7,-12.5,,,20664,4179184
015_clean_checkout,cts,0.0,0.0,9.8,,,,4179184
015_clean_checkout,grt,-1.2,-4.9,3.3,0,,21889,4179184
015_clean_checkout,route,-50.0,-124.8,-5.1,0,0,,4179184
015_clean_checkout,swap,10.5,0.0,-5.1,0,0,,4179184
015_csid,signoff,10.4,0.0,-5.1,0,0,16206,4179184
015_swapfix,swap,10.5,0.0,3.2,0,0,,9f563c3
015_tree_fix,cts,-5.0,-12.5,7.8,,,,c03a735
015_swapfix,signoff,10.4,0.0,3.2,0,0,16206,9f563c3
015_tree_fix,grt,-2.8,-13.1,3.7,0,,21871,c03a735
015_tree_fix,eco_routed,9.2,0.0,-29.9,,,,c03a735
015_tree_fix_hoist,cts,-5.0,-12.5,9.2,,,,e4fa890
017_region_guides_rA,gp,,,,,,19892,5f9e6aa
016_clean_checkout,cts,-5.0,-12.5,9.2,,,,7192b95
016_clean_checkout,grt,-2.7,-17.5,2.3,0,,21872,7192b95
016_clean_checkout,eco_routed,1.0,0.0,10.0,,,,7192b95
016_clean_checkout,swap,6.7,0.0,5.9,0,0,,7192b95
016_csid,signoff,6.5,0.0,5.9,0,0,16200,7192b95
016_recovered,signoff,6.5,0.0,6.7,0,0,16200,7192b95
018_resynthesis,place,-385.8,-11646.5,-12.1,,,20666,a2a8d4e
018_resynthesis,tree,-121.8,-14175.6,5.5,,,,a2a8d4e
018_eco,cts,0.1,0.0,9.1,,,,81d03ed
018_eco,grt,-3.2,-23.3,6.4,0,,21836,81d03ed
018_eco,eco_routed,10.8,0.0,10.0,,,,c2071de
018_eco,swap,10.1,0.0,5.7,0,0,,b0c7f63
018_lp_recovered,signoff,10.2,0.0,7.9,0,0,16148,b0c7f63
019_clean_checkout,cts,0.1,0.0,9.1,,,,76caf5a
019_clean_checkout,grt,-3.2,-23.3,6.4,0,,21836,76caf5a
019_clean_checkout,eco_routed,10.8,0.0,10.0,,,,76caf5a
019_clean_checkout,swap,10.1,0.0,5.7,0,0,,76caf5a
019_csid_lp,signoff,10.1,0.0,5.7,0,0,16148,76caf5a
019_lp_recovered,signoff,10.2,0.0,7.9,0,0,16148,76caf5a
020_base_889_stock,place,-80.5,-3232.0,-12.1,,,21388,fe5103a
020_fresh_889_stock,place,-385.8,-11646.5,-12.1,,,20666,fe5103a
020_base_889_pull,place,-79.9,-3322.2,-12.3,,,20663,b17deea
020_fresh_889_pull,place,-135.1,-12466.7,-12.1,,,20655,b17deea
020_fresh_889_pull,cts,-17.9,-87.7,7.2,,,,b17deea
020_fresh_800,place,-229.5,-56901.2,-12.4,,,21155,b17deea
020_fresh_800,cts,-52.7,-3318.7,-13.8,,,,b17deea
020_pe_alone_800,place,-185.3,-23115.6,-12.3,,,21524,b17deea
020_flag_copies_800,place,-227.9,-39108.0,-12.2,,,21242,b17deea
020_softmax_flag_copies_800,place,-141.5,-17166.2,-12.0,,,21169,b17deea
020_pe_alone_softmax_800,place,-186.2,-21896.1,-11.8,,,21429,b17deea
020_abc600_csr_800,place,-273.0,-20861.6,-12.4,,,21514,b17deea
020_balanced_requant_800,place,-67.6,-226.7,-12.2,,,20986,b17deea
022_flag_select_800,place,-247.6,-8375.0,-12.2,,,21032,0f7e519
022_flag_select_weight5_800,place,-247.6,-8375.0,-12.2,,,21032,0f7e519
022_flag_select_clusters_800,place,-94.8,-26598.1,-12.2,,,21022,0f7e519
022_flag_select_clusters_refined_800,place,-83.7,-994.1,-12.5,,,20985,0f7e519
022_release_2_0_800,place,-67.6,-226.7,-12.2,,,20986,0f7e519
022_release_2_0_800,cts,-23.2,-113.2,3.4,,,21829,0f7e519
022_release_2_0_800,grt,-12.2,-146.5,9.7,0,,22154,0f7e519
022_flag_select_pe_clusters_refined_800,place,13.4,0.0,-12.7,,,21016,0f7e519
022_release_2_0_clusters_800,place,13.4,0.0,-12.7,,,21016,040797e
022_release_2_0_clusters_800,cts,-47.8,-122.4,-6.8,,,21836,040797e
022_release_2_0_clusters_800,grt,-41.0,-41.0,9.5,0,,22200,040797e
023_clean_checkout,place,-78.8,-3159.7,-12.5,,,20667,301eb2b
023_clean_checkout,cts,0.1,0.0,9.1,,,,301eb2b
023_clean_checkout,grt,-4.2,-17.6,2.9,0,,21839,301eb2b
023_clean_checkout,eco_routed,0.8,0.0,-0.9,,,,301eb2b
023_clean_checkout,eco_routed,0.8,0.0,1.7,,,,29491da
023_clean_checkout,swap,13.0,0.0,6.2,0,0,,29491da
023_csid_lp,signoff,13.0,0.0,5.5,0,0,16119,29491da
023_lp_recovered,signoff,12.9,0.0,5.5,0,0,16119,29491da
