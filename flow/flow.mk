# ============================================================================
# flow.mk : layout stages of sbl_way and sbl
# ============================================================================
ifndef PNR_RUN
-include tools/tools.mk
endif
ifndef PNR_RUN
$(error PNR_RUN is not set: tools/tools.mk names the place-and-route tool)
endif

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
PYTHON       ?= python3
NUM_CORES    ?= 8
HOOKS_DIR    ?= tools/hooks
BUILD        ?= build

PICTURE_WIDTH ?= 800

# Settings that the pictures share with the stage scripts
layer_adjustment = $(shell sed -n 's/^set layer_adjustment *{\(.*\)}.*/\1/p' flow/$(1).cfg.tcl)
sbl_way_MAP_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
sbl_way_ADJUSTMENT = $(call layer_adjustment,sbl_way)
sbl_way_MAP_SCALE  = 2
sbl_way_PICTURE_STAGE = 3_grt
sbl_PICTURE_STAGE  = 6_finish
sbl_MAP_SCALE      = 1
sbl_PICTURE_LEFS   = $(WAY_VIEWS)/sbl_way.lef
sbl_MAP_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                     $(WAY_VIEWS)/sbl_way.lef
sbl_ADJUSTMENT     = $(call layer_adjustment,sbl)

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs changes. The hash file is
# rewritten only when its content differs, so dates of unchanged inputs never
# trigger a run. Each stage hashes the previous stage's hash file, so a change
# travels down the chain.
define hash_inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

define stage_env
LEVEL=$(1) FLOW_DIR=flow BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
NUM_CORES=$(NUM_CORES) HOOKS_DIR=$(HOOKS_DIR) WAY_VIEWS=$(WAY_VIEWS) \
NETLIST=$($(1)_NETLIST) SDC_FILE=$($(1)_SDC)
endef

# The top reads the routed partition's abstract and timing views. Their
# content goes into the top's input hash, but the top's rules never build
# them, so a top run cannot rerun the partition's stages (make sbl_way-views
# writes them).
PLACED_VIEWS     := $(BUILD)/sbl_way/abstract
WAY_VIEWS        := $(BUILD)/sbl_way/views
sbl_EXTRA_INPUTS := $(WAY_VIEWS)/sbl_way.lef $(WAY_VIEWS)/sbl_way_slow.lib $(WAY_VIEWS)/sbl_way_typical.lib \
                    $(WAY_VIEWS)/sbl_way_fast.lib $(WAY_VIEWS)/sbl_way_slow.latency $(WAY_VIEWS)/sbl_way_fast.latency

FLOW_COMMON := flow/setup.tcl flow/checks.tcl flow/report.tcl flow/flow.mk

define level_rules
$(1)_DIR     := $(BUILD)/$(1)
$(1)_NETLIST ?= $(BUILD)/$(1)/synth/$(1).v
$(1)_SDC     ?= $(BUILD)/$(1)/synth/$(1).sdc
$(1)_LAYOUT_SDC := $(BUILD)/$(1)/layout_sdc/$(1).sdc

$$($(1)_DIR)/1_floorplan.inputs: $$($(1)_NETLIST) FORCE
	$$(call hash_inputs,$$($(1)_NETLIST) $$($(1)_SDC) $(FLOW_COMMON) flow/$(1).cfg.tcl \
	  flow/1_floorplan.tcl flow/$(1).floorplan.tcl flow/$(1).pins.tcl flow/$(1).pdn.tcl flow/scan_swap.tcl \
	  $$(wildcard $(HOOKS_DIR)/setup.tcl $(HOOKS_DIR)/floorplan.tcl) $$($(1)_EXTRA_INPUTS),\
	  $(NUM_CORES) $(PLATFORM_DIR))

