# ============================================================================
# flat.mk : flat timing of the top with its partitions
# ============================================================================
ifndef PNR_RUN
-include tools/tools.mk
endif
ifndef PNR_RUN
$(error PNR_RUN is not set: tools/tools.mk names the place-and-route tool)
endif

BUILD        ?= build
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

FLAT_DIR         ?= $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/sbl/6_finish.v
FLAT_TOP_SPEF    ?= $(BUILD)/sbl/6_finish.spef
FLAT_WAY_NETLIST ?= $(BUILD)/sbl_way/6_finish.v
FLAT_WAY_SPEF    ?= $(BUILD)/sbl_way/6_finish.spef
FLAT_GRADE       ?=
FLAT_JOBS        ?= 2
FLAT_THREADS     ?= 4

FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --session "$(PNR_RUN)" --platform $(PLATFORM_DIR) \
  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --way-netlist $(FLAT_WAY_NETLIST) --way-spef $(FLAT_WAY_SPEF) \
  --grade "$(FLAT_GRADE)" --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-grade flat-timing-self-test

# ----------------------------------------------------------------------------
# Both levels flat, each mode and corner, at both speed grades
# ----------------------------------------------------------------------------
# The routed views are not prerequisites, so that the check never starts the
# layout. A missing netlist or SPEF fails it. The 941 ps grade writes to
# FLAT_DIR, the 889 ps grade to FLAT_DIR_1125; both run, and either failing
# fails the target.
flat-timing:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing-grade FLAT_GRADE= || status=1; \
	$(MAKE) --no-print-directory flat-timing-grade FLAT_GRADE=_1125 FLAT_DIR=$(FLAT_DIR)_1125 || status=1; \
	exit $$status

flat-timing-grade:
	$(FLAT_TIMING) --work $(FLAT_DIR)

flat-timing-self-test:
	$(FLAT_TIMING) --work $(FLAT_DIR)/self_test --self-test

# The ECO partition's netlist and parasitics in all four instances
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_eco \
	  FLAT_WAY_NETLIST=$(BUILD)/sbl_way_eco/6_finish.v FLAT_WAY_SPEF=$(BUILD)/sbl_way_eco/6_finish.spef

.PHONY: flat-timing-eco

# ----------------------------------------------------------------------------
# One partition path, flat and alone
# ----------------------------------------------------------------------------
FLAT_COMPARE_DIR      ?= $(FLAT_DIR)/path_compare
FLAT_COMPARE_INSTANCE ?=
FLAT_SIGNOFF_WAY_SPEF ?= $(BUILD)/signoff/sbl_way/parasitics/SS.spef

.PHONY: flat-path-compare

flat-path-compare:
	mkdir -p $(FLAT_COMPARE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLAT_CORNER=slow FLAT_THREADS=$(FLAT_THREADS) \
	FLAT_PARTITIONS="u_way0 u_way1 u_way2 u_way3" FLAT_OUT=$(FLAT_COMPARE_DIR) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_WAY_NETLIST=$(FLAT_WAY_NETLIST) FLAT_WAY_SPEF=$(FLAT_WAY_SPEF) \
	FLAT_SDC=constraints/sbl.func.sdc COMPARE_WAY_SDC=constraints/sbl_way.func.sdc \
	COMPARE_SIGNOFF_SPEF=$(FLAT_SIGNOFF_WAY_SPEF) COMPARE_INSTANCE=$(FLAT_COMPARE_INSTANCE) \
	  $(PNR_RUN) scripts/flat_path_compare.tcl > $(FLAT_COMPARE_DIR)/session.log 2>&1 \
	  || { tail -20 $(FLAT_COMPARE_DIR)/session.log; exit 1; }
	@sed '/^Points/,$$d' $(FLAT_COMPARE_DIR)/compare.rpt
