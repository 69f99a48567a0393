run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
mme_tile_synth_1,mme_tile,synthesis,,,,,,2671.9,15904,c671a33
mme_tile_place_1,mme_tile,placement,41.8,0.0,1.1,,,3055.9,16850,d983e1e
mme_tile_place_2,mme_tile,placement,44.6,0.0,3.8,,,3075.3,16906,e70639a
mme_tile_place_3,mme_tile,placement,34.2,0.0,18.7,,,3073.4,16994,f48eff0
mme_tile_cts_1,mme_tile,clock tree,17.0,0.0,10.0,,,3203.1,18255,uncommitted
mme_tile_cts_2,mme_tile,clock tree,29.7,0.0,10.0,,,3157.7,17789,uncommitted
mme_tile_cts_3,mme_tile,clock tree,37.2,0.0,8.4,,,3138.8,17574,7c693d4
mme_tile_grt_1,mme_tile,global route,19.4,0.0,8.6,0,,3158.9,17836,7c693d4
mme_tile_route_1,mme_tile,detailed route,24.0,0.0,8.0,0,0,3158.9,17836,7c693d4
mme_tile_signoff_1,mme_tile,sign-off,27.7,0.0,8.9,,0,3158.9,17836,ad9fa79
mme_tile_route_2,mme_tile,detailed route,23.7,0.0,8.0,0,0,3158.9,17836,16b74d8
boucle_mme_synth_1,boucle_mme,synthesis,,,,,,4337.7,26107,16b74d8
boucle_mme_place_1,boucle_mme,placement,-143.7,-871.7,31.6,,,5839.5,39597,90b4f58
boucle_mme_place_2,boucle_mme,placement,27.1,0.0,21.4,0,,6371.8,39431,16b74d8
mme_tile_signoff_2,mme_tile,sign-off,27.2,0.0,9.3,,0,3163.5,17886,16b74d8
mme_tile_eco_1,mme_tile,eco trial at 860 ps,10.1,0.0,12.0,,0,,,131754b
boucle_mme_place_3,boucle_mme,placement,48.2,0.0,29.2,,,5622.8,32830,2050863
boucle_mme_cts_1,boucle_mme,clock tree,6.5,0.0,10.0,,,6152.5,40184,uncommitted
boucle_mme_cts_2,boucle_mme,clock tree,11.5,0.0,10.4,,,5881.4,35032,9b075e8
boucle_mme_route_1,boucle_mme,detailed route,0.6,0.0,9.0,0,2,6212.2,38989,uncommitted
boucle_mme_route_2,boucle_mme,detailed route,5.4,0.0,10.2,0,0,6258.7,39076,9ae2d14
mme_tile_signoff_3,mme_tile,sign-off,27.2,0.0,9.3,,0,3163.5,17886,131754b
mme_tile_signoff_4,mme_tile,sign-off,27.2,0.0,9.3,,0,3163.5,17886,0564557
boucle_mme_signoff_1,boucle_mme,sign-off,-0.3,-0.3,10.2,,1267,6258.9,39080,9b075e8
mme_tile_signoff_5,mme_tile,sign-off,27.2,0.0,9.3,,0,3163.5,17886,af746b7
boucle_mme_signoff_2,boucle_mme,sign-off,8.0,0.0,8.7,,0,6159.1,38097,b5f9b44
boucle_mme_signoff_3,boucle_mme,sign-off,3.4,0.0,9.6,,27,6165.5,38172,f6364a4
boucle_mme_signoff_4,boucle_mme,sign-off,3.8,0.0,9.7,,0,6165.5,38172,70dfe9a
boucle_mme_signoff_5,boucle_mme,sign-off,3.8,0.0,9.7,,0,6165.5,38172,7366b92
mme_tile_signoff_6,mme_tile,sign-off,32.9,0.0,8.0,,0,3175.9,17973,672ff40
mme_tile_signoff_7,mme_tile,sign-off,40.3,0.0,8.6,,0,3172.0,18012,36ffbd7
boucle_mme_views_1,boucle_mme,views,,,,,,6165.5,38172,a8f9338
boucle_mme_signoff_6,boucle_mme,sign-off,5.4,0.0,5.8,,0,6257.5,39118,36ffbd7
mme_tile_signoff_8,mme_tile,sign-off,40.3,0.0,8.6,,0,3172.0,18012,8366e8f
boucle_mme_signoff_7,boucle_mme,sign-off,6.0,0.0,5.2,,0,6257.6,39127,8366e8f
release_1_mme_tile,mme_tile,release sign-off,40.3,0.0,8.6,,0,3172.0,18012,008ef98
release_1_boucle_mme,boucle_mme,release sign-off,6.0,0.0,5.2,,0,6257.6,39127,008ef98
boucle_mme_eco_signoff_1,boucle_mme,ECO sign-off,6.1,0.0,5.5,,0,6259.3,39143,3569688
eco_bench_released_2,boucle_mme,bench on released RTL,,,,,,,,14db3ea
eco_bench_patched_2,boucle_mme,bench on patched RTL,,,,,,,,14db3ea
release_1_1_mme_tile,mme_tile,release sign-off,40.3,0.0,8.6,,0,3172.0,18012,14db3ea
release_1_1_boucle_mme_eco,boucle_mme,release sign-off (ECO),6.1,0.0,5.5,,0,6259.3,39143,14db3ea
boucle_mme_signoff_8,boucle_mme,release sign-off (release 1.0 again),6.0,0.0,5.2,,0,6257.6,39127,14db3ea
operand_paths_1,boucle_mme,operand path analysis (release 1.1),12.6,,19.9,,,,,14db3ea
mme_tile_1250_layout_1,mme_tile_1250,route,18.5,0.0,8.0,,,3191.1,18027,1efbcad
mme_tile_1250_layout_2,mme_tile_1250,route,23.3,0.0,8.4,,,3202.8,18183,1efbcad
boucle_mme_1250_layout_1,boucle_mme_1250,final,-12.2,-91.6,10.3,,0,,,1efbcad
boucle_mme_1250_layout_2,boucle_mme_1250,final,7.3,0.0,10.4,,0,5960.8,34622,9057627
boucle_mme_1250_layout_3,boucle_mme_1250,final,11.9,0.0,10.4,,0,5968.8,34011,9057627
operand_paths_2,boucle_mme_1250,operand path analysis (grade layout 3),20.3,,17.0,,,,,9057627
mme_tile_1250_signoff_1,mme_tile_1250,sign-off (record),27.0,0.0,9.5,,0,3202.8,18183,1efbcad
boucle_mme_1250_signoff_1,boucle_mme_1250,sign-off stopped after slack failed,,,-4.3,,,,,9057627
boucle_mme_1250_layout_4,boucle_mme_1250,final,11.7,0.0,14.1,,0,6002.3,35028,23eccf7
mme_tile_1250_signoff_2,mme_tile_1250,sign-off (record),27.0,0.0,9.5,,0,3202.8,18183,23eccf7
operand_paths_3,boucle_mme_1250,operand path analysis (grade layout 4),13.0,,22.5,,,,,23eccf7
release_1_1_rebuild,boucle_mme,release 1.1 rebuilt after the grade's changes (DEFs byte for byte),,,,,,,,23eccf7
grade_own_checks_1,boucle_mme_1250,own checks (all PASS),14.6,,5.8,,,,,a241142
release_1_2_mme_tile_1250,mme_tile_1250,release sign-off,27.0,0.0,9.5,,0,3202.8,18183,a241142
release_1_2_boucle_mme_1250,boucle_mme_1250,release sign-off,9.8,0.0,1.4,,0,6002.3,35028,a241142
release_1_2_mme_tile,mme_tile,release sign-off (release 1.1 again),40.3,0.0,8.6,,0,3172.0,18012,a241142
release_1_2_boucle_mme_eco,boucle_mme,release sign-off (release 1.1 ECO again),6.1,0.0,5.5,,0,6259.3,39143,a241142
mme_tile_spares_layout_1,mme_tile_spares,final,30.4,0.0,7.1,,0,3219.1,18567,01120c6
mme_tile_spares_signoff_1,mme_tile_spares,sign-off (record),36.8,0.0,7.0,,0,3219.1,18567,01120c6
boucle_mme_spares_layout_1,boucle_mme_spares,final (offsets under the floor),6.7,0.0,9.0,2136,0,,,01120c6
boucle_mme_spares_layout_2,boucle_mme_spares,final (operand offset 20.2 ps),6.2,0.0,9.3,0,0,,,01120c6
boucle_mme_spares_layout_3,boucle_mme_spares,final (operand offset 20.5 ps),6.3,0.0,9.1,0,0,,,01120c6
boucle_mme_spares_layout_4,boucle_mme_spares,final (operand offset 14.6 ps),-0.4,-0.4,8.6,0,0,,,01120c6
boucle_mme_spares_layout_5,boucle_mme_spares,final (operand offset 16.1 ps),1.5,0.0,9.7,0,0,,,01120c6
mme_tile_spares_layout_3,mme_tile_spares,final,33.2,0.0,9.0,,0,3225.5,18596,01120c6
mme_tile_spares_signoff_2,mme_tile_spares,sign-off (record),45.7,0.0,8.1,,0,3225.5,18596,01120c6
boucle_mme_spares_layout_7,boucle_mme_spares,final,2.4,0.0,11.0,0,0,6679.5,43378,01120c6
boucle_mme_spares_layout_8,boucle_mme_spares,final,0.8,0.0,11.0,0,0,,,01120c6
boucle_mme_spares_layout_9,boucle_mme_spares,final (operand offset 20.8 ps),22.4,0.0,11.0,0,0,,,01120c6
boucle_mme_spares_layout_10,boucle_mme_spares,final (operand offset 20.4 ps),8.8,0.0,11.0,0,0,,,01120c6
boucle_mme_spares_layout_11,boucle_mme_spares,final,10.0,0.0,11.0,0,0,,,01120c6
mme_tile_spares_layout_4,mme_tile_spares,final,32.5,0.0,6.5,,0,3216.5,18341,14fc00c
mme_tile_spares_signoff_3,mme_tile_spares,sign-off (record),39.1,0.0,7.3,,0,3216.5,18341,14fc00c
boucle_mme_spares_layout_12,boucle_mme_spares,final,16.6,0.0,8.7,0,0,6442.6,40539,14fc00c
boucle_mme_spares_layout_13,boucle_mme_spares,final,16.6,0.0,8.7,0,0,6442.6,40539,14fc00c
release_1_3_rebuild,all,releases 1.0 to 1.2 rebuilt after release 1.3 (DEFs byte for byte),,,,,,,,1629e83
spares_own_checks_1,boucle_mme_spares,own checks (all PASS),22.2,,7.2,,,,,b5d106a
mme_tile_spares_signoff_4,mme_tile_spares,sign-off (record),39.1,0.0,7.3,,0,3216.5,18341,9a2693a
boucle_mme_spares_signoff_1,boucle_mme_spares,sign-off (record; levels failed on a rewritten tile GDS),19.5,0.0,8.8,0,0,6442.6,40539,9a2693a
boucle_mme_spares_signoff_2,boucle_mme_spares,"sign-off --only levels,power,ir (record)",,,,,,,,9a2693a
release_1_3_mme_tile_spares,mme_tile_spares,release sign-off,39.1,0.0,7.3,,0,3216.5,18341,2859443
release_1_3_boucle_mme_spares,boucle_mme_spares,release sign-off,19.5,0.0,8.8,0,0,6442.6,40539,2859443
release_1_3_mme_tile,mme_tile,release sign-off (release 1.1 again),40.3,0.0,8.6,,0,3172.0,18012,2859443
release_1_3_boucle_mme_eco,boucle_mme,release sign-off (release 1.1 ECO again),6.1,0.0,5.5,,0,6259.3,39143,2859443
release_1_3_mme_tile_1250,mme_tile_1250,release sign-off (release 1.2 again),27.0,0.0,9.5,,0,3202.8,18183,2859443
release_1_3_boucle_mme_1250,boucle_mme_1250,release sign-off (release 1.2 again),9.8,0.0,1.4,,0,6002.3,35028,2859443
release_1_3_own_checks,boucle_mme_spares,own checks (all PASS),16.8,,7.2,,,,,2859443
boucle_mme_metal_layout_1,boucle_mme_metal,metal-only fix on release 1.3's top (flow timing),16.6,0.0,8.7,0,0,6442.6,40539,455acb4
boucle_mme_metal_signoff_1,boucle_mme_metal,sign-off without the function checks (goals: no bench figure),19.5,0.0,8.8,,0,6442.6,40539,455acb4
boucle_mme_metal_signoff_2,boucle_mme_metal,record sign-off (PASS),19.5,0.0,8.8,,0,6442.6,40539,5d89ba9
release_1_4_boucle_mme_metal,boucle_mme_metal,release sign-off (release 1.4),19.5,0.0,8.8,,0,6442.6,40539,de6e08d
release_1_4_own_checks,boucle_mme_metal,own checks (all PASS),16.8,,7.2,,,,,de6e08d
boucle_mme_12_synth_1,boucle_mme_12,synthesis,,,,,,45544.8,23787,d9d2793
boucle_mme_12_place_1,boucle_mme_12,placement,43.1,0.0,39.0,,,5391.1,29915,d9d2793
boucle_mme_12_cts_1,boucle_mme_12,clock tree,6.1,0.0,8.0,,,5947.0,35219,d9d2793
boucle_mme_12_grt_1,boucle_mme_12,global route,0.6,0.0,12.9,17,,6193.2,37861,d9d2793
boucle_mme_12_layout_1,boucle_mme_12,final (flow timing),23.1,0.0,13.8,0,0,6015.8,35644,d9d2793
boucle_mme_12_signoff_1,boucle_mme_12,sign-off without the function checks (PARTIAL),24.2,0.0,13.1,,0,6015.8,35644,d9d2793
boucle_mme_12_signoff_2,boucle_mme_12,record sign-off (PASS),24.2,0.0,13.1,,0,6015.8,35644,5237f21
release_1_5_boucle_mme_12,boucle_mme_12,release sign-off (release 1.5),24.2,0.0,13.1,,0,6015.8,35644,6428b2b
release_1_5_own_checks,boucle_mme_12,own checks (all PASS),30.8,,7.2,,,,,6428b2b
mme_tile_drain_layout_1,mme_tile_drain,final (first form of the mend; dropped),42.9,0.0,7.9,,0,3189.1,18238,3b4a986
mme_tile_1250_drain_layout_1,mme_tile_1250_drain,final (first form of the mend; dropped),19.5,0.0,7.6,,0,3228.4,18545,3b4a986
boucle_mme_drain_layout_1,boucle_mme_drain,eco (first form of the mend; dropped),8.2,0.0,10.7,,0,,,3b4a986
boucle_mme_12_drain_layout_1,boucle_mme_12_drain,eco (first form of the mend; dropped),12.5,0.0,11.2,,0,,,3b4a986
boucle_mme_1250_drain_layout_1,boucle_mme_1250_drain,eco (first form of the mend; dropped),5.2,0.0,13.4,,0,,,3b4a986
mme_tile_drain_layout_2,mme_tile_drain,final,23.5,0.0,8.2,,0,,,ad06e0b
mme_tile_1250_drain_layout_2,mme_tile_1250_drain,final,15.1,0.0,8.1,,0,3226.5,18740,ad06e0b
boucle_mme_drain_layout_2,boucle_mme_drain,eco (north row's scan outputs short),-6.8,-17.4,11.6,,0,,,ad06e0b
boucle_mme_12_drain_layout_2,boucle_mme_12_drain,eco,11.5,0.0,11.4,,0,,,ad06e0b
boucle_mme_1250_drain_layout_2,boucle_mme_1250_drain,final,5.3,0.0,12.7,2158,0,6066.5,36633,ad06e0b
mme_tile_drain_layout_3,mme_tile_drain,final (scan outputs sized),33.8,0.0,7.4,,0,3200.0,18210,996cc3d
boucle_mme_drain_layout_3,boucle_mme_drain,final,7.7,0.0,10.5,2,0,6466.0,40823,996cc3d
boucle_mme_12_drain_layout_3,boucle_mme_12_drain,final,10.8,0.0,10.9,8,0,5981.8,35495,996cc3d
boucle_mme_drain_signoff_1,boucle_mme_drain,record sign-off of layout 3 (PASS; own spare check then failed),7.9,0.0,9.8,,0,6466.0,40823,5003893
boucle_mme_12_drain_signoff_1,boucle_mme_12_drain,record sign-off of layout 3 (PASS; own spare check then failed),10.2,0.0,10.9,,0,5981.8,35495,5003893
mme_tile_drain_signoff_1,mme_tile_drain,record sign-off of layout 2 (FAIL: tile bench unpatched),,,,,0,,,af82037
mme_tile_drain_signoff_2,mme_tile_drain,record sign-off of layout 3 (PASS),42.2,0.0,7.4,,0,3200.0,18210,af82037
mme_tile_1250_drain_signoff_1,mme_tile_1250_drain,record sign-off of layout 2 (FAIL: tile bench unpatched),,,,,0,,,af82037
mme_tile_1250_drain_signoff_2,mme_tile_1250_drain,record sign-off of layout 2 (PASS),25.2,0.0,7.9,,0,3226.5,18740,af82037
boucle_mme_drain_layout_4,boucle_mme_drain,final (spares firm),7.6,0.0,12.0,0,0,6506.9,41405,754056f
boucle_mme_12_drain_layout_4,boucle_mme_12_drain,final (spares firm),13.2,0.0,9.6,17,0,6059.1,36370,754056f
boucle_mme_drain_signoff_2,boucle_mme_drain,record sign-off of layout 4 (PASS),4.3,0.0,11.7,,0,6506.9,41405,664bc0d
boucle_mme_12_drain_signoff_2,boucle_mme_12_drain,record sign-off of layout 4 (FAIL: op_valid[10] without a port buffer),,,,,0,6059.1,36370,664bc0d
boucle_mme_1250_drain_signoff_1,boucle_mme_1250_drain,record sign-off of layout 2 (FAIL: rebuilt bump file),2.8,0.0,6.7,,0,6066.5,36633,5003893
boucle_mme_12_drain_layout_5,boucle_mme_12_drain,final (operand port drivers kept),13.9,0.0,9.6,,0,6060.6,36375,bac600d
boucle_mme_12_drain_signoff_3,boucle_mme_12_drain,record sign-off of layout 5 (PASS),10.5,0.0,9.5,,0,6060.6,36375,66ab18b
boucle_mme_1250_drain_signoff_2,boucle_mme_1250_drain,record sign-off of layout 2 with its own bump file (PASS),2.8,0.0,6.7,,0,6066.5,36633,2ab2c49
release_1_6_own_checks_16,boucle_mme_drain,own checks on layout 4 (all PASS),4.7,,7.4,,,,,664bc0d
release_1_6_own_checks_12,boucle_mme_12_drain,own checks on layout 5 (all PASS),17.3,,7.4,,,,,66ab18b
release_1_6_own_checks_1250,boucle_mme_1250_drain,own checks on layout 2 (flat timing hold at FF -6.2 ps; the rest PASS),0.7,,-6.2,,,,,2ab2c49
boucle_mme_1250_drain_layout_3,boucle_mme_1250_drain,final (result stream hold floor),10.3,0.0,12.7,2037,0,6113.0,37126,b34e84b
boucle_mme_1250_drain_signoff_3,boucle_mme_1250_drain,record sign-off of layout 3 (PASS),9.8,0.0,1.4,,0,6113.0,37126,484faac
release_1_6_own_checks_1250_3,boucle_mme_1250_drain,own checks on layout 3 (all PASS),6.6,,7.5,,,,,c636834
release_1_6,all release 1.6 levels,make signoff in a clean clone with the release bars (every level SIGNOFF PASS; tiles' mutants 29 of 30 without the tile bench),4.3,0.0,1.4,,0,,,4ad32cc
