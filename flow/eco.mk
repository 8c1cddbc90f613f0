# ============================================================================
# eco.mk : metal-only ECO of the routed partition
# ============================================================================
ifndef ROUTED_VIEWS
include flow/flow.mk
endif

ECO_WAY_DIR := $(BUILD)/sbl_way_eco
ECO_TOP_DIR := $(BUILD)/sbl_eco
ECO_VIEWS   := $(ECO_WAY_DIR)/views
ECO_START   := $(sbl_way_DIR)/final.odb
ECO_SDC_DIR := $(dir $(sbl_way_LAYOUT_SDC))
ECO_TOP_DEF := $(sbl_DIR)/final.def

# The frozen build is read, never rebuilt. Its files are hashed but are no
# prerequisites, because its own stage rules would otherwise rewrite their
# input stamps under another NUM_CORES and start the whole layout again.
define eco_require
	@for file in $(1); do test -f $$file || { echo "eco: $$file is missing, build it with the frozen flow"; exit 1; }; done
endef

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
$(ECO_WAY_DIR)/6_finish.inputs: FORCE
	$(call eco_require,$(ECO_START) $(sbl_way_LAYOUT_SDC))
	$(call hash_inputs,$(ECO_START) $(wildcard $(ECO_SDC_DIR)*.sdc $(ECO_SDC_DIR)*.tcl) $(FLOW_COMMON) \
	  flow/sbl_way.cfg.tcl flow/eco_static.tcl flow/eco.mk,$(NUM_CORES) $(PLATFORM_DIR))

$(ECO_WAY_DIR)/6_finish.odb: $(ECO_WAY_DIR)/6_finish.inputs
	@mkdir -p $(ECO_WAY_DIR)/logs
	@echo "stage sbl_way_eco eco_static"
	@rm -f $@
	@$(call stage_env,sbl_way) BUILD_DIR=$(ECO_WAY_DIR) SDC_FILE=$(sbl_way_LAYOUT_SDC) ECO_START=$(ECO_START) \
	  $(PNR_RUN) flow/eco_static.tcl > $(ECO_WAY_DIR)/logs/eco_static.log 2>&1 \
	  || { tail -n 30 $(ECO_WAY_DIR)/logs/eco_static.log; rm -f $@; exit 1; }
	@grep -E '^(eco:|figure )|violations' $(ECO_WAY_DIR)/logs/eco_static.log | uniq > $(ECO_WAY_DIR)/eco_static.excerpt
	@grep -E '^(eco:|figure )' $(ECO_WAY_DIR)/eco_static.excerpt

$(ECO_WAY_DIR)/final.def: $(ECO_WAY_DIR)/6_finish.odb
	cp $(ECO_WAY_DIR)/6_finish.odb $(ECO_WAY_DIR)/final.odb
	cp $(ECO_WAY_DIR)/6_finish.def $@

sbl_way_eco-route: $(ECO_WAY_DIR)/final.def

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# As the frozen views, one corner a session from constraints without
# set_driving_cell. The copies are written once, ahead of the sessions, so
# that parallel sessions never read a half-written file.
$(ECO_VIEWS)/sbl_way.inputs: $(ECO_WAY_DIR)/6_finish.inputs FORCE
	$(call hash_inputs,$< flow/views.tcl $(FLOW_COMMON) flow/sbl_way.cfg.tcl)

$(ECO_VIEWS)/sbl_way.sdc: $(ECO_VIEWS)/sbl_way.inputs
	@for file in $(ECO_SDC_DIR)*.sdc $(ECO_SDC_DIR)*.tcl; do \
	  sed '/set_driving_cell/d' $$file > $(ECO_VIEWS)/$$(basename $$file); done

define eco_view_rule
$(ECO_VIEWS)/sbl_way_$(1).lib: $(ECO_VIEWS)/sbl_way.sdc $(ECO_WAY_DIR)/6_finish.odb
	@mkdir -p $(ECO_WAY_DIR)/logs
	@echo "view sbl_way_eco $(1)"
	@$(call stage_env,sbl_way) BUILD_DIR=$(ECO_WAY_DIR) CORNERS=$(1) SDC_FILE=$(ECO_VIEWS)/sbl_way.sdc \
	  VIEWS_DIR=$(ECO_VIEWS) $(PNR_RUN) flow/views.tcl > $(ECO_WAY_DIR)/logs/views.$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_WAY_DIR)/logs/views.$(1).log; rm -f $$@ $(ECO_VIEWS)/sbl_way_$(1).latency; exit 1; }
endef

$(foreach corner,slow typical fast,$(eval $(call eco_view_rule,$(corner))))

$(ECO_VIEWS)/sbl_way_%.latency: $(ECO_VIEWS)/sbl_way_%.lib
	@test -s $@ || { echo "no partition latency in $@"; exit 1; }

$(ECO_VIEWS)/sbl_way.lef: $(ECO_VIEWS)/sbl_way_slow.lib

