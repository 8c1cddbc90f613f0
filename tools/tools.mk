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
PYTHON ?= python3
export DESIGN_FIELDS = import json, sys; d = json.load(open(sys.argv[1])); \
  print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines", "macros")}, sort_keys=True))
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ $(SYNTH_RUN) --version; $(PYTHON) -c "$$$$DESIGN_FIELDS" $(DESIGNS)/$(1).json; \
	   sha256sum tools/synth.tcl tools/tools.mk \
	     constraints/$(1).func.sdc constraints/$(1).tcl $$(call design_files,$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	rm -rf $$(@D)/stages $$(@D)/$(1).v $$(@D)/$(1).v.over $$(@D)/$(1).summary
	cp constraints/$(1).func.sdc $$(@D)/$(1).sdc
	cp constraints/$(1).tcl $$(@D)/$(1).tcl
	RTL_FILES="$$(call design_files,$(1))" \
	SYNTH_MACROS="$(SYNTH_MACROS_$(1))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_RUN) tools/synth.tcl $(1) $$(realpath $$(@D)) > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/$(1).summary
	@awk -v limit=$(SLVT_LIMIT_PCT) '$$$$1 == "slvt_pct" { found = 1; if ($$$$2 > limit) { print "SLVT share " $$$$2 "% is over " limit "%"; bad = 1 } } \
	     END { if (!found) print "no SLVT share in the summary"; exit (bad || !found) }' $$(@D)/$(1).summary \
	  || { mv $$@ $$@.over; exit 1; }

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(eval $(call synth_rules,sbl_way))
$(eval $(call synth_rules,sbl))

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

.PHONY: eq-sbl_way-synth eq-sbl_way-scan
eq-sbl_way-synth: $(BUILD)/sbl_way/synth/sbl_way.v
	RTL_FILES="$(call design_files,sbl_way)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_sbl_way)" EQ_RUN="$(EQ_RUN)" \
	  tools/eqcheck/run_job.sh synth sbl_way $< $(BUILD)/sbl_way/synth

eq-sbl_way-scan: $(EQ_PLACED_DB_sbl_way) $(BUILD)/sbl_way/synth/sbl_way.v
	RTL_FILES="$(call design_files,sbl_way)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_sbl_way)" EQ_RUN="$(EQ_RUN)" \
	  tools/eqcheck/run_job.sh scan sbl_way $(EQ_PLACED_sbl_way) $(BUILD)/sbl_way/synth

# ------------------------------------------------------------------------
# Testbench in the four-state simulator
# ------------------------------------------------------------------------
.PHONY: bench-4state
bench-4state:
	tools/sim/bench_runs.sh $(DESIGNS)/sbl.json $(BUILD)/sim/4state

.PHONY: FORCE
FORCE:
