# Command lines of the team's tools, included by the root Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Thread counts are fixed so that runs repeat.
SYNTH_THREADS ?= 4
PNR_THREADS ?= 2
EQUIV_THREADS ?= 2

# Synthesis settings, read by tools/synth.tcl
SYNTH_VT ?= RVT LVT SLVT
SYNTH_EFFORT ?= medium
export SYNTH_THREADS SYNTH_VT SYNTH_EFFORT

# A constraint or source line that synthesis would drop or guess at stops the
# run. Two guesses are expected: assertions are never built (GUESS-109), and
# the tiles' pin times at the top are estimated, since the top is built
# before the tile has a timing view (GUESS-236).
SYNTH = $(GATESYN) --no-guess --allow GUESS-109,GUESS-236 tools/synth.tcl
PNR = $(LAYPNR) -threads $(PNR_THREADS) -exit
# The same with a thread count of its own: $(call PNR_WITH,THREADS)
PNR_WITH = $(LAYPNR) -threads $(1) -exit
# What the layout tool prints for an SDC name that matches nothing
PNR_UNMATCHED = ^\[WARNING STA-0366\]| not found\.$$
SIM = $(POPPY) sim
VERILATE = $(POPPY) verilate
EQUIV = $(EQCHECK)

SYNTH_DIR ?= build/synth
SYNTH_NETLISTS := $(SYNTH_DIR)/rename_tile.v $(SYNTH_DIR)/rename_top.v

