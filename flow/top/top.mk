# Engine top: synthesis with the hardened tile, floorplan, placement, reports
# Included by the project Makefile, which gives the tool commands, THREADS and content_stamp.

TOP := build/top$(GRADE_SUFFIX)
TOP_CONSTRAINTS := constraints/top$(GRADE_SUFFIX)
TOP_RTL := $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The tile's views follow the grade. Only the command line may name others, because a make that
# runs another grade passes its own value down in the environment.
ifneq ($(origin TILE_VIEWS),command line)
TILE_VIEWS := build/tile$(GRADE_SUFFIX)/views
endif
export TILE_VIEWS

# Bump feed points: the released grade's file is committed, and another grade writes its own, which
# the grade's checks compare with it
TOP_BUMPS := $(if $(GRADE),$(TOP)/floorplan/dtf_top.bumps.toml,signoff/dtf_top.bumps.toml)
TOP_MODES := func shift bist jtag
comma := ,
empty :=
space := $(empty) $(empty)

# A grade's mode files read the released grade's clocks, ports and crossings
TOP_SDC := $(addprefix $(TOP_CONSTRAINTS)/,$(addsuffix .sdc,$(TOP_MODES))) $(addprefix constraints/top/,clocks.sdc ports.sdc crossings.sdc)
TOP_SRAM_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_128x64.lib fakeram_256x64.lib fakeram7_256x32.lib)
TOP_SRAM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_128x64.lef fakeram_256x64.lef fakeram7_256x32.lef)
TOP_MACRO_LIBS := $(subst $(space),$(comma),$(TOP_SRAM_LIBS) $(TILE_VIEWS)/dtf_tile_slow.lib)
TOP_VIEWS := $(TILE_VIEWS)/dtf_tile.lef $(TILE_VIEWS)/dtf_tile_slow.lib $(TILE_VIEWS)/dtf_tile_fast.lib
TOP_SETTINGS := flow/top/settings.tcl $(if $(GRADE),flow/top/settings_$(GRADE).tcl) flow/common/power_test.tcl tools/layout_hooks.tcl $(TOP_POWER_INPUTS)
TOP_FLOW := flow/common/libraries.tcl flow/common/checks.tcl flow/common/modes.tcl $(TOP_SETTINGS) flow/top/views.tcl

.PHONY: top top-synth top-floorplan top-place top-report top-checks top-equiv top-picture top-bumps clean-top

# Synthesis
# The tile is a black box with its slow view, and the SRAMs are macros.
$(TOP)/synth/inputs.sha: STAMP_EXTRA = $(TOP_SYNTH_OPTIONS)
$(TOP)/synth/inputs.sha: $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(TILE_VIEWS)/dtf_tile_slow.lib design.json $(TOP_SYNTH_INPUTS) FORCE
	$(content_stamp)

$(TOP)/synth/dtf_top.v: $(TOP)/synth/inputs.sha
	$(SYNTHESIZE) top=dtf_top out=$(@D) sdc=$(TOP_CONSTRAINTS)/func.sdc macro_libs=$(TOP_MACRO_LIBS) blackboxes=dtf_tile \
	  $(TOP_SYNTH_OPTIONS) -- $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

# Floorplan: outline, tiles, SRAMs, pins, taps, scan flops, power grid
$(TOP)/floorplan/inputs.sha: $(TOP)/synth/dtf_top.v $(TOP_FLOW) $(TOP_VIEWS) $(TOP_SDC) flow/common/scan_swap.tcl \
	flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl FORCE
	$(content_stamp)

$(TOP)/floorplan/dtf_top.def $(TOP)/floorplan/dtf_top.odb &: $(TOP)/floorplan/inputs.sha
	$(LAYOUT) flow/top/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep -E '^(outline|scan|macros|supplies):' $(@D)/floorplan.log

# Placement: global placement, scan chains, port buffers, repair, legal placement
$(TOP)/place/inputs.sha: $(TOP)/floorplan/dtf_top.odb $(TOP_FLOW) $(TOP_VIEWS) $(TOP_SDC) flow/common/scan_stitch.tcl \
	flow/common/spares.tcl flow/top/scan_chains.tcl flow/top/place.tcl FORCE
	$(content_stamp)

