# Rename block: layout stages of the tile and the top
# The tool commands come from tools/tools.mk (see tools/README.rst).

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
CONSTRAINTS ?= flow/constraints
TILE_NETLIST ?= $(SYNTH_DIR)/rename_tile.v
TOP_NETLIST ?= $(SYNTH_DIR)/rename_top.v
TILE_SDC ?= $(CONSTRAINTS)/rename_tile.sdc
TOP_SDC ?= $(CONSTRAINTS)/rename_top.sdc

-include tools/tools.mk

PNR_THREADS := 4
# The tree, routing and later stages run on more threads: they are most of
# the flow's time and run one level at a time.
LATE_THREADS := 8
LATE_PNR = $(call PNR_WITH,$(LATE_THREADS))
OPENROAD ?= openroad
PYTHON ?= python3

TILE := $(BUILD)/rename_tile
TOP := $(BUILD)/rename_top
VIEWS := $(TILE)/views
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_BENCH_ONLY := $(ECO)/bench_only
TOP_ECO := $(BUILD)/rename_top_eco
ECO_VIEWS := $(TOP_ECO)/views
FLOW := flow/pnr
CORNERS := SS FF TT

.PHONY: all layout tile top views pictures images check-layout ci FORCE
all: layout
layout: tile top
tile: $(TILE)/6_final.gds views $(TILE)/2_place.png $(TILE)/6_final.png
top: $(TOP)/6_final.gds $(TOP)/2_place.png $(TOP)/6_final.png $(TOP)/4_groute_congestion.png $(TOP)/grid.png
views: $(VIEWS)/rename_tile.lef $(foreach corner,$(CORNERS),$(VIEWS)/rename_tile_$(corner).lib)
# Checks of every landing (the README's test command)
ci:
	scripts/ci.sh

pictures: $(TILE)/2_place.png $(TOP)/2_place.png $(TILE)/6_final.png $(TOP)/6_final.png $(TOP)/4_groute_congestion.png \
    $(TOP)/grid.png

# Stage stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(PNR)"; sha256sum $(filter-out FORCE,$^); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# The same for a stage on LATE_THREADS
define late_stamp
	@mkdir -p $(@D)
	@{ echo "$(LATE_PNR)"; sha256sum $(filter-out FORCE,$^); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Runs one layout script with the stage's variables, keeping its log.
# Arguments: script, log, variables, and "late" for a stage on LATE_THREADS.
define run_pnr
	@test -n "$(PNR)" || { echo "PNR is not defined: tools/tools.mk is missing"; exit 1; }
	@start=$$(date +%s); \
	env FLOW_DIR=$(FLOW) PNR_THREADS=$(if $(4),$(LATE_THREADS),$(PNR_THREADS)) $(3) \
	  $(if $(4),$(LATE_PNR),$(PNR)) $(FLOW)/$(1) > $(2) 2>&1 \
	  || { tail -30 $(2); echo "layout: $(1) failed, see $(2)"; exit 1; }; \
	echo "layout: $(2) in $$(( $$(date +%s) - start )) s"
endef

# Tile
$(TILE)/1_floorplan.sha: FORCE $(TILE_NETLIST) $(TILE_SDC) $(FLOW)/kit.tcl $(FLOW)/rename_tile.tcl \
    $(FLOW)/pin_order.tcl $(FLOW)/tile_floorplan.tcl $(FLOW)/tile_pdn.tcl
	$(stamp)

$(TILE)/1_floorplan.odb $(TILE)/1_floorplan.def &: $(TILE)/1_floorplan.sha
	$(call run_pnr,tile_floorplan.tcl,$(TILE)/1_floorplan.log,NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) BUILD=$(TILE))

$(TILE)/2_place.sha: FORCE $(TILE)/1_floorplan.odb $(TILE_SDC) $(FLOW)/kit.tcl $(FLOW)/rename_tile.tcl \
    $(FLOW)/scan.tcl $(FLOW)/place.tcl
	$(stamp)

$(TILE)/2_place.odb $(TILE)/2_place.def &: $(TILE)/2_place.sha
	$(call run_pnr,place.tcl,$(TILE)/2_place.log,LEVEL=rename_tile SDC=$(TILE_SDC) BUILD=$(TILE))

$(TILE)/3_cts.sha: FORCE $(TILE)/2_place.odb $(TILE_SDC) $(FLOW)/kit.tcl $(FLOW)/stage.tcl \
    $(FLOW)/rename_tile.tcl $(FLOW)/cts.tcl
	$(late_stamp)

