# own checks
# LAYOUT_ROOT holds each level's layout (LEVEL/layout/STAGE) and sign-off run (signoff/LEVEL), so a layout built
# elsewhere is checked in place. The netlist checks read CHECK_STAGE (detail is the placed design, final the routed
# one), and at the top the engine's netlist of the same stage stands in each of its instances.
LAYOUT_ROOT ?= build
CHIP = $(lastword $(LEVELS))
CHECK_DIR = $(BUILD)/checks
CHECK_STAGE ?= detail
level_layout = $(LAYOUT_ROOT)/$(1)/layout
level_chains = $(firstword $(wildcard $(call level_layout,$(1))/$(CHECK_STAGE)/scan_chains.json) $(call level_layout,$(1))/stitch/scan_chains.json)
CHECK_LEVELS = $(TOP) $(LEVEL_BLACKBOXES)
CHECK_NETLISTS ?= $(foreach level,$(CHECK_LEVELS),$(call level_layout,$(level))/$(CHECK_STAGE)/$(level).v)
CHECK_CHAINS ?= $(call level_chains,$(TOP))
ENGINE_CHAINS ?= $(call level_chains,$(ENGINE))
# the engine's abstract from LAYOUT_ROOT, for the checks that read the top's DEF
CHECK_LEFS = $(filter-out %/$(ENGINE).lef,$(CELL_LEFS)) $(if $(LEVEL_BLACKBOXES),$(call level_layout,$(ENGINE))/views/$(ENGINE).lef)
RESET_CHECK_SOURCES ?= $(RTL_FILES)
# The engine runs the testbench inside the top's RTL, as its sign-off does.
CHECK_DESIGN = $(firstword $(wildcard designs/$(TOP).json) design.json)
CHECK_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
BIST_RUN = +test=tap +period_ns=6.25
BIST_CORRUPT_MODEL = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BIST_CORRUPT_WORD ?=

.PHONY: checks scan-check reset-check bist-gates flat-timing floorplan-check current-density coverage drop-map drop-estimate

# Flat timing needs the final parasitics, so it joins the others on the final stage.
checks: scan-check reset-check bist-gates $(if $(filter final,$(CHECK_STAGE)),$(if $(LEVEL_BLACKBOXES),flat-timing))

scan-check:
	python3 scripts/scan_check.py --top $(TOP) --chains $(CHECK_CHAINS) \
		$(if $(LEVEL_BLACKBOXES),--engine-chains $(ENGINE_CHAINS) --engines $(ENGINES)) \
		--netlist $(CHECK_NETLISTS) --bench tests/unit/checks/scan_shift_tb.sv \
		--out $(CHECK_DIR)/scan -- $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) \
		--top scan_shift_tb $(RTL_PACKAGES)

# The RTL has no delays, so the SRAM models' timing checks compare events of one instant and report holds that
# mean nothing; they are left out, as for the netlists.
reset-check:
	python3 scripts/reset_check.py --bench tests/unit/checks/reset_check_tb.sv --out $(CHECK_DIR)/reset -- \
		$(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) -Irtl --top reset_check_tb \
		$(RESET_CHECK_SOURCES)

bist-gates:
	python3 scripts/bist_gates.py --netlist $(CHECK_NETLISTS) --out $(CHECK_DIR)/bist$(if $(BIST_CORRUPT_WORD),_corrupt) \
		--library-flag=$(SIM_LIBRARY) --models $(BENCH_MODELS) \
		$(if $(BIST_CORRUPT_WORD),--corrupt $(BIST_CORRUPT_MODEL):$(BIST_CORRUPT_WORD)) \
		-- $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --top $(BENCH_TOP) $(RTL_PACKAGES) $(CHECK_BENCH_FILES) $(BIST_RUN)

# flat timing of the top's final netlist with the engine's in each of its instances, every mode at both corners,
# one mode and corner a session
FLAT_TOP_DIR ?= $(call level_layout,$(CHIP))/final
FLAT_ENGINE_DIR ?= $(call level_layout,$(ENGINE))/final
FLAT_SDC_DIR ?= constraints/$(CHIP)
FLAT_MODES = func shift bist
FLAT_CORNERS = slow fast
FLAT_INPUTS = $(FLAT_TOP_DIR)/$(CHIP).v $(FLAT_TOP_DIR)/$(CHIP).spef $(FLAT_ENGINE_DIR)/$(ENGINE).v $(FLAT_ENGINE_DIR)/$(ENGINE).spef \
	$(foreach mode,$(FLAT_MODES),$(FLAT_SDC_DIR)/$(mode).sdc)