$(TOP)/place/dtf_top.def $(TOP)/place/dtf_top.odb $(TOP)/place/dtf_top.v $(TOP)/place/dtf_top.chains.json &: \
	$(TOP)/place/inputs.sha
	$(LAYOUT) flow/top/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	grep -E '^(scan|chain [0-9]|fence|macros|supplies|constraints):' $(@D)/place.log

# Placed timing in every mode, scan hops and channel congestion
$(TOP)/report/report.log: $(TOP)/place/dtf_top.odb $(TOP_FLOW) $(TOP_SDC) flow/top/scan_chains.tcl flow/top/report.tcl
	@mkdir -p $(@D)
	$(LAYOUT) flow/top/report.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(timing|electrical|cells|scan|channel|global route)' $@

# Equivalence of the placed netlist with the RTL, with the tiles as black boxes and the SRAMs
# compared at their pins
$(TOP)/equiv.log: $(TOP)/place/dtf_top.v $(TOP)/synth/dtf_top.v $(TOP_RTL) $(TILE_VIEWS)/dtf_tile_slow.lib tools/equiv.sh
	CLOCKS="clk hclk jtag_tck" BLACKBOXES=dtf_tile MACRO_LIBS="$(TOP_SRAM_LIBS) $(TILE_VIEWS)/dtf_tile_slow.lib" \
	  RESETS="rst_n=0 hresetn=0 jtag_trst_n=0" \
	  $(EQUIVALENCE) dtf_top $(TOP)/place/dtf_top.v $(TOP)/synth/stages $(TOP)/equiv $(TOP_RTL) > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	grep -E 'Verdict' $@

# Bump feed points for sign-off, a committed file that follows the outline
$(TOP_BUMPS) $(TOP)/floorplan/dtf_top.bumps.csv &: $(TOP)/floorplan/dtf_top.odb flow/top/bumps.tcl $(TOP_SETTINGS)
	$(LAYOUT) flow/top/bumps.tcl > $(TOP)/floorplan/bumps.log 2>&1 || { tail -20 $(TOP)/floorplan/bumps.log; exit 1; }
	grep -E '^bumps:' $(TOP)/floorplan/bumps.log

# Placed layout picture for the README, a committed file drawn from the placed DEF
runs/dtf_top$(GRADE_SUFFIX)_placed.png: $(TOP)/place/dtf_top.def $(TOP_VIEWS) flow/common/picture.tcl flow/common/shrink_picture.py
	PICTURE_DEF=$< PICTURE_PNG=$(TOP)/place/dtf_top.png PICTURE_LEFS="$(TOP_SRAM_LEFS) $(TILE_VIEWS)/dtf_tile.lef" \
	  $(PICTURE) flow/common/picture.tcl > $(TOP)/place/picture.log 2>&1
	$(SHRINK_PICTURE) -rd source=$(TOP)/place/dtf_top.png -rd target=$@ -rd width=1450 >> $(TOP)/place/picture.log 2>&1

top-synth: $(TOP)/synth/dtf_top.v
top-floorplan: $(TOP)/floorplan/dtf_top.def
top-place: $(TOP)/place/dtf_top.def
top-report: $(TOP)/report/report.log
top-equiv: $(TOP)/equiv.log
top-picture: runs/dtf_top$(GRADE_SUFFIX)_placed.png
top-bumps: $(TOP_BUMPS)
top: top-place top-report top-checks

top-checks: $(TOP)/place/dtf_top.def $(TOP_BUMPS)
	scripts/check_floorplan top $(TOP)

# The top's sign-off reads the constraints on the placed DEF before routing
TOP_EARLY_INPUT := $(TOP)/place/dtf_top.def

clean-top:
	rm -rf $(TOP)/synth $(TOP)/floorplan $(TOP)/place $(TOP)/report $(TOP)/equiv $(TOP)/equiv.log
