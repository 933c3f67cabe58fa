# Release 1.3: node 0's TEST register, an ECO of the routed top of 1.2

TEST_MODE := $(BUILD)/test_mode
TEST_MODE_SRC := $(TEST_MODE)/src
TEST_MODE_BENCH_ONLY := $(TEST_MODE)/bench_only
TEST_MODE_RTL_PATCH ?= eco/test_mode/rtl.patch
TEST_MODE_BENCH_PATCH ?= eco/test_mode/bench.patch
TOP_TEST_MODE := $(BUILD)/rename_top_test_mode
TEST_MODE_VIEWS := $(TOP_TEST_MODE)/views

# Patched copies
# Release 1.1's patches first, then this release's. The bench patch alone
# on the RTL of 1.1 is the copy on which the new checks must fail.
$(TEST_MODE)/sources.sha: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; \
	{ find $(ECO_TREES) -type f | LC_ALL=C sort | xargs sha256sum; \
	  sha256sum $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(TEST_MODE_RTL_PATCH) $(TEST_MODE_BENCH_PATCH); } \
	  > $@.new.$$$$ || { rm -f $@.new.$$$$; echo "test mode: cannot read the sources or patches"; exit 1; }; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi

TEST_MODE_BENCH_FOLDERS := $(subst $(eval) ,$(comma),$(ECO_BENCH_PATCH_TOUCHES))

$(TEST_MODE_SRC)/patched.txt: $(TEST_MODE)/sources.sha
	$(call eco_copy,$(TEST_MODE_SRC),$(ECO_RTL_PATCH):$(ECO_RTL_PATCH_TOUCHES) \
	  $(ECO_BENCH_PATCH):$(TEST_MODE_BENCH_FOLDERS) $(TEST_MODE_RTL_PATCH):$(ECO_RTL_PATCH_TOUCHES) \
	  $(TEST_MODE_BENCH_PATCH):$(TEST_MODE_BENCH_FOLDERS))

$(TEST_MODE_BENCH_ONLY)/patched.txt: $(TEST_MODE)/sources.sha
	$(call eco_copy,$(TEST_MODE_BENCH_ONLY),$(ECO_RTL_PATCH):$(ECO_RTL_PATCH_TOUCHES) \
	  $(ECO_BENCH_PATCH):$(TEST_MODE_BENCH_FOLDERS) $(TEST_MODE_BENCH_PATCH):$(TEST_MODE_BENCH_FOLDERS))

.PHONY: test-mode-sources
test-mode-sources: $(TEST_MODE_SRC)/patched.txt $(TEST_MODE_BENCH_ONLY)/patched.txt

# ECO stage
# The script edits the routed top of 1.2 by hand, timed with the recovered
# tile's views.
TEST_MODE_VARIABLES = LEVEL=rename_top SDC=$(TOP_SDC) TILE_VIEWS=$(VT_VIEWS) START=$(VT_TOP)/6_final.odb \
  BUILD=$(TOP_TEST_MODE)

$(TOP_TEST_MODE)/6_final.sha: FORCE $(VT_TOP)/6_final.odb $(TOP_SDC) $(VT_VIEWS)/rename_tile_SS.lib \
    $(VT_VIEWS)/rename_tile_FF.lib $(FLOW)/kit.tcl $(FLOW)/stage.tcl $(FLOW)/rename_top.tcl $(FLOW)/top_test_mode_eco.tcl
	$(late_stamp)

$(TOP_TEST_MODE)/6_final.odb $(TOP_TEST_MODE)/6_final.def $(TOP_TEST_MODE)/6_final.v $(TOP_TEST_MODE)/6_final.spef \
    $(TOP_TEST_MODE)/6_final_drc.rpt $(TOP_TEST_MODE)/eco_changes.txt &: $(TOP_TEST_MODE)/6_final.sha
	$(call run_pnr,top_test_mode_eco.tcl,$(TOP_TEST_MODE)/6_final.log,$(TEST_MODE_VARIABLES),late)

$(TOP_TEST_MODE)/6_final.gds: $(TOP_TEST_MODE)/6_final.def $(VT_TILE)/6_final.gds $(VT_VIEWS)/rename_tile.lef $(FLOW)/gds.py
	$(call stream_gds,$<,$@,rename_top,$(VT_TILE)/6_final.gds,$(VT_VIEWS)/rename_tile.lef)

