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
siderite_mser,bench_scene_pixels_per_kcycle,980
siderite_mser,cell_area_um2,1.6676e+06
siderite_mser,core_area_um2,3.14559e+06
siderite_mser,die_area_um2,3.29181e+06
siderite_mser,excepted_endpoints,25627
siderite_mser,exceptions,30
siderite_mser,hold_slack_ns,0.079774
siderite_mser,max_delays_ns,6.25
siderite_mser,period_ns,6.25
siderite_mser,power_mw,122.422
siderite_mser,setup_slack_ns,0.064786
siderite_mser,synth_cells,86686
siderite_mser,timed_endpoints,106113
siderite_mser,wire_length_um,7.40722e+06
