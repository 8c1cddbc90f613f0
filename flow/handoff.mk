# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================
ifndef PNR_RUN
-include tools/tools.mk
endif
ifndef PNR_RUN
$(error PNR_RUN is not set: tools/tools.mk names the place-and-route tool)
endif

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES    ?= 8

HANDOFF_OUT     ?= $(BUILD)/handoff
HANDOFF_WAY_DIR ?= $(BUILD)/sbl_way_eco
HANDOFF_TOP_DIR ?= $(BUILD)/sbl
HANDOFF_TOP_GDS ?= $(BUILD)/sbl_eco/final.gds

HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
WAY_HANDOFF  := $(HANDOFF_OUT)/sbl_way
TOP_HANDOFF  := $(HANDOFF_OUT)/sbl
HANDOFF_SCRIPTS := flow/handoff.mk flow/handoff_views.tcl flow/views.tcl flow/setup.tcl flow/checks.tcl \
                   flow/report.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The inputs are hashed instead of being prerequisites, so that the hand-off
# never starts a layout stage of flow.mk, and a missing input stops it.
HANDOFF_WAY_INPUTS := $(HANDOFF_WAY_DIR)/final.gds $(HANDOFF_WAY_DIR)/6_finish.odb $(HANDOFF_WAY_DIR)/6_finish.v \
  $(HANDOFF_WAY_DIR)/6_finish.spef $(HANDOFF_WAY_DIR)/views/sbl_way.lef \
  $(foreach corner,slow fast,$(HANDOFF_WAY_DIR)/views/sbl_way_$(corner).lib \
                             $(HANDOFF_WAY_DIR)/views/sbl_way_$(corner).latency) \
  constraints/sbl_way.func.sdc constraints/sbl_way_1125.func.sdc constraints/sbl_way.shift.sdc \
  constraints/sbl_way.tcl flow/sbl_way.cfg.tcl \
  $(HANDOFF_SCRIPTS)

HANDOFF_TOP_INPUTS := $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DIR)/6_finish.odb $(HANDOFF_TOP_DIR)/6_finish.v \
  $(HANDOFF_TOP_DIR)/6_finish.spef \
  constraints/sbl.func.sdc constraints/sbl_1125.func.sdc constraints/sbl.shift.sdc constraints/sbl.tcl \
  flow/sbl.cfg.tcl \
  $(HANDOFF_SCRIPTS)

define hash_handoff_inputs
	@mkdir -p $(@D)
	@missing=""; for file in $(1); do test -s $$file || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "hand-off: missing input$$missing"; exit 1; fi
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(HANDOFF_WORK)/sbl_way.inputs: FORCE
	$(call hash_handoff_inputs,$(HANDOFF_WAY_INPUTS),$(PLATFORM_DIR))

$(HANDOFF_WORK)/sbl.inputs: FORCE
	$(call hash_handoff_inputs,$(HANDOFF_TOP_INPUTS),$(PLATFORM_DIR))

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# The partition's views are those of its own build, which the top reads.
# Both SPEF files are the flow's extraction at the finish stage, since the
# platform's extraction rules hold one corner.
define handoff_copy
$(3): $$(HANDOFF_WORK)/$(2).inputs
	@mkdir -p $$(@D)
	@cp $(1) $$@.part
	@mv $$@.part $$@
endef

$(eval $(call handoff_copy,$(HANDOFF_WAY_DIR)/final.gds,sbl_way,$(WAY_HANDOFF)/sbl_way.gds))
$(eval $(call handoff_copy,$(HANDOFF_WAY_DIR)/views/sbl_way.lef,sbl_way,$(WAY_HANDOFF)/sbl_way.lef))
$(eval $(call handoff_copy,$(HANDOFF_WAY_DIR)/6_finish.v,sbl_way,$(WAY_HANDOFF)/sbl_way.v))
$(foreach corner,slow fast,\
  $(eval $(call handoff_copy,$(HANDOFF_WAY_DIR)/views/sbl_way_$(corner).lib,sbl_way,$(WAY_HANDOFF)/sbl_way_$(corner).lib))\
  $(eval $(call handoff_copy,$(HANDOFF_WAY_DIR)/views/sbl_way_$(corner).latency,sbl_way,$(WAY_HANDOFF)/sbl_way_$(corner).latency))\
  $(eval $(call handoff_copy,$(HANDOFF_WAY_DIR)/6_finish.spef,sbl_way,$(WAY_HANDOFF)/sbl_way_$(corner).spef)))

$(eval $(call handoff_copy,$(HANDOFF_TOP_GDS),sbl,$(TOP_HANDOFF)/sbl.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP_DIR)/6_finish.v,sbl,$(TOP_HANDOFF)/sbl.v))
$(foreach corner,slow fast,\
  $(eval $(call handoff_copy,$(HANDOFF_TOP_DIR)/6_finish.spef,sbl,$(TOP_HANDOFF)/sbl_$(corner).spef)))

# ----------------------------------------------------------------------------
# Top timing views and abstract
# ----------------------------------------------------------------------------
# One corner a session, from the functional constraints without
# set_driving_cell, with the hand-off copies of the partition's views as its
# four instances. The slow session writes the abstract too.
$(HANDOFF_WORK)/views_sdc/sbl.func.sdc: $(HANDOFF_WORK)/sbl.inputs
	@mkdir -p $(@D)
	@for file in constraints/sbl.func.sdc constraints/sbl.tcl; do \
	  sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

