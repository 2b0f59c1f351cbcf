# own checks: scan shift and BIST on a layout netlist, outputs known after reset, coverage
# The netlist is the one that CHECK_STAGE wrote (detail is the placed design, final the routed one).
CHECK_DIR = $(BUILD)/checks
CHECK_STAGE ?= detail
CHECK_NETLIST = $(LAYOUT_DIR)/$(CHECK_STAGE)/$(TOP).v
CHECK_CHAINS ?= $(firstword $(wildcard $(LAYOUT_DIR)/$(CHECK_STAGE)/scan_chains.json) $(LAYOUT_DIR)/stitch/scan_chains.json)
RESET_CHECK_SOURCES ?= $(RTL_FILES)
BIST_RUN = +test=tap +period_ns=6.25
BIST_CORRUPT_MODEL = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BIST_CORRUPT_WORD ?=

.PHONY: checks scan-check reset-check bist-gates coverage

checks: scan-check reset-check bist-gates

scan-check:
	python3 scripts/scan_check.py --chains $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) --bench tests/unit/checks/scan_shift_tb.sv \
		--out $(CHECK_DIR)/scan -- $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) \
		--top scan_shift_tb $(RTL_PACKAGES)

# The RTL has no delays, so the SRAM models' timing checks compare events of one instant and report holds that
# mean nothing; they are left out, as for the netlists.
reset-check:
	python3 scripts/reset_check.py --bench tests/unit/checks/reset_check_tb.sv --out $(CHECK_DIR)/reset -- \
		$(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) -Irtl --top reset_check_tb \
		$(RESET_CHECK_SOURCES)

bist-gates:
	python3 scripts/bist_gates.py --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/bist$(if $(BIST_CORRUPT_WORD),_corrupt) \
		--library-flag=$(SIM_LIBRARY) --models $(CELL_MODELS) \
		$(if $(BIST_CORRUPT_WORD),--corrupt $(BIST_CORRUPT_MODEL):$(BIST_CORRUPT_WORD)) \
		-- $(SIM) $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) --top $(BENCH_TOP) $(RTL_PACKAGES) $(BENCH_FILES) $(BIST_RUN)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j 4 --out $(CHECK_DIR)/coverage
	@echo "uncovered points by module:"; cut -f2 $(CHECK_DIR)/coverage/coverage/uncovered.txt | sort | uniq -c

# supply current density from a sign-off run's grid currents, at 1.25 times the workload's power
CURRENT_DENSITY_RUN ?= $(LAYOUT_DIR)/signoff_quick
current-density:
	python3 scripts/current_density.py --ir $(CURRENT_DENSITY_RUN)/ir --def $(LAYOUT_DIR)/final/$(TOP).def \
		--tech-lef $(TECH_LEF) --lef $(CELL_LEFS)

# floorplan and scan targets on the placed design
floorplan-check: $(call LAYOUT_DB,detail)
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/detail/$(TOP).def --config flow/config \
		--chains $(LAYOUT_DIR)/stitch/scan_chains.json --taps $(LAYOUT_DIR)/pdn/supply_taps.csv \
		--lef $(TECH_LEF) $(CELL_LEFS)