# The top's floorplan holds the frozen abstract, so outline and pins must
# match it. A change in the obstructions is only reported. The slow view is
# named as well, since make takes the abstract, which has no recipe of its
# own, as unchanged in the run that rewrites it.
$(ECO_VIEWS)/sbl_way.lef.diff: $(ECO_VIEWS)/sbl_way.lef $(ECO_VIEWS)/sbl_way_slow.lib
	@sed '/^ *OBS/,/^ *END *$$/d' $(ROUTED_VIEWS)/sbl_way.lef > $@.frozen
	@sed '/^ *OBS/,/^ *END *$$/d' $< > $@.eco
	@cmp -s $@.frozen $@.eco || { echo "outline or pins of $< differ from $(ROUTED_VIEWS)/sbl_way.lef"; \
	  diff $@.frozen $@.eco | head -n 20; rm -f $@ $@.frozen $@.eco; exit 1; }
	@rm -f $@.frozen $@.eco
	@diff $(ROUTED_VIEWS)/sbl_way.lef $< > $@ || true
	@if [ -s $@ ]; then echo "abstract: outline and pins as frozen, obstructions differ ($@)"; \
	  else echo "abstract equals $(ROUTED_VIEWS)/sbl_way.lef"; fi

sbl_way_eco-views: $(ECO_VIEWS)/sbl_way.lef.diff $(ECO_VIEWS)/sbl_way_typical.latency \
  $(ECO_VIEWS)/sbl_way_slow.latency $(ECO_VIEWS)/sbl_way_fast.latency

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Merged as in final_rules. Arguments: folder, design, LEFs, cell GDS and the
# cells allowed to stay empty.
define eco_gds_rules
$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(1)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(3) --reference-dir $(1)

$(1)/final.gds: $(1)/final.def $(1)/klayout.lyt
	@mkdir -p $(1)/logs
	@echo "gds $(1)"
	@GDS_ALLOW_EMPTY='$(5)' klayout -zz -rd design_name=$(2) -rd in_def=$$< \
	  -rd in_files="$(4)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(1)/klayout.lyt -rd out_file=$(1)/merging.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(1)/logs/gds.log; rm -f $(1)/merging.gds; exit 1; }
	@mv $(1)/merging.gds $$@
	@grep -E 'WARNING|ERROR' $(1)/logs/gds.log || true
endef

$(eval $(call eco_gds_rules,$(ECO_WAY_DIR),sbl_way,$(sbl_way_GDS_LEFS),$(sbl_way_GDS_CELLS),$(GDS_ALLOW_EMPTY)))

sbl_way_eco-gds: $(ECO_WAY_DIR)/final.gds

# The top's database is the frozen one. Its DEF is copied beside the merge,
# since the LEF paths in klayout.lyt count from the DEF's folder.
ECO_TOP_LEFS  := $(filter-out $(sbl_GDS_BLOCK_LEFS),$(sbl_GDS_LEFS)) $(ECO_VIEWS)/sbl_way.lef
ECO_TOP_CELLS := $(filter-out $(sbl_GDS_BLOCKS),$(sbl_GDS_CELLS)) $(ECO_WAY_DIR)/final.gds

$(ECO_TOP_DIR)/final.inputs: FORCE
	$(call eco_require,$(ECO_TOP_DEF))
	$(call hash_inputs,$(ECO_TOP_DEF),)

$(ECO_TOP_DIR)/final.def: $(ECO_TOP_DIR)/final.inputs
	cp $(ECO_TOP_DEF) $@

$(ECO_TOP_DIR)/final.gds: $(ECO_WAY_DIR)/final.gds $(ECO_VIEWS)/sbl_way.lef $(ECO_VIEWS)/sbl_way_slow.lib

$(eval $(call eco_gds_rules,$(ECO_TOP_DIR),sbl,$(ECO_TOP_LEFS),$(ECO_TOP_CELLS),$(sbl_GDS_ALLOW_EMPTY)))

sbl_eco-gds: $(ECO_TOP_DIR)/final.gds

# ----------------------------------------------------------------------------
# Top timing with the new views
# ----------------------------------------------------------------------------
# The frozen top's routed database and wires against the partition's new
# views, in the functional mode. The constraints are the copy the top was
# built from, with scan_en held low.
sbl_eco-timing: $(ECO_VIEWS)/sbl_way.lef $(ECO_VIEWS)/sbl_way_fast.latency $(ECO_VIEWS)/sbl_way_slow.latency
	$(call eco_require,$(sbl_DIR)/6_finish.odb $(sbl_DIR)/6_finish.spef $(sbl_SDC))
	@mkdir -p $(ECO_TOP_DIR)/logs
	@$(call stage_env,sbl) BUILD_DIR=$(ECO_TOP_DIR) WAY_VIEWS=$(ECO_VIEWS) SDC_FILE=$(sbl_SDC) \
	  ECO_TOP_START=$(sbl_DIR)/6_finish.odb ECO_TOP_SPEF=$(sbl_DIR)/6_finish.spef \
	  $(PNR_RUN) flow/eco_top_timing.tcl > $(ECO_TOP_DIR)/logs/eco_top_timing.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP_DIR)/logs/eco_top_timing.log; exit 1; }
	@grep '^figure ' $(ECO_TOP_DIR)/logs/eco_top_timing.log

.PHONY: sbl_way_eco-route sbl_way_eco-views sbl_way_eco-gds sbl_eco-gds sbl_eco-timing