$(TILE)/3_cts.odb: $(TILE)/3_cts.sha
	$(call run_pnr,cts.tcl,$(TILE)/3_cts.log,LEVEL=rename_tile SDC=$(TILE_SDC) BUILD=$(TILE),late)

$(TILE)/4_groute.sha: FORCE $(TILE)/3_cts.odb $(TILE_SDC) $(FLOW)/kit.tcl $(FLOW)/stage.tcl \
    $(FLOW)/rename_tile.tcl $(FLOW)/groute.tcl
	$(late_stamp)

$(TILE)/4_groute.odb: $(TILE)/4_groute.sha
	$(call run_pnr,groute.tcl,$(TILE)/4_groute.log,LEVEL=rename_tile SDC=$(TILE_SDC) BUILD=$(TILE),late)

$(TILE)/5_route.sha: FORCE $(TILE)/4_groute.odb $(TILE_SDC) $(FLOW)/kit.tcl $(FLOW)/stage.tcl \
    $(FLOW)/rename_tile.tcl $(FLOW)/route.tcl
	$(late_stamp)

$(TILE)/5_route.odb $(TILE)/5_route.def $(TILE)/5_route.v &: $(TILE)/5_route.sha
	$(call run_pnr,route.tcl,$(TILE)/5_route.log,LEVEL=rename_tile SDC=$(TILE_SDC) BUILD=$(TILE),late)

$(TILE)/6_final.sha: FORCE $(TILE)/5_route.odb $(TILE_SDC) $(FLOW)/kit.tcl $(FLOW)/stage.tcl \
    $(FLOW)/rename_tile.tcl $(FLOW)/eco.tcl
	$(late_stamp)

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef &: $(TILE)/6_final.sha
	$(call run_pnr,eco.tcl,$(TILE)/6_final.log,LEVEL=rename_tile SDC=$(TILE_SDC) BUILD=$(TILE),late)

$(TILE)/6_final.gds: $(TILE)/6_final.def $(FLOW)/gds.py
	$(call stream_gds,$<,$@,rename_tile,)

# Tile views
# The models are timed without the drivers that the SDC puts on the tile's
# inputs, since the top drives those pins with its own cells.
$(VIEWS)/view.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS)/views.sha: FORCE $(TILE)/6_final.odb $(VIEWS)/view.sdc $(FLOW)/kit.tcl $(FLOW)/stage.tcl $(FLOW)/tile_views.tcl
	$(late_stamp)

$(VIEWS)/rename_tile.lef $(VIEWS)/rename_tile_SS.lib &: $(VIEWS)/views.sha
	$(call run_pnr,tile_views.tcl,$(VIEWS)/SS.log,CORNER=SS VIEW_SDC=$(VIEWS)/view.sdc BUILD=$(TILE),late)

$(VIEWS)/rename_tile_%.lib: $(VIEWS)/views.sha
	$(call run_pnr,tile_views.tcl,$(VIEWS)/$*.log,CORNER=$* VIEW_SDC=$(VIEWS)/view.sdc BUILD=$(TILE),late)

# Top
TOP_VARIABLES = SDC=$(TOP_SDC) TILE_VIEWS=$(VIEWS) BUILD=$(TOP)

$(TOP)/1_floorplan.sha: FORCE $(TOP_NETLIST) $(TOP_SDC) $(VIEWS)/rename_tile.lef $(VIEWS)/rename_tile_SS.lib \
    $(FLOW)/kit.tcl $(FLOW)/rename_top.tcl $(FLOW)/pin_order.tcl $(FLOW)/top_floorplan.tcl $(FLOW)/top_pdn.tcl
	$(stamp)

$(TOP)/1_floorplan.odb $(TOP)/1_floorplan.def &: $(TOP)/1_floorplan.sha
	$(call run_pnr,top_floorplan.tcl,$(TOP)/1_floorplan.log,NETLIST=$(TOP_NETLIST) $(TOP_VARIABLES))

$(TOP)/2_place.sha: FORCE $(TOP)/1_floorplan.odb $(TOP_SDC) $(VIEWS)/rename_tile_SS.lib \
    $(FLOW)/kit.tcl $(FLOW)/rename_top.tcl $(FLOW)/scan.tcl $(FLOW)/place.tcl
	$(stamp)

$(TOP)/2_place.odb $(TOP)/2_place.def &: $(TOP)/2_place.sha
	$(call run_pnr,place.tcl,$(TOP)/2_place.log,LEVEL=rename_top $(TOP_VARIABLES))

