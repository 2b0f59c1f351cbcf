# Two levels: the engine is hardened once (TOP=mser_engine), and the top (TOP=siderite_mser) places it four times.
TOP ?= siderite_mser
ENGINE = mser_engine
LEVELS = $(ENGINE) siderite_mser
ENGINES ?= $(shell sed -n 's/.*localparam int unsigned ENGINE_COUNT = \([0-9]*\);.*/\1/p' rtl/mser_pkg.sv)
BUILD = build/$(TOP)
PDK_ROOT ?= /opt/pdk

SHELL = /bin/bash
.DEFAULT_GOAL = synth
.DELETE_ON_ERROR:

# kit views
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
STDCELL_LIB_SLOW = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LIBS_SLOW = $(STDCELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
# technology and cell LEFs as the sign-off checks read them
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF = $(PLATFORM_LEF)/sg13g2_tech.lef
CELL_LEFS = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach macro,$(MACROS),$(SRAM_MODELS)/$(macro).v) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_CELLS_IN_RTL = sg13g2_slgcp_1
# The testbench runs the macros on its own models, which take the kit's behavioural cores.
BENCH_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach macro,$(MACROS),tb/models/$(macro).sv) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# sources, package first
RTL_PACKAGES = rtl/mser_pkg.sv
RTL_FILES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS = $(foreach mode,func shift bist,constraints/$(TOP)/$(mode).sdc)
SIGNOFF_CONFIG = signoff/$(TOP).toml

# level settings
# The top reads the engine's abstract and timing views, which the engine's own layout writes.
ENGINE_VIEW_DIR = build/$(ENGINE)/layout/views
VIEW_CORNERS = slow typ fast
ifeq ($(TOP),$(ENGINE))
RESETS = rst_n
LEVEL_CLOCKS = clk
LEVEL_PARAMETERS =
LEVEL_BLACKBOXES =
LEVEL_VIEW_DIR =
LEVEL_VIEW_FILES =
LEVEL_GDS_FILES =
else
RESETS = rst_n ring_rst_n trst_n
LEVEL_CLOCKS = clk ring_clk tck
LEVEL_PARAMETERS = ENGINES $(ENGINES)
LEVEL_BLACKBOXES = $(ENGINE)
LEVEL_VIEW_DIR = $(ENGINE_VIEW_DIR)
LEVEL_VIEW_FILES = $(ENGINE_VIEW_DIR)/$(ENGINE).lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEW_DIR)/$(ENGINE)_$(corner).lib)
CELL_LEFS += $(ENGINE_VIEW_DIR)/$(ENGINE).lef
# the top's GDS takes in the engine's own
LEVEL_GDS_FILES = build/$(ENGINE)/layout/gds/$(ENGINE).gds
endif

include tools/tools.mk

# content stamps
# A stage is redone when the sums of its input files or its command words change, whatever the file dates say.
# $(call stamp_new,STAMP,FILES,WORDS) writes STAMP.new, stamp_same compares it with STAMP, stamp_keep accepts it.
stamp_new = mkdir -p $(dir $(1)) && { sha256sum $(2) && printf '%s\n' '$(3)'; } > $(1).new
stamp_same = test -s $(1) && cmp -s $(1).new $(1)
stamp_keep = mv $(1).new $(1)

.PHONY: rtl-lint synth cell-count eqcheck bench sources signoff signoff-level signoff-early signoff-release final-paths ci clean-synth

# The linters see the kit's cells and macros as port shells, since their models are not synthesizable.
LINT_DIR = build/lint

rtl-lint:
	@mkdir -p $(LINT_DIR)
	python3 scripts/module_shells.py $(addprefix --module ,$(KIT_CELLS_IN_RTL) $(MACROS)) --output $(LINT_DIR)/shells.v $(CELL_MODELS)
	$(LINT) $(LINT_TRUSTED) $(LINT_DIR)/shells.v $(RTL_FILES)
	verilator --lint-only -Wno-fatal --top-module $(TOP) -Irtl $(LINT_DIR)/shells.v $(RTL_FILES)

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = $(SYNTH_DIR)/$(TOP).sdc
SYNTH_STAMP = $(SYNTH_DIR)/$(TOP).stamp
SYNTH_SOURCES = $(RTL_FILES)
SYNTH_WORDS = top=$(TOP) out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) "parameters=$(LEVEL_PARAMETERS)" "blackboxes=$(LEVEL_BLACKBOXES)" "resets=$(RESETS)" \
	stdcell_lib=$(STDCELL_LIB_SLOW) "macro_libs=$(MACRO_LIBS_SLOW)" tech_lef=$(TECH_LEF) "lefs=$(CELL_LEFS)" \
	sdc=constraints/$(TOP)/func.sdc sdc_dir=/opt/signoff stages=$(SYNTH_DIR)/stages $(SYNTH_SOURCES)

