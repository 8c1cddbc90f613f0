# ============================================================================
# tools.mk : tool commands, synthesis and equivalence rules
# ============================================================================

# ------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------
SYNTH_RUN = gatesyn
PNR_RUN   = laypnr -exit
SIM_RUN   = poppy sim
EQ_RUN    = eqcheck --config

export FLOW_HOME ?= /opt/orfs/flow

BUILD          ?= build
SYNTH_THREADS  ?= 8
SLVT_LIMIT_PCT ?= 32

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------
# The file list comes from the design's own description, in its order.
DESIGNS ?= designs
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json)

SYNTH_MACROS_sbl_way     = fakeram_256x128
SYNTH_BLACKBOXES_sbl_way =
SYNTH_MACROS_sbl         = fakeram_256x64 fakeregfile_128x64
SYNTH_BLACKBOXES_sbl     = sbl_way

# Synthesis reruns when the content of its inputs or the tool's version
# changes, not their dates. The stamp file holds the sums. Of the design
# description only the fields that synthesis reads count, so that a change
# to the testbench's entry does not synthesize the design again.
#
# One rule serves a level and its variants: $(1) is the level (top module,
# constraints, macros), $(2) the design description and build folder, and
# $(3) what must exist before the sums are taken (a patched copy of the RTL).
PYTHON ?= python3
export DESIGN_FIELDS = import json, sys; d = json.load(open(sys.argv[1])); \
  print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines", "macros")}, sort_keys=True))
define synth_rules
$(BUILD)/$(2)/synth/inputs.sha256: FORCE | $(3)
	@mkdir -p $$(@D)
	@{ $(SYNTH_RUN) --version; $(PYTHON) -c "$$$$DESIGN_FIELDS" $(DESIGNS)/$(2).json; \
	   sha256sum tools/synth.tcl tools/tools.mk \
	     constraints/$(1)$(FLOW_GRADE).func.sdc constraints/$(1).tcl $$(call design_files,$(2)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(2)/synth/$(1).v: $(BUILD)/$(2)/synth/inputs.sha256
	rm -rf $$(@D)/stages $$(@D)/$(1).v $$(@D)/$(1).v.over $$(@D)/$(1).summary
	cp constraints/$(1)$(FLOW_GRADE).func.sdc $$(@D)/$(1).sdc
	cp constraints/$(1).tcl $$(@D)/$(1).tcl
	RTL_FILES="$$(call design_files,$(2))" \
	SYNTH_MACROS="$(SYNTH_MACROS_$(1))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_RUN) tools/synth.tcl $(1) $$(realpath $$(@D)) > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/$(1).summary
	@awk -v limit=$(SLVT_LIMIT_PCT) '$$$$1 == "slvt_pct" { found = 1; if ($$$$2 > limit) { print "SLVT share " $$$$2 "% is over " limit "%"; bad = 1 } } \
	     END { if (!found) print "no SLVT share in the summary"; exit (bad || !found) }' $$(@D)/$(1).summary \
	  || { mv $$@ $$@.over; exit 1; }

.PHONY: synth-$(2)
synth-$(2): $(BUILD)/$(2)/synth/$(1).v
endef

$(eval $(call synth_rules,sbl_way,sbl_way))
$(eval $(call synth_rules,sbl,sbl))

# ------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------
# The synthesized partition against its RTL. The placed netlist after scan
# is checked by the same script with the kind "scan" (scan_en held at 0 and
# the scan outputs left out), once the layout writes it.
# The layout's make rules build the placed database, and its stage writes the
# netlist beside it.
EQ_PLACED_DB_sbl_way ?= $(BUILD)/sbl_way/2_place.odb
EQ_PLACED_sbl_way    ?= $(BUILD)/sbl_way/2_place.v

# One rule serves a level and its variants: $(1) is the target, $(2) the
# kind (synth or scan), $(3) the level, $(4) the design description, $(5) the
# netlist, $(6) the prerequisites and $(7) the folder to run in.
# The job always works in build/eq/LEVEL-KIND below the folder it runs in.
# A variant of a level therefore runs in a folder of its own, with absolute
# paths, so that the level's own job folder is left alone.
eq_path = $(if $(2),$(abspath $(1)),$(1))

define eq_rule
.PHONY: $(1)
$(1): $(6)
	$(if $(7),mkdir -p $(7) && cd $(7) && )RTL_FILES="$$(call eq_path,$$(call design_files,$(4)),$(7))" \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(3))" EQ_RUN="$(EQ_RUN)" \
	  $(call eq_path,tools/eqcheck/run_job.sh,$(7)) $(2) $(3) $(call eq_path,$(5),$(7)) \
	  $(call eq_path,$(BUILD)/$(4)/synth,$(7))
endef

$(eval $(call eq_rule,eq-sbl_way-synth,synth,sbl_way,sbl_way,$(BUILD)/sbl_way/synth/sbl_way.v, \
  $(BUILD)/sbl_way/synth/sbl_way.v))
$(eval $(call eq_rule,eq-sbl_way-scan,scan,sbl_way,sbl_way,$(EQ_PLACED_sbl_way), \
  $(EQ_PLACED_DB_sbl_way) $(BUILD)/sbl_way/synth/sbl_way.v))

# ------------------------------------------------------------------------
# Testbench in the four-state simulator
# ------------------------------------------------------------------------
.PHONY: bench-4state
bench-4state:
	tools/sim/bench_runs.sh $(DESIGNS)/sbl.json $(BUILD)/sim/4state

.PHONY: FORCE
FORCE:
