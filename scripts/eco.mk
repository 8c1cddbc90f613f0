# ============================================================================
# eco.mk : patched sources, synthesis, equivalence and sign-off of the ECO
# ============================================================================
ifndef hash_inputs
$(error scripts/eco.mk needs flow/flow.mk, which defines hash_inputs, included first)
endif
ifndef synth_rules
$(error scripts/eco.mk needs tools/tools.mk, which defines synth_rules, included first)
endif

BUILD   ?= build
PYTHON  ?= python3
SIGNOFF ?= signoff
RECORD  ?= --record

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_TREES   := rtl tb model macros doc tests
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_APPLIED := $(ECO_SRC)/applied.txt

ECO_WAY_SYNTH   := $(BUILD)/sbl_way_eco/synth/sbl_way.v
ECO_WAY_DB      ?= $(BUILD)/sbl_way_eco/6_finish.odb
ECO_WAY_NETLIST ?= $(BUILD)/sbl_way_eco/6_finish.v
ECO_FEED_DEF    ?= $(BUILD)/sbl/final.def

.PHONY: eco-sources eco-function signoff-sbl_way_eco signoff-sbl_eco signoff-sbl_way_eco_1125 signoff-sbl_eco_1125 \
  bump-sources-eco

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The copy is made again only when the content of a source or a patch
# changes. Python's byte-code caches are left out of both.
eco_tree_files = $(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

$(ECO_DIR)/sources.inputs: FORCE
	$(call hash_inputs,$(eco_tree_files) $(ECO_PATCHES))

# The patches apply with no fuzz, so that one written against other sources
# stops here. A failed patch leaves no copy behind.
$(ECO_APPLIED): $(ECO_DIR)/sources.inputs
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r $(ECO_TREES) $(ECO_SRC).new/
	@find $(ECO_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@for file in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new < $$file \
	    || { rm -rf $(ECO_SRC).new; echo "eco-sources: $$file does not apply to the sources, stopped" >&2; exit 1; }; \
	done
	@$(if $(ECO_PATCHES),sha256sum $(ECO_PATCHES),true) > $(ECO_SRC).new/applied.txt
	@mv $(ECO_SRC).new $(ECO_SRC)

eco-sources: $(ECO_APPLIED)

# ----------------------------------------------------------------------------
# Synthesis and equivalence of the patched partition
# ----------------------------------------------------------------------------
$(eval $(call synth_rules,sbl_way,sbl_way_eco,$(ECO_APPLIED)))

# The jobs run below build/eco, so that the frozen level's job folders stay.
# The routed netlist is written beside the database, which is the
# prerequisite, as for the placed netlist of the frozen level.
$(eval $(call eq_rule,eq-sbl_way_eco-synth,synth,sbl_way,sbl_way_eco,$(ECO_WAY_SYNTH),$(ECO_WAY_SYNTH),$(ECO_DIR)))
$(eval $(call eq_rule,eq-sbl_way_eco,scan,sbl_way,sbl_way_eco,$(ECO_WAY_NETLIST), \
  $(ECO_WAY_DB) $(ECO_WAY_SYNTH),$(ECO_DIR)))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
eco-function: eco-sources
	@mkdir -p $(BUILD)/ci
	$(SIGNOFF) run signoff/sbl_way_eco.toml --only lock,design,bench --out $(BUILD)/ci/sbl_way_eco.function
	$(SIGNOFF) run signoff/sbl_eco.toml --only lock,design,bench --out $(BUILD)/ci/sbl_eco.function

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-sbl_way_eco: eco-sources synth-sbl_way_eco sbl_way_eco-gds sbl_way_eco-views
	$(SIGNOFF) run signoff/sbl_way_eco.toml -j $(SIGNOFF_JOBS) $(RECORD)

# The top's feed points are those of the frozen top, from the same DEF.
signoff-sbl_eco: signoff-sbl_way_eco sbl_eco-gds
	$(PYTHON) scripts/bump_sources.py --check --def $(ECO_FEED_DEF) --config signoff/sbl_eco.toml
	$(SIGNOFF) run signoff/sbl_eco.toml -j $(SIGNOFF_JOBS) $(RECORD)

# The same builds at the 889 ps grade
signoff-sbl_way_eco_1125: eco-sources synth-sbl_way_eco sbl_way_eco-gds sbl_way_eco-views
	$(SIGNOFF) run signoff/sbl_way_eco_1125.toml -j $(SIGNOFF_JOBS) $(RECORD)

signoff-sbl_eco_1125: signoff-sbl_way_eco_1125 sbl_eco-gds
	$(PYTHON) scripts/bump_sources.py --check --def $(ECO_FEED_DEF) --config signoff/sbl_eco_1125.toml
	$(SIGNOFF) run signoff/sbl_eco_1125.toml -j $(SIGNOFF_JOBS) $(RECORD)

bump-sources-eco:
	$(PYTHON) scripts/bump_sources.py --def $(ECO_FEED_DEF) --config signoff/sbl_eco.toml

# ----------------------------------------------------------------------------
# Directed test of the change
# ----------------------------------------------------------------------------
# The test "static" of the patched testbenches, in the top's and in the
# partition's, must fail on the frozen RTL and pass on the patched RTL.
# build/eco/directed/results.txt records the eight runs, both testbenches
# at both speed grades.
eco-directed: eco-sources
	scripts/eco_directed.sh $(ECO_DIR)/directed $(ECO_SRC)

eco-directed-self-test: eco-sources
	scripts/eco_directed.sh $(ECO_DIR)/directed_self_test $(ECO_SRC) --self-test

.PHONY: eco-directed eco-directed-self-test
