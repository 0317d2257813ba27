run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
synth_first,20833f2-dirty,synthesis,0,0,,,,6288,44503
place_first,20833f2-dirty,detailed placement,0,0,,0.099,,,52688
place_keepout,20833f2-dirty,detailed placement,0,0,,0.099,,7681,
place_grid,20833f2-dirty,detailed placement,-32.7,-118.2,,0.100,,7697,48672
clock_tree,f153bc7-dirty,global route,0,0,10.5,0,,,
route_first,f153bc7-dirty,hold repair on the routed layout,0,0,-27.7,0,0,,
route_first_fixes,ac391e6-dirty,detailed route and fill,0,0,2.7,0,0,7351,47765
route_final,ac391e6-dirty,detailed route and fill,0,0,9.6,0,100,7359,47842
route_final_drc,ac391e6-dirty,detailed route and fill,0,0,10.3,0,0,7324,47081
place_outline,b607cfc,detailed route and fill,0,0,12.6,0,0,,47327
place_access,159ad34,detailed route and fill,0,0,9.6,0,0,,47535
signoff_first,159ad34,sign-off (whole run),0,0,9.2,0,0,7345,47535
signoff_pass,2ff4606,sign-off (whole run),0,0,9.2,0,0,7345,47535
signoff_review,0c96f14,sign-off (whole run),0,0,8.2,0,0,7319,47084
eco_first,bb49ea3,ECO sign-off (whole run),0,0,7.4,0,0,7539,48946
release_1_0,b2699e1,release (both levels),0,0,8.2,0,0,7319,47084
release_1_0_eco,b2699e1,ECO release,0,0,7.4,0,0,7539,48946
record_1_0,b2699e1,sign-off with record (both levels),0,0,8.2,0,0,7319,47084
fast_present,704d34d-dirty,sign-off slack of the flow of trg at 0.714 ns,-21.1,-28.2,,,,,
fast_strips,704d34d-dirty,sign-off slack with tap strips and chain ends and lvt gates,-4.8,-4.8,,,,,
fast_shift_lvt,704d34d-dirty,sign-off slack with lvt shift hold buffers,0,0,,,,,
fast_grid,704d34d-dirty,sign-off slack with M9 at 5.4 um,-1.2,-1.2,,,,,
record_fast,5dce2c8,sign-off with record (trg_fast),0,0,10.1,,0,7423,48944
record_grid_old,5dce2c8,sign-off with record (trg and trg_eco before the M9 change),0,0,12.4,0,0,7336,47211
record_grid,bfa626f,sign-off with record (trg with M9 at 5.4 um),0,0,9.4,0,0,7310,46969
record_grid_eco,bfa626f,sign-off with record (trg_eco with M9 at 5.4 um),0,0,13.3,0,0,7526,48774
release_1_1,3662e38,release (trg),0,0,9.4,0,0,7310,46969
release_1_1_eco,3662e38,release (trg_eco),0,0,13.3,0,0,7526,48774
release_1_1_fast,3662e38,release (trg_fast not signed off: locked bench case resets),0,0,10.1,,0,7423,48944
release_1_2,a2ba69d,release (trg),0,0,9.4,0,0,7310,46969
release_1_2_eco,a2ba69d,release (trg_eco),0,0,13.3,0,0,7526,48774
release_1_2_fast,a2ba69d,release (trg_fast),0,0,10.1,,0,7423,48944
record_spares,d9dddd9,sign-off with record (trg with spare islands),0,0,10.8,0,0,7451,48042
record_spares_eco,d9dddd9,sign-off with record (trg_eco with spare islands),0,0,11.3,0,0,7674,49884
record_spares_fast,d9dddd9,sign-off with record (trg_fast with spare islands),0,0,9.4,0,0,7575,50166
spare_trial,bf6e145,metal-only eco trial sign-off (trg; twelve checks),0,0,10.8,,0,,48042
spare_trial_eco,bf6e145,metal-only eco trial sign-off (trg_eco; twelve checks),0,0,11.4,,0,,49884
spare_trial_fast,bf6e145,metal-only eco trial sign-off (trg_fast; twelve checks),0,0,9.3,,0,,50166
release_1_3,fa37be8,release (trg),0,0,10.8,0,0,7451,48042
release_1_3_eco,fa37be8,release (trg_eco),0,0,11.3,0,0,7674,49884
release_1_3_fast,fa37be8,release (trg_fast),0,0,9.4,0,0,7575,50166
record_e86f039,e86f039,record sign-off (trg),0,0,8.3,0,0,7467,48269
record_e86f039_eco,e86f039,record sign-off (trg_eco),0,0,14.2,0,0,7694,50192
record_e86f039_fast,e86f039,record sign-off (trg_fast),0,0,8.2,0,0,7572,49899
release_1_4,6b5eebd,release (trg),0,0,8.3,0,0,7467,48269
release_1_4_eco,6b5eebd,release (trg_eco),0,0,14.2,0,0,7694,50192
release_1_4_fast,6b5eebd,release (trg_fast),0,0,8.2,0,0,7572,49899