flat-timing:
	@for file in $(FLAT_INPUTS); do test -s $$file || { echo "flat-timing: $$file is missing" >&2; exit 1; }; done
	@mkdir -p $(CHECK_DIR)/flat_timing; \
	status=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			log=$(CHECK_DIR)/flat_timing/$${mode}_$$corner.log; \
			if ! env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) FLAT_CONFIG=flow/$(ENGINE)/config/common.tcl \
				FLAT_TOP=$(CHIP) FLAT_ENGINE=$(ENGINE) FLAT_ENGINES=$(ENGINES) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_ENGINE_DIR=$(FLAT_ENGINE_DIR) \
				FLAT_SDC=$(FLAT_SDC_DIR)/$$mode.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(CHECK_DIR)/flat_timing \
				$(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $$log 2>&1; then \
				status=1; \
			fi; \
			grep -E '^(flat timing|clock mean)' $$log || { tail -5 $$log; status=1; }; \
		done; \
	done; \
	test $$status -eq 0 && echo "flat-timing: pass" || { echo "flat-timing: FAIL, logs in $(CHECK_DIR)/flat_timing" >&2; exit 1; }

# floorplan and scan targets on the placed design of the level
FLOORPLAN_DIR = $(call level_layout,$(TOP))
floorplan-check:
	python3 scripts/check_floorplan.py --level $(TOP) --def $(FLOORPLAN_DIR)/detail/$(TOP).def --config $(FLOW_CONFIG) \
		--chains $(FLOORPLAN_DIR)/stitch/scan_chains.json $(if $(LEVEL_BLACKBOXES),--taps $(FLOORPLAN_DIR)/pdn/supply_taps.csv) \
		--lef $(TECH_LEF) $(CHECK_LEFS)

# supply current density from a sign-off run's grid currents, at 1.25 times the workload's power
# The placement stage writes grid currents of the same form from its own estimate, which CURRENT_DENSITY_IR and
# CURRENT_DENSITY_DEF can name before a sign-off run.
CURRENT_DENSITY_RUN ?= $(LAYOUT_ROOT)/signoff/$(TOP)
CURRENT_DENSITY_IR ?= $(CURRENT_DENSITY_RUN)/ir
CURRENT_DENSITY_DEF ?= $(call level_layout,$(TOP))/final/$(TOP).def
current-density:
	python3 scripts/current_density.py --ir $(CURRENT_DENSITY_IR) --def $(CURRENT_DENSITY_DEF) \
		--tech-lef $(TECH_LEF) --lef $(CHECK_LEFS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 4 --out $(CHECK_DIR)/coverage
	@echo "uncovered points by module:"; cut -f2 $(CHECK_DIR)/coverage/coverage/uncovered.txt | sort | uniq -c

# drop maps of each supply net from a sign-off run's ir check, at the analysis' supply of 1.2 V
DROP_MAP_RUN ?= build/signoff/$(TOP)
DROP_MAP_DIR ?= $(CHECK_DIR)/drop_map
drop-map:
	@mkdir -p $(DROP_MAP_DIR)
	python3 scripts/drop_map.py $(DROP_MAP_RUN)/ir/VDD.voltage.csv $(DROP_MAP_DIR)/VDD.png --supply 1.2 --def $(CURRENT_DENSITY_DEF)
	python3 scripts/drop_map.py $(DROP_MAP_RUN)/ir/VSS.voltage.csv $(DROP_MAP_DIR)/VSS.png --supply 1.2 --ground --def $(CURRENT_DENSITY_DEF)

# The top's drop with each engine taken apart into its Metal5 supply straps and a current sink at every crossing of a
# top strap (scripts/drop_engine_sinks.tcl), beside the sign-off's analysis, which joins all of an engine's supply pin
# rectangles to one node. It reads a sign-off run's power check for the top's cells and the engines' power. An
# estimate: it prints the worst drop of each net and judges nothing.
DROP_ESTIMATE_RUN ?= build/signoff/$(TOP)
DROP_ESTIMATE_DIR ?= $(CHECK_DIR)/drop_estimate
DROP_ESTIMATE_VOLTS = 1.2
drop-estimate:
	@mkdir -p $(DROP_ESTIMATE_DIR)
	@engine_w=$$(python3 -c 'import json; print(json.load(open("$(DROP_ESTIMATE_RUN)/report.json"))["figures"]["macro_power_mw"] / 4 / 1000)') \
		|| { echo "drop-estimate: no macro power in $(DROP_ESTIMATE_RUN)/report.json" >&2; exit 1; }; \
	status=0; \
	for net in VDD VSS; do \
		env DROP_DEF=$(CURRENT_DENSITY_DEF) DROP_LEFS="$(TECH_LEF) $(CHECK_LEFS)" DROP_NET=$$net \
			DROP_INSTANCES=$(DROP_ESTIMATE_RUN)/power/instances.tsv DROP_ENGINE_W=$$engine_w DROP_VOLTS=$(DROP_ESTIMATE_VOLTS) \
			DROP_OUT=$(DROP_ESTIMATE_DIR)/$$net.voltage.csv \
			$(PNR) -no_splash -exit -threads 1 scripts/drop_engine_sinks.tcl > $(DROP_ESTIMATE_DIR)/$$net.log 2>&1 & \
	done; \
	for job in 1 2; do wait -n || status=1; done; \
	grep -h '^drop_engine_sinks:' $(DROP_ESTIMATE_DIR)/VDD.log $(DROP_ESTIMATE_DIR)/VSS.log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(DROP_ESTIMATE_DIR)/VDD.log $(DROP_ESTIMATE_DIR)/VSS.log >&2; fi; \
	exit $$status
