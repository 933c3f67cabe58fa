# Release 1.1: the functional ECO of the top on the routed 1.0 top

ECO_RTL_PATCH ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_TREES := rtl tb model

# Patched copies
# The copy is rebuilt from the committed sources whenever a source or a
# patch changes in content. It is synced into place by checksum, so files
# that the patches leave alone keep their dates. A patch must apply exactly:
# no fuzz, no reversed hunk, and a dry run first, so that a failing patch
# leaves no half-patched copy.
$(ECO)/sources.sha: FORCE
	@mkdir -p $(@D)
	@set -o pipefail; \
	{ find $(ECO_TREES) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH); } \
	  > $@.new.$$$$ || { rm -f $@.new.$$$$; echo "eco: cannot read the sources or patches"; exit 1; }; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Folders that each patch may touch, after its first path component
ECO_RTL_PATCH_TOUCHES := rtl
ECO_BENCH_PATCH_TOUCHES := tb model

# Applies patches to a fresh copy of the sources and syncs it into a
# folder. A patch that fails removes the folder, so that no stale copy is
# read. Arguments: folder, patches, each as PATCH:FOLDERS with the folders
# it may touch separated by commas.
define eco_copy
	@rm -rf $(1).new && mkdir -p $(1).new
	@cp -r $(ECO_TREES) $(1).new/
	@for entry in $(2); do \
	  patch=$${entry%%:*}; allowed=$${entry#*:}; \
	  touched=$$(grep -E '^\+\+\+ ' $$patch | awk '{print $$2}' | cut -d/ -f2 | sort -u); \
	  for folder in $$touched; do \
	    case ",$$allowed," in *,$$folder,*) ;; \
	      *) echo "eco: $$patch touches $$folder/, which it may not"; rm -rf $(1) $(1).new*; exit 1;; esac; \
	  done; \
	  patch -d $(1).new -p1 --forward --fuzz=0 --batch --dry-run < $$patch > $(1).new.log 2>&1 \
	    || { cat $(1).new.log; echo "eco: $$patch does not apply to $(1)"; rm -rf $(1) $(1).new*; exit 1; }; \
	  patch -d $(1).new -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch < $$patch > $(1).new.log 2>&1 \
	    || { cat $(1).new.log; echo "eco: $$patch failed on $(1)"; rm -rf $(1) $(1).new*; exit 1; }; \
	  echo "$$(sha256sum < $$patch | cut -c1-64)  $$patch" >> $(1).new/patched.txt; \
	done
	@rm -f $(1).new.log
	@touch $(1).new/patched.txt
	@mkdir -p $(1)
	@rsync -r --checksum --delete $(1).new/ $(1)/
	@rm -rf $(1).new
	@touch $(1)/patched.txt
	@echo "eco: $(1) patched with $(foreach entry,$(2),$(firstword $(subst :, ,$(entry))))"
endef

$(ECO_SRC)/patched.txt: $(ECO)/sources.sha
	$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCH):$(ECO_RTL_PATCH_TOUCHES) \
	  $(ECO_BENCH_PATCH):$(subst $(eval) ,$(comma),$(ECO_BENCH_PATCH_TOUCHES)))

# The bench patch alone on the frozen RTL, on which the new checks must fail
$(ECO_BENCH_ONLY)/patched.txt: $(ECO)/sources.sha
	$(call eco_copy,$(ECO_BENCH_ONLY),$(ECO_BENCH_PATCH):$(subst $(eval) ,$(comma),$(ECO_BENCH_PATCH_TOUCHES)))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched.txt $(ECO_BENCH_ONLY)/patched.txt

# ECO stage
# The script edits the routed 1.0 top by hand, with the patched synthesis
# as its reference netlist.
ECO_VARIABLES = LEVEL=rename_top SDC=$(TOP_SDC) TILE_VIEWS=$(VIEWS) START=$(TOP)/6_final.odb BUILD=$(TOP_ECO) \
  ECO_NETLIST=$(ECO_SYNTH_DIR)/rename_top.v