$(TOP)/3_cts.sha: FORCE $(TOP)/2_place.odb $(TOP_SDC) $(VIEWS)/rename_tile_SS.lib $(VIEWS)/rename_tile_FF.lib \
    $(FLOW)/kit.tcl $(FLOW)/stage.tcl $(FLOW)/rename_top.tcl $(FLOW)/cts.tcl
	$(late_stamp)

$(TOP)/3_cts.odb: $(TOP)/3_cts.sha
	$(call run_pnr,cts.tcl,$(TOP)/3_cts.log,LEVEL=rename_top $(TOP_VARIABLES),late)

$(TOP)/4_groute.sha: FORCE $(TOP)/3_cts.odb $(TOP_SDC) $(VIEWS)/rename_tile_SS.lib $(VIEWS)/rename_tile_FF.lib \
    $(FLOW)/kit.tcl $(FLOW)/stage.tcl $(FLOW)/rename_top.tcl $(FLOW)/groute.tcl $(FLOW)/congestion.tcl
	$(late_stamp)

$(TOP)/4_groute.odb $(TOP)/4_groute.guide $(TOP)/4_groute_congestion.map &: $(TOP)/4_groute.sha
	$(call run_pnr,groute.tcl,$(TOP)/4_groute.log,LEVEL=rename_top $(TOP_VARIABLES),late)

$(TOP)/5_route.sha: FORCE $(TOP)/4_groute.odb $(TOP_SDC) $(VIEWS)/rename_tile_SS.lib $(VIEWS)/rename_tile_FF.lib \
    $(FLOW)/kit.tcl $(FLOW)/stage.tcl $(FLOW)/rename_top.tcl $(FLOW)/route.tcl
	$(late_stamp)

$(TOP)/5_route.odb $(TOP)/5_route.def $(TOP)/5_route.v &: $(TOP)/5_route.sha
	$(call run_pnr,route.tcl,$(TOP)/5_route.log,LEVEL=rename_top $(TOP_VARIABLES),late)

$(TOP)/6_final.sha: FORCE $(TOP)/5_route.odb $(TOP_SDC) $(VIEWS)/rename_tile_SS.lib $(VIEWS)/rename_tile_FF.lib \
    $(FLOW)/kit.tcl $(FLOW)/stage.tcl $(FLOW)/rename_top.tcl $(FLOW)/eco.tcl
	$(late_stamp)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/6_final.sha
	$(call run_pnr,eco.tcl,$(TOP)/6_final.log,LEVEL=rename_top $(TOP_VARIABLES),late)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE)/6_final.gds $(VIEWS)/rename_tile.lef $(FLOW)/gds.py
	$(call stream_gds,$<,$@,rename_top,$(TILE)/6_final.gds,$(VIEWS)/rename_tile.lef)

# Top views and hand-off
TOP_VIEWS := $(TOP)/views

$(TOP_VIEWS)/view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(TOP_VIEWS)/views.sha: FORCE $(TOP)/6_final.odb $(TOP_VIEWS)/view.sdc $(VIEWS)/rename_tile_SS.lib \
    $(VIEWS)/rename_tile_FF.lib $(VIEWS)/rename_tile_TT.lib $(FLOW)/kit.tcl $(FLOW)/stage.tcl $(FLOW)/top_views.tcl
	$(late_stamp)

$(TOP_VIEWS)/rename_top.lef $(TOP_VIEWS)/rename_top_SS.lib &: $(TOP_VIEWS)/views.sha
	$(call run_pnr,top_views.tcl,$(TOP_VIEWS)/SS.log,CORNER=SS VIEW_SDC=$(TOP_VIEWS)/view.sdc TILE_VIEWS=$(VIEWS) BUILD=$(TOP),late)

$(TOP_VIEWS)/rename_top_%.lib: $(TOP_VIEWS)/views.sha
	$(call run_pnr,top_views.tcl,$(TOP_VIEWS)/$*.log,CORNER=$* VIEW_SDC=$(TOP_VIEWS)/view.sdc TILE_VIEWS=$(VIEWS) BUILD=$(TOP),late)

