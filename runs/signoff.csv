name,figure,value
mser_engine,bench_scene_pixels_per_kcycle,994
mser_engine,cell_area_um2,1.78646e+06
mser_engine,core_area_um2,3.24513e+06
mser_engine,die_area_um2,3.27349e+06
mser_engine,excepted_endpoints,0
mser_engine,exceptions,7
mser_engine,hold_slack_ns,0.038245
mser_engine,period_ns,6.25
mser_engine,power_mw,132.374
mser_engine,setup_slack_ns,0.066159
mser_engine,synth_cells,93646
mser_engine,timed_endpoints,105573
mser_engine,wire_length_um,8.05982e+06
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
