# Scan shift simulation of the layout netlists and reset simulation of the RTL

GATESIM_DIR ?= build/gatesim
GATESIM_TIMEOUT ?= 900
OPENROAD ?= openroad

# Layouts, routed once the router has run
SCAN_TILE_DEF ?= $(firstword $(wildcard build/rename_tile/6_final.def) build/rename_tile/2_place.def)
SCAN_TOP_DEF ?= $(firstword $(wildcard build/rename_top/6_final.def) build/rename_top/2_place.def)
SCAN_TILE_LEF ?= build/rename_tile/views/rename_tile.lef
SCAN_TILE_OUT := $(GATESIM_DIR)/rename_tile/$(basename $(notdir $(SCAN_TILE_DEF)))
SCAN_TOP_OUT := $(GATESIM_DIR)/rename_top/$(basename $(notdir $(SCAN_TOP_DEF)))

# Benches, and the design whose RTL the reset simulation reads
TB_DIR ?= tb
RESET_DESIGN ?= rename_top

# Plusargs, and a chain list in place of the layout's
SCAN_SHIFT_ARGS ?=
SCAN_CHAIN_LIST ?=
RESET_SIM_ARGS ?=

.PHONY: gatesim scan-shift-tile scan-shift-top reset-sim
gatesim: scan-shift-tile scan-shift-top reset-sim

# Cell models
# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are renamed copies under the build folder.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
  SEQ_RVT_TT_220101

$(GATESIM_DIR)/cells/cells.f:
	@mkdir -p $(@D)
	@for group in $(CELL_MODEL_GROUPS); do \
	  model=$(CELL_MODEL_DIR)/asap7sc7p5t_$$group.v; \
	  test -r $$model || { echo "gatesim: no cell model $$model" >&2; exit 1; }; \
	  for flavor in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $(@D)/$${group%%_*}_$$flavor.v || exit 1; \
	    echo $(@D)/$${group%%_*}_$$flavor.v; \
	  done; \
	done > $@.new
	@mv $@.new $@

# Netlist, chain list, capture map and mux watch of one DEF
# No layout file is a prerequisite, so that a simulation never starts a
# layout stage. A stamp of their checksums stands in for them. The
# arguments of scan_netlist are the level, the DEF, the output folder and
# further variables.
define scan_stamp
@mkdir -p $(@D)
@for file in $(1); do test -r $$file || { echo "gatesim: cannot read $$file" >&2; exit 1; }; done
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define scan_netlist
@SCAN_LEVEL=$(1) SCAN_DEF=$(2) SCAN_OUT=$(3) $(4) timeout $(GATESIM_TIMEOUT) \
  $(OPENROAD) -no_splash -exit scripts/scan_shift/scan_netlist.tcl > $(3)/netlist.log 2>&1 \
  || { tail -n 20 $(3)/netlist.log; echo "gatesim: netlist of $(2) failed, see $(3)/netlist.log"; exit 1; }
@grep '^scan_netlist:' $(3)/netlist.log
endef

.PHONY: gatesim-inputs
gatesim-inputs:

$(SCAN_TILE_OUT)/inputs.sha: gatesim-inputs
	$(call scan_stamp,$(SCAN_TILE_DEF) scripts/scan_shift/scan_netlist.tcl)

$(SCAN_TOP_OUT)/inputs.sha: gatesim-inputs
	$(call scan_stamp,$(SCAN_TOP_DEF) $(SCAN_TILE_LEF) scripts/scan_shift/scan_netlist.tcl)

$(SCAN_TILE_OUT)/netlist.v $(SCAN_TILE_OUT)/chains.txt $(SCAN_TILE_OUT)/capture.txt $(SCAN_TILE_OUT)/watch.sv &: \
    $(SCAN_TILE_OUT)/inputs.sha
	$(call scan_netlist,rename_tile,$(SCAN_TILE_DEF),$(SCAN_TILE_OUT))

