# layout stages, each read from the last one's database and written to build/layout/STAGE/
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SYNTH_SDC)
LAYOUT_COMMON = flow/setup.tcl flow/config/common.tcl $(LAYOUT_SDC)
LAYOUT_DB = $(LAYOUT_DIR)/$(1)/$(TOP).odb

stamp_new ?= mkdir -p $(dir $(1)) && { sha256sum $(2) && printf '%s\n' '$(3)'; } > $(1).new
stamp_same ?= test -s $(1) && cmp -s $(1).new $(1)
stamp_keep ?= mv $(1).new $(1)

# $(call layout_stage,STAGE,INPUT,SCRIPT,OTHER FILES,ENVIRONMENT)
# A stage runs again only when the sums of its inputs change; time.txt keeps its wall time and peak memory.
define layout_stage
$(call LAYOUT_DB,$(1)): $(2) $(3) $(4) $(LAYOUT_COMMON)
	@$$(call stamp_new,$(LAYOUT_DIR)/$(1)/stage.stamp,$(2) $(3) $(4) $(LAYOUT_COMMON),$(PNR) $(PNR_FLAGS) $(5))
	@if $$(call stamp_same,$(LAYOUT_DIR)/$(1)/stage.stamp) && test -s $$@; then \
		echo "$(1): inputs unchanged, $$@ stands"; touch $$@; exit 0; \
	fi; \
	rm -f $(LAYOUT_DIR)/$(1)/stage.stamp $$@; \
	echo "$(1): log in $(LAYOUT_DIR)/$(1)/$(1).log"; \
	if ! env FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(LAYOUT_DIR)/$(1) FLOW_SDC=$(LAYOUT_SDC) $(5) \
		/usr/bin/time -f '%e s wall, %M kB peak' -o $(LAYOUT_DIR)/$(1)/time.txt \
		$(PNR) $(PNR_FLAGS) $(3) > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 || ! test -s $$@; then \
		tail -30 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; \
	fi; \
	echo "$(1): $$$$(cat $(LAYOUT_DIR)/$(1)/time.txt)"; \
	$$(call stamp_keep,$(LAYOUT_DIR)/$(1)/stage.stamp)
endef

$(eval $(call layout_stage,floorplan,$(LAYOUT_NETLIST),flow/floorplan.tcl,flow/pins.tcl flow/config/floorplan.tcl flow/config/scan.tcl,))
$(eval $(call layout_stage,swap,$(call LAYOUT_DB,floorplan),flow/scan.tcl,flow/pins.tcl flow/config/scan.tcl,SCAN_STEP=swap))
$(eval $(call layout_stage,pdn,$(call LAYOUT_DB,swap),flow/pdn.tcl,flow/config/pdn.tcl,))
$(eval $(call layout_stage,seed,$(call LAYOUT_DB,pdn),flow/place.tcl,flow/config/place.tcl,PLACE_STEP=seed))
$(eval $(call layout_stage,stitch,$(call LAYOUT_DB,seed),flow/scan.tcl,flow/pins.tcl flow/config/scan.tcl flow/config/floorplan.tcl,SCAN_STEP=stitch))
$(eval $(call layout_stage,global,$(call LAYOUT_DB,stitch),flow/place.tcl,flow/config/place.tcl,PLACE_STEP=global))
$(eval $(call layout_stage,detail,$(call LAYOUT_DB,global),flow/place.tcl,flow/config/place.tcl,PLACE_STEP=detail))
$(eval $(call layout_stage,cts,$(call LAYOUT_DB,detail),flow/cts.tcl,flow/config/cts.tcl,))
$(eval $(call layout_stage,route,$(call LAYOUT_DB,cts),flow/route.tcl,flow/config/route.tcl flow/config/cts.tcl,))
$(eval $(call layout_stage,eco,$(call LAYOUT_DB,route),flow/eco.tcl,flow/config/route.tcl $(ECO_SCRIPT),ECO_SCRIPT=$(ECO_SCRIPT)))

.PHONY: floorplan place cts route eco final gds views floorplan-check layout-images

floorplan: $(call LAYOUT_DB,pdn)
place: $(call LAYOUT_DB,detail)
cts: $(call LAYOUT_DB,cts)
route: $(call LAYOUT_DB,route)

eco: $(call LAYOUT_DB,route)
	@test -n "$(ECO_SCRIPT)" || { echo "eco: give ECO_SCRIPT, the edits to apply to the routed design" >&2; exit 1; }
	@$(MAKE) --no-print-directory $(call LAYOUT_DB,eco)

final gds views:
	@echo "$@: the layout flow ends at routing for now" >&2; exit 1

# floorplan and scan targets on the placed design
floorplan-check: $(call LAYOUT_DB,detail)
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/detail/$(TOP).def --config flow/config \
		--chains $(LAYOUT_DIR)/stitch/scan_chains.json --taps $(LAYOUT_DIR)/pdn/supply_taps.csv \
		--lef $(TECH_LEF) $(CELL_LEFS)

# pictures, drawn by the open tool from the DEF files
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit
layout-images:
	@for view in pdn:on detail:off; do \
		stage=$${view%:*}; \
		test -s $(LAYOUT_DIR)/$$stage/$(TOP).def || continue; \
		QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/$$stage/$(TOP).def LAYOUT_IMAGE=$(LAYOUT_DIR)/$$stage.png \
			LAYOUT_SUPPLY=$${view#*:} \
			LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS)" $(LAYOUT_VIEWER) flow/image.tcl > $(LAYOUT_DIR)/$$stage.image.log 2>&1 \
			&& echo "$(LAYOUT_DIR)/$$stage.png" || { tail -5 $(LAYOUT_DIR)/$$stage.image.log; exit 1; }; \
	done