# Runs of make side by side wait for each other here, and the later one then finds the netlist up to date.
synth:
	@mkdir -p $(SYNTH_DIR); exec 9> $(SYNTH_DIR)/lock; flock 9; \
	$(call stamp_new,$(SYNTH_STAMP),$(SYNTH_SOURCES) constraints/$(TOP)/func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH) $(SYNTH_WORDS)); \
	if $(call stamp_same,$(SYNTH_STAMP)) && test -s $(SYNTH_NETLIST) && test -s $(SYNTH_SDC); then \
		echo "synth: inputs unchanged, $(SYNTH_NETLIST) stands"; exit 0; \
	fi; \
	rm -rf $(SYNTH_STAMP) $(SYNTH_NETLIST) $(SYNTH_SDC) $(SYNTH_DIR)/stages; \
	echo "synth: $(TOP), log in $(SYNTH_DIR)/synth.log"; \
	if ! $(SYNTH) $(SYNTH_WORDS) > $(SYNTH_DIR)/synth.log 2>&1; then tail -30 $(SYNTH_DIR)/synth.log; exit 1; fi; \
	grep -E '^(Note|Warning|ERROR): \[(FLOW-040|FLOW-042|OUT-0|SDC-00)' $(SYNTH_DIR)/synth.log || true; \
	{ echo "set ::sdc_all_modes 1"; cat constraints/$(TOP)/func.sdc; } > $(SYNTH_SDC); \
	$(call stamp_keep,$(SYNTH_STAMP))

# the layout reads these two files, which the guarded recipe above brings up to date
$(SYNTH_NETLIST) $(SYNTH_SDC): synth ;

# count by unit, from a run that keeps the module boundaries
COUNT_DIR = $(BUILD)/synth_hier
COUNT_STAMP = $(COUNT_DIR)/$(TOP).stamp
COUNT_WORDS = top=$(TOP) out=$(COUNT_DIR) threads=$(SYNTH_THREADS) hierarchical=1 "parameters=$(LEVEL_PARAMETERS)" "blackboxes=$(LEVEL_BLACKBOXES)" "resets=$(RESETS)" \
	stdcell_lib=$(STDCELL_LIB_SLOW) "macro_libs=$(MACRO_LIBS_SLOW)" tech_lef=$(TECH_LEF) "lefs=$(CELL_LEFS)" \
	sdc=constraints/$(TOP)/func.sdc sdc_dir=/opt/signoff $(SYNTH_SOURCES)

cell-count:
	@mkdir -p $(COUNT_DIR); exec 9> $(COUNT_DIR)/lock; flock 9; \
	$(call stamp_new,$(COUNT_STAMP),$(SYNTH_SOURCES) constraints/$(TOP)/func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH) $(COUNT_WORDS)); \
	if $(call stamp_same,$(COUNT_STAMP)) && test -s $(COUNT_DIR)/$(TOP).v; then \
		echo "cell-count: inputs unchanged, $(COUNT_DIR)/$(TOP).v stands"; \
	else \
		rm -f $(COUNT_STAMP); \
		echo "cell-count: $(TOP) with every module kept, log in $(COUNT_DIR)/synth.log"; \
		if ! $(SYNTH) $(COUNT_WORDS) > $(COUNT_DIR)/synth.log 2>&1; then tail -30 $(COUNT_DIR)/synth.log; exit 1; fi; \
		$(call stamp_keep,$(COUNT_STAMP)); \
	fi
	python3 scripts/cell_count.py --top $(TOP) --liberty $(STDCELL_LIB_SLOW) $(COUNT_DIR)/$(TOP).v

# the engine's views for the top, from the engine's own layout; ENGINE_BUILD=0 takes them as they stand
ENGINE_BUILD ?= 1
ifneq ($(TOP),$(ENGINE))
.PHONY: engine-views
engine-views:
	@if test "$(ENGINE_BUILD)" = 1; then $(MAKE) --no-print-directory TOP=$(ENGINE) views gds; fi