# Hand-off
# The views of both levels for chip integration, in build/handoff with a
# manifest of their checksums. The levels are those of release 1.3, the
# recovered tile of 1.2 and the ECO top of 1.3; make handoff-1.2, handoff-1.1
# and handoff-1.0 write the earlier hand-offs instead.
HANDOFF := $(BUILD)/handoff
HANDOFF_TILE ?= $(BUILD)/rename_tile_vt
HANDOFF_TOP ?= $(BUILD)/rename_top_test_mode
HANDOFF_MODES := func shift capture
HANDOFF_CHECKS := $(BUILD)/handoff_checks
TILE_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(VIEWS)/rename_tile_$(mode)_$(corner).sdc))
TOP_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(TOP_VIEWS)/rename_top_$(mode)_$(corner).sdc))
HANDOFF_TOP_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS), \
  $(HANDOFF_TOP)/views/rename_top_$(mode)_$(corner).sdc))
HANDOFF_TILE_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS), \
  $(HANDOFF_TILE)/views/rename_tile_$(mode)_$(corner).sdc))

# Each mode's constraints as the routed layout reads them at one corner, with
# the port budgets counted from a named register. Arguments: stem
# (MODE_CORNER), layout, SPEF, SDC, more variables.
define resolve_sdc
	@env FLOW_DIR=$(FLOW) PNR_THREADS=$(PNR_THREADS) LAYOUT=$(2) SPEF=$(3) SDC=$(4) OUT=$@ \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) $(5) \
	  $(PNR) scripts/handoff/resolve_sdc.tcl > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $@.log; then echo "$@: the SDC names something that is not there"; rm -f $@; exit 1; fi
	@grep '^resolve_sdc:' $@.log | sed 's|^resolve_sdc:|$(@F):|'
endef

$(TILE_MODE_SDC): $(VIEWS)/rename_tile_%.sdc: $(TILE)/6_final.odb $(TILE)/6_final.spef $(TILE_SDC) \
    scripts/handoff/resolve_sdc.tcl scripts/handoff/figures.tcl
	$(call resolve_sdc,$*,$(TILE)/6_final.odb,$(TILE)/6_final.spef,$(TILE_SDC),)

$(TOP_MODE_SDC): $(TOP_VIEWS)/rename_top_%.sdc: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP_SDC) \
    $(foreach corner,$(CORNERS),$(VIEWS)/rename_tile_$(corner).lib) scripts/handoff/resolve_sdc.tcl scripts/handoff/figures.tcl
	$(call resolve_sdc,$*,$(TOP)/6_final.odb,$(TOP)/6_final.spef,$(TOP_SDC),TILE_VIEWS=$(VIEWS))

# The router's database goes with a DEF, which open tools can read.
.PHONY: handoff handoff-1.2 handoff-1.1 handoff-1.0
handoff: $(foreach level,$(HANDOFF_TILE) $(HANDOFF_TOP),$(foreach kind,odb def gds v spef,$(level)/6_final.$(kind))) \
    $(HANDOFF_TILE)/views/rename_tile.lef $(HANDOFF_TOP)/views/rename_top.lef \
    $(foreach corner,$(CORNERS),$(HANDOFF_TILE)/views/rename_tile_$(corner).lib $(HANDOFF_TOP)/views/rename_top_$(corner).lib) \
    $(HANDOFF_TILE_MODE_SDC) $(HANDOFF_TOP_MODE_SDC) $(CONSTRAINTS)/chip_shift.sdc scripts/handoff/manifest.sh
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for kind in odb def gds v spef; do \
	  cp $(HANDOFF_TILE)/6_final.$$kind $(HANDOFF)/rename_tile.$$kind || exit 1; \
	  cp $(HANDOFF_TOP)/6_final.$$kind $(HANDOFF)/rename_top.$$kind || exit 1; \
	done
	cp $(HANDOFF_TILE)/views/rename_tile.lef $(HANDOFF_TOP)/views/rename_top.lef $(HANDOFF)/
	cp $(foreach corner,$(CORNERS),$(HANDOFF_TILE)/views/rename_tile_$(corner).lib \
	  $(HANDOFF_TOP)/views/rename_top_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_TILE_MODE_SDC) $(HANDOFF_TOP_MODE_SDC) $(CONSTRAINTS)/chip_shift.sdc $(HANDOFF)/
	scripts/handoff/manifest.sh write $(HANDOFF) "level rename_tile $(HANDOFF_TILE)" "level rename_top $(HANDOFF_TOP)"

handoff-1.2:
	@$(MAKE) --no-print-directory handoff HANDOFF_TOP=$(BUILD)/rename_top_vt

handoff-1.1:
	@$(MAKE) --no-print-directory handoff HANDOFF_TILE=$(TILE) HANDOFF_TOP=$(TOP_ECO)