$$($(1)_DIR)/2_place.inputs: $$($(1)_DIR)/1_floorplan.inputs FORCE
	$$(call hash_inputs,$$< $(FLOW_COMMON) flow/$(1).cfg.tcl flow/2_place.tcl flow/$(1).pins.tcl \
	  flow/scan_stitch.tcl flow/spare_cells.tcl $$(wildcard $(HOOKS_DIR)/place.tcl))

$$($(1)_DIR)/3_grt.inputs: $$($(1)_DIR)/2_place.inputs FORCE
	$$(call hash_inputs,$$< $(FLOW_COMMON) flow/$(1).cfg.tcl flow/3_grt.tcl \
	  $$(wildcard $(HOOKS_DIR)/grt.tcl))

$$($(1)_DIR)/4_cts.inputs: $$($(1)_DIR)/3_grt.inputs FORCE
	$$(call hash_inputs,$$< $(FLOW_COMMON) flow/$(1).cfg.tcl flow/4_cts.tcl flow/macro_clocks.tcl flow/scan_stitch.tcl flow/sram_leads.tcl \
	  $$(wildcard flow/$(1).clocks.tcl) $$(wildcard $(HOOKS_DIR)/cts.tcl $(HOOKS_DIR)/sram_branch.tcl))

$$($(1)_DIR)/5_route.inputs: $$($(1)_DIR)/4_cts.inputs FORCE
	$$(call hash_inputs,$$< $(FLOW_COMMON) flow/$(1).cfg.tcl flow/5_route.tcl flow/sram_leads.tcl \
	  $$(wildcard $(HOOKS_DIR)/route.tcl $(HOOKS_DIR)/routed.tcl))

$$($(1)_DIR)/5_eco.inputs: $$($(1)_DIR)/5_route.inputs FORCE
	$$(call hash_inputs,$$< $(FLOW_COMMON) flow/$(1).cfg.tcl flow/5_eco.tcl flow/sram_leads.tcl \
	  $$(wildcard $(HOOKS_DIR)/eco.tcl))

$$($(1)_DIR)/6_finish.inputs: $$($(1)_DIR)/5_eco.inputs FORCE
	$$(call hash_inputs,$$< $(FLOW_COMMON) flow/$(1).cfg.tcl flow/6_finish.tcl flow/macro_clocks.tcl flow/sram_leads.tcl \
	  $$(wildcard flow/$(1).clocks.tcl) $$(wildcard $(HOOKS_DIR)/finish.tcl))

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/1_floorplan.inputs
	$$(call run_stage,$(1),1_floorplan)

$$($(1)_DIR)/2_place.odb: $$($(1)_DIR)/2_place.inputs $$($(1)_DIR)/1_floorplan.odb
	$$(call run_stage,$(1),2_place)

$$($(1)_DIR)/3_grt.odb: $$($(1)_DIR)/3_grt.inputs $$($(1)_DIR)/2_place.odb
	$$(call run_stage,$(1),3_grt)

# From the tree on, the stages read a copy of the constraints with scan_en
# free, so that the shift paths get hold repair along with the functional
# ones. Sign-off holds scan_en in each mode.
$$($(1)_LAYOUT_SDC): $$($(1)_SDC)
	@mkdir -p $$(@D)
	@for file in $$(dir $$<)*.sdc $$(dir $$<)*.tcl; do \
	  sed '/set_case_analysis .*scan_en/d' $$$$file > $$(@D)/$$$$(basename $$$$file); done

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.inputs $$($(1)_DIR)/3_grt.odb $$($(1)_LAYOUT_SDC)
	$$(call run_stage,$(1),4_cts,$$($(1)_LAYOUT_SDC))

$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.inputs $$($(1)_DIR)/4_cts.odb
	$$(call run_stage,$(1),5_route,$$($(1)_LAYOUT_SDC))

$$($(1)_DIR)/5_eco.odb: $$($(1)_DIR)/5_eco.inputs $$($(1)_DIR)/5_route.odb
	$$(call run_stage,$(1),5_eco,$$($(1)_LAYOUT_SDC))

