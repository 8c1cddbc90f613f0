# ============================================================================
# Makefile : build, test and sign-off of Burdock-SBL
# ============================================================================
# The layout is built to the faster speed grade's constraints (889 ps) and
# signed off at both grades: constraints/LEVEL$(FLOW_GRADE).func.sdc is the
# functional constraint file that synthesis and the layout read.
FLOW_GRADE ?= _1125

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/flat.mk
include flow/eco.mk
include scripts/eco.mk
include flow/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
RECORD  ?= --record
PYTHON  ?= python3
LEVELS  := sbl_way sbl
CI_DIR  := $(BUILD)/ci

.PHONY: ci function signoff-frozen signoff-eco early floorplan-check model model-python model-murphi signoff signoff-sbl_way signoff-sbl \
        signoff-sbl_way_1125 signoff-sbl_1125 \
        bump-sources bump-sources-self-test

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: function entry-flags eco-function eco-directed eco-directed-self-test model-python sbl_way-place eq-sbl_way-synth eq-sbl_way-scan early floorplan-check

# lock, design description, testbench, coverage and mutants of the top at
# both grades and of the partition at 941 ps; the partition's testbench at
# 889 ps; the lock of every ECO configuration. Coverage and mutants of the
# top also run its directed testbench of the entry registers. The planted
# faults run in make signoff.
function:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/sbl_way.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/sbl_way.function
	$(SIGNOFF) run signoff/sbl.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/sbl.function
	$(SIGNOFF) run signoff/sbl_way_1125.toml --only lock,design,bench --out $(CI_DIR)/sbl_way_1125.function
	$(SIGNOFF) run signoff/sbl_1125.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/sbl_1125.function
	$(SIGNOFF) run signoff/sbl_way_eco.toml --only lock --out $(CI_DIR)/sbl_way_eco.lock
	$(SIGNOFF) run signoff/sbl_eco.toml --only lock --out $(CI_DIR)/sbl_eco.lock
	$(SIGNOFF) run signoff/sbl_way_eco_1125.toml --only lock --out $(CI_DIR)/sbl_way_eco_1125.lock
	$(SIGNOFF) run signoff/sbl_eco_1125.toml --only lock --out $(CI_DIR)/sbl_eco_1125.lock

# constraints and taps before routing at both speed grades: the placed
# partition (built with the 889 ps constraints), the top's netlist
early: sbl_way-place synth-sbl
	$(SIGNOFF) run signoff/sbl_way.toml --early $(BUILD)/sbl_way/2_place.def --out $(CI_DIR)/sbl_way.early
	$(SIGNOFF) run signoff/sbl_way_1125.toml --early $(BUILD)/sbl_way/2_place.def --out $(CI_DIR)/sbl_way_1125.early
	$(SIGNOFF) run signoff/sbl.toml --early $(BUILD)/sbl/synth/sbl.v --out $(CI_DIR)/sbl.early
	$(SIGNOFF) run signoff/sbl_1125.toml --early $(BUILD)/sbl/synth/sbl.v --out $(CI_DIR)/sbl_1125.early

floorplan-check: sbl_way-floorplan-check sbl_way-stage-checks

# ----------------------------------------------------------------------------
# Models (outside CI)
# ----------------------------------------------------------------------------
model: model-python model-murphi

model-python:
	$(PYTHON) model/seeds.py
	$(PYTHON) model/test_model.py

model-murphi:
	MODEL_BUILD=$(CURDIR)/$(BUILD)/model/murphi model/murphi/run.sh

# ----------------------------------------------------------------------------
# Sign-off (outside CI)
# ----------------------------------------------------------------------------
# The partition goes first: the top reads its routed views and GDS. The
# frozen design is signed off before its ECO, which starts from the frozen
# routed partition.
# Both speed grades are signed off on each build. The own checks and flat
# timing follow the sign-off runs, whose reports they read.
signoff: signoff-frozen signoff-eco

signoff-frozen: signoff-sbl_way signoff-sbl signoff-sbl_way_1125 signoff-sbl_1125
	$(MAKE) --no-print-directory own-checks flat-timing

signoff-eco: eco-directed signoff-sbl_way_eco signoff-sbl_eco signoff-sbl_way_eco_1125 signoff-sbl_eco_1125 eq-sbl_way_eco
	$(MAKE) --no-print-directory own-checks-eco flat-timing-eco


# The release bars on the same build, after make signoff has recorded the
# figures that they are compared with. The sign-off command refuses a
# release run that also records.
RELEASE_CONFIGS := sbl_way sbl sbl_way_eco sbl_eco sbl_way_1125 sbl_1125 sbl_way_eco_1125 sbl_eco_1125

release: $(addprefix release-,$(RELEASE_CONFIGS))

$(addprefix release-,$(RELEASE_CONFIGS)): release-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/release/$*

.PHONY: release $(addprefix release-,$(RELEASE_CONFIGS))

signoff-sbl_way: sbl_way-gds sbl_way-views
	$(SIGNOFF) run signoff/sbl_way.toml -j $(SIGNOFF_JOBS) $(RECORD)

signoff-sbl_way_1125: sbl_way-gds sbl_way-views
	$(SIGNOFF) run signoff/sbl_way_1125.toml -j $(SIGNOFF_JOBS) $(RECORD)

# The top's feed points in its configuration must match the routed straps.
signoff-sbl: signoff-sbl_way sbl-gds
	$(PYTHON) scripts/bump_sources.py --check --def $(BUILD)/sbl/final.def
	$(SIGNOFF) run signoff/sbl.toml -j $(SIGNOFF_JOBS) $(RECORD)

signoff-sbl_1125: signoff-sbl_way_1125 sbl-gds
	$(PYTHON) scripts/bump_sources.py --check --def $(BUILD)/sbl/final.def --config signoff/sbl_1125.toml
	$(SIGNOFF) run signoff/sbl_1125.toml -j $(SIGNOFF_JOBS) $(RECORD)

bump-sources: sbl-gds
	$(PYTHON) scripts/bump_sources.py --def $(BUILD)/sbl/final.def

bump-sources-self-test:
	$(PYTHON) scripts/bump_sources.py --self-test --def $(BUILD)/sbl/final.def
