# ============================================================================
# checks.mk : scan shift and four-state reset checks
# ============================================================================
BUILD  ?= build
PYTHON ?= python3

OWN_CHECK_DIR      ?= $(BUILD)/owncheck
SCAN_SHIFT_NETLIST ?= $(BUILD)/sbl_way/6_finish.v
SCAN_SHIFT_STITCH  ?= $(BUILD)/sbl_way/logs/2_place.log

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_SHIFT_NETLIST) \
  --stitch-log $(SCAN_SHIFT_STITCH) --work $(OWN_CHECK_DIR)/scan_shift --threads 4

.PHONY: scan-shift scan-shift-self-test reset-4state reset-4state-self-test own-checks

# ----------------------------------------------------------------------------
# Scan shift through the routed partition
# ----------------------------------------------------------------------------
# The netlist is not a prerequisite, so that a check never starts the layout.
# A missing netlist or stitch report fails the check.
scan-shift:
	$(SCAN_SHIFT)

scan-shift-self-test:
	$(SCAN_SHIFT) --self-test

# ----------------------------------------------------------------------------
# Control outputs after reset, four-state
# ----------------------------------------------------------------------------
reset-4state:
	RESET_4STATE_WORK=$(abspath $(OWN_CHECK_DIR))/reset_4state scripts/reset_4state.sh

reset-4state-self-test:
	RESET_4STATE_WORK=$(abspath $(OWN_CHECK_DIR))/reset_4state scripts/reset_4state.sh --self-test

own-checks: scan-shift reset-4state
