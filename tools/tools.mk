# synthesis
GATESYN = gatesyn
GATESYN_FLAGS =
SYNTH_THREADS = 8
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = $(GATESYN) $(GATESYN_FLAGS) $(SYNTH_SCRIPT)
LINT = $(GATESYN) lint --rules chip --top $(TOP) -I rtl --empty-blackboxes
LINT_TRUSTED = --ours
EQUIV_REFERENCE = $(GATESYN) ref --top $(TOP) -I rtl --threads $(SYNTH_THREADS)

# place and route
PNR = laypnr
PNR_THREADS = 6
PNR_FLAGS = -exit -no_splash -threads $(PNR_THREADS)
PNR_HOOKS = tools/layout_hooks.tcl

# simulation
SIM = poppy sim
SIM_THREADS = 4
SIM_FLAGS = --threads $(SIM_THREADS)
SIM_LIBRARY = -v
SIM_NETLIST_FLAGS = -nospecify

# equivalence
EQUIV = eqcheck
EQUIV_THREADS = 8
EQUIV_BUDGET_S = 3600
EQUIV_FLAGS =
EQUIV_JOB = tools/eqcheck/job.yaml.in
EQUIV_REMOVE_PORT = --remove-port
EQUIV_BLACKBOX = --blackbox
EQUIV_SCAN_CONSTANTS = constants: {scan_en: 0}
