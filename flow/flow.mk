# layout stages, each read from the last one's database and written to build/layout/STAGE/
# Each level has its settings in flow/LEVEL/config and may replace a stage's script with flow/LEVEL/STAGE.tcl.
LAYOUT_DIR ?= build/$(TOP)/layout
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/netlist/$(TOP).v
LAYOUT_SDC ?= $(LAYOUT_DIR)/netlist/$(TOP).sdc
FLOW_CONFIG = flow/$(TOP)/config
flow_script = $(firstword $(wildcard flow/$(TOP)/$(1).tcl) flow/$(1).tcl)
LAYOUT_COMMON = flow/setup.tcl flow/$(TOP)/pins.tcl $(FLOW_CONFIG)/common.tcl $(LAYOUT_SDC) $(PNR_HOOKS) $(LEVEL_VIEW_FILES)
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
	if ! env FLOW_BLOCK=$(TOP) FLOW_VIEWS=$(LEVEL_VIEW_DIR) FLOW_STAGE=$(1) FLOW_HOOKS=$(PNR_HOOKS) FLOW_INPUT=$(2) FLOW_OUTPUT=$(LAYOUT_DIR)/$(1) FLOW_SDC=$(LAYOUT_SDC) $(5) \
		/usr/bin/time -f '%e s wall, %M kB peak' -o $(LAYOUT_DIR)/$(1)/time.txt \
		$(PNR) $(PNR_FLAGS) $(3) > $(LAYOUT_DIR)/$(1)/$(1).log 2>&1 || ! test -s $$@; then \
		tail -30 $(LAYOUT_DIR)/$(1)/$(1).log; exit 1; \
	fi; \
	echo "$(1): $$$$(cat $(LAYOUT_DIR)/$(1)/time.txt)"; \
	$$(call stamp_keep,$(LAYOUT_DIR)/$(1)/stage.stamp)
endef

# The layout works on its own copy of the netlist, taken under the synthesis lock, because a synthesis run started
# meanwhile removes the netlist while it works. LAYOUT_SYNTH= keeps the last copy and skips the synthesis check.
LAYOUT_SYNTH ?= synth

$(LAYOUT_NETLIST): $(LAYOUT_SYNTH)
	@mkdir -p $(dir $@) $(SYNTH_DIR); exec 9> $(SYNTH_DIR)/lock; flock 9; \
	for file in $(SYNTH_NETLIST) $(SYNTH_SDC); do \
		test -s $$file || { echo "layout: $$file is missing" >&2; exit 1; }; \
	done; \
	cmp -s $(SYNTH_NETLIST) $@ || cp $(SYNTH_NETLIST) $@; \
	cmp -s $(SYNTH_SDC) $(LAYOUT_SDC) || cp $(SYNTH_SDC) $(LAYOUT_SDC)

$(LAYOUT_SDC): $(LAYOUT_NETLIST) ;

$(eval $(call layout_stage,floorplan,$(LAYOUT_NETLIST),$(call flow_script,floorplan),flow/pins.tcl $(FLOW_CONFIG)/floorplan.tcl $(FLOW_CONFIG)/pdn.tcl $(FLOW_CONFIG)/scan.tcl,))
$(eval $(call layout_stage,swap,$(call LAYOUT_DB,floorplan),$(call flow_script,scan),flow/pins.tcl $(FLOW_CONFIG)/scan.tcl,SCAN_STEP=swap))
$(eval $(call layout_stage,pdn,$(call LAYOUT_DB,swap),$(call flow_script,pdn),$(FLOW_CONFIG)/pdn.tcl,))
$(eval $(call layout_stage,seed,$(call LAYOUT_DB,pdn),$(call flow_script,place),flow/pins.tcl $(FLOW_CONFIG)/place.tcl,PLACE_STEP=seed))
$(eval $(call layout_stage,stitch,$(call LAYOUT_DB,seed),$(call flow_script,scan),flow/pins.tcl $(FLOW_CONFIG)/scan.tcl $(FLOW_CONFIG)/floorplan.tcl,SCAN_STEP=stitch))
$(eval $(call layout_stage,global,$(call LAYOUT_DB,stitch),$(call flow_script,place),flow/pins.tcl $(FLOW_CONFIG)/place.tcl,PLACE_STEP=global))
$(eval $(call layout_stage,detail,$(call LAYOUT_DB,global),$(call flow_script,place),flow/pins.tcl $(FLOW_CONFIG)/place.tcl,PLACE_STEP=detail))
$(eval $(call layout_stage,cts,$(call LAYOUT_DB,detail),$(call flow_script,cts),flow/pins.tcl $(FLOW_CONFIG)/cts.tcl,))
$(eval $(call layout_stage,groute,$(call LAYOUT_DB,cts),$(call flow_script,groute),flow/pins.tcl $(FLOW_CONFIG)/route.tcl $(FLOW_CONFIG)/cts.tcl,))
$(eval $(call layout_stage,route,$(call LAYOUT_DB,groute),$(call flow_script,route),flow/pins.tcl $(FLOW_CONFIG)/route.tcl,))

