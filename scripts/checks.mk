# ============================================================================
# checks.mk : own checks of the routed layouts
# ============================================================================
BUILD  ?= build
PYTHON ?= python3

OWN_CHECK_DIR      ?= $(BUILD)/owncheck
OWN_CHECK_THREADS  ?= 4
ROUTED_WAY_DIR     ?= $(BUILD)/sbl_way
ROUTED_TOP_DIR     ?= $(BUILD)/sbl
ROUTED_WAY_LEF     ?= $(ROUTED_WAY_DIR)/views/sbl_way.lef
SIGNOFF_REPORTS    ?= $(BUILD)/signoff
SCAN_SHIFT_NETLIST ?= $(ROUTED_WAY_DIR)/6_finish.v
SCAN_SHIFT_STITCH  ?= $(ROUTED_WAY_DIR)/logs/4_cts.log
TOP_NETLIST        ?= $(ROUTED_TOP_DIR)/6_finish.v
TOP_STITCH         ?= $(ROUTED_TOP_DIR)/logs/4_cts.log
WAY_DEF            ?= $(ROUTED_WAY_DIR)/final.def
TOP_DEF            ?= $(ROUTED_TOP_DIR)/final.def
IR_REPORT_WAY      ?= $(SIGNOFF_REPORTS)/sbl_way/report.json
IR_REPORT_TOP      ?= $(SIGNOFF_REPORTS)/sbl/report.json
IR_REPORT_WAY_1125 ?= $(SIGNOFF_REPORTS)/sbl_way_1125/report.json
IR_REPORT_TOP_1125 ?= $(SIGNOFF_REPORTS)/sbl_1125/report.json
SLVT_LIMIT_PCT     ?= 32
IR_LIMIT_PCT       ?= 3.0
RESET_4STATE_RTL   ?= rtl

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --level sbl_way --netlist $(SCAN_SHIFT_NETLIST) \
  --stitch-log $(SCAN_SHIFT_STITCH) --work $(OWN_CHECK_DIR)/scan_shift --threads $(OWN_CHECK_THREADS)
SCAN_SHIFT_TOP = $(PYTHON) scripts/scan_shift.py --level sbl --netlist $(TOP_NETLIST) \
  --stitch-log $(TOP_STITCH) --block-netlist $(SCAN_SHIFT_NETLIST) --block-stitch-log $(SCAN_SHIFT_STITCH) \
  --work $(OWN_CHECK_DIR)/scan_shift_top --threads $(OWN_CHECK_THREADS)
FLOORPLAN_WAY = $(PYTHON) scripts/check_floorplan.py --level sbl_way --def $(WAY_DEF)
FLOORPLAN_TOP = $(PYTHON) scripts/check_floorplan.py --level sbl --def $(TOP_DEF) --lef $(ROUTED_WAY_LEF)
SLVT_SHARE = $(PYTHON) scripts/slvt_share.py --way-netlist $(SCAN_SHIFT_NETLIST) --top-netlist $(TOP_NETLIST) \
  --limit $(SLVT_LIMIT_PCT) --work $(OWN_CHECK_DIR)/slvt_share
# Hold buffers at most half of release 1.0's (1,570 in the partition and
# 4,301 at the top, counted by the same script on the release 1.0 build).
HOLD_LIMIT_WAY     ?= 785
HOLD_LIMIT_TOP     ?= 2150
HOLD_STAGES        ?= 1_floorplan 2_place 3_grt 4_cts 5_route 5_eco 6_finish
HOLD_WAY_SYNTH     ?= $(BUILD)/sbl_way/synth/sbl_way.v
HOLD_TOP           ?= yes
HOLD_BUFFERS = mkdir -p $(OWN_CHECK_DIR) && $(PYTHON) scripts/cell_breakdown.py --stages $(HOLD_STAGES)
IR_LEVEL_WAY       ?= sbl_way
IR_LEVEL_TOP       ?= sbl
IR_LEVEL_WAY_1125  ?= sbl_way=sbl_way_1125
IR_LEVEL_TOP_1125  ?= sbl=sbl_1125
IR_SUM = $(PYTHON) scripts/ir_sum.py --report $(IR_LEVEL_WAY) $(IR_REPORT_WAY) --report $(IR_LEVEL_TOP) $(IR_REPORT_TOP) \
  --limit $(IR_LIMIT_PCT) --work $(OWN_CHECK_DIR)/ir_sum
