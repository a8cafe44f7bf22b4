run,rtl,stage,tracker_entries,cells,cells_without_buffers,core_um,wns_ns,tns_ns,hold_wns_ns,overflow,drc,placed_area_um2,record
placed_timing_driven,3f2b81d,place_detail,32,39174,31323,2231.52 x 1489.32,-6.637,-9187.9,-0.585,,,,first_placement.rst
trial_global_route,3f2b81d,global_route,32,39174,31323,2231.52 x 1489.32,-11.64,-17348.6,,84,,,first_placement.rst
placed_routability_driven,3f2b81d,place_detail,32,39174,31323,2231.52 x 1489.32,-6.455,-9140.0,-0.604,,,2043763,first_placement.rst
placed_later_rtl,uncommitted after 33da09b,place_detail,32,39177,30966,2239.68 x 1493.10,-2.633,-94.5,-0.684,,,2023698,first_placement.rst
