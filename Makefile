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
OPENROAD ?= openroad
PYTHON ?= python3

TILE := $(BUILD)/rename_tile
TOP := $(BUILD)/rename_top
VIEWS := $(TILE)/views
FLOW := flow/pnr
CORNERS := SS FF TT

.PHONY: all layout tile top views pictures images check-layout ci FORCE
all: layout
layout: tile top
tile: $(TILE)/2_place.odb views $(TILE)/2_place.png
top: $(TOP)/3_groute.odb $(TOP)/2_place.png $(TOP)/3_groute_congestion.png
views: $(VIEWS)/rename_tile.lef $(foreach corner,$(CORNERS),$(VIEWS)/rename_tile_$(corner).lib)
# Checks of every landing (the README's test command)
ci:
	scripts/ci.sh

pictures: $(TILE)/2_place.png $(TOP)/2_place.png $(TOP)/3_groute_congestion.png

# Stage stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(PNR)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Runs one layout script with the stage's variables, keeping its log.
# Arguments: script, log, variables.
define run_pnr
	@test -n "$(PNR)" || { echo "PNR is not defined: tools/tools.mk is missing"; exit 1; }
	@start=$$(date +%s); \
	env FLOW_DIR=$(FLOW) PNR_THREADS=$(PNR_THREADS) $(3) $(PNR) $(FLOW)/$(1) > $(2) 2>&1 \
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

# Tile views
# The models are timed without the drivers that the SDC puts on the tile's
# inputs, since the top drives those pins with its own cells.
$(VIEWS)/view.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS)/views.sha: FORCE $(TILE)/2_place.odb $(VIEWS)/view.sdc $(FLOW)/kit.tcl $(FLOW)/tile_views.tcl
	$(stamp)

$(VIEWS)/rename_tile.lef $(VIEWS)/rename_tile_SS.lib &: $(VIEWS)/views.sha
	$(call run_pnr,tile_views.tcl,$(VIEWS)/SS.log,CORNER=SS VIEW_SDC=$(VIEWS)/view.sdc BUILD=$(TILE))

$(VIEWS)/rename_tile_%.lib: $(VIEWS)/views.sha
	$(call run_pnr,tile_views.tcl,$(VIEWS)/$*.log,CORNER=$* VIEW_SDC=$(VIEWS)/view.sdc BUILD=$(TILE))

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

$(TOP)/3_groute.sha: FORCE $(TOP)/2_place.odb $(TOP_SDC) $(VIEWS)/rename_tile_SS.lib \
    $(FLOW)/kit.tcl $(FLOW)/rename_top.tcl $(FLOW)/top_groute.tcl
	$(stamp)

$(TOP)/3_groute.odb $(TOP)/3_groute.guide $(TOP)/3_groute_congestion.map &: $(TOP)/3_groute.sha
	$(call run_pnr,top_groute.tcl,$(TOP)/3_groute.log,$(TOP_VARIABLES))

# Pictures
$(TILE)/2_place.png: $(TILE)/2_place.def $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(TILE)/picture.log 2>&1

$(TOP)/2_place.png: $(TOP)/2_place.def $(VIEWS)/rename_tile.lef $(FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=4000 TILE_LEF=$(VIEWS)/rename_tile.lef \
	  $(OPENROAD) -no_splash -exit $(FLOW)/picture.tcl > $(TOP)/picture.log 2>&1

$(TOP)/3_groute_congestion.png: $(TOP)/3_groute_congestion.map $(FLOW)/congestion_map.py
	$(PYTHON) $(FLOW)/congestion_map.py $< $@

# Floorplan and scan targets
# Runs the layout check on one DEF. Arguments: level, stage, DEF, guides.
define check_layout
	@FLOW_DIR=$(FLOW) CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) CHECK_GUIDES=$(4) \
	  CHECK_TILE_LEF=$(VIEWS)/rename_tile.lef $(OPENROAD) -no_splash -exit scripts/check_layout.tcl \
	  > $(BUILD)/$(1)/check_$(2).log 2>&1; \
	status=$$?; sed -n '/^check_layout/,$$p' $(BUILD)/$(1)/check_$(2).log; exit $$status
endef

.PHONY: check-tile-floorplan check-tile-placed check-top-floorplan check-top-placed
check-layout: check-tile-floorplan check-tile-placed check-top-floorplan check-top-placed

check-tile-floorplan: $(TILE)/1_floorplan.def
	$(call check_layout,rename_tile,floorplan,$<,)

check-tile-placed: $(TILE)/2_place.def
	$(call check_layout,rename_tile,placed,$<,)

check-top-floorplan: $(TOP)/1_floorplan.def $(VIEWS)/rename_tile.lef
	$(call check_layout,rename_top,floorplan,$<,)

check-top-placed: $(TOP)/2_place.def $(TOP)/3_groute.guide $(VIEWS)/rename_tile.lef
	$(call check_layout,rename_top,placed,$<,$(TOP)/3_groute.guide)

FORCE:

# Pictures for the documents, scaled down from the stage pictures and
# committed under doc/images
IMAGES := doc/images
images: $(IMAGES)/rename_tile_place.png $(IMAGES)/rename_top_place.png $(IMAGES)/rename_top_congestion.png

$(IMAGES)/rename_tile_place.png: $(TILE)/2_place.png
	@mkdir -p $(@D)
	convert $< -resize 300x -strip $@

$(IMAGES)/rename_top_place.png: $(TOP)/2_place.png
	@mkdir -p $(@D)
	convert $< -resize 900x -strip $@

$(IMAGES)/rename_top_congestion.png: $(TOP)/3_groute_congestion.png
	@mkdir -p $(@D)
	convert $< -resize 900x -strip $@
