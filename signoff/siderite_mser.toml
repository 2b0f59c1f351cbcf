include = ["signoff/siderite_mser.limits.toml", "signoff/siderite_mser.sources.toml"]
design = "design.json"

[files]
synth = "build/siderite_mser/layout/netlist/siderite_mser.v"
def = "build/siderite_mser/layout/final/siderite_mser.def"
gds = "build/siderite_mser/layout/gds/siderite_mser.gds"

[[macro]]
name = "mser_engine"
lef = "build/mser_engine/layout/views/mser_engine.lef"
gds = "build/mser_engine/layout/gds/mser_engine.gds"
lib = { slow = "build/mser_engine/layout/views/mser_engine_slow.lib", typical = "build/mser_engine/layout/views/mser_engine_typ.lib", fast = "build/mser_engine/layout/views/mser_engine_fast.lib" }

# The testbench's own models wrap the kit's behavioural cores, to plant faults and follow BIST.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/siderite_mser/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siderite_mser/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/siderite_mser/bist.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.held_toggle", "u_tap.start_request", "g_engine[*].u_engine.bist_done", "g_engine[*].u_engine.bist_pass"]
reason = "single-bit levels into two-stage synchronizers: the configuration toggle to clk, BIST start to clk, BIST done and pass to tck"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.held_config"]
to = ["u_config_sync.config_held"]
reason = "held configuration, which changes only on a ring_clk edge that flips the toggle (each update, and the third rising edge after ring_rst_n rises, the first after the ring's reset synchronizer releases; the reset leaves the data as it is); clk loads it on a change of the synchronized toggle, two clk edges or more after the data changed, and once after rst_n when the synchronizer holds a sample, a change after which loads again before config_loaded rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through reset_sync in the domain of each reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously; the TAP leaves Test-Logic-Reset only on tck edges with tms low, which the host holds high around the release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift"]
reason = "scan test bypasses the reset synchronizers with test_mode, and the tester changes a reset only while the clocks are stopped"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and reads scan_in nowhere"

[decks]
# The kit's extra rules take over an hour on a die of this size; a release runs without them in any case.
extra_rules = false