# timing ECO on the routed design, from the routed design's own extraction
# The extraction runs as the final script in a stage of its own, because extracting drops the router's patches from
# the database that the ECO goes on to save. It is timed as the final stage, with port delays from the built tree.
# ECO_SCRIPT can name further edits, which run ahead of the repairs. LAYOUT_ECO=0 takes the final stage from route.
LAYOUT_ECO ?= 1
ECO_SCRIPT ?=
$(eval $(call layout_stage,eco_input,$(call LAYOUT_DB,route),$(call flow_script,final),flow/pins.tcl $(FLOW_CONFIG)/route.tcl $(FLOW_CONFIG)/cts.tcl,FLOW_STAGE=final))
$(eval $(call layout_stage,eco,$(call LAYOUT_DB,route),$(call flow_script,eco),$(LAYOUT_DIR)/eco_input/$(TOP).odb flow/pins.tcl $(FLOW_CONFIG)/route.tcl $(FLOW_CONFIG)/eco.tcl $(ECO_SCRIPT),FLOW_SPEF=$(LAYOUT_DIR)/eco_input/$(TOP).spef ECO_SCRIPT=$(ECO_SCRIPT)))
FINAL_FROM = $(if $(filter 1,$(LAYOUT_ECO)),eco,route)
$(eval $(call layout_stage,final,$(call LAYOUT_DB,$(FINAL_FROM)),$(call flow_script,final),flow/pins.tcl $(FLOW_CONFIG)/route.tcl $(FLOW_CONFIG)/cts.tcl,))

.PHONY: floorplan place cts groute route eco final gds views route-check layout-images layout-picture

floorplan: $(call LAYOUT_DB,pdn)
place: $(call LAYOUT_DB,detail)
cts: $(call LAYOUT_DB,cts)
groute: $(call LAYOUT_DB,groute)
route: $(call LAYOUT_DB,route)
final: $(call LAYOUT_DB,final)

eco: $(call LAYOUT_DB,eco)

# GDS: the routed DEF streamed by KLayout, each cell replaced by its drawn layout from the kit
LAYOUT_GDS = $(LAYOUT_DIR)/gds/$(TOP).gds
LAYOUT_GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds) $(LEVEL_GDS_FILES)
LAYOUT_LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

gds: $(LAYOUT_GDS)

$(LAYOUT_GDS): $(call LAYOUT_DB,final) flow/gds.py $(LEVEL_GDS_FILES)
	@mkdir -p $(dir $@)
	@rm -f $@
	@/usr/bin/time -f '%e s wall, %M kB peak' -o $(dir $@)time.txt \
		klayout -b -r flow/gds.py -rd def_file=$(LAYOUT_DIR)/final/$(TOP).def -rd top=$(TOP) -rd output=$@ \
		-rd "lefs=$(TECH_LEF) $(CELL_LEFS)" -rd "gds_files=$(LAYOUT_GDS_FILES)" -rd layer_map=$(LAYOUT_LAYER_MAP) \
		> $(dir $@)gds.log 2>&1 || { tail -20 $(dir $@)gds.log; exit 1; }
	@tail -1 $(dir $@)gds.log; echo "gds: $$(cat $(dir $@)time.txt)"

# hand-off views: abstract, Liberty for each corner, netlist, parasitics and the constraints of every mode
# The timing views are written one corner a session, from the functional constraints without the ports' driving
# cells, which would otherwise count into every arc. Each session also writes the insertion delay from the clk port
# to the registers' mean at its corner.
VIEW_DIR = $(LAYOUT_DIR)/views
VIEW_FILES = $(VIEW_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib) \
	$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef) \
	$(VIEW_DIR)/$(TOP).gds $(addprefix $(VIEW_DIR)/,$(notdir $(CONSTRAINTS))) doc/pins_$(TOP).rst

views: $(VIEW_FILES)

# SPEF of each corner: the one extraction with its capacitance scaled as sign-off reads it (1.12 slow, 0.88 fast)
SPEF_C_SCALE_slow = 1.12
SPEF_C_SCALE_typ = 1
SPEF_C_SCALE_fast = 0.88
$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_DIR)/$(TOP).spef
	@grep -q '^\*C_UNIT 1 PF$$' $< || { echo "views: $< has no '*C_UNIT 1 PF' line to scale" >&2; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_C_SCALE_$*) PF/' $< > $@

