name,figure,value
mser_engine,bench_scene_pixels_per_kcycle,983
mser_engine,cell_area_um2,1.78897e+06
mser_engine,core_area_um2,3.25183e+06
mser_engine,die_area_um2,3.28022e+06
mser_engine,excepted_endpoints,0
mser_engine,exceptions,7
mser_engine,hold_slack_ns,0.036927
mser_engine,period_ns,6.25
mser_engine,power_mw,152.002
mser_engine,setup_slack_ns,0.064124
mser_engine,synth_cells,94125
mser_engine,timed_endpoints,106143
mser_engine,wire_length_um,7.92663e+06
siderite_mser,bench_scene_pixels_per_kcycle,983
siderite_mser,cell_area_um2,178606
siderite_mser,core_area_um2,1.48353e+07
siderite_mser,die_area_um2,1.52049e+07
siderite_mser,excepted_endpoints,5334
siderite_mser,exceptions,27
siderite_mser,hold_slack_ns,0.071842
siderite_mser,max_delays_ns,6.25
siderite_mser,period_ns,6.25
siderite_mser,power_mw,615.505
siderite_mser,setup_slack_ns,0.300355
siderite_mser,synth_cells,5710
siderite_mser,timed_endpoints,16419
siderite_mser,wire_length_um,1.14831e+06
