# the ten taps of the block, written by the supply grid step (flow/siderite_mser/pdn.tcl)
[power]
sources.VDD = [["TopMetal1", 238.855, 2975.700], ["TopMetal1", 1194.280, 2975.700], ["TopMetal1", 2149.705, 2975.700], ["TopMetal1", 3105.130, 2975.700], ["TopMetal1", 4060.550, 2975.700]]
sources.VSS = [["TopMetal1", 716.570, 2975.700], ["TopMetal1", 1671.990, 2975.700], ["TopMetal1", 2627.415, 2975.700], ["TopMetal1", 3582.840, 2975.700], ["TopMetal1", 4538.265, 2975.700]]