RTL_COMMON := rtl/rename_pkg.sv $(wildcard rtl/common/*.sv)
RTL_TILE := $(wildcard rtl/tile/*.sv)
RTL_TOP := $(wildcard rtl/top/*.sv)

# File list of a level from its design JSON; a pattern that matches no file
# stops the build.
define design_files
python3 -c 'import glob, json, sys; \
patterns = json.load(open(sys.argv[1]))["files"]; \
found = [sorted(glob.glob(pattern)) for pattern in patterns]; \
missing = [pattern for pattern, files in zip(patterns, found) if not files]; \
missing and sys.exit("no file matches " + ", ".join(missing)); \
print("\n".join(name for files in found for name in files))' designs/$(1).json
endef

# Synthesis of level $(1), with the modules in $(2) kept as black boxes, from
# the files of design $(3) (the level's own by default), beside the netlist
define synthesize
@mkdir -p $(@D)
$(call design_files,$(or $(3),$(1))) > $(@D)/$(1).f
SYNTH_BLACKBOX="$(2)" $(SYNTH) $(1) $(@D)/$(1).f $@ > $(@D)/$(1).log 2>&1 \
  || { tail -n 30 $(@D)/$(1).log; rm -f $@; exit 1; }
@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/$(1).log
endef

$(SYNTH_DIR)/rename_tile.v: designs/rename_tile.json $(RTL_COMMON) $(RTL_TILE) \
    tools/synth.tcl flow/constraints/rename_tile.sdc
	$(call synthesize,rename_tile)

$(SYNTH_DIR)/rename_top.v: designs/rename_top.json $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP) \
    tools/synth.tcl flow/constraints/rename_top.sdc
	$(call synthesize,rename_top,rename_tile)

# Equivalence of netlist $(2) with the RTL of level $(1), checked in folder
# $(3) with the clocks $(4); the modules in $(5) are black boxes in both.
# Output ports in $(6) are taken off both sides, the job holds the inputs
# of $(7) (name: value) constant, and $(8) (name: value) is the reset,
# held for four cycles, which passes the reset synchronizers. The RTL is
# read from the files of design $(9), the level's own by default. The
# checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one below.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

define prove_equal
@rm -rf $(3) && mkdir -p $(3)/in
$(call design_files,$(or $(9),$(1))) > $(3)/in/sources.f
$(GATESYN) ref --top $(1) $(addprefix --blackbox ,$(5)) $(addprefix --lib ,$(EQUIV_LIBS)) \
  $(addprefix --remove-port ,$(6)) --findings $(3)/in/ref.found -o $(3)/in/ref.v -f $(3)/in/sources.f > $(3)/ref.log 2>&1 \
  || { tail -n 20 $(3)/ref.log; exit 1; }
$(if $(6),python3 scripts/drop_ports.py $(2) $(3)/in/net.v $(1) $(6),cp $(2) $(3)/in/net.v)
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(4),'$(clock)'))]"; \
  echo "control_rule: off"; \
  $(if $(7),echo "constants: {$(7)}";) \
  $(if $(8),echo "reset: {$(8)}"; echo "reset_cycles: 4";) \
  echo "budget_wall_s: 3600"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "report_json: 'report.json'"; } > $(3)/job.yaml
cd $$(realpath $(3)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 5 run.log; exit 1; }
grep -o 'Verdict: .*' $(3)/run.log | tee $@
endef

comma := ,

$(SYNTH_DIR)/rename_tile.equiv: $(SYNTH_DIR)/rename_tile.v
	$(call prove_equal,rename_tile,$<,$(SYNTH_DIR)/rename_tile.equiv.d,clk ring_clk shift_clk)

$(SYNTH_DIR)/rename_top.equiv: $(SYNTH_DIR)/rename_top.v
	$(call prove_equal,rename_top,$<,$(SYNTH_DIR)/rename_top.equiv.d,clk ring_clk test_clk,rename_tile)

# Routed netlists
# A routed netlist is proved equal to the synthesized one, which is proved
# equal to the RTL above, because the repairs rebuild logic between the
# registers and copy some of them: against the RTL directly the top's search
# found no relation between the registers in 2,331 s, while against the
# synthesized netlist, whose registers keep their names, it took seconds.
# The chains drive the scan outputs, which the synthesized netlist ties low,
# so those come off both sides, shift is held off, and registers are matched
# from a reset of four cycles. Arguments: level, netlist, folder, clocks,
# black boxes, and the folder of the synthesized netlist if not SYNTH_DIR.
define prove_routed
@rm -rf $(3) && mkdir -p $(3)/in
python3 scripts/drop_ports.py $(or $(6),$(SYNTH_DIR))/$(1).v $(3)/in/gold.v $(1) scan_out
python3 scripts/drop_ports.py $(2) $(3)/in/net.v $(1) scan_out
$(if $(5),cp $(or $(6),$(SYNTH_DIR))/$(1).equiv.d/in/ref.v.boxes $(3)/in/boxes)
{ echo "input_paths:"; \
  echo "  - $(if $(5),['in/gold.v'$(comma) 'in/boxes'],'in/gold.v')"; \
  echo "  - $(if $(5),['in/net.v'$(comma) 'in/boxes'],'in/net.v')"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(4),'$(clock)'))]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
  echo "reset_cycles: 4"; \
  echo "budget_wall_s: 3600"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "report_json: 'report.json'"; } > $(3)/job.yaml
cd $$(realpath $(3)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 5 run.log; exit 1; }
grep -o 'Verdict: .*' $(3)/run.log | tee $@
endef

build/rename_tile/6_final.equiv: build/rename_tile/6_final.v $(SYNTH_DIR)/rename_tile.equiv
	$(call prove_routed,rename_tile,$<,build/rename_tile/equiv.d,clk ring_clk shift_clk,)

build/rename_top/6_final.equiv: build/rename_top/6_final.v $(SYNTH_DIR)/rename_top.equiv
	$(call prove_routed,rename_top,$<,build/rename_top/equiv.d,clk ring_clk test_clk,rename_tile)

# Release 1.1
# The top's patched copy (build/eco/src, from make eco-sources) is
# synthesized with the 1.0 top's script and settings, and proved against the
# patched RTL. The copy is written again when a patch changes, so a stamp of
# the checksums of its design files stands in for them.
ECO_SYNTH_DIR := build/eco/synth

$(ECO_SYNTH_DIR)/rename_top.sha: FORCE build/eco/src/patched.txt designs/rename_top_eco.json tools/synth.tcl \
    flow/constraints/rename_top.sdc
	@mkdir -p $(@D)
	@set -o pipefail; \
	{ echo "$(SYNTH)"; $(call design_files,rename_top_eco) | xargs -r sha256sum; \
	  sha256sum $(filter-out FORCE build/eco/src/patched.txt,$^); } > $@.new.$$$$ || { rm -f $@.new.$$$$; exit 1; }; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO_SYNTH_DIR)/rename_top.v: $(ECO_SYNTH_DIR)/rename_top.sha
	$(call synthesize,rename_top,rename_tile,rename_top_eco)

$(ECO_SYNTH_DIR)/rename_top.equiv: $(ECO_SYNTH_DIR)/rename_top.v
	$(call prove_equal,rename_top,$<,$(ECO_SYNTH_DIR)/rename_top.equiv.d,clk ring_clk test_clk,rename_tile,,,,rename_top_eco)

# The ECO's routed netlist against the patched synthesis
build/rename_top_eco/6_final.equiv: build/rename_top_eco/6_final.v $(ECO_SYNTH_DIR)/rename_top.equiv
	$(call prove_routed,rename_top,$<,build/rename_top_eco/equiv.d,clk ring_clk test_clk,rename_tile,$(ECO_SYNTH_DIR))

# Release 1.2
# The recovered netlists against the synthesis of their level: the tile's of
# 1.0 and the top's patched one of 1.1
build/rename_tile_vt/6_final.equiv: build/rename_tile_vt/6_final.v $(SYNTH_DIR)/rename_tile.equiv
	$(call prove_routed,rename_tile,$<,build/rename_tile_vt/equiv.d,clk ring_clk shift_clk,)

build/rename_top_vt/6_final.equiv: build/rename_top_vt/6_final.v $(ECO_SYNTH_DIR)/rename_top.equiv
	$(call prove_routed,rename_top,$<,build/rename_top_vt/equiv.d,clk ring_clk test_clk,rename_tile,$(ECO_SYNTH_DIR))

# Release 1.3
# The top's copy with both releases' patches (build/test_mode/src, from make
# test-mode-sources), synthesized and proved as release 1.1's, and the ECO's
# routed netlist against it
TEST_MODE_SYNTH_DIR := build/test_mode/synth

$(TEST_MODE_SYNTH_DIR)/rename_top.sha: FORCE build/test_mode/src/patched.txt designs/rename_top_test_mode.json \
    tools/synth.tcl flow/constraints/rename_top.sdc
	@mkdir -p $(@D)
	@set -o pipefail; \
	{ echo "$(SYNTH)"; $(call design_files,rename_top_test_mode) | xargs -r sha256sum; \
	  sha256sum $(filter-out FORCE build/test_mode/src/patched.txt,$^); } > $@.new.$$$$ || { rm -f $@.new.$$$$; exit 1; }; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(TEST_MODE_SYNTH_DIR)/rename_top.v: $(TEST_MODE_SYNTH_DIR)/rename_top.sha
	$(call synthesize,rename_top,rename_tile,rename_top_test_mode)

$(TEST_MODE_SYNTH_DIR)/rename_top.equiv: $(TEST_MODE_SYNTH_DIR)/rename_top.v
	$(call prove_equal,rename_top,$<,$(TEST_MODE_SYNTH_DIR)/rename_top.equiv.d,clk ring_clk test_clk,rename_tile,,,,rename_top_test_mode)

build/rename_top_test_mode/6_final.equiv: build/rename_top_test_mode/6_final.v $(TEST_MODE_SYNTH_DIR)/rename_top.equiv
	$(call prove_routed,rename_top,$<,build/rename_top_test_mode/equiv.d,clk ring_clk test_clk,rename_tile,$(TEST_MODE_SYNTH_DIR))

# Every tool that the flow calls must be on the path
.PHONY: tool-check
tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  $$tool --version 2>&1 | head -n 1; \
	done
