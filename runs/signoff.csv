name,figure,value
siderite_mser,bench_scene_pixels_per_kcycle,814
siderite_mser,cell_area_um2,1.54475e+06
siderite_mser,core_area_um2,2.99047e+06
siderite_mser,die_area_um2,3.13303e+06
siderite_mser,excepted_endpoints,24313
siderite_mser,exceptions,30
siderite_mser,hold_slack_ns,0.058991
siderite_mser,max_delays_ns,6.25
siderite_mser,period_ns,6.25
siderite_mser,power_mw,112.787
siderite_mser,setup_slack_ns,-0.252038
siderite_mser,synth_cells,82691
siderite_mser,timed_endpoints,99269
siderite_mser,wire_length_um,6.6437e+06
