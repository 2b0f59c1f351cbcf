include = ["signoff/mser_engine.limits.toml", "signoff/mser_engine.sources.toml"]
design = "designs/mser_engine.json"
# The power check's activity run simulates the workload on the engine's final netlist in all four copies and
# counts every net's toggles: 43.6 minutes on one core of this machine, over the command's 40-minute limit for one
# tool run, so every limit is doubled. It measures nothing differently.
patience = 2

[files]
synth = "build/mser_engine/layout/netlist/mser_engine.v"
def = "build/mser_engine/layout/final/mser_engine.def"
gds = "build/mser_engine/layout/gds/mser_engine.gds"

[routing]
# TopMetal1 belongs to the top's supply straps
top_layer = "Metal5"
top_supply_layer = "Metal5"

# The testbench's own models wrap the kit's behavioural cores, to plant faults and follow BIST.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mser_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mser_engine/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mser_engine/bist.sdc"]

# budgets at the engine's pins: the block's own budget, 0.95 ns of top route and 0.1 ns between the levels' means
[[timing.port]]
name = ["clk"]
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["pix*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.11]
output_ns = [0.0, 5.11]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["out*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]
driver = "sg13g2_buf_2"
load_ff = 20.0

# from and to the top's clk registers, half the period each side
[[timing.port]]
name = ["config_*", "bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20.0

# from the top's reset synchronizer at the channels' crossing
[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 1.5]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 3.55]
output_ns = [0.0, 3.55]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and reads scan_in nowhere"

[decks]
# the kit's extra rules too, as at the top, whatever the cell count
extra_rules = true

[[allow]]
what = "unread_input"
names = ["config_held[105]", "config_held[116]"]
reason = "bit 10 of the height and width fields: the engine counts with width and height less one in 10 bits, in which bit 10 cancels, and the top's configuration crossing clamps both to 16..1024 and 1..1024"