IR_SUM_1125 = $(PYTHON) scripts/ir_sum.py --report $(IR_LEVEL_WAY_1125) $(IR_REPORT_WAY_1125) \
  --report $(IR_LEVEL_TOP_1125) $(IR_REPORT_TOP_1125) --limit $(IR_LIMIT_PCT) --work $(OWN_CHECK_DIR)/ir_sum_1125
RESET_GRADE_RTL    ?= rtl

.PHONY: scan-shift scan-shift-self-test scan-shift-top scan-shift-top-self-test \
  floorplan-routed floorplan-routed-self-test slvt-share slvt-share-self-test ir-sum ir-sum-self-test \
  reset-4state reset-4state-self-test own-checks own-checks-self-test hold-buffers hold-buffers-self-test \
  ir-sum-1125 reset-grade reset-grade-self-test entry-flags

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# The netlists are not prerequisites, so that a check never starts the
# layout. A missing netlist or stitch report fails the check.
scan-shift:
	$(SCAN_SHIFT)

scan-shift-self-test:
	$(SCAN_SHIFT) --self-test

scan-shift-top:
	$(SCAN_SHIFT_TOP)

scan-shift-top-self-test:
	$(SCAN_SHIFT_TOP) --self-test

# ----------------------------------------------------------------------------
# Floorplan of the routed layouts
# ----------------------------------------------------------------------------
floorplan-routed:
	$(FLOORPLAN_WAY)
	$(FLOORPLAN_TOP)

floorplan-routed-self-test:
	$(FLOORPLAN_WAY) --self-test
	$(FLOORPLAN_TOP) --self-test

# ----------------------------------------------------------------------------
# SLVT share and summed IR drop
# ----------------------------------------------------------------------------
slvt-share:
	$(SLVT_SHARE)

slvt-share-self-test:
	$(SLVT_SHARE) --self-test

ir-sum:
	$(IR_SUM)

ir-sum-self-test:
	$(IR_SUM) --self-test

# The same sum on the sign-off of the 889 ps grade, whose macros draw more
ir-sum-1125:
	$(IR_SUM_1125)

# ----------------------------------------------------------------------------
# Hold buffers of each level against the target
# ----------------------------------------------------------------------------
# The folders are those of the routed layouts. The ECO's partition folder
# holds only its final stage, so its count runs from the frozen synthesized
# netlist to that stage, and the ECO leaves the top's database as it is
# (make eco-top-frozen), so the top is not counted again.
hold-buffers:
	$(HOLD_BUFFERS) --level sbl_way --folder $(ROUTED_WAY_DIR) --synth $(HOLD_WAY_SYNTH) --max-hold $(HOLD_LIMIT_WAY) \
	  --csv $(OWN_CHECK_DIR)/hold_buffers.sbl_way.csv
	$(if $(HOLD_TOP),$(HOLD_BUFFERS) --level sbl --folder $(ROUTED_TOP_DIR) --max-hold $(HOLD_LIMIT_TOP) \
	  --csv $(OWN_CHECK_DIR)/hold_buffers.sbl.csv)

hold-buffers-self-test:
	$(HOLD_BUFFERS) --level sbl_way --folder $(ROUTED_WAY_DIR) --synth $(HOLD_WAY_SYNTH) --max-hold $(HOLD_LIMIT_WAY) \
	  --self-test --work $(OWN_CHECK_DIR)/hold_buffers
	$(if $(HOLD_TOP),$(HOLD_BUFFERS) --level sbl --folder $(ROUTED_TOP_DIR) --max-hold $(HOLD_LIMIT_TOP) \
	  --self-test --work $(OWN_CHECK_DIR)/hold_buffers)

# ----------------------------------------------------------------------------
# Control outputs after reset, four-state
# ----------------------------------------------------------------------------
reset-4state:
	RESET_4STATE_WORK=$(abspath $(OWN_CHECK_DIR))/reset_4state RESET_4STATE_RTL=$(RESET_4STATE_RTL) scripts/reset_4state.sh