$(SCAN_TOP_OUT)/netlist.v $(SCAN_TOP_OUT)/chains.txt $(SCAN_TOP_OUT)/capture.txt $(SCAN_TOP_OUT)/watch.sv &: \
    $(SCAN_TOP_OUT)/inputs.sha $(SCAN_TILE_OUT)/chains.txt $(SCAN_TILE_OUT)/capture.txt
	$(call scan_netlist,rename_top,$(SCAN_TOP_DEF),$(SCAN_TOP_OUT),SCAN_TILE_LEF=$(SCAN_TILE_LEF) SCAN_TILE_LISTS=$(SCAN_TILE_OUT))

# Runs a testbench and passes only on its closing line. Arguments: log,
# closing line, simulator arguments.
define simulate
@test -n "$(SIM)" || { echo "gatesim: SIM is not defined, tools/tools.mk is missing" >&2; exit 1; }
@rm -f $(1)
@timeout $(GATESIM_TIMEOUT) $(SIM) $(3) > $(1) 2>&1; \
  status=$$?; \
  grep -E '^(ERROR|FATAL)' $(1) | head -n 20; \
  grep -E '^(capture|shift checks|protocol faults|dec_ready rose|data outputs|control output|$(2)|RESET FAIL|SCAN FAIL)' $(1); \
  [ $$status -eq 124 ] && echo "gatesim: time-out after $(GATESIM_TIMEOUT) s"; \
  [ $$status -eq 0 ] && grep -qx '$(2)' $(1) \
    || { echo "gatesim: failed (exit $$status), see $(1)"; exit 1; }
endef

SCAN_TB_FILES := $(TB_DIR)/scan_shift_pkg.sv $(TB_DIR)/scan_clock_watch.sv

scan-shift-tile: $(GATESIM_DIR)/cells/cells.f $(SCAN_TILE_OUT)/netlist.v
	@echo "gatesim: tile scan shift on $(SCAN_TILE_DEF)"
	$(call simulate,$(SCAN_TILE_OUT)/scan_shift.log,SCAN PASS,-f $(GATESIM_DIR)/cells/cells.f \
	  $(SCAN_TILE_OUT)/netlist.v $(SCAN_TB_FILES) $(SCAN_TILE_OUT)/watch.sv $(TB_DIR)/scan_shift_tile_tb.sv \
	  --top scan_shift_tile_tb +chains=$(or $(SCAN_CHAIN_LIST),$(SCAN_TILE_OUT)/chains.txt) \
	  +capture=$(SCAN_TILE_OUT)/capture.txt $(SCAN_SHIFT_ARGS))

scan-shift-top: $(GATESIM_DIR)/cells/cells.f $(SCAN_TILE_OUT)/netlist.v $(SCAN_TOP_OUT)/netlist.v
	@echo "gatesim: top scan shift on $(SCAN_TOP_DEF) with tiles from $(SCAN_TILE_DEF)"
	$(call simulate,$(SCAN_TOP_OUT)/scan_shift.log,SCAN PASS,-f $(GATESIM_DIR)/cells/cells.f \
	  $(SCAN_TILE_OUT)/netlist.v $(SCAN_TOP_OUT)/netlist.v $(SCAN_TB_FILES) $(SCAN_TILE_OUT)/watch.sv \
	  $(SCAN_TOP_OUT)/watch.sv $(TB_DIR)/scan_shift_tb.sv --top scan_shift_tb \
	  +chains=$(or $(SCAN_CHAIN_LIST),$(SCAN_TOP_OUT)/chains.txt) +capture=$(SCAN_TOP_OUT)/capture.txt \
	  $(SCAN_SHIFT_ARGS))

# Reset simulation
reset-sim: $(GATESIM_DIR)/cells/cells.f
	@mkdir -p $(GATESIM_DIR)/reset
	@$(call design_files,$(RESET_DESIGN)) > $(GATESIM_DIR)/reset/rtl.f
	@test -s $(GATESIM_DIR)/reset/rtl.f || { echo "gatesim: no RTL file list for $(RESET_DESIGN)" >&2; exit 1; }
	$(call simulate,$(GATESIM_DIR)/reset/reset_sim.log,RESET PASS,-f $(GATESIM_DIR)/cells/cells.f \
	  -f $(GATESIM_DIR)/reset/rtl.f $(TB_DIR)/reset_tb.sv --top reset_tb $(RESET_SIM_ARGS))
