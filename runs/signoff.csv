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
siderite_mser,bench_scene_pixels_per_kcycle,994
siderite_mser,cell_area_um2,177385
siderite_mser,core_area_um2,1.46431e+07
siderite_mser,die_area_um2,1.49999e+07
siderite_mser,excepted_endpoints,6277
siderite_mser,exceptions,28
siderite_mser,hold_slack_ns,0.078676
siderite_mser,max_delays_ns,6.25
siderite_mser,period_ns,6.25
siderite_mser,power_mw,537.059
siderite_mser,setup_slack_ns,0.282753
siderite_mser,synth_cells,5233
siderite_mser,timed_endpoints,17803
siderite_mser,wire_length_um,1.17329e+06
