run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
mme_tile_synth_1,mme_tile,synthesis,,,,,,2671.9,15904,c671a33
mme_tile_place_1,mme_tile,placement,41.8,0.0,1.1,,,3055.9,16850,d983e1e
mme_tile_place_2,mme_tile,placement,44.6,0.0,3.8,,,3075.3,16906,e70639a
boucle_mme_synth_1,boucle_mme,synthesis,,,,,,4337.7,26107,16b74d8
boucle_mme_place_1,boucle_mme,placement,-143.7,-871.7,31.6,,,5839.5,39597,90b4f58
boucle_mme_place_2,boucle_mme,placement,27.1,0.0,21.4,0,,6371.8,39431,16b74d8