reset-4state-self-test:
	RESET_4STATE_WORK=$(abspath $(OWN_CHECK_DIR))/reset_4state scripts/reset_4state.sh --self-test

# ----------------------------------------------------------------------------
# Resets at their minimum length at both speed grades
# ----------------------------------------------------------------------------
reset-grade:
	RESET_GRADE_WORK=$(abspath $(OWN_CHECK_DIR))/reset_grade RESET_GRADE_RTL=$(RESET_GRADE_RTL) scripts/reset_grade.sh

reset-grade-self-test:
	RESET_GRADE_WORK=$(abspath $(OWN_CHECK_DIR))/reset_grade scripts/reset_grade.sh --self-test

# ----------------------------------------------------------------------------
# Entry registers across both resets
# ----------------------------------------------------------------------------
# The directed testbench in the four-state simulator at both grades. The
# sign-off's planted fault entry_fail_not_reset is its failing input.
entry-flags:
	ENTRY_FLAGS_WORK=$(abspath $(OWN_CHECK_DIR))/entry_flags scripts/entry_flags.sh

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------
# The quick checks go first. The two scan shift runs take about one and six
# minutes on four threads.
own-checks: floorplan-routed slvt-share ir-sum ir-sum-1125 hold-buffers scan-shift scan-shift-top reset-4state reset-grade

own-checks-self-test: floorplan-routed-self-test slvt-share-self-test ir-sum-self-test hold-buffers-self-test scan-shift-self-test \
  scan-shift-top-self-test reset-4state-self-test reset-grade-self-test

# ----------------------------------------------------------------------------
# The same checks on the ECO layouts
# ----------------------------------------------------------------------------
# The ECO changes wiring inside the partition only, so the chains, the
# stitch report and the top's own database are the frozen ones.
ECO_WAY_DIR ?= $(BUILD)/sbl_way_eco

own-checks-eco: eco-top-frozen
	$(MAKE) --no-print-directory own-checks ROUTED_WAY_DIR=$(ECO_WAY_DIR) OWN_CHECK_DIR=$(BUILD)/owncheck_eco \
	  SCAN_SHIFT_STITCH=$(BUILD)/sbl_way/logs/4_cts.log HOLD_STAGES=6_finish HOLD_TOP= \
	  IR_REPORT_WAY=$(SIGNOFF_REPORTS)/sbl_way_eco/report.json IR_REPORT_TOP=$(SIGNOFF_REPORTS)/sbl_eco/report.json \
	  IR_LEVEL_WAY=sbl_way=sbl_way_eco IR_LEVEL_TOP=sbl=sbl_eco \
	  IR_REPORT_WAY_1125=$(SIGNOFF_REPORTS)/sbl_way_eco_1125/report.json \
	  IR_REPORT_TOP_1125=$(SIGNOFF_REPORTS)/sbl_eco_1125/report.json \
	  IR_LEVEL_WAY_1125=sbl_way=sbl_way_eco_1125 IR_LEVEL_TOP_1125=sbl=sbl_eco_1125 \
	  RESET_4STATE_RTL=$(BUILD)/eco/src/rtl RESET_GRADE_RTL=$(BUILD)/eco/src/rtl

# The sign-off's frozen check refuses a start that equals the final layout,
# which the top's is, since the ECO leaves it alone. This check stands in:
# the same database, and the same GDS outside the partition.
ECO_TOP_FROZEN = $(PYTHON) scripts/eco_top_frozen.py --frozen-def $(BUILD)/sbl/final.def \
  --eco-def $(BUILD)/sbl_eco/final.def --frozen-gds $(BUILD)/sbl/final.gds --eco-gds $(BUILD)/sbl_eco/final.gds \
  --work $(BUILD)/owncheck_eco/eco_top_frozen

eco-top-frozen:
	$(ECO_TOP_FROZEN)

eco-top-frozen-self-test:
	$(ECO_TOP_FROZEN) --self-test

.PHONY: own-checks-eco eco-top-frozen eco-top-frozen-self-test