# the merged GDS, and the pin and tap table of the integration notes (scripts/pin_table.py)
$(VIEW_DIR)/$(TOP).gds: $(LAYOUT_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

doc/pins_$(TOP).rst: $(call LAYOUT_DB,final) scripts/pin_table.py
	python3 scripts/pin_table.py $(LAYOUT_DIR)/final/$(TOP).def $@

$(VIEW_DIR)/$(TOP)_%.lib: $(call LAYOUT_DB,final) flow/views.tcl constraints/$(TOP)/func.sdc
	@mkdir -p $(VIEW_DIR)
	@grep -v set_driving_cell constraints/$(TOP)/func.sdc > $(VIEW_DIR)/views_$*.sdc
	@env FLOW_BLOCK=$(TOP) FLOW_VIEWS=$(LEVEL_VIEW_DIR) FLOW_STAGE=views FLOW_HOOKS=$(PNR_HOOKS) FLOW_INPUT=$(call LAYOUT_DB,final) FLOW_OUTPUT=$(VIEW_DIR) \
		FLOW_SDC=$(VIEW_DIR)/views_$*.sdc FLOW_CORNERS=$* VIEW_CORNER=$* VIEW_SPEF=$(LAYOUT_DIR)/final/$(TOP).spef \
		/usr/bin/time -f '%e s wall, %M kB peak' -o $(VIEW_DIR)/time_$*.txt \
		$(PNR) $(PNR_FLAGS) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 && test -s $@ \
		|| { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }
	@echo "views: $@, $$(cat $(VIEW_DIR)/time_$*.txt)"

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_CORNERS)).lib ;

$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).spef: $(VIEW_DIR)/%: $(call LAYOUT_DB,final)
	@mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/final/$* $@

$(addprefix $(VIEW_DIR)/,$(notdir $(CONSTRAINTS))): $(VIEW_DIR)/%: constraints/$(TOP)/%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# what the continuous integration asks of the routed design after the ECO stage: legal placement, a connected supply, every net routed,
# no router violation, no unconstrained endpoint or constraint that matches nothing, and no negative slack unless
# signoff/pending lists it
route-check: $(call LAYOUT_DB,$(FINAL_FROM))
	@mkdir -p $(LAYOUT_DIR)/route_check
	@env FLOW_BLOCK=$(TOP) FLOW_VIEWS=$(LEVEL_VIEW_DIR) FLOW_STAGE=route_check FLOW_HOOKS=$(PNR_HOOKS) FLOW_INPUT=$(call LAYOUT_DB,$(FINAL_FROM)) FLOW_OUTPUT=$(LAYOUT_DIR)/route_check \
		FLOW_SDC=$(LAYOUT_SDC) $(PNR) $(PNR_FLAGS) flow/route_check.tcl > $(LAYOUT_DIR)/route_check/route_check.log 2>&1; \
	status=$$?; \
	grep -E '^(route check|slack)' $(LAYOUT_DIR)/route_check/route_check.log; \
	if grep -E '\[WARNING STA-' $(LAYOUT_DIR)/route_check/route_check.log; then echo "route check FAIL constraints"; status=1; fi; \
	test $$status -eq 0 || { tail -5 $(LAYOUT_DIR)/route_check/route_check.log; exit 1; }

# pictures, drawn by the open tool from the DEF files; the picture of the run record shows the cells of the final
# layout without wires, at a width that a document can show
LAYOUT_PICTURE ?= runs/layout.png
LAYOUT_PICTURE_WIDTH ?= 640
layout-picture: $(call LAYOUT_DB,final)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/final/$(TOP).def LAYOUT_IMAGE=$(LAYOUT_DIR)/final_cells.png \
		LAYOUT_SUPPLY=off LAYOUT_WIRES=off LAYOUT_RESOLUTION=1.5 LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
		$(LAYOUT_VIEWER) flow/image.tcl > $(LAYOUT_DIR)/final_cells.log 2>&1 || { tail -5 $(LAYOUT_DIR)/final_cells.log; exit 1; }
	klayout -b -r flow/scale_image.py -rd source=$(LAYOUT_DIR)/final_cells.png -rd output=$(LAYOUT_PICTURE) \
		-rd width=$(LAYOUT_PICTURE_WIDTH)

# pictures, drawn by the open tool from the DEF files
LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit
LAYOUT_IMAGE_RESOLUTION ?= 2
layout-images:
	@for view in pdn:on detail:off final:off; do \
		stage=$${view%:*}; \
		test -s $(LAYOUT_DIR)/$$stage/$(TOP).def || continue; \
		QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/$$stage/$(TOP).def LAYOUT_IMAGE=$(LAYOUT_DIR)/$$stage.png \
			LAYOUT_SUPPLY=$${view#*:} LAYOUT_RESOLUTION=$(LAYOUT_IMAGE_RESOLUTION) \
			LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEFS)" $(LAYOUT_VIEWER) flow/image.tcl > $(LAYOUT_DIR)/$$stage.image.log 2>&1 \
			&& echo "$(LAYOUT_DIR)/$$stage.png" || { tail -5 $(LAYOUT_DIR)/$$stage.image.log; exit 1; }; \
	done