$$($(1)_DIR)/6_finish.odb: $$($(1)_DIR)/6_finish.inputs $$($(1)_DIR)/5_eco.odb
	$$(call run_stage,$(1),6_finish,$$($(1)_LAYOUT_SDC))

# Pictures of the global route: the layout for the documents, and the
# router's demand against track capacity for the run records.
doc/layout_$(1).png: $$($(1)_DIR)/$$($(1)_PICTURE_STAGE).odb scripts/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) WAY_VIEWS=$(WAY_VIEWS) PICTURE_LEVEL=$(1) PICTURE_LEFS="$$($(1)_PICTURE_LEFS)" \
	PICTURE_DEF=$$($(1)_DIR)/$$($(1)_PICTURE_STAGE).def PICTURE_PNG=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/picture.tcl > $$($(1)_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/logs/picture.log; exit 1; }

$$($(1)_DIR)/reports/3_grt.congestion.png: $$($(1)_DIR)/3_grt.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --def $$($(1)_DIR)/3_grt.def --guide $$($(1)_DIR)/3_grt.guide \
	  $$(foreach lef,$$($(1)_MAP_LEFS),--lef $$(lef)) --adjustment "$$($(1)_ADJUSTMENT)" \
	  --layers "$$(filter-out 0%,$$(filter M%,$$($(1)_ADJUSTMENT)))" --scale $$($(1)_MAP_SCALE) --out $$@

$(1)-picture:    doc/layout_$(1).png
$(1)-congestion: $$($(1)_DIR)/reports/3_grt.congestion.png

$(1)-floorplan: $$($(1)_DIR)/1_floorplan.odb
$(1)-place:     $$($(1)_DIR)/2_place.odb
$(1)-grt:       $$($(1)_DIR)/3_grt.odb
$(1)-cts:       $$($(1)_DIR)/4_cts.odb
$(1)-route:     $$($(1)_DIR)/5_route.odb
$(1)-eco:       $$($(1)_DIR)/5_eco.odb
$(1)-finish:    $$($(1)_DIR)/6_finish.odb

.PHONY: $(1)-floorplan $(1)-place $(1)-grt $(1)-cts $(1)-route $(1)-eco $(1)-finish $(1)-picture $(1)-congestion
endef

# The log is written beside the stage's outputs, and the stage's .odb is
# written last, so a failed run leaves no target behind. A third argument
# names other constraints than the synthesis copy.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "stage $(1) $(2)"
	@rm -f $(BUILD)/$(1)/$(2).odb
	@$(call stage_env,$(1)) $(if $(3),SDC_FILE=$(3)) $(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; rm -f $(BUILD)/$(1)/$(2).odb; exit 1; }
	@grep '^figure ' $(BUILD)/$(1)/logs/$(2).log || true
endef

$(eval $(call level_rules,sbl_way))
$(eval $(call level_rules,sbl))

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------
# The GDS is merged by KLayout from the final DEF and the cells' GDS, with the
# platform's layer map. Its technology file is generated beside the DEF,
# since the LEF paths in it count from the DEF's folder. The platform ships
# no layout of the fakeram macros, so their cells stay empty.
cfg_list = $(shell sed -n 's/^set $(2) *{\(.*\)}.*/\1/p' flow/$(1).cfg.tcl)
GDS_ALLOW_EMPTY ?= fakeram.*