$(TOP_ECO)/6_final.sha: FORCE $(TOP)/6_final.odb $(ECO_SYNTH_DIR)/rename_top.v $(TOP_SDC) \
    $(VIEWS)/rename_tile_SS.lib $(VIEWS)/rename_tile_FF.lib $(FLOW)/kit.tcl $(FLOW)/stage.tcl $(FLOW)/rename_top.tcl \
    $(FLOW)/top_eco.tcl
	$(late_stamp)

$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef \
    $(TOP_ECO)/6_final_drc.rpt $(TOP_ECO)/eco_changes.txt &: $(TOP_ECO)/6_final.sha
	$(call run_pnr,top_eco.tcl,$(TOP_ECO)/6_final.log,$(ECO_VARIABLES),late)

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.def $(TILE)/6_final.gds $(VIEWS)/rename_tile.lef $(FLOW)/gds.py
	$(call stream_gds,$<,$@,rename_top,$(TILE)/6_final.gds,$(VIEWS)/rename_tile.lef)

$(TOP_ECO)/6_final.png: $(TOP_ECO)/6_final.def $(VIEWS)/rename_tile.lef $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=4000 TILE_LEF=$(VIEWS)/rename_tile.lef \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(TOP_ECO)/picture_final.log 2>&1

# Views
# Written as the 1.0 top's are, one corner a session
$(ECO_VIEWS)/view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(ECO_VIEWS)/views.sha: FORCE $(TOP_ECO)/6_final.odb $(ECO_VIEWS)/view.sdc $(VIEWS)/rename_tile_SS.lib \
    $(VIEWS)/rename_tile_FF.lib $(VIEWS)/rename_tile_TT.lib $(FLOW)/kit.tcl $(FLOW)/stage.tcl $(FLOW)/top_views.tcl
	$(late_stamp)

$(ECO_VIEWS)/rename_top.lef $(ECO_VIEWS)/rename_top_SS.lib &: $(ECO_VIEWS)/views.sha
	$(call run_pnr,top_views.tcl,$(ECO_VIEWS)/SS.log,CORNER=SS VIEW_SDC=$(ECO_VIEWS)/view.sdc TILE_VIEWS=$(VIEWS) BUILD=$(TOP_ECO),late)

$(ECO_VIEWS)/rename_top_%.lib: $(ECO_VIEWS)/views.sha
	$(call run_pnr,top_views.tcl,$(ECO_VIEWS)/$*.log,CORNER=$* VIEW_SDC=$(ECO_VIEWS)/view.sdc TILE_VIEWS=$(VIEWS) BUILD=$(TOP_ECO),late)

ECO_MODE_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(ECO_VIEWS)/rename_top_$(mode)_$(corner).sdc))

$(ECO_MODE_SDC): $(ECO_VIEWS)/rename_top_%.sdc: $(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.spef $(TOP_SDC) \
    $(foreach corner,$(CORNERS),$(VIEWS)/rename_tile_$(corner).lib) scripts/handoff/resolve_sdc.tcl scripts/handoff/figures.tcl
	$(call resolve_sdc,$*,$(TOP_ECO)/6_final.odb,$(TOP_ECO)/6_final.spef,$(TOP_SDC),TILE_VIEWS=$(VIEWS))

.PHONY: eco eco-views equivalence-eco
eco: $(TOP_ECO)/6_final.gds eco-views $(TOP_ECO)/6_final.png
eco-views: $(ECO_VIEWS)/rename_top.lef $(foreach corner,$(CORNERS),$(ECO_VIEWS)/rename_top_$(corner).lib) $(ECO_MODE_SDC)

# The patched synthesis against the patched RTL, and the ECO's routed
# netlist against the patched synthesis
equivalence-eco: $(ECO_SYNTH_DIR)/rename_top.equiv $(TOP_ECO)/6_final.equiv

# Checks of the patched top
# The routed-level check reads the stitch's chain ends from the 1.0 top's
# placement log, since the ECO moves no flop and stitches nothing.
.PHONY: check-route-eco $(foreach mode,$(MODES),check-route-eco-$(mode))
check-route-eco: $(foreach mode,$(MODES),check-route-eco-$(mode))

$(foreach mode,$(MODES),check-route-eco-$(mode)): check-route-eco-%: $(TOP_ECO)/6_final.odb $(TOP)/2_place.log
	$(call check_route,rename_top_eco,$*,$(TOP_SDC),TILE_VIEWS=$(VIEWS) CHECK_STITCH_LOG=$(TOP)/2_place.log)

# Own checks and netlist simulations of the ECO top beside the unchanged
# tile, each in a folder of its own so that the 1.0 results stay
OWN_ECO := $(BUILD)/own_eco
GATESIM_ECO := $(BUILD)/gatesim_eco
ECO_TOP_VARIABLES = TOP_ROUTED=$(TOP_ECO)/6_final.odb TOP_ROUTED_NETLIST=$(TOP_ECO)/6_final.v \
  TOP_SPEF=$(TOP_ECO)/6_final.spef
ECO_OWN_VARIABLES = OWN_OUT=$(OWN_ECO) $(ECO_TOP_VARIABLES)
ECO_GATESIM_VARIABLES = GATESIM_DIR=$(GATESIM_ECO) SCAN_TOP_DEF=$(TOP_ECO)/6_final.def \
  TB_DIR=$(ECO_SRC)/tb RESET_DESIGN=rename_top_eco

.PHONY: own-checks-eco own-scan-clocks-eco gatesim-eco
own-checks-eco:
	@$(MAKE) --no-print-directory own-checks $(ECO_OWN_VARIABLES)

own-scan-clocks-eco:
	@$(MAKE) --no-print-directory own-scan-clocks $(ECO_OWN_VARIABLES)

gatesim-eco: $(ECO_SRC)/patched.txt
	@$(MAKE) --no-print-directory gatesim $(ECO_GATESIM_VARIABLES)

# Reports of release 1.1 in build/reports, with the ECO's top and its whole
# run in build/signoff/rename_top_eco
.PHONY: reports-eco reports-ir-eco
reports-eco:
	@$(MAKE) --no-print-directory reports-flat reports-timing reports-clocks $(ECO_TOP_VARIABLES)

reports-ir-eco:
	@$(MAKE) --no-print-directory reports-ir $(ECO_TOP_VARIABLES) TOP_SIGNOFF_RUN=$(BUILD)/signoff/rename_top_eco

# Pictures of the ECO's top: the whole routed top, and the area of the
# edits with every added cell marked, drawn without signal wires
ECO_PICTURE_AREA := 220 0 270 25
$(TOP_ECO)/eco_cells.png: $(TOP_ECO)/6_final.def $(TOP_ECO)/eco_changes.txt $(VIEWS)/rename_tile.lef \
    $(FLOW)/picture_area.tcl scripts/mark_cells.py
	awk '$$1 == "added" {print $$2}' $(TOP_ECO)/eco_changes.txt > $(TOP_ECO)/eco_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TOP_ECO)/eco_area.png PICTURE_WIDTH=1000 \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_CELLS=$(TOP_ECO)/eco_cells.txt PICTURE_BOXES=$(TOP_ECO)/eco_boxes.txt \
	  TILE_LEF=$(VIEWS)/rename_tile.lef $(OPENROAD) -no_splash -exit $(FLOW)/picture_area.tcl > $(TOP_ECO)/picture_eco.log 2>&1
	python3 scripts/mark_cells.py $(TOP_ECO)/eco_area.png $@ "$(ECO_PICTURE_AREA)" $(TOP_ECO)/eco_boxes.txt

.PHONY: images-eco
images-eco: $(IMAGES)/rename_top_eco_routed.png $(IMAGES)/rename_top_eco_cells.png

$(IMAGES)/rename_top_eco_routed.png: $(TOP_ECO)/6_final.png
	@mkdir -p $(@D)
	convert $< -resize 900x -strip $@

$(IMAGES)/rename_top_eco_cells.png: $(TOP_ECO)/eco_cells.png
	@mkdir -p $(@D)
	convert $< -colors 64 -strip PNG8:$@