$(TOP_TEST_MODE)/6_final.png: $(TOP_TEST_MODE)/6_final.def $(VT_VIEWS)/rename_tile.lef $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=4000 TILE_LEF=$(VT_VIEWS)/rename_tile.lef \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(TOP_TEST_MODE)/picture_final.log 2>&1

# Views, one corner a session as the earlier tops'
$(TEST_MODE_VIEWS)/view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(TEST_MODE_VIEWS)/views.sha: FORCE $(TOP_TEST_MODE)/6_final.odb $(TEST_MODE_VIEWS)/view.sdc \
    $(foreach corner,$(CORNERS),$(VT_VIEWS)/rename_tile_$(corner).lib) $(FLOW)/kit.tcl $(FLOW)/stage.tcl \
    $(FLOW)/top_views.tcl
	$(late_stamp)

$(TEST_MODE_VIEWS)/rename_top.lef $(TEST_MODE_VIEWS)/rename_top_SS.lib &: $(TEST_MODE_VIEWS)/views.sha
	$(call run_pnr,top_views.tcl,$(TEST_MODE_VIEWS)/SS.log,CORNER=SS VIEW_SDC=$(TEST_MODE_VIEWS)/view.sdc TILE_VIEWS=$(VT_VIEWS) BUILD=$(TOP_TEST_MODE),late)

$(TEST_MODE_VIEWS)/rename_top_%.lib: $(TEST_MODE_VIEWS)/views.sha
	$(call run_pnr,top_views.tcl,$(TEST_MODE_VIEWS)/$*.log,CORNER=$* VIEW_SDC=$(TEST_MODE_VIEWS)/view.sdc TILE_VIEWS=$(VT_VIEWS) BUILD=$(TOP_TEST_MODE),late)

TEST_MODE_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(TEST_MODE_VIEWS)/rename_top_$(mode)_$(corner).sdc))

$(TEST_MODE_MODE_SDC): $(TEST_MODE_VIEWS)/rename_top_%.sdc: $(TOP_TEST_MODE)/6_final.odb $(TOP_TEST_MODE)/6_final.spef \
    $(TOP_SDC) $(foreach corner,$(CORNERS),$(VT_VIEWS)/rename_tile_$(corner).lib) scripts/handoff/resolve_sdc.tcl \
    scripts/handoff/figures.tcl
	$(call resolve_sdc,$*,$(TOP_TEST_MODE)/6_final.odb,$(TOP_TEST_MODE)/6_final.spef,$(TOP_SDC),TILE_VIEWS=$(VT_VIEWS))

.PHONY: test-mode test-mode-views equivalence-test-mode
test-mode: $(TOP_TEST_MODE)/6_final.gds test-mode-views $(TOP_TEST_MODE)/6_final.png
test-mode-views: $(TEST_MODE_VIEWS)/rename_top.lef $(foreach corner,$(CORNERS),$(TEST_MODE_VIEWS)/rename_top_$(corner).lib) \
    $(TEST_MODE_MODE_SDC)

# The patched synthesis against the patched RTL, and the ECO's routed
# netlist against the patched synthesis
equivalence-test-mode: $(TEST_MODE)/synth/rename_top.equiv $(TOP_TEST_MODE)/6_final.equiv

# Checks of the patched top
# The routed-level check reads the stitch's chain ends from the 1.0 top's
# placement log, since no ECO since then moved a flop or stitched anything.
.PHONY: check-route-test-mode $(foreach mode,$(MODES),check-route-test-mode-$(mode))
check-route-test-mode: $(foreach mode,$(MODES),check-route-test-mode-$(mode))

$(foreach mode,$(MODES),check-route-test-mode-$(mode)): check-route-test-mode-%: $(TOP_TEST_MODE)/6_final.odb $(TOP)/2_place.log
	$(call check_route,rename_top_test_mode,$*,$(TOP_SDC),TILE_VIEWS=$(VT_VIEWS) CHECK_STITCH_LOG=$(TOP)/2_place.log)

