run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
first_synth,mti_tile,synthesis,+1 (estimate),,,,,3655.1,27109,synth_first.rst
first_synth,mti_top,synthesis,-78 (estimate),,,,,15342.1,60366,synth_first.rst
medium,mti_tile,placement,-69.5,-7236.3,-10.4,,,3933.3,28213,tile_synthesis.rst
fa_dont_use,mti_tile,placement,+44.8,0.0,-10.5,,,5057.7,37872,tile_synthesis.rst
rebuild,mti_tile,placement,+10.9,0.0,-10.6,,,3948.8,28762,tile_synthesis.rst
high,mti_tile,placement,+10.7,0.0,-10.9,,,3821.9,27164,tile_synthesis.rst
snapshot_medium,mti_tile,placement,+9.6,0.0,-9.5,,,4192.7,30671,tile_synthesis.rst
snapshot_rebuild,mti_tile,placement,+8.5,0.0,-10.8,,,4092.2,29657,tile_synthesis.rst
snapshot_high,mti_tile,placement,+11.8,0.0,-9.5,,,4092.1,29258,tile_synthesis.rst
snapshot_high_rebuild,mti_tile,placement,+9.2,0.0,-10.2,,,4044.8,28645,tile_synthesis.rst
snapshot_ci,mti_tile,global placement,-91.5,-8696.9,-10.2,0.10,,4037.2,28536,tile_place.rst
booth_ci,mti_tile,global placement,-199.9,-10181.8,-10.5,0.10,,4161.0,28829,tile_place.rst
booth,mti_tile,placement,+8.8,0.0,-10.4,0.10,,4165.4,28907,tile_place.rst
rows_in_order,mti_top,placement,-308.9,-32341.7,-6.2,,,13643.0,97058,top_place.rst
tile_groups,mti_top,placement,-360.3,-20581.5,-5.4,0.10,,13330.5,94871,top_place.rst
hold_repair,mti_tile,placement,+8.8,0.0,+16.0,0.10,,4182.6,29142,tile_hold.rst
sdc_flow,mti_top,placement,-173.7,-9740.0,-6.1,0.10,,13428.5,96642,top_broadcast.rst
repeater_region,mti_top,placement,-766.8,-72110.5,+5.0,0.10,,13828.2,99800,top_broadcast.rst
repeaters_fixed,mti_top,placement,-33.4,-312.6,+5.0,0.10,,14031.8,101075,top_broadcast.rst
scan_en_annex,mti_top,placement,-77.9,-4179.2,+5.8,0.10,,13904.6,99684,top_broadcast.rst
tile_budget,mti_top,placement,-47.6,-2695.5,+5.2,0.10,,13729.0,97671,top_rework.rst
rework_old_flow,mti_top,placement,-115.9,-3025.1,+3.0,0.10,,11670.8,82817,top_rework.rst
rework,mti_top,placement,-12.2,-78.5,+5.9,0.10,,12069.0,85277,top_rework.rst
route_budget_400,mti_tile,route,+31.0,0.0,+9.7,0,0,4312.6,30452,tile_route.rst
route_budget_650,mti_tile,route,+3.8,0.0,+10.5,0,0,4320.6,30500,tile_route.rst
route_margins,mti_tile,sign-off,+28.7,0.0,+8.9,0,0,4335.7,30743,tile_route.rst
single_call,mti_top,clock tree,-324.2,-181114.5,-314.0,,,12739.7,97042,top_clock.rst
gate_copies,mti_top,clock tree,-92.9,-3016.2,+2.7,,,11632.9,82879,top_clock.rst
balanced_old,mti_top,clock tree,-127.4,-7332.2,+1.9,,,11572.6,82449,top_clock.rst
routed_views,mti_top,placement,-37.3,-86.2,+5.8,,,12292.5,87398,top_clock.rst
routed_views,mti_top,clock tree,-86.0,-5707.4,+2.6,,,12032.1,86542,top_clock.rst
spread_srams,mti_top,clock tree,-86.8,-5387.6,+2.6,,,11980.1,86158,top_clock.rst
routed_views,mti_top,global route,-425.0,,-32.2,4932,,12032.1,86542,top_clock.rst
strips_160,mti_top,placement,-19.7,-176.3,+4.9,,,11965.9,84921,top_route.rst
strips_160,mti_top,clock tree,-83.8,-2010.5,+3.4,,,11803.5,84897,top_route.rst
strips_160,mti_top,global route,-145.7,-28565.6,-4.7,7240,,16065.0,125438,top_route.rst
strips_220,mti_top,placement,-117.1,-1057.6,+5.0,,,11977.0,84708,top_route.rst
strips_220,mti_top,clock tree,-92.7,-11023.1,+3.6,,,11597.6,83534,top_route.rst
strips_220,mti_top,global route,-170.7,-15842.9,-7.9,661,,15341.3,118068,top_route.rst
test_tree_early,mti_top,global route,-56.4,-716.9,+3.5,274,,12836.8,88322,top_route.rst
repair_limits_late,mti_top,global route,-63.6,-836.9,-2.6,290,,12804.7,88240,top_route.rst
repair_limits,mti_top,global route,-63.1,-918.8,+2.4,319,,12791.2,88278,top_route.rst
first_pass,mti_top,placement,-14.9,-23.0,+4.9,,,12043.4,85271,top_final.rst
first_pass,mti_top,global route,-3.8,-11.2,-2.0,25,,12725.6,87946,top_final.rst
first_pass,mti_top,route,-9.4,-78.3,+8.0,,0,12725.6,87946,top_final.rst
eco_check,mti_top,eco,+6.3,0.0,+8.9,,0,12886.8,88992,top_final.rst
frozen_rtl,mti_top,placement,-38.4,-57.7,+4.8,,,12195.3,86205,top_final.rst
frozen_rtl,mti_top,clock tree,-66.2,-515.6,+9.7,,,11794.5,83954,top_final.rst
frozen_rtl,mti_top,global route,-41.8,-830.3,+0.9,57,,13177.7,89240,top_final.rst
frozen_rtl,mti_top,route,-20.7,-281.3,+6.3,,0,13177.7,89240,top_final.rst
frozen_rtl,mti_top,eco,-19.3,-168.0,+10.4,,0,13202.3,89561,top_final.rst
gates_idle,mti_top,global route,-2.5,-2.5,+4.9,22,,12846.1,88411,top_final.rst
gates_idle,mti_top,route,-4.7,-7.6,+5.1,,0,12846.1,88411,top_final.rst
gates_idle,mti_top,eco,+4.7,0.0,+10.1,,0,12874.2,88779,top_final.rst
grid_10_8,mti_top,global route,-14.8,-46.2,+0.2,18,,12766.5,86461,top_final.rst
grid_10_8,mti_top,route,+11.4,0.0,+4.7,,0,12766.5,86461,top_final.rst
grid_10_8,mti_top,eco,+11.0,0.0,+9.6,,0,12806.1,86965,top_final.rst
grid_10_8,mti_top,sign-off,+21.3,0.0,+9.2,,0,12806.1,,top_final.rst
tied_inputs,mti_tile,route,+30.2,0.0,+8.1,0,0,4455.6,31426,synth_tied.rst
gates_barred_B,mti_top,eco,+10.7,0.0,+12.5,3,0,13304.0,91047,top_closure.rst
reduced_D,mti_top,eco,+4.8,0.0,+12.3,4,0,13528.8,95710,top_closure.rst
reduced_D,mti_top,sign-off slack,+2.3,0.0,+11.9,,,13528.8,,top_closure.rst
port_hold_G,mti_top,global route,-17.9,-35.4,-53.0,79,,13343.9,91754,top_closure.rst
port_hold_G,mti_top,route,+22.0,0.0,-25.6,,0,13343.9,91754,top_closure.rst
port_hold_G,mti_top,eco,+20.5,0.0,+10.6,,0,13589.4,94870,top_closure.rst
port_hold_G,mti_top,sign-off slack,+22.3,0.0,+10.7,,,13589.4,,top_closure.rst
clean_ed664ad,mti_tile,sign-off,+34.8,0.0,+7.5,0,0,4455.6,31426,clean_signoff.rst
clean_ed664ad,mti_top,eco,+20.5,0.0,+10.6,79,0,13589.4,94870,clean_signoff.rst
clean_ed664ad,mti_top,sign-off,+22.3,0.0,+10.7,79,0,13589.4,94870,clean_signoff.rst
release_35c1263,mti_tile,sign-off,+34.8,0.0,+7.5,0,0,4455.6,31426,release_run.rst
release_35c1263,mti_top,eco,+20.5,0.0,+10.6,79,0,13589.4,94870,release_run.rst
release_35c1263,mti_top,sign-off,+22.3,0.0,+10.7,79,0,13589.4,94870,release_run.rst
release_271d61d,mti_tile,9_final,+30.2,0.0,+8.1,0,0,4455.6,31426,release_1_0.rst
release_271d61d,mti_tile,sign-off,+34.8,0.0,+7.5,0,0,4455.6,31426,release_1_0.rst
release_271d61d,mti_top,eco,+20.5,0.0,+10.6,79,0,13589.4,94870,release_1_0.rst
release_271d61d,mti_top,sign-off,+22.3,0.0,+10.7,79,0,13589.4,94870,release_1_0.rst
seed2_9e4a572,mti_tile,9_final,+31.2,0.0,+8.7,0,0,4079.7,32617,release_1_1.rst
seed2_9e4a572,mti_tile,sign-off slack,+33.1,,+8.5,,,4079.7,32617,release_1_1.rst
seed2_9e4a572,mti_top,eco,+20.0,0.0,+11.9,91,0,12998.2,88193,release_1_1.rst
seed2_9e4a572,mti_top,sign-off slack,+23.6,,+11.5,,,12998.2,88193,release_1_1.rst
release_1bd30d3,mti_tile,9_final,+26.4,0.0,+9.9,7,0,4062.4,32611,release_1_1.rst
release_1bd30d3,mti_tile,sign-off,+30.4,0.0,+9.8,7,0,4062.4,32611,release_1_1.rst
release_1bd30d3,mti_top,eco,+25.3,0.0,+11.3,117,0,13289.3,87706,release_1_1.rst
release_1bd30d3,mti_top,sign-off slack,+21.4,0.0,+8.6,117,0,13289.3,87706,release_1_1.rst
staged_94709c7,mti_tile,9_final,+28.5,0.0,+9.1,1,0,4083.8,32530,release_1_1.rst
staged_94709c7,mti_tile,sign-off slack,+32.5,,+8.9,1,0,4083.8,32530,release_1_1.rst
staged_94709c7,mti_top,eco,+34.7,0.0,+12.1,44,0,12766.7,87464,release_1_1.rst
seed2_94709c7,mti_tile,9_final,+22.8,0.0,+9.0,3,0,4057.2,32582,release_1_1.rst
seed2_94709c7,mti_top,eco,+31.3,0.0,+12.1,63,0,12706.0,87142,release_1_1.rst
release_47753af,mti_tile,9_final,+28.5,0.0,+9.1,1,0,4083.8,32530,release_1_1.rst
release_47753af,mti_tile,sign-off,+32.5,0.0,+8.9,1,0,4083.8,32530,release_1_1.rst
release_47753af,mti_top,eco,+34.7,0.0,+12.1,44,0,12766.7,87464,release_1_1.rst
release_47753af,mti_top,sign-off,+41.9,0.0,+11.8,44,0,12766.7,87464,release_1_1.rst
clean_af95851,mti_tile,9_final,+28.5,0.0,+9.1,1,0,4083.8,32530,clean_af95851.rst
clean_af95851,mti_tile,sign-off,+32.5,0.0,+8.9,1,0,4083.8,32530,clean_af95851.rst
clean_af95851,mti_top,eco,+34.7,0.0,+12.1,44,0,12766.7,87464,clean_af95851.rst
clean_af95851,mti_top,sign-off,+41.9,0.0,+11.8,44,0,12766.7,87464,clean_af95851.rst
