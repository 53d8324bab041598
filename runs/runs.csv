run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
001_skeleton_flow,stand-in top,place,106.1,0.0,13.9,,,26563,20862,95dd572
002_port_budget_latency,RTL 05:00 before,synth,-208.0,,,,,34445,59406,95dd572
002_port_budget_latency,RTL 05:00 after,synth,-21.0,,,,,34392,58306,95dd572
002_port_budget_latency,RTL 05:00 after,place,-45.6,-674.4,24.4,,,37517,77319,95dd572
003_outbound_arbiter,RTL 05:18,synth,-2.0,,,,,34682,61114,6a5c9ca
003_outbound_arbiter,RTL 05:18,place,-50.2,-159.7,32.7,,,37732,79029,6a5c9ca
003_outbound_arbiter,RTL 05:25,place,19.8,0.0,30.5,,,37720,,6a5c9ca
004_outline,RTL 05:25 342x228,place,13.2,0.0,31.3,,,37779,,6a5c9ca
005_clean_build,RTL 05:30,synth,0.0,,,,,34939,63181,8bcbe29
005_clean_build,RTL 05:30,place,15.2,0.0,25.7,,,37927,79900,8bcbe29
005_clean_build,RTL 05:35,synth,1.0,,,,,35012,62536,8bcbe29
005_clean_build,RTL 05:35,place,23.5,0.0,24.5,,,38063,80446,8bcbe29
007_fill_entries,RTL 8f14d8d FILL_ENTRIES=3,synth,0.0,,,,,34830,60571,8f14d8d
007_fill_entries,RTL 8f14d8d FILL_ENTRIES=1,synth,2.0,,,,,34338,58519,8f14d8d
006_clock_tree,rtl 05:00,cts,-12.4,-30.0,10.0,,,39364,97452,95dd572
008_route_to_gds,RTL 05:35,cts,0.6,0.0,10.0,,,39509,96581,8bcbe29
008_route_to_gds,RTL 05:35,route,17.2,0.0,10.1,0,0,39846,100547,8bcbe29
008_route_to_gds,RTL 05:35,eco,28.7,0.0,11.5,,0,40083,103448,8bcbe29
008_route_to_gds,RTL 05:35,finish,28.9,0.0,11.5,,0,40083,103448,8bcbe29
008_route_to_gds,RTL 05:35 port buffers,cts,0.0,0.0,10.0,,,39361,95296,8bcbe29
008_route_to_gds,RTL 05:35 port buffers,route,16.2,0.0,10.0,0,0,39761,99659,8bcbe29
008_route_to_gds,RTL 05:35 port buffers,finish,32.0,0.0,5.9,,0,39761,99659,8bcbe29
009_first_signoff,RTL ed9f68c 342x228,finish,20.7,0.0,10.8,0,0,39185,97489,d21c90f
010_grid_and_freeze,RTL c0f3dac 347.4x231.6,cts,3.1,0.0,10.2,,,38551,91583,7dabd28
010_grid_and_freeze,RTL c0f3dac 347.4x231.6,route,-14.1,-25.1,11.2,0,0,38950,95747,7dabd28
010_grid_and_freeze,RTL c0f3dac 347.4x231.6,eco,7.7,0.0,11.0,,0,39180,98368,7dabd28
010_grid_and_freeze,RTL c0f3dac 347.4x231.6,finish,7.8,0.0,11.0,,0,39180,98368,7dabd28
010_grid_and_freeze,RTL 1b64e85 347.4x231.6,cts,0.5,0.0,10.1,,,38591,90780,a31a5d5
010_grid_and_freeze,RTL 1b64e85 347.4x231.6,route,15.5,0.0,9.3,0,0,38890,94373,a31a5d5
010_grid_and_freeze,RTL 1b64e85 347.4x231.6,finish,38.4,0.0,5.3,,0,38890,94373,a31a5d5
011_closure_and_release,RTL ef2b024 347.4x231.6,cts,0.1,0.0,10.2,,,38625,91729,d3c5ae8
011_closure_and_release,RTL ef2b024 347.4x231.6,route,-12.0,-12.0,10.4,0,0,38958,95073,d3c5ae8
011_closure_and_release,RTL ef2b024 347.4x231.6,finish,18.5,0.0,12.0,,0,39193,97888,d3c5ae8
012_power_recovery_release_1_1,RTL 6eb5ce2 347.4x231.6,cts,1.4,0.0,10.8,,,37564,78157,894b841
012_power_recovery_release_1_1,RTL 6eb5ce2 347.4x231.6,route,9.5,0.0,8.3,0,0,37650,78646,894b841
012_power_recovery_release_1_1,RTL 6eb5ce2 347.4x231.6,finish,17.2,0.0,10.7,,0,37650,78650,894b841
013_filter_off_eco_release_1_2,ECO on 1.1 (eco1 patch) 347.4x231.6,eco patch,-79.6,-126.1,10.7,,0,37659,78752,f5a6b0a
013_filter_off_eco_release_1_2,ECO on 1.1 (eco1 patch) 347.4x231.6,eco hold,17.0,0.0,10.7,,0,37659,78752,f5a6b0a
013_filter_off_eco_release_1_2,ECO on 1.1 (eco1 patch) 347.4x231.6,signoff,18.2,0.0,9.1,,0,37659,70858,f5a6b0a
013_filter_off_eco_release_1_2,ECO on 1.1 (eco1 patch; hold guard 3.5 ps) 347.4x231.6,eco hold,17.0,0.0,11.7,,0,37660,78760,5bd3b84
013_filter_off_eco_release_1_2,ECO on 1.1 (eco1 patch; hold guard 3.5 ps) 347.4x231.6,signoff,17.4,0.0,10.2,,0,37660,70866,5bd3b84
014_spares_release_1_3,folded RTL (no spares; hold guard 3.5 ps) 347.4x231.6,eco,8.9,0.0,11.6,,0,37684,78764,43e47be
014_spares_release_1_3,folded RTL with 58 spare groups (hold guard 5.1 ps) 347.4x231.6,eco,19.6,0.0,13.2,,0,37846,80831,a56f1e9
014_spares_release_1_3,folded RTL with 58 spare groups (hold guard 5.1 ps) 347.4x231.6,signoff,17.8,0.0,10.5,,0,37846,72937,9190788
015_outbound_choice_release_1_4,mended outbound channel choice with 66 spare groups (hold guard 5.1 ps) 347.4x231.6,eco,15.5,0.0,13.2,,0,37932,82444,14e1800
015_outbound_choice_release_1_4,mended outbound channel choice with 66 spare groups (hold guard 5.1 ps) 347.4x231.6,signoff,18.2,0.0,12.4,,0,37932,74550,14e1800
016_ready_window_release_1_5,64-cycle ready window of the outbound choice with 61 spare groups (hold guard 5.1 ps) 347.4x231.6,eco,17.6,0.0,13.2,,0,38021,83345,fead406
016_ready_window_release_1_5,64-cycle ready window of the outbound choice with 61 spare groups (hold guard 5.1 ps) 347.4x231.6,signoff,19.1,0.0,10.6,,0,38021,75451,fead406
017_held_channels_release_1_6,outbound channels 1 and 2 held until transferred with 62 spare groups (hold guard 5.1 ps) 347.4x231.6,eco,17.4,0.0,13.0,,0,37844,80668,28344c8
017_held_channels_release_1_6,outbound channels 1 and 2 held until transferred with 62 spare groups (hold guard 5.1 ps) 347.4x231.6,signoff,19.0,0.0,11.3,,0,37844,72774,28344c8
