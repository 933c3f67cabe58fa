# Timing, clock and IR reports of both levels on the routed layouts, in
# build/reports. The inputs are those of the own checks (scripts/own.mk).

REPORTS := build/reports
REPORT_MODES := func shift capture
REPORT_CORNERS := SS FF

.PHONY: reports reports-flat reports-timing reports-clocks reports-ir

reports:
	@failed=0; \
	for part in flat timing clocks ir; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reports-$$part || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reports: FAIL"; else echo "reports: written to $(REPORTS)"; fi; \
	exit $$failed

# Timing
# The flat check gives the block's worst slack in each mode and corner. The
# timing reports add slack histograms by clock group, the port paths against
# their budgets and the worst path of each group, for the tile alone with
# its own constraints and for the block flat with the top's.
reports-flat: OWN_OUT := $(REPORTS)/own
reports-flat: own-flat-timing
	@grep -hE '^(PASS|FAIL) |: (PASS|FAIL), ' \
	  $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_OUT)/flat_timing_$(mode)_$(corner).log)) \
	  > $(REPORTS)/flat_timing.rpt

reports-timing:
	$(own_start)
	@mkdir -p $(REPORTS)/timing
	@failed=0; \
	for level in rename_tile rename_top; do \
	  sdc=$$([ $$level = rename_tile ] && echo $(TILE_SDC) || echo $(TOP_SDC)); \
	  for mode in $(REPORT_MODES); do \
	    for corner in $(REPORT_CORNERS); do \
	      name=$${level}_$${mode}_$$corner; \
	      $(call own_run,../reports/timing.tcl,$(REPORTS)/timing/$$name.log, \
	        $(OWN_TIMING) LEVEL=$$level SDC=$$sdc SIGNOFF_MODE=$$mode CORNER=$$corner REPORT=$(REPORTS)/timing/$$name.rpt); \
	    done; \
	  done; \
	done; \
	exit $$failed

# Skew and insertion delay of every clock in each mode and at each corner,
# inside the tile alone, inside each tile of the block and over the block,
# from the skew check's sessions
reports-clocks: OWN_OUT := $(REPORTS)/own
reports-clocks: own-skew
	@grep -hE '^(PASS|FAIL|INFO) |: (PASS|FAIL), ' \
	  $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(foreach level,rename_tile rename_top, \
	    $(OWN_OUT)/skew_$(level)_$(mode)_$(corner).log))) \
	  > $(REPORTS)/clocks.rpt

# IR drop
# Static drop of each level and rail in shift and at the workload's power.
# The workload's instance powers come from the whole sign-off runs, which
# must have run first. The tile goes first in each mode, since the top
# takes its power for each of its tiles.
SIGNOFF_OUT ?= build/signoff
TOP_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/rename_top
TILE_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/rename_tile
IR_REPORTS := $(REPORTS)/ir

# Runs the report of one level and mode. Arguments: level, mode, variables.
define ir_report
log=$(IR_REPORTS)/$(2)/$(1).log; \
env $(OWN_COMMON) LEVEL=$(1) MODE=$(2) OUT_DIR=$(IR_REPORTS)/$(2) $(3) $(PNR) scripts/reports/ir.tcl > $$log 2>&1 \
  && grep '^ir report' $$log \
  || { failed=1; grep -E '^(Error|\[ERROR)' $$log | tail -3; echo "reports-ir: $(1) $(2) failed, see $$log"; }
endef

reports-ir:
	@test -n "$(PNR)" || { echo "PNR is not defined: tools/tools.mk is missing"; exit 1; }
	@for run in $(TILE_SIGNOFF_RUN) $(TOP_SIGNOFF_RUN); do \
	  test -d $$run || { echo "reports-ir: $$run is absent, and the workload's drop needs that level's whole sign-off run"; exit 1; }; \
	done
	@rm -rf $(IR_REPORTS) && mkdir -p $(IR_REPORTS)/shift $(IR_REPORTS)/func
	@failed=0; \
	$(call ir_report,rename_tile,shift,LAYOUT=$(TILE_ROUTED) SPEF=$(OWN_TILE_SPEF) SDC=$(TILE_SDC)); \
	$(call ir_report,rename_top,shift,LAYOUT=$(TOP_ROUTED) SPEF=$(OWN_TOP_SPEF) SDC=$(TOP_SDC) \
	  SOURCES=signoff/rename_top.toml TILE_LIB=$(TILE_VIEWS)/rename_tile_TT.lib TILE_POWER=$(IR_REPORTS)/shift/rename_tile.power); \
	$(call ir_report,rename_tile,func,LAYOUT=$(TILE_ROUTED) \
	  POWER_TABLE=$(TILE_SIGNOFF_RUN)/power/instances.tsv LEVEL_REPORT=$(TILE_SIGNOFF_RUN)/report.json); \
	$(call ir_report,rename_top,func,LAYOUT=$(TOP_ROUTED) SOURCES=signoff/rename_top.toml TILE_LIB=$(TILE_VIEWS)/rename_tile_TT.lib \
	  POWER_TABLE=$(TOP_SIGNOFF_RUN)/power/instances.tsv LEVEL_REPORT=$(TOP_SIGNOFF_RUN)/report.json \
	  TILE_REPORT=$(TILE_SIGNOFF_RUN)/report.json); \
	if [ $$failed -ne 0 ]; then echo "reports-ir: FAIL, no summary written"; exit 1; fi; \
	for mode in shift func; do \
	  for level in rename_tile rename_top; do \
	    $(PYTHON) scripts/own/drop_map.py $(IR_REPORTS)/$$mode $$level signoff/$$level.limits.toml || failed=1; \
	  done; \
	done; \
	$(PYTHON) scripts/reports/ir_summary.py $(IR_REPORTS) $(SIGNOFF_OUT) signoff $(TOP_SIGNOFF_RUN) $(TILE_SIGNOFF_RUN) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "reports-ir: FAIL"; exit 1; fi; \
	echo "reports-ir: written to $(IR_REPORTS)"
