run,rtl,stage,tracker_entries,cells,cells_without_buffers,core_um,wns_ns,tns_ns,hold_wns_ns,overflow,drc,placed_area_um2,record
placed_timing_driven,3f2b81d,place_detail,32,39174,31323,2231.52 x 1489.32,-6.637,-9187.9,-0.585,,,,first_placement.rst
trial_global_route,3f2b81d,global_route,32,39174,31323,2231.52 x 1489.32,-11.64,-17348.6,,84,,,first_placement.rst
placed_routability_driven,3f2b81d,place_detail,32,39174,31323,2231.52 x 1489.32,-6.455,-9140.0,-0.604,,,2043763,first_placement.rst
placed_later_rtl,uncommitted after 33da09b,place_detail,32,39177,30966,2239.68 x 1493.10,-2.633,-94.5,-0.684,,,2023698,first_placement.rst
placed_full_pass,working tree after bb27975,place_detail,32,39310,31047,2240.16 x 1493.10,-0.591,-27.164,-0.887,,,2025545,first_full_pass.rst
repair_latency_range,working tree after bb27975,repair,32,39310,31047,2240.16 x 1493.10,-5.032,-1504.929,-0.030,,,2128709,bus_clock_offset.rst
repair_offset_uncertainty,working tree after bb27975,repair,32,39310,31047,2240.16 x 1493.10,-0.039,-0.160,-0.524,,,2109528,bus_clock_offset.rst
global_route_full_pass,working tree after bb27975,global_route,32,39310,31047,2240.16 x 1493.10,-4.917,-1400.627,-1.576,0,,2109528,first_full_pass.rst
routed_full_pass,working tree after bb27975,final,32,39310,31047,2240.16 x 1493.10,-4.795,-848.482,-0.698,0,,2110714,first_full_pass.rst
placed_repaired,5463219,place_detail,32,41337,32567,2251.68 x 1500.66,0.000,0.000,-0.585,,,2047642,placement_repair.rst
cts_split_spine,e2b3956,cts,32,41337,32567,2251.68 x 1500.66,,,,,,,clock_trees.rst
global_route_slot_open,e2b3956,global_route,32,41337,32567,2251.68 x 1500.66,-1.836,-106.821,0.000,0,,2132734,full_pass.rst
routed_slot_open,e2b3956,detail_route,32,41337,32567,2251.68 x 1500.66,-1.637,-115.964,-0.068,0,0,,full_pass.rst
global_route_maxwire500,e2b3956,global_route,32,41337,32567,2251.68 x 1500.66,-5.40,-309.48,,,,,full_pass.rst
placed_record,e2b3956,place_detail,32,41337,32567,2251.68 x 1500.66,0.000,0.000,-0.664,,,2044490,full_pass.rst
repaired_record,e2b3956,repair,32,41337,32567,2251.68 x 1500.66,-0.162,-0.439,0.000,,,2119590,full_pass.rst
global_route_record,e2b3956,global_route,32,41337,32567,2251.68 x 1500.66,-1.293,-18.701,0.000,0,,2124636,full_pass.rst
final_record,e2b3956,final,32,41337,32567,2251.68 x 1500.66,-0.757,-66.135,-0.037,0,0,2124636,full_pass.rst
placed_second,e2b3956,place_detail,32,41337,32567,2251.68 x 1500.66,-0.067,-0.067,-0.502,,,2055123,second_full_pass.rst
repaired_second,e2b3956,repair,32,41337,32567,2251.68 x 1500.66,-0.348,-5.825,-0.624,,,2143769,second_full_pass.rst
global_route_incremental_rounds,e2b3956,global_route,32,41337,32567,2251.68 x 1500.66,-5.667,-622.504,-0.395,,,,second_full_pass.rst
global_route_incremental_once,e2b3956,global_route,32,41337,32567,2251.68 x 1500.66,-7.036,-621.971,-0.396,,,,second_full_pass.rst
global_route_slot60,e2b3956,global_route,32,41337,32567,2251.68 x 1500.66,-10.595,-7821.665,-2.353,,,,second_full_pass.rst
global_route_second,e2b3956,global_route,32,41337,32567,2251.68 x 1500.66,-2.296,-163.719,-0.397,0,,2162855,second_full_pass.rst
final_second_routed,e2b3956,final,32,41337,32567,2251.68 x 1500.66,-2.123,-105.145,-0.402,0,0,2163209,second_full_pass.rst
eco_trial,e2b3956,final,32,41337,32567,2251.68 x 1500.66,-0.878,-29.520,-0.363,0,0,2173120,second_full_pass.rst
placed_held_incremental,e2b3956,place_detail,32,41337,32567,2251.68 x 1500.66,-0.624,-8.519,-0.541,,,2054056,third_full_pass.rst
placed_third,e2b3956,place_detail,32,41337,32567,2251.68 x 1500.66,-0.044,-0.044,-0.499,,,2055947,third_full_pass.rst
repaired_third,e2b3956,repair,32,41337,32567,2251.68 x 1500.66,-0.075,-0.088,0.020,,,2145204,third_full_pass.rst
global_route_third,e2b3956,global_route,32,41337,32567,2251.68 x 1500.66,-0.765,-16.749,-0.095,0,,2156308,third_full_pass.rst
final_third,e2b3956,final,32,41337,32567,2251.68 x 1500.66,-0.372,-1.415,0.024,0,0,2162152,third_full_pass.rst
eco_hold_cells_third,e2b3956,final,32,41337,32567,2251.68 x 1500.66,-0.332,-1.006,0.023,0,0,2162172,fourth_full_pass.rst
repaired_fourth,e2b3956,repair,32,41337,32567,2251.68 x 1500.66,0.000,0.000,0.032,,,2145253,fourth_full_pass.rst
global_route_fourth,e2b3956,global_route,32,41337,32567,2251.68 x 1500.66,-0.426,-6.081,-0.041,0,,2159110,fourth_full_pass.rst
final_fourth,e2b3956,final,32,41337,32567,2251.68 x 1500.66,-0.166,-1.462,0.030,0,0,2163891,fourth_full_pass.rst
final_clean_rebuild,e2b3956,final,32,41337,32567,2251.68 x 1500.66,-0.372,-1.415,0.024,0,0,2162152,fourth_full_pass.rst
closed_estimates_first,e2b3956,final,32,41337,32567,2251.68 x 1500.66,-0.146,-1.021,0.020,0,0,2164361,fifth_full_pass.rst
final_fifth,e2b3956,final,32,41337,32567,2251.68 x 1500.66,0.043,0.000,0.011,0,0,2164383,fifth_full_pass.rst
final_clean_rebuild_a7ce442,e2b3956,final,32,41337,32567,2251.68 x 1500.66,-0.166,-1.462,0.030,0,0,2163891,fifth_full_pass.rst
final_sixth,e2b3956,final,32,41337,32567,2222.40 x 1481.76,-0.117,-0.117,0.032,0,0,2098253,sixth_full_pass.rst
final_sixth_close_again,e2b3956,final,32,41337,32567,2222.40 x 1481.76,-0.064,-0.064,0.032,0,0,2098380,sixth_full_pass.rst
final_sixth_close_margin,e2b3956,final,32,41337,32567,2222.40 x 1481.76,-0.019,-0.019,0.032,0,0,,sixth_full_pass.rst
final_sixth_close_twice,e2b3956,final,32,41337,32567,2222.40 x 1481.76,0.066,0.000,0.032,0,0,2099253,sixth_full_pass.rst
release_1_0,e2b3956,final,32,41337,32567,2222.40 x 1481.76,0.066,0.000,0.032,0,0,,release_1_0.rst
eco1_first_run,2557e82,final,32,41403,32670,2222.40 x 1481.76,0.066,0.000,0.032,0,0,,eco1.rst
eco1,2557e82,final,32,41403,32670,2222.40 x 1481.76,0.066,0.000,0.032,0,0,,eco1.rst
release_1_1_base,e2b3956,final,32,41337,32567,2222.40 x 1481.76,0.066,0.000,0.032,0,0,,release_1_1.rst
release_1_1,2557e82,final,32,41403,32670,2222.40 x 1481.76,0.066,0.000,0.032,0,0,,release_1_1.rst
eco2,2557e82,final,32,41394,32659,2222.40 x 1481.76,0.045,0.000,0.031,0,0,,eco2.rst
release_1_2_clean,2557e82,final,32,41394,32659,2222.40 x 1481.76,0.045,0.000,0.031,0,0,,release_1_2.rst
release_1_3_run1,aac6751,global_route,32,45839,,2222.40 x 1481.76,-2.018,-91.769,-0.036,,,,release_1_3.rst
release_1_3_run2,3559f1f,repair,32,,,2222.40 x 1481.76,-2.115,-81.999,0.000,,,,release_1_3.rst
release_1_3_run3,d8bb670,repair,32,,,2222.40 x 1481.76,-2.118,-12.680,0.000,,,,release_1_3.rst
release_1_3_run4,0d7cee3,repair,32,,,2222.40 x 1481.76,-1.250,-7.668,0.000,,,,release_1_3.rst
release_1_3_run5,a538134,repair,32,,,2222.40 x 1481.76,-0.931,-6.657,0.000,,,,release_1_3.rst
release_1_3_run6,a39907e,routed,32,,,2222.40 x 1481.76,-1.062,-24.306,-0.010,0,0,,release_1_3.rst
release_1_3_run6_eco,b62ff89,eco,32,,,2222.40 x 1481.76,-0.800,-13.958,0.026,,,,release_1_3.rst
release_1_3_run6_close_first,449f66f,final,32,,,2222.40 x 1481.76,-0.763,-8.893,0.030,,,,release_1_3.rst
release_1_3_run6_final,57a2625,final,32,,,2222.40 x 1481.76,0.060,0.000,0.030,0,0,,release_1_3.rst
release_1_4_first_form_eco,a57d96b,eco,32,41218,32489,2222.40 x 1481.76,-1.413,-80.992,-0.056,0,,,release_1_4.rst
release_1_4_grouted,bcb58b3,global_route,32,41332,32610,2222.40 x 1481.76,-1.010,-9.158,0.000,0,,,release_1_4.rst
release_1_4_closed2,ff6f7fe,final,32,,,2222.40 x 1481.76,-0.184,-1.157,0.031,,,,release_1_4.rst
release_1_4_final,c23c46f,final,32,,,2222.40 x 1481.76,-0.099,-0.099,0.031,0,0,,release_1_4.rst
release_1_5_grouted,d91d2f7,global_route,32,41525,32705,2223.36 x 1481.76,-1.037,-23.133,0.000,0,,,release_1_5.rst
release_1_5_routed,d91d2f7,detail_route,32,,,2223.36 x 1481.76,-0.798,-82.601,-0.022,0,0,,release_1_5.rst
release_1_5_final,4de70c0,final,32,,,2223.36 x 1481.76,0.067,0.000,0.030,0,0,,release_1_5.rst
release_1_6_grouted,f876701,global_route,32,41525,32705,2223.36 x 1481.76,-1.310,-54.096,0.000,0,,,release_1_6.rst
release_1_6_routed,f876701,detail_route,32,,,2223.36 x 1481.76,-0.836,-58.092,-0.014,0,0,,release_1_6.rst
release_1_6_final,f876701,final,32,,,2223.36 x 1481.76,0.092,0.000,0.030,0,0,,release_1_6.rst
