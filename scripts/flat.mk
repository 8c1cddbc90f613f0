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
FLAT_JOBS        ?= 2
FLAT_THREADS     ?= 4

FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --session "$(PNR_RUN)" --platform $(PLATFORM_DIR) \
  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --way-netlist $(FLAT_WAY_NETLIST) --way-spef $(FLAT_WAY_SPEF) \
  --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

.PHONY: flat-timing flat-timing-self-test

# ----------------------------------------------------------------------------
# Both levels flat, each mode and corner
# ----------------------------------------------------------------------------
# The routed views are not prerequisites, so that the check never starts the
# layout. A missing netlist or SPEF fails it.
flat-timing:
	$(FLAT_TIMING) --work $(FLAT_DIR)

flat-timing-self-test:
	$(FLAT_TIMING) --work $(FLAT_DIR)/self_test --self-test
