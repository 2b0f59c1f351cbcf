# the ten taps of the block, written by the supply grid step (flow/siderite_mser/pdn.tcl)
[power]
sources.VDD = [["TopMetal1", 246.615, 3078.700], ["TopMetal1", 1233.080, 3078.700], ["TopMetal1", 2219.545, 3078.700], ["TopMetal1", 3206.010, 3078.700], ["TopMetal1", 4192.470, 3078.700]]
sources.VSS = [["TopMetal1", 739.850, 3078.700], ["TopMetal1", 1726.310, 3078.700], ["TopMetal1", 2712.775, 3078.700], ["TopMetal1", 3699.240, 3078.700], ["TopMetal1", 4685.705, 3078.700]]