define handoff_top_view
$(TOP_HANDOFF)/sbl_$(1).lib: $(HANDOFF_WORK)/sbl.inputs $(HANDOFF_WORK)/views_sdc/sbl.func.sdc \
    $(WAY_HANDOFF)/sbl_way.lef $(WAY_HANDOFF)/sbl_way_$(1).lib \
    $(WAY_HANDOFF)/sbl_way_slow.latency $(WAY_HANDOFF)/sbl_way_fast.latency
	@mkdir -p $(TOP_HANDOFF) $(HANDOFF_LOGS)
	@echo "hand-off view sbl $(1)"
	@LEVEL=sbl FLOW_DIR=flow BUILD_DIR=$(HANDOFF_TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  WAY_VIEWS=$(WAY_HANDOFF) CORNERS=$(1) SDC_FILE=$(HANDOFF_WORK)/views_sdc/sbl.func.sdc \
	  VIEWS_DIR=$(TOP_HANDOFF) $(PNR_RUN) flow/views.tcl > $(HANDOFF_LOGS)/sbl.view.$(1).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_LOGS)/sbl.view.$(1).log; \
	       rm -f $$@ $(TOP_HANDOFF)/sbl_$(1).latency $(if $(filter slow,$(1)),$(TOP_HANDOFF)/sbl.lef); exit 1; }
	@grep '^view ' $(HANDOFF_LOGS)/sbl.view.$(1).log || true
endef

$(foreach corner,slow fast,$(eval $(call handoff_top_view,$(corner))))

$(TOP_HANDOFF)/sbl_%.latency: $(TOP_HANDOFF)/sbl_%.lib
	@test -s $@ || { echo "hand-off: no register latency in $@"; exit 1; }

$(TOP_HANDOFF)/sbl.lef: $(TOP_HANDOFF)/sbl_slow.lib
	@test -s $@ || { echo "hand-off: no abstract in $@"; exit 1; }

# ----------------------------------------------------------------------------
# Constraints of each mode and speed grade
# ----------------------------------------------------------------------------
# Written from a session on the routed database, so that they carry the
# propagated clocks and the register that each port budget counts from. The
# functional mode has a file for each grade (LEVEL.func.sdc at 941 ps,
# LEVEL_1125.func.sdc at 889 ps), shift one for both.
handoff_dir_sbl_way = $(HANDOFF_WAY_DIR)
handoff_dir_sbl     = $(HANDOFF_TOP_DIR)
handoff_out_sbl_way = $(WAY_HANDOFF)
handoff_out_sbl     = $(TOP_HANDOFF)
handoff_blocks_sbl  = $(WAY_HANDOFF)/sbl_way.lef $(WAY_HANDOFF)/sbl_way_slow.lib $(WAY_HANDOFF)/sbl_way_fast.lib \
                      $(WAY_HANDOFF)/sbl_way_slow.latency $(WAY_HANDOFF)/sbl_way_fast.latency

define handoff_sdc
$(handoff_out_$(1))/$(2).sdc: $(HANDOFF_WORK)/$(1).inputs $(handoff_blocks_$(1))
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "hand-off constraints $(2)"
	@LEVEL=$(1) FLOW_DIR=flow BUILD_DIR=$(handoff_dir_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	  WAY_VIEWS=$(WAY_HANDOFF) SDC_FILE=constraints/$(2).sdc HANDOFF_SDC=$$@.part \
	  $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_LOGS)/$(2).sdc.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_LOGS)/$(2).sdc.log; rm -f $$@.part; exit 1; }
	@mv $$@.part $$@
endef

$(foreach level,sbl_way sbl,$(foreach name,.func _1125.func .shift,\
  $(eval $(call handoff_sdc,$(level),$(level)$(name)))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
HANDOFF_FILES := $(foreach level,sbl_way sbl,\
  $(addprefix $(HANDOFF_OUT)/$(level)/$(level),.gds .lef _slow.lib _fast.lib _slow.latency _fast.latency .v \
    _slow.spef _fast.spef .func.sdc _1125.func.sdc .shift.sdc))

$(HANDOFF_OUT)/manifest.sha256: $(HANDOFF_FILES)
	@cd $(HANDOFF_OUT) && sha256sum $(patsubst $(HANDOFF_OUT)/%,%,$^) > manifest.sha256.part
	@mv $@.part $@
	@echo "hand-off: $(words $^) files in $(HANDOFF_OUT), listed in $@"

handoff: $(HANDOFF_OUT)/manifest.sha256 handoff-check

# ----------------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------------
# The abstract, both timing views and the netlist of each level against its
# final DEF. The self-test writes its spoiled copies under the work folder
# and reads the hand-off as it stands, so it never starts the hand-off.
PYTHON                ?= python3
HANDOFF_CHECK_WAY_DEF ?= $(HANDOFF_WAY_DIR)/final.def
HANDOFF_CHECK_TOP_DEF ?= $(HANDOFF_TOP_DIR)/final.def
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff_views.py --handoff $(HANDOFF_OUT) \
  --way-def $(HANDOFF_CHECK_WAY_DEF) --top-def $(HANDOFF_CHECK_TOP_DEF) --work $(HANDOFF_WORK)/view_check

handoff-check: $(HANDOFF_OUT)/manifest.sha256
	@$(HANDOFF_CHECK)

handoff-check-self-test:
	@$(HANDOFF_CHECK) --self-test

.PHONY: handoff handoff-check handoff-check-self-test FORCE
FORCE:
