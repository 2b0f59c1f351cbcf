# the ten taps of the block, written by the supply grid step (flow/siderite_mser/pdn.tcl)
[power]
sources.VDD = [["TopMetal1", 244.950, 3057.850], ["TopMetal1", 1224.740, 3057.850], ["TopMetal1", 2204.530, 3057.850], ["TopMetal1", 3184.325, 3057.850], ["TopMetal1", 4164.115, 3057.850]]
sources.VSS = [["TopMetal1", 734.845, 3057.850], ["TopMetal1", 1714.635, 3057.850], ["TopMetal1", 2694.430, 3057.850], ["TopMetal1", 3674.220, 3057.850], ["TopMetal1", 4654.010, 3057.850]]