# Own checks and netlist simulations of the patched top beside the
# recovered tile, each in a folder of its own
OWN_TEST_MODE := $(BUILD)/own_test_mode
GATESIM_TEST_MODE := $(BUILD)/gatesim_test_mode
TEST_MODE_LEVEL_VARIABLES = TILE_ROUTED=$(VT_TILE)/6_final.odb TILE_ROUTED_NETLIST=$(VT_TILE)/6_final.v \
  TILE_SPEF=$(VT_TILE)/6_final.spef TILE_VIEWS=$(VT_VIEWS) TOP_ROUTED=$(TOP_TEST_MODE)/6_final.odb \
  TOP_ROUTED_NETLIST=$(TOP_TEST_MODE)/6_final.v TOP_SPEF=$(TOP_TEST_MODE)/6_final.spef
TEST_MODE_GATESIM_VARIABLES = GATESIM_DIR=$(GATESIM_TEST_MODE) SCAN_TILE_DEF=$(VT_TILE)/6_final.def \
  SCAN_TILE_LEF=$(VT_VIEWS)/rename_tile.lef SCAN_TOP_DEF=$(TOP_TEST_MODE)/6_final.def TB_DIR=$(TEST_MODE_SRC)/tb \
  RESET_DESIGN=rename_top_test_mode

.PHONY: own-checks-test-mode own-scan-clocks-test-mode gatesim-test-mode
own-checks-test-mode:
	@$(MAKE) --no-print-directory own-checks OWN_OUT=$(OWN_TEST_MODE) $(TEST_MODE_LEVEL_VARIABLES) $(VT_FLAT_FLOORS)

own-scan-clocks-test-mode:
	@$(MAKE) --no-print-directory own-scan-clocks OWN_OUT=$(OWN_TEST_MODE) $(TEST_MODE_LEVEL_VARIABLES)

gatesim-test-mode: $(TEST_MODE_SRC)/patched.txt
	@$(MAKE) --no-print-directory gatesim $(TEST_MODE_GATESIM_VARIABLES)

# Reports of release 1.3 in build/reports, with the patched top and the
# whole runs of both levels
.PHONY: reports-test-mode reports-ir-test-mode
reports-test-mode:
	@$(MAKE) --no-print-directory reports-flat reports-timing reports-clocks $(TEST_MODE_LEVEL_VARIABLES)

reports-ir-test-mode:
	@$(MAKE) --no-print-directory reports-ir $(TEST_MODE_LEVEL_VARIABLES) TILE_SIGNOFF_RUN=$(BUILD)/signoff/rename_tile_vt \
	  TOP_SIGNOFF_RUN=$(BUILD)/signoff/rename_top_test_mode

# Pictures of the patched top: the whole routed top, and the area of the
# edits with every added cell marked, drawn without signal wires
TEST_MODE_PICTURE_AREA := 75 25 105 50
$(TOP_TEST_MODE)/eco_cells.png: $(TOP_TEST_MODE)/6_final.def $(TOP_TEST_MODE)/eco_changes.txt $(VT_VIEWS)/rename_tile.lef \
    $(FLOW)/picture_area.tcl scripts/mark_cells.py
	awk '$$1 == "added" {print $$2}' $(TOP_TEST_MODE)/eco_changes.txt > $(TOP_TEST_MODE)/eco_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TOP_TEST_MODE)/eco_area.png PICTURE_WIDTH=1000 \
	  PICTURE_AREA="$(TEST_MODE_PICTURE_AREA)" PICTURE_CELLS=$(TOP_TEST_MODE)/eco_cells.txt \
	  PICTURE_BOXES=$(TOP_TEST_MODE)/eco_boxes.txt TILE_LEF=$(VT_VIEWS)/rename_tile.lef \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture_area.tcl > $(TOP_TEST_MODE)/picture_eco.log 2>&1
	python3 scripts/mark_cells.py $(TOP_TEST_MODE)/eco_area.png $@ "$(TEST_MODE_PICTURE_AREA)" $(TOP_TEST_MODE)/eco_boxes.txt

.PHONY: images-test-mode
images-test-mode: $(IMAGES)/rename_top_test_mode_routed.png $(IMAGES)/rename_top_test_mode_cells.png

$(IMAGES)/rename_top_test_mode_routed.png: $(TOP_TEST_MODE)/6_final.png
	@mkdir -p $(@D)
	convert $< -resize 900x -strip $@

$(IMAGES)/rename_top_test_mode_cells.png: $(TOP_TEST_MODE)/eco_cells.png
	@mkdir -p $(@D)
	convert $< -colors 64 -strip PNG8:$@