$(LEVEL_VIEW_FILES) $(LEVEL_GDS_FILES): engine-views ;

# the top's synthesis and cell count read the engine's abstract, so a clean build brings the engine's views first
synth cell-count: $(LEVEL_VIEW_FILES)
endif

# layout stages
LAYOUT_STAGES = floorplan place cts route eco final gds views floorplan-check
-include flow/flow.mk
ifeq ($(wildcard flow/flow.mk),)
.PHONY: $(LAYOUT_STAGES)
$(LAYOUT_STAGES):
	@echo "$@: flow/flow.mk is missing, so no layout stage can run" >&2; exit 1
endif

# equivalence of the last netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs one level down.
# A scan-stitched netlist (EQUIV_SCAN=1) is compared with shift held off and the scan outputs taken off both sides.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_SCAN ?= 0
EQUIV_CONSTANTS = $(if $(filter 1,$(EQUIV_SCAN)),$(EQUIV_SCAN_CONSTANTS))
EQUIV_REMOVED = $(if $(filter 1,$(EQUIV_SCAN)),scan_out)

eqcheck: synth
	@test -s $(EQUIV_NETLIST) || { echo "eqcheck: $(EQUIV_NETLIST) is missing" >&2; exit 1; }
	@set -e; \
	real=$$(realpath -m $(EQUIV_DIR)); \
	rm -rf $$real; mkdir -p $$real/inputs; \
	$(EQUIV_REFERENCE) $(addprefix --lib ,$(LIBS_SLOW)) $(addprefix $(EQUIV_REMOVE_PORT) ,$(EQUIV_REMOVED)) $(addprefix -G ,$(subst $(space),=,$(LEVEL_PARAMETERS))) \
		$(addprefix $(EQUIV_BLACKBOX) ,$(LEVEL_BLACKBOXES)) \
		-o $$real/inputs/reference.v $(SYNTH_SOURCES) > $$real/reference.log 2>&1 || { tail -20 $$real/reference.log; exit 1; }; \
	if test -n "$(EQUIV_REMOVED)"; then \
		python3 scripts/netlist_without_port.py --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVED)) $(EQUIV_NETLIST) $$real/inputs/netlist.v; \
	else \
		cp $(EQUIV_NETLIST) $$real/inputs/netlist.v; \
	fi; \
	hints=""; \
	if test -d $(SYNTH_DIR)/stages && test $(EQUIV_NETLIST) = $(SYNTH_NETLIST); then \
		cp -rL $(SYNTH_DIR)/stages $$real/inputs/stages; hints="'inputs/stages'"; \
	fi; \
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e "s|@HINTS@|$$hints|" \
		-e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' -e "s|@CLOCKS@|$(EQUIV_CLOCK_LIST)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
		$(EQUIV_JOB) > $$real/job.yaml; \
	echo "eqcheck: $(EQUIV_NETLIST) against the RTL in $$real"; \
	cd $$real && $(EQUIV) $(EQUIV_FLAGS) --config job.yaml

comma = ,
space = $() $()
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(LIBS_SLOW))))
EQUIV_CLOCK_LIST = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(LEVEL_CLOCKS)))

# testbench runs in the simulator, as listed in design.json
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(r.replace(" ", "@") for r in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)