handoff-1.0:
	@$(MAKE) --no-print-directory handoff HANDOFF_TILE=$(TILE) HANDOFF_TOP=$(TOP)

# The timing and IR reports join the hand-off once written, and the manifest
# is written again to list them.
.PHONY: handoff-reports
handoff-reports:
	@test -f $(HANDOFF)/manifest.txt || { echo "handoff-reports: no hand-off in $(HANDOFF)"; exit 1; }
	@rm -rf $(HANDOFF)/reports
	@mkdir -p $(HANDOFF)/reports/timing $(HANDOFF)/reports/ir/shift $(HANDOFF)/reports/ir/func
	cp $(BUILD)/reports/flat_timing.rpt $(BUILD)/reports/clocks.rpt $(HANDOFF)/reports/
	cp $(BUILD)/reports/timing/*.rpt $(HANDOFF)/reports/timing/
	cp $(BUILD)/reports/ir/summary.rpt $(HANDOFF)/reports/ir/
	for mode in shift func; do \
	  cp $(BUILD)/reports/ir/$$mode/*.rpt $(BUILD)/reports/ir/$$mode/*.drop.png $(HANDOFF)/reports/ir/$$mode/ || exit 1; \
	done
	scripts/handoff/manifest.sh write $(HANDOFF)

# Hand-off checks
# Every view is read back from build/handoff as it stands: the databases
# beside the LEF abstracts by the router, the Liberty models beside the LEF
# by the timer, each resolved SDC on the netlist and SPEF with the top linked
# on the tile's LEF and Liberty, and each GDS against its DEF.
.PHONY: check-handoff check-handoff-manifest check-handoff-lef check-handoff-liberty check-handoff-sdc \
    check-handoff-corners check-handoff-shift check-handoff-gds
check-handoff:
	@failed=0; \
	for check in manifest lef liberty corners sdc shift gds; do \
	  $(MAKE) --no-print-directory check-handoff-$$check || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-handoff: FAIL"; else echo "check-handoff: PASS"; fi; \
	exit $$failed

check-handoff-manifest:
	@scripts/handoff/manifest.sh check $(HANDOFF)

# Runs one check script and prints its verdict lines. A run that fails sets
# the shell's variable failed. Arguments: script, log, variables.
define handoff_check
env FLOW_DIR=$(FLOW) HANDOFF=$(HANDOFF) $(3) $(PNR) scripts/handoff/$(1) > $(2) 2>&1; status=$$?; \
grep -E '^(PASS|FAIL) |: (PASS|FAIL)|^Error' $(2); \
if grep -E '$(PNR_UNMATCHED)' $(2); then echo "  $(2): a name matches nothing"; status=1; fi; \
if [ $$status -ne 0 ]; then failed=1; echo "  exit $$status, see $(2)"; fi
endef

check-handoff-lef:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for level in rename_tile rename_top; do \
	  $(call handoff_check,check_lef.tcl,$(HANDOFF_CHECKS)/lef_$$level.log,LEVEL=$$level); \
	done; \
	exit $$failed

check-handoff-liberty:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for corner in $(CORNERS); do \
	  $(call handoff_check,check_liberty.tcl,$(HANDOFF_CHECKS)/liberty_$$corner.log,CORNER=$$corner); \
	done; \
	exit $$failed

# Each level's models against each other, for the corners in their names
check-handoff-corners:
	@$(PYTHON) scripts/handoff/check_corners.py $(HANDOFF) rename_tile rename_top

# The figures of each SDC come from the session that wrote it, beside the
# views in build/.
check-handoff-sdc:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for level in rename_tile rename_top; do \
	  for mode in $(HANDOFF_MODES); do \
	    for corner in $(CORNERS); do \
	      name=$${level}_$${mode}_$$corner; \
	      views=$$([ $$level = rename_tile ] && echo $(HANDOFF_TILE)/views || echo $(HANDOFF_TOP)/views); \
	      $(call handoff_check,check_sdc.tcl,$(HANDOFF_CHECKS)/sdc_$$name.log, \
	        LEVEL=$$level CORNER=$$corner CHECK_SDC=$(HANDOFF)/$$name.sdc FIGURES=$$views/$$name.sdc.figures); \
	    done; \
	  done; \
	done; \
	exit $$failed

# The scan ports timed in shift through the top's Liberty view and
# chip_shift.sdc, against flat timing of the netlists, at each corner. The
# flat session writes the figures that the view's session compares with.
check-handoff-shift:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for corner in $(CORNERS); do \
	  figures=$(HANDOFF_CHECKS)/shift_flat_$$corner.figures; \
	  rm -f $$figures; \
	  for side in flat view; do \
	    $(call handoff_check,check_shift_view.tcl,$(HANDOFF_CHECKS)/shift_$${side}_$$corner.log, \
	      CORNER=$$corner SIDE=$$side FIGURES=$$figures); \
	  done; \
	done; \
	exit $$failed

check-handoff-gds:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for level in rename_tile rename_top; do \
	  blocks=$$([ $$level = rename_top ] && echo --block rename_tile=$(HANDOFF)/rename_tile.gds); \
	  $(KLAYOUT_PYTHON) scripts/handoff/check_gds.py $(HANDOFF)/$$level.gds $(HANDOFF)/$$level.def \
	    --tech $(ASAP7)/KLayout/asap7.lyt $$blocks > $(HANDOFF_CHECKS)/gds_$$level.log 2>&1; status=$$?; \
	  cat $(HANDOFF_CHECKS)/gds_$$level.log; \
	  if [ $$status -ne 0 ]; then failed=1; echo "  exit $$status, see $(HANDOFF_CHECKS)/gds_$$level.log"; fi; \
	done; \
	exit $$failed

# Sign-off of release 1.3: every level rebuilt as needed, the ECO of 1.1, the
# recovery of 1.2 and the ECO of 1.3 included, the sign-off command on the
# recovered tile and then the top of 1.3, and the project's own checks and
# simulations of that pair. The configurations of 1.2, 1.1 and 1.0 judge
# layouts that are no longer handed off, and run under make signoff-1.2,
# signoff-1.1 and signoff-1.0.
# The top's configuration of 1.3 reads the copy of the RTL and bench with both
# releases' patches and its synthesis, which the ECO stage of 1.3 doesn't
# read, so make signoff names them itself. scripts/check_signoff_inputs.py
# (make check-signoff-inputs, run by make ci) checks that each sign-off
# target makes every file its runs name before they start.
# signoff exits 0 on OPEN and PARTIAL too, so each run's last line must read
# SIGNOFF PASS. Arguments: configuration name.
define signoff_whole
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(1).toml -j 6 --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).verdict 2>&1; \
	  status=$$?; cat $(BUILD)/signoff/$(1).verdict; \
	  [ $$status -eq 0 ] && tail -n 1 $(BUILD)/signoff/$(1).verdict | grep -q '^SIGNOFF PASS'
endef

.PHONY: signoff signoff-1.2 signoff-1.1 signoff-1.0 check-signoff-inputs
signoff: layout eco vt test-mode test-mode-sources build/test_mode/synth/rename_top.v handoff
	$(call signoff_whole,rename_tile_vt)
	$(call signoff_whole,rename_top_test_mode)
	$(MAKE) own-checks-test-mode own-scan-clocks-test-mode gatesim-test-mode

signoff-1.2: layout eco vt
	$(MAKE) handoff-1.2
	$(call signoff_whole,rename_tile_vt)
	$(call signoff_whole,rename_top_vt)
	$(MAKE) own-checks-vt own-scan-clocks-vt gatesim-vt

signoff-1.1: layout eco
	$(MAKE) handoff-1.1
	$(call signoff_whole,rename_tile)
	$(call signoff_whole,rename_top_eco)
	$(MAKE) own-checks-eco own-scan-clocks-eco gatesim-eco

signoff-1.0: layout
	$(MAKE) handoff-1.0
	$(call signoff_whole,rename_tile)
	$(call signoff_whole,rename_top)
	$(MAKE) own-checks own-scan-clocks gatesim

check-signoff-inputs:
	$(PYTHON) scripts/check_signoff_inputs.py signoff signoff-1.2 signoff-1.1 signoff-1.0

# Release: both levels rebuilt from the RTL, the hand-off, both whole runs
# under --release, the own checks and the netlist simulations, the timing and
# IR reports added to the hand-off, and the hand-off read back, with each
# stage's time in build/release/stages.txt
.PHONY: release
release:
	scripts/release.sh

# GDS
# The cells' drawn layouts replace their abstracts. Arguments: DEF, GDS,
# top cell, GDS of blocks.
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CELL_GDS := $(foreach flavor,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

define stream_gds
	$(KLAYOUT_PYTHON) $(FLOW)/gds.py $(1) $(2) $(CELL_GDS) $(4) --tech $(ASAP7)/KLayout/asap7.lyt --top $(3) \
	  $(addprefix --lef ,$(CELL_LEFS) $(5)) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@tail -1 $(2).log
endef

# Pictures
$(TILE)/2_place.png: $(TILE)/2_place.def $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(TILE)/picture.log 2>&1

$(TOP)/2_place.png: $(TOP)/2_place.def $(VIEWS)/rename_tile.lef $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=4000 TILE_LEF=$(VIEWS)/rename_tile.lef \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(TOP)/picture.log 2>&1

$(TILE)/6_final.png: $(TILE)/6_final.def $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(TILE)/picture_final.log 2>&1

$(TOP)/6_final.png: $(TOP)/6_final.def $(VIEWS)/rename_tile.lef $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=4000 TILE_LEF=$(VIEWS)/rename_tile.lef \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(TOP)/picture_final.log 2>&1

$(TOP)/4_groute_congestion.png: $(TOP)/4_groute_congestion.map $(FLOW)/congestion_map.py
	$(PYTHON) $(FLOW)/congestion_map.py $< $@

$(TOP)/grid.png: $(TOP)/6_final.def $(TOP)/1_floorplan.odb $(VIEWS)/rename_tile.lef $(FLOW)/grid_picture.py
	$(PYTHON) $(FLOW)/grid_picture.py $< $(TOP)/1_floorplan.log $(VIEWS)/rename_tile.lef $@

# Floorplan and scan targets
# Runs the layout check on one DEF. Arguments: level, stage, DEF, guides.
define check_layout
	@FLOW_DIR=$(FLOW) CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) CHECK_GUIDES=$(4) \
	  CHECK_TILE_LEF=$(VIEWS)/rename_tile.lef $(OPENROAD) -no_splash -exit scripts/check_layout.tcl \
	  > $(BUILD)/$(1)/check_$(2).log 2>&1; \
	status=$$?; sed -n '/^check_layout/,$$p' $(BUILD)/$(1)/check_$(2).log; exit $$status
endef

.PHONY: check-tile-floorplan check-tile-placed check-top-floorplan check-top-placed check-pin-order pin-order \
    check-power-sources
check-layout: check-tile-floorplan check-tile-placed check-top-floorplan check-top-placed check-pin-order \
    check-power-sources

# The sign-off configuration feeds the top at the bumps that its floorplan
# lays out.
check-power-sources: $(TOP)/1_floorplan.odb
	$(PYTHON) scripts/power_sources.py $(TOP)/1_floorplan.log --check signoff/rename_top.toml

# South edges
# The tile's south edge is the spine's bit order and the top's the dispatch
# block's pin order, both frozen in flow/pins. pin-order writes the lists
# from the layouts again, for a change that has a reason.
PIN_LISTS := flow/pins/rename_tile_south.txt flow/pins/rename_top_south.txt

check-pin-order: $(TILE)/6_final.def $(TOP)/6_final.def
	$(PYTHON) scripts/pin_order.py $(TILE)/6_final.def south --check flow/pins/rename_tile_south.txt
	$(PYTHON) scripts/pin_order.py $(TOP)/6_final.def south --check flow/pins/rename_top_south.txt

pin-order: $(TILE)/6_final.def $(TOP)/6_final.def
	@mkdir -p flow/pins
	$(PYTHON) scripts/pin_order.py $(TILE)/6_final.def south --write flow/pins/rename_tile_south.txt
	$(PYTHON) scripts/pin_order.py $(TOP)/6_final.def south --write flow/pins/rename_top_south.txt

check-tile-floorplan: $(TILE)/1_floorplan.def
	$(call check_layout,rename_tile,floorplan,$<,)

check-tile-placed: $(TILE)/2_place.def
	$(call check_layout,rename_tile,placed,$<,)

check-top-floorplan: $(TOP)/1_floorplan.def $(VIEWS)/rename_tile.lef
	$(call check_layout,rename_top,floorplan,$<,)

check-top-placed: $(TOP)/2_place.def $(TOP)/4_groute.guide $(VIEWS)/rename_tile.lef
	$(call check_layout,rename_top,placed,$<,$(TOP)/4_groute.guide)

# Routed levels
# One session a sign-off mode: constrained endpoints, SDC names, slack, and
# in func also blocks, supplies, routed nets and the router's check.
# Arguments: level, mode, SDC, more variables.
define check_route
	@env FLOW_DIR=$(FLOW) PNR_THREADS=$(PNR_THREADS) CHECK_LEVEL=$(1) SIGNOFF_MODE=$(2) CHECK_BUILD=$(BUILD)/$(1) \
	  CHECK_PENDING=signoff/pending SDC=$(3) $(4) $(PNR) scripts/check_route.tcl \
	  > $(BUILD)/$(1)/check_route_$(2).log 2>&1; \
	status=$$?; grep -E '^check_route|^Error' $(BUILD)/$(1)/check_route_$(2).log; \
	if grep -E '$(PNR_UNMATCHED)' $(BUILD)/$(1)/check_route_$(2).log; then \
	  echo "check_route $(1) $(2): the SDC names something that is not there"; exit 1; fi; \
	grep -q '^check_route $(1) $(2): all passed' $(BUILD)/$(1)/check_route_$(2).log || exit 1; exit $$status
endef

MODES := func shift capture
.PHONY: check-route $(foreach mode,$(MODES),check-route-tile-$(mode) check-route-top-$(mode))
check-route: $(foreach mode,$(MODES),check-route-tile-$(mode) check-route-top-$(mode))

$(foreach mode,$(MODES),check-route-tile-$(mode)): check-route-tile-%: $(TILE)/6_final.odb
	$(call check_route,rename_tile,$*,$(TILE_SDC),)

$(foreach mode,$(MODES),check-route-top-$(mode)): check-route-top-%: $(TOP)/6_final.odb
	$(call check_route,rename_top,$*,$(TOP_SDC),TILE_VIEWS=$(VIEWS))

# Equivalence of the last netlist of each level with its RTL
.PHONY: equivalence
equivalence: $(TILE)/6_final.equiv $(TOP)/6_final.equiv

FORCE:

# Pictures for the documents, scaled down from the stage pictures and
# committed under doc/images
IMAGES := doc/images
images: $(IMAGES)/rename_tile_place.png $(IMAGES)/rename_top_place.png $(IMAGES)/rename_top_congestion.png \
    $(IMAGES)/rename_tile_routed.png $(IMAGES)/rename_top_routed.png $(IMAGES)/rename_top_grid.png \
    $(foreach level,rename_tile rename_top,$(foreach net,VDD VSS,$(IMAGES)/$(level)_$(net)_shift_drop.png)) \
    $(foreach level,rename_tile rename_top,$(foreach net,VDD VSS,$(IMAGES)/$(level)_$(net)_func_drop.png))

# Drop maps of the own shift check, drawn by make own-ir-shift
define drop_map_image
$(IMAGES)/$(1)_$(2)_shift_drop.png: $(BUILD)/own/ir/$(1).$(2).drop.png
	@mkdir -p $$(@D)
	convert $$< -resize 600x -strip $$@
endef
$(foreach level,rename_tile rename_top,$(foreach net,VDD VSS,$(eval $(call drop_map_image,$(level),$(net)))))

# Workload drop maps, drawn by make reports-ir. The maps are drawn a pixel a
# grid point, so they are scaled without smoothing to stay small.
define func_drop_map_image
$(IMAGES)/$(1)_$(2)_func_drop.png: $(BUILD)/reports/ir/func/$(1).$(2).drop.png
	@mkdir -p $$(@D)
	convert $$< -filter point -resize 600x -strip $$@
endef
$(foreach level,rename_tile rename_top,$(foreach net,VDD VSS,$(eval $(call func_drop_map_image,$(level),$(net)))))

$(IMAGES)/rename_tile_place.png: $(TILE)/2_place.png
	@mkdir -p $(@D)
	convert $< -resize 300x -strip $@

$(IMAGES)/rename_top_place.png: $(TOP)/2_place.png
	@mkdir -p $(@D)
	convert $< -resize 900x -strip $@

$(IMAGES)/rename_tile_routed.png: $(TILE)/6_final.png
	@mkdir -p $(@D)
	convert $< -resize 300x -strip $@

$(IMAGES)/rename_top_routed.png: $(TOP)/6_final.png
	@mkdir -p $(@D)
	convert $< -resize 900x -strip $@

$(IMAGES)/rename_top_grid.png: $(TOP)/grid.png
	@mkdir -p $(@D)
	convert $< -resize 900x -strip $@

$(IMAGES)/rename_top_congestion.png: $(TOP)/4_groute_congestion.png
	@mkdir -p $(@D)
	convert $< -resize 900x -strip $@
include scripts/sim.mk
include scripts/own.mk
include scripts/reports.mk
include scripts/eco.mk
include scripts/vt.mk
include scripts/test_mode.mk
