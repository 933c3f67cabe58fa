# Release 1.2: threshold-voltage recovery on the routed tile of 1.0 and the
# routed ECO top of 1.1, the tile first

VT_TILE := $(BUILD)/rename_tile_vt
VT_TOP := $(BUILD)/rename_top_vt
VT_VIEWS := $(VT_TILE)/views
VT_TOP_VIEWS := $(VT_TOP)/views
VT_TABLE := $(BUILD)/vt/cells_SS.tsv
VT_TYPICAL_TABLE := $(BUILD)/vt/cells_TT.tsv
VT_ROUNDS := 6

# Leakage and delay of every cell, from the kit's Liberty
$(BUILD)/vt/cells_%.tsv: scripts/vt/liberty_table.py
	$(PYTHON) scripts/vt/liberty_table.py $(ASAP7)/lib/NLDM $* $@

# Rounds of the stage and the flat guard. Arguments: variables of the level.
define vt_recover
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	env PNR="$(LATE_PNR)" FLAT_PNR="$(call PNR_WITH,2)" FLOW_DIR=$(FLOW) PNR_THREADS=$(LATE_THREADS) CELL_TABLE=$(VT_TABLE) TOP_SDC=$(TOP_SDC) \
	  ROUNDS=$(VT_ROUNDS) $(1) scripts/vt/recover.sh > $(@D)/recover.log 2>&1 \
	  || { tail -30 $(@D)/recover.log; echo "vt: recovery failed, see $(@D)/recover.log"; exit 1; }; \
	grep -E '^(vt|flat guard):' $(@D)/recover.log | tail -n 16; \
	echo "vt: $(@D)/recover.log in $$(( $$(date +%s) - start )) s"
endef

VT_STAGE_SCRIPTS := $(FLOW)/kit.tcl $(FLOW)/stage.tcl $(FLOW)/vt_swap.tcl $(FLOW)/vt_timing.tcl \
  $(FLOW)/vt_flat_guard.tcl scripts/own/own.tcl scripts/vt/recover.sh

# A stage stamp that holds the level's variables as well. Arguments:
# variables.
define vt_stamp
	@mkdir -p $(@D)
	@{ echo "$(LATE_PNR) ROUNDS=$(VT_ROUNDS) $(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# Tile
# Each level's guard is at least its worst setup at sign-off in 1.1
# (runs/signoff.csv).
VT_TILE_VARIABLES = LEVEL=rename_tile SIGNOFF_SETUP_PS=29.106 SDC=$(TILE_SDC) START=$(TILE)/6_final.odb START_SPEF=$(TILE)/6_final.spef \
  BUILD=$(VT_TILE) FLAT_TOP_NETLIST=$(TOP_ECO)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO)/6_final.spef

$(VT_TILE)/6_final.sha: FORCE $(TILE)/6_final.odb $(TILE)/6_final.v $(TILE)/6_final.spef $(TILE_SDC) $(TOP_SDC) \
    $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef $(VT_TABLE) $(VT_STAGE_SCRIPTS)
	$(call vt_stamp,$(VT_TILE_VARIABLES))

$(VT_TILE)/6_final.odb $(VT_TILE)/6_final.def $(VT_TILE)/6_final.v $(VT_TILE)/6_final.spef \
    $(VT_TILE)/vt_swaps.txt &: $(VT_TILE)/6_final.sha
	$(call vt_recover,$(VT_TILE_VARIABLES))

$(VT_TILE)/6_final.gds: $(VT_TILE)/6_final.def $(FLOW)/gds.py
	$(call stream_gds,$<,$@,rename_tile,)

# Views of the recovered tile, one corner a session as the 1.0 tile's
$(VT_VIEWS)/view.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VT_VIEWS)/views.sha: FORCE $(VT_TILE)/6_final.odb $(VT_VIEWS)/view.sdc $(FLOW)/kit.tcl $(FLOW)/stage.tcl \
    $(FLOW)/tile_views.tcl
	$(late_stamp)

$(VT_VIEWS)/rename_tile.lef $(VT_VIEWS)/rename_tile_SS.lib &: $(VT_VIEWS)/views.sha
	$(call run_pnr,tile_views.tcl,$(VT_VIEWS)/SS.log,CORNER=SS VIEW_SDC=$(VT_VIEWS)/view.sdc BUILD=$(VT_TILE),late)

$(VT_VIEWS)/rename_tile_%.lib: $(VT_VIEWS)/views.sha
	$(call run_pnr,tile_views.tcl,$(VT_VIEWS)/$*.log,CORNER=$* VIEW_SDC=$(VT_VIEWS)/view.sdc BUILD=$(VT_TILE),late)

VT_TILE_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(VT_VIEWS)/rename_tile_$(mode)_$(corner).sdc))

$(VT_TILE_MODE_SDC): $(VT_VIEWS)/rename_tile_%.sdc: $(VT_TILE)/6_final.odb $(VT_TILE)/6_final.spef $(TILE_SDC) \
    scripts/handoff/resolve_sdc.tcl scripts/handoff/figures.tcl
	$(call resolve_sdc,$*,$(VT_TILE)/6_final.odb,$(VT_TILE)/6_final.spef,$(TILE_SDC),)

.PHONY: vt-tile vt-tile-views
vt-tile: $(VT_TILE)/6_final.gds vt-tile-views
vt-tile-views: $(VT_VIEWS)/rename_tile.lef $(foreach corner,$(CORNERS),$(VT_VIEWS)/rename_tile_$(corner).lib) \
    $(VT_TILE_MODE_SDC)

# Top, timed with the recovered tile's views and netlist
VT_TOP_VARIABLES = LEVEL=rename_top SIGNOFF_SETUP_PS=17.559 SDC=$(TOP_SDC) START=$(TOP_ECO)/6_final.odb START_SPEF=$(TOP_ECO)/6_final.spef \
  BUILD=$(VT_TOP) TILE_VIEWS=$(VT_VIEWS) FLAT_TILE_NETLIST=$(VT_TILE)/6_final.v FLAT_TILE_SPEF=$(VT_TILE)/6_final.spef

$(VT_TOP)/6_final.sha: FORCE $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef $(TOP_SDC) \
    $(VT_TILE)/6_final.v $(VT_TILE)/6_final.spef $(foreach corner,SS FF,$(VT_VIEWS)/rename_tile_$(corner).lib) \
    $(VT_TABLE) $(VT_STAGE_SCRIPTS)
	$(call vt_stamp,$(VT_TOP_VARIABLES))

$(VT_TOP)/6_final.odb $(VT_TOP)/6_final.def $(VT_TOP)/6_final.v $(VT_TOP)/6_final.spef \
    $(VT_TOP)/vt_swaps.txt &: $(VT_TOP)/6_final.sha
	$(call vt_recover,$(VT_TOP_VARIABLES))

$(VT_TOP)/6_final.gds: $(VT_TOP)/6_final.def $(VT_TILE)/6_final.gds $(VT_VIEWS)/rename_tile.lef $(FLOW)/gds.py
	$(call stream_gds,$<,$@,rename_top,$(VT_TILE)/6_final.gds,$(VT_VIEWS)/rename_tile.lef)

$(VT_TOP_VIEWS)/view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VT_TOP_VIEWS)/views.sha: FORCE $(VT_TOP)/6_final.odb $(VT_TOP_VIEWS)/view.sdc \
    $(foreach corner,$(CORNERS),$(VT_VIEWS)/rename_tile_$(corner).lib) $(FLOW)/kit.tcl $(FLOW)/stage.tcl \
    $(FLOW)/top_views.tcl
	$(late_stamp)

$(VT_TOP_VIEWS)/rename_top.lef $(VT_TOP_VIEWS)/rename_top_SS.lib &: $(VT_TOP_VIEWS)/views.sha
	$(call run_pnr,top_views.tcl,$(VT_TOP_VIEWS)/SS.log,CORNER=SS VIEW_SDC=$(VT_TOP_VIEWS)/view.sdc TILE_VIEWS=$(VT_VIEWS) BUILD=$(VT_TOP),late)

$(VT_TOP_VIEWS)/rename_top_%.lib: $(VT_TOP_VIEWS)/views.sha
	$(call run_pnr,top_views.tcl,$(VT_TOP_VIEWS)/$*.log,CORNER=$* VIEW_SDC=$(VT_TOP_VIEWS)/view.sdc TILE_VIEWS=$(VT_VIEWS) BUILD=$(VT_TOP),late)

VT_TOP_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(VT_TOP_VIEWS)/rename_top_$(mode)_$(corner).sdc))

$(VT_TOP_MODE_SDC): $(VT_TOP_VIEWS)/rename_top_%.sdc: $(VT_TOP)/6_final.odb $(VT_TOP)/6_final.spef $(TOP_SDC) \
    $(foreach corner,$(CORNERS),$(VT_VIEWS)/rename_tile_$(corner).lib) scripts/handoff/resolve_sdc.tcl scripts/handoff/figures.tcl
	$(call resolve_sdc,$*,$(VT_TOP)/6_final.odb,$(VT_TOP)/6_final.spef,$(TOP_SDC),TILE_VIEWS=$(VT_VIEWS))

$(VT_TOP)/6_final.png: $(VT_TOP)/6_final.def $(VT_VIEWS)/rename_tile.lef $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=4000 TILE_LEF=$(VT_VIEWS)/rename_tile.lef \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(VT_TOP)/picture_final.log 2>&1

.PHONY: vt vt-top vt-top-views equivalence-vt
vt: vt-tile vt-top
vt-top: $(VT_TOP)/6_final.gds vt-top-views
vt-top-views: $(VT_TOP_VIEWS)/rename_top.lef $(foreach corner,$(CORNERS),$(VT_TOP_VIEWS)/rename_top_$(corner).lib) \
    $(VT_TOP_MODE_SDC)

# Each recovered netlist against its level's synthesis: the tile's of 1.0,
# the top's patched one of 1.1
equivalence-vt: $(VT_TILE)/6_final.equiv $(VT_TOP)/6_final.equiv

# Checks of the recovered levels
# The routed-level check reads the stitch's chain ends from the placement
# logs of 1.0, since the recovery moves no flop and stitches nothing, and
# the router's report of the start, since no wire changes ([frozen] layers
# of the sign-off runs).
.PHONY: check-route-vt $(foreach mode,$(MODES),check-route-vt-tile-$(mode) check-route-vt-top-$(mode))
check-route-vt: $(foreach mode,$(MODES),check-route-vt-tile-$(mode) check-route-vt-top-$(mode))

$(foreach mode,$(MODES),check-route-vt-tile-$(mode)): check-route-vt-tile-%: $(VT_TILE)/6_final.odb $(TILE)/2_place.log \
    $(TILE)/6_final_drc.rpt
	$(call check_route,rename_tile_vt,$*,$(TILE_SDC),CHECK_STITCH_LOG=$(TILE)/2_place.log \
	  CHECK_DRC_REPORT=$(TILE)/6_final_drc.rpt)

$(foreach mode,$(MODES),check-route-vt-top-$(mode)): check-route-vt-top-%: $(VT_TOP)/6_final.odb $(TOP)/2_place.log \
    $(TOP_ECO)/6_final_drc.rpt
	$(call check_route,rename_top_vt,$*,$(TOP_SDC),TILE_VIEWS=$(VT_VIEWS) CHECK_STITCH_LOG=$(TOP)/2_place.log \
	  CHECK_DRC_REPORT=$(TOP_ECO)/6_final_drc.rpt)

# Own checks and netlist simulations of the recovered pair, each in a
# folder of its own. Flat timing must also read no worse than 1.1's.
OWN_VT := $(BUILD)/own_vt
GATESIM_VT := $(BUILD)/gatesim_vt
VT_LEVEL_VARIABLES = TILE_ROUTED=$(VT_TILE)/6_final.odb TILE_ROUTED_NETLIST=$(VT_TILE)/6_final.v \
  TILE_SPEF=$(VT_TILE)/6_final.spef TILE_VIEWS=$(VT_VIEWS) TOP_ROUTED=$(VT_TOP)/6_final.odb \
  TOP_ROUTED_NETLIST=$(VT_TOP)/6_final.v TOP_SPEF=$(VT_TOP)/6_final.spef
VT_FLAT_FLOORS = FLAT_SETUP_FLOOR=8.1 FLAT_HOLD_FLOOR=5.5
VT_GATESIM_VARIABLES = GATESIM_DIR=$(GATESIM_VT) SCAN_TILE_DEF=$(VT_TILE)/6_final.def \
  SCAN_TILE_LEF=$(VT_VIEWS)/rename_tile.lef SCAN_TOP_DEF=$(VT_TOP)/6_final.def TB_DIR=$(ECO_SRC)/tb \
  RESET_DESIGN=rename_top_eco

.PHONY: own-checks-vt own-scan-clocks-vt gatesim-vt vt-tile-flat
own-checks-vt:
	@$(MAKE) --no-print-directory own-checks OWN_OUT=$(OWN_VT) $(VT_LEVEL_VARIABLES) $(VT_FLAT_FLOORS)

own-scan-clocks-vt:
	@$(MAKE) --no-print-directory own-scan-clocks OWN_OUT=$(OWN_VT) $(VT_LEVEL_VARIABLES)

gatesim-vt: $(ECO_SRC)/patched.txt
	@$(MAKE) --no-print-directory gatesim $(VT_GATESIM_VARIABLES)

# The recovered tile inside the ECO top, flat, before the top's recovery
vt-tile-flat: $(VT_TILE)/6_final.v $(VT_TILE)/6_final.spef
	@$(MAKE) --no-print-directory own-flat-timing OWN_OUT=$(OWN_VT)/tile_flat \
	  TILE_ROUTED_NETLIST=$(VT_TILE)/6_final.v TILE_SPEF=$(VT_TILE)/6_final.spef \
	  TOP_ROUTED_NETLIST=$(TOP_ECO)/6_final.v TOP_SPEF=$(TOP_ECO)/6_final.spef $(VT_FLAT_FLOORS)

# Reports of release 1.2 in build/reports, with the recovered pair and its
# whole runs
.PHONY: reports-vt reports-ir-vt
reports-vt:
	@$(MAKE) --no-print-directory reports-flat reports-timing reports-clocks $(VT_LEVEL_VARIABLES)

reports-ir-vt:
	@$(MAKE) --no-print-directory reports-ir $(VT_LEVEL_VARIABLES) TILE_SIGNOFF_RUN=$(BUILD)/signoff/rename_tile_vt \
	  TOP_SIGNOFF_RUN=$(BUILD)/signoff/rename_top_vt

# The recovered level from its DEF, in the stage's own timing, against the
# stage's start. No file is a prerequisite, so that the check never starts
# a stage, and a fault can plant a swap in the DEF alone.
.PHONY: check-vt-end-tile check-vt-end-top
check-vt-end-tile:
	@env FLOW_DIR=$(FLOW) PNR_THREADS=$(PNR_THREADS) LEVEL=rename_tile SDC=$(TILE_SDC) LAYOUT=$(VT_TILE)/6_final.def \
	  SPEF=$(VT_TILE)/6_final.spef START_ENDPOINTS=$(VT_TILE)/vt_start_endpoints.txt STAGE_LOG=$$(ls $(VT_TILE)/rounds/stage_*.log | sort -V | tail -1) \
	  $(PNR) $(FLOW)/vt_end_check.tcl > $(VT_TILE)/end_check.log 2>&1; status=$$?; \
	  grep -E '^vt end check|^Error' $(VT_TILE)/end_check.log; exit $$status

check-vt-end-top:
	@env FLOW_DIR=$(FLOW) PNR_THREADS=$(PNR_THREADS) LEVEL=rename_top SDC=$(TOP_SDC) LAYOUT=$(VT_TOP)/6_final.def \
	  SPEF=$(VT_TOP)/6_final.spef TILE_VIEWS=$(VT_VIEWS) START_ENDPOINTS=$(VT_TOP)/vt_start_endpoints.txt STAGE_LOG=$$(ls $(VT_TOP)/rounds/stage_*.log | sort -V | tail -1) \
	  $(PNR) $(FLOW)/vt_end_check.tcl > $(VT_TOP)/end_check.log 2>&1; status=$$?; \
	  grep -E '^vt end check|^Error' $(VT_TOP)/end_check.log; exit $$status