# BENCH_PLUSARGS adds to every run (scripts/record_cycles.py gives +record_cycles)
BENCH_PLUSARGS ?=
BENCH_LOG_DIR ?= build/bench_runs
bench:
	@test -n "$(BENCH_RUNS)" || { echo "bench: design.json lists no bench runs" >&2; exit 1; }
	@mkdir -p $(BENCH_LOG_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		words=$${run//@/ }; \
		log=$(BENCH_LOG_DIR)/$$(echo $$words | tr -c 'A-Za-z0-9=\n' '_').log; \
		$(SIM) $(SIM_FLAGS) $(addprefix $(SIM_LIBRARY) ,$(BENCH_MODELS)) -Irtl --top $(BENCH_TOP) $(RTL_FILES) $(BENCH_FILES) \
			$$words $(BENCH_PLUSARGS) +period_ns=6.25 > $$log 2>&1; \
		if test $$? -eq 0 && tail -1 $$log | grep -q '^BENCH PASS'; then echo "pass $$words"; else echo "FAIL $$words ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

include scripts/checks.mk

# The supply grid step writes each level's feed points, and sign-off reads them from signoff/LEVEL.sources.toml.
sources: $(call LAYOUT_DB,pdn)
	cp $(LAYOUT_DIR)/pdn/supply_taps.toml signoff/$(TOP).sources.toml

# sign-off
EARLY_DATABASE ?= $(SYNTH_NETLIST)
EARLY_OUT ?= $(BUILD)/signoff_early_synth

signoff-early: synth
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DATABASE) --out $(EARLY_OUT) -j 8

# the whole sign-off of each level, the engine first, then the project's own checks on the final layouts; every
# step runs and any miss fails the target
signoff-level: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory current-density CURRENT_DENSITY_RUN=build/signoff/$(TOP) || status=1; \
	$(MAKE) --no-print-directory floorplan-check || status=1; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory TOP=$(ENGINE) signoff-level || status=1; \
	$(MAKE) --no-print-directory TOP=siderite_mser signoff-level || status=1; \
	$(MAKE) --no-print-directory TOP=siderite_mser checks CHECK_STAGE=final || status=1; \
	exit $$status

# the release bars at both levels, on the layouts and runs that make signoff left; nothing may be open
signoff-release:
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --release -j 8 --out build/signoff/$$level-release || status=1; \
	done; \
	exit $$status

# runs/final_paths.txt from the whole runs that make signoff left and the flat timing of both levels
PATHS_RUN ?= make signoff in this checkout
SIGNOFF_TIMING = build/signoff/$(1)/timing/*/*/$(2).rpt
FLAT_PATHS = build/siderite_mser/checks/flat_timing/$(1)_$(2).paths.txt

final-paths:
	python3 scripts/worst_paths.py --run "$(PATHS_RUN)" \
		--entry "engine, whole run, worst setup over every mode and corner" $(wildcard $(call SIGNOFF_TIMING,$(ENGINE),setup)) \
		--entry "engine, whole run, worst hold over every mode and corner" $(wildcard $(call SIGNOFF_TIMING,$(ENGINE),hold)) \
		--entry "top, whole run with the engine's timing views, worst setup over every mode and corner" $(wildcard $(call SIGNOFF_TIMING,siderite_mser,setup)) \
		--entry "top, whole run with the engine's timing views, worst hold over every mode and corner" $(wildcard $(call SIGNOFF_TIMING,siderite_mser,hold)) \
		$(foreach mode,func shift bist,$(foreach corner,slow fast,--entry "flat timing of both levels, $(mode) mode, $(corner) corner" $(call FLAT_PATHS,$(mode),$(corner)))) \
		--out runs/final_paths.txt

# continuous integration
# Each step runs in turn and the first failure stops the run; the last line counts the steps. The engine is laid out
# and checked first, since the top reads its views.
CI_THREADS = 8
ci_level = \
	"signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/$(1)/signoff_function" \
	"$(MAKE) --no-print-directory TOP=$(1) place" \
	"$(MAKE) --no-print-directory TOP=$(1) floorplan-check" \
	"$(MAKE) --no-print-directory TOP=$(1) signoff-early EARLY_DATABASE=build/$(1)/layout/detail/$(1).def EARLY_OUT=build/$(1)/signoff_early_placed" \
	"$(MAKE) --no-print-directory TOP=$(1) route-check" \
	"$(MAKE) --no-print-directory TOP=$(1) eqcheck EQUIV_NETLIST=build/$(1)/layout/$(FINAL_FROM)/$(1).v EQUIV_SCAN=1"
CI_STEPS = \
	"python3 model/gen_cases.py --check" \
	"python3 -m pytest -q tests/model" \
	$(call ci_level,$(ENGINE)) \
	"$(MAKE) --no-print-directory TOP=$(ENGINE) views" \
	$(call ci_level,siderite_mser)

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
		echo "ci step: $$step"; \
		if ! eval "$$step"; then echo "ci: $$passed passed, 1 failed"; exit 1; fi; \
		passed=$$((passed + 1)); \
	done; \
	echo "ci: $$passed passed, 0 failed"

clean-synth:
	rm -rf $(SYNTH_DIR) $(COUNT_DIR)
