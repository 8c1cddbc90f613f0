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

# The top reads the placed partition's abstract and timing views.
WAY_VIEWS        := $(BUILD)/sbl_way/abstract
sbl_EXTRA_INPUTS := $(WAY_VIEWS)/sbl_way.lef $(WAY_VIEWS)/sbl_way.slow.lib $(WAY_VIEWS)/sbl_way.fast.lib

FLOW_COMMON := flow/setup.tcl flow/checks.tcl flow/report.tcl flow/flow.mk

define level_rules
$(1)_DIR     := $(BUILD)/$(1)
$(1)_NETLIST ?= $(BUILD)/$(1)/synth/$(1).v
$(1)_SDC     ?= $(BUILD)/$(1)/synth/$(1).sdc

$$($(1)_DIR)/1_floorplan.inputs: $$($(1)_NETLIST) $$($(1)_EXTRA_INPUTS) FORCE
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

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/1_floorplan.inputs
	$$(call run_stage,$(1),1_floorplan)

$$($(1)_DIR)/2_place.odb: $$($(1)_DIR)/2_place.inputs $$($(1)_DIR)/1_floorplan.odb
	$$(call run_stage,$(1),2_place)

$$($(1)_DIR)/3_grt.odb: $$($(1)_DIR)/3_grt.inputs $$($(1)_DIR)/2_place.odb
	$$(call run_stage,$(1),3_grt)

# Pictures of the global route: the layout for the documents, and the
# router's demand against track capacity for the run records.
doc/layout_$(1).png: $$($(1)_DIR)/3_grt.odb scripts/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) WAY_VIEWS=$(WAY_VIEWS) PICTURE_LEVEL=$(1) PICTURE_LEFS="$$($(1)_PICTURE_LEFS)" \
	PICTURE_DEF=$$($(1)_DIR)/3_grt.def PICTURE_PNG=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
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

.PHONY: $(1)-floorplan $(1)-place $(1)-grt $(1)-picture $(1)-congestion
endef

# The log is written beside the stage's outputs, and the stage's .odb is
# written last, so a failed run leaves no target behind.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "stage $(1) $(2)"
	@rm -f $(BUILD)/$(1)/$(2).odb
	@$(call stage_env,$(1)) $(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; rm -f $(BUILD)/$(1)/$(2).odb; exit 1; }
	@grep '^figure ' $(BUILD)/$(1)/logs/$(2).log || true
endef

$(eval $(call level_rules,sbl_way))
$(eval $(call level_rules,sbl))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# The placed partition stands in for the routed one until that exists. Its
# constraints lose their set_driving_cell lines for the timing views.
$(WAY_VIEWS)/sbl_way.inputs: $(sbl_way_DIR)/2_place.inputs FORCE
	$(call hash_inputs,$< flow/abstract.tcl $(FLOW_COMMON) flow/sbl_way.cfg.tcl)

$(WAY_VIEWS)/sbl_way.slow.lib: $(WAY_VIEWS)/sbl_way.inputs $(sbl_way_DIR)/2_place.odb
	$(call write_view,slow)

$(WAY_VIEWS)/sbl_way.fast.lib: $(WAY_VIEWS)/sbl_way.inputs $(sbl_way_DIR)/2_place.odb
	$(call write_view,fast)

$(WAY_VIEWS)/sbl_way.lef: $(WAY_VIEWS)/sbl_way.slow.lib

define write_view
	@mkdir -p $(WAY_VIEWS) $(sbl_way_DIR)/logs
	@for file in $(dir $(sbl_way_SDC))*.sdc $(dir $(sbl_way_SDC))*.tcl; do \
	  sed '/set_driving_cell/d' $$file > $(WAY_VIEWS)/$$(basename $$file); done
	@echo "view sbl_way $(1)"
	@$(call stage_env,sbl_way) CORNERS=$(1) SDC_FILE=$(WAY_VIEWS)/$(notdir $(sbl_way_SDC)) \
	  $(PNR_RUN) flow/abstract.tcl > $(sbl_way_DIR)/logs/abstract.$(1).log 2>&1 \
	  || { tail -n 30 $(sbl_way_DIR)/logs/abstract.$(1).log; rm -f $$@; exit 1; }
endef

sbl_way-views: $(WAY_VIEWS)/sbl_way.lef $(WAY_VIEWS)/sbl_way.fast.lib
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

.PHONY: sbl_way-stage-checks sbl_way-floorplan-check sbl-floorplan-check