define final_rules
$(1)_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $$(foreach vt,$$(call cfg_list,$(1),cell_vts),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
  $$(foreach master,$$(call cfg_list,$(1),macro_masters),$(PLATFORM_DIR)/lef/$$(master).lef)
$(1)_GDS_LEFS  += $$($(1)_GDS_BLOCK_LEFS)
$(1)_GDS_CELLS := $$(foreach vt,$$(call cfg_list,$(1),cell_vts),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) \
  $$($(1)_GDS_BLOCKS)

$$($(1)_DIR)/final.def: $$($(1)_DIR)/6_finish.odb
	cp $$($(1)_DIR)/6_finish.odb $$($(1)_DIR)/final.odb
	cp $$($(1)_DIR)/6_finish.def $$@

$$($(1)_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $$($(1)_GDS_LEFS) --reference-dir $$($(1)_DIR)

$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.def $$($(1)_DIR)/klayout.lyt
	@echo "gds $(1)"
	@GDS_ALLOW_EMPTY='$$(or $$($(1)_GDS_ALLOW_EMPTY),$(GDS_ALLOW_EMPTY))' klayout -zz -rd design_name=$(1) -rd in_def=$$< \
	  -rd in_files="$$($(1)_GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$$($(1)_DIR)/klayout.lyt -rd out_file=$$($(1)_DIR)/merging.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $$($(1)_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/logs/gds.log; rm -f $$($(1)_DIR)/merging.gds; exit 1; }
	@mv $$($(1)_DIR)/merging.gds $$@
	@grep -E 'WARNING|ERROR' $$($(1)_DIR)/logs/gds.log || true

$(1)-gds: $$($(1)_DIR)/final.gds
.PHONY: $(1)-gds
endef

# The top takes in the routed partition's GDS, which its own rules never
# build. The learn queue's register files have no layout either.
sbl_GDS_BLOCK_LEFS  := $(WAY_VIEWS)/sbl_way.lef
sbl_GDS_BLOCKS      := $(BUILD)/sbl_way/final.gds
sbl_GDS_ALLOW_EMPTY := fake.*

$(eval $(call final_rules,sbl_way))
$(eval $(call final_rules,sbl))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# Views of the placed partition, from which the top can start before the
# partition is routed. Their constraints lose their set_driving_cell lines.
$(PLACED_VIEWS)/sbl_way.inputs: $(sbl_way_DIR)/2_place.inputs FORCE
	$(call hash_inputs,$< flow/abstract.tcl $(FLOW_COMMON) flow/sbl_way.cfg.tcl)

$(PLACED_VIEWS)/sbl_way.slow.lib: $(PLACED_VIEWS)/sbl_way.inputs $(sbl_way_DIR)/2_place.odb
	$(call write_view,slow)

$(PLACED_VIEWS)/sbl_way.fast.lib: $(PLACED_VIEWS)/sbl_way.inputs $(sbl_way_DIR)/2_place.odb
	$(call write_view,fast)

$(PLACED_VIEWS)/sbl_way.lef: $(PLACED_VIEWS)/sbl_way.slow.lib

define write_view
	@mkdir -p $(PLACED_VIEWS) $(sbl_way_DIR)/logs
	@for file in $(dir $(sbl_way_SDC))*.sdc $(dir $(sbl_way_SDC))*.tcl; do \
	  sed '/set_driving_cell/d' $$file > $(PLACED_VIEWS)/$$(basename $$file); done
	@echo "view sbl_way $(1)"
	@$(call stage_env,sbl_way) CORNERS=$(1) SDC_FILE=$(PLACED_VIEWS)/$(notdir $(sbl_way_SDC)) \
	  $(PNR_RUN) flow/abstract.tcl > $(sbl_way_DIR)/logs/abstract.$(1).log 2>&1 \
	  || { tail -n 30 $(sbl_way_DIR)/logs/abstract.$(1).log; rm -f $$@; exit 1; }
endef

sbl_way-placed-views: $(PLACED_VIEWS)/sbl_way.lef $(PLACED_VIEWS)/sbl_way.fast.lib
.PHONY: sbl_way-placed-views

# The routed partition's views, one corner a session, from its extracted
# wires. The top's sign-off reads these.
ROUTED_VIEWS := $(BUILD)/sbl_way/views

$(ROUTED_VIEWS)/sbl_way.inputs: $(sbl_way_DIR)/6_finish.inputs FORCE
	$(call hash_inputs,$< flow/views.tcl $(FLOW_COMMON) flow/sbl_way.cfg.tcl)

define routed_view_rule
$(ROUTED_VIEWS)/sbl_way_$(1).lib: $(ROUTED_VIEWS)/sbl_way.inputs $(sbl_way_DIR)/6_finish.odb $(sbl_way_LAYOUT_SDC)
	@mkdir -p $(ROUTED_VIEWS) $(sbl_way_DIR)/logs
	@for file in $(dir $(sbl_way_LAYOUT_SDC))*.sdc $(dir $(sbl_way_LAYOUT_SDC))*.tcl; do \
	  sed '/set_driving_cell/d' $$$$file > $(ROUTED_VIEWS)/$$$$(basename $$$$file); done
	@echo "view sbl_way $(1)"
	@$(call stage_env,sbl_way) CORNERS=$(1) SDC_FILE=$(ROUTED_VIEWS)/$(notdir $(sbl_way_LAYOUT_SDC)) \
	  VIEWS_DIR=$(ROUTED_VIEWS) $(PNR_RUN) flow/views.tcl > $(sbl_way_DIR)/logs/views.$(1).log 2>&1 \
	  || { tail -n 30 $(sbl_way_DIR)/logs/views.$(1).log; rm -f $$@ $(ROUTED_VIEWS)/sbl_way_$(1).latency; exit 1; }
endef

$(foreach corner,slow typical fast,$(eval $(call routed_view_rule,$(corner))))

$(ROUTED_VIEWS)/sbl_way_%.latency: $(ROUTED_VIEWS)/sbl_way_%.lib
	@test -s $@ || { echo "no partition latency in $@"; exit 1; }

$(ROUTED_VIEWS)/sbl_way.lef: $(ROUTED_VIEWS)/sbl_way_slow.lib

sbl_way-views: $(ROUTED_VIEWS)/sbl_way.lef $(ROUTED_VIEWS)/sbl_way_typical.lib $(ROUTED_VIEWS)/sbl_way_fast.lib
.PHONY: sbl_way-views

FORCE:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------
# The floorplan stage must stop on each spoiled input, and the floorplan
# check must fail on each spoiled copy of the placed design.
sbl_way-stage-checks: $(sbl_way_NETLIST)
	MAKE_COMMAND="$(MAKE) --no-print-directory -f tools/tools.mk -f flow/flow.mk" \
	  scripts/test_stage_checks.sh $(sbl_way_NETLIST) $(sbl_way_SDC)

sbl_way-floorplan-check: $(sbl_way_DIR)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --level sbl_way --def $(sbl_way_DIR)/2_place.def --self-test

sbl-floorplan-check: $(sbl_DIR)/2_place.odb
	$(PYTHON) scripts/check_floorplan.py --level sbl --def $(sbl_DIR)/2_place.def --lef $(WAY_VIEWS)/sbl_way.lef

# The route stage's SRAM lead check must fail on each level's routed
# database with its floor set above the lead that it measures there.
sram-lead-self-test: $(sbl_way_DIR)/5_route.odb $(sbl_DIR)/5_route.odb
	@for level in sbl_way sbl; do \
	  LEVEL=$$level FLOW_DIR=flow BUILD_DIR=$(BUILD)/$$level PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  HOOKS_DIR=$(HOOKS_DIR) WAY_VIEWS=$(WAY_VIEWS) NETLIST=$(BUILD)/$$level/synth/$$level.v \
	  SDC_FILE=$(BUILD)/$$level/layout_sdc/$$level.sdc $(PNR_RUN) flow/sram_lead_test.tcl \
	    > $(BUILD)/$$level/logs/sram_lead_test.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$$level/logs/sram_lead_test.log; exit 1; }; \
	  grep -E '^PASS self-test' $(BUILD)/$$level/logs/sram_lead_test.log || exit 1; \
	done

.PHONY: sbl_way-stage-checks sbl_way-floorplan-check sbl-floorplan-check sram-lead-self-test
