# Revision 1.1: a metal-only ECO on the routed top of release 1.0
# The project Makefile included this file up to commit 1b7aeb0, where the committed RTL, bench and
# model are those of 1.0 and the patches in eco/ turn a copy of them into 1.1, in build/eco1/src.
# It runs at that commit. The sources now hold 1.1's change, and revision 1.2 is a new layout.

ECO1 := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := design.json $(shell find rtl tb model tests -type f 2>/dev/null | sort)

.PHONY: eco1-src

# Patched copy of the sources
$(ECO1)/src/inputs.sha: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	$(content_stamp)

$(ECO1)/src/applied.log: $(ECO1)/src/inputs.sha
	rm -rf $(ECO1)/src/rtl $(ECO1)/src/tb $(ECO1)/src/model $(ECO1)/src/tests $(ECO1)/src/design.json
	cp -r design.json rtl tb model tests $(ECO1)/src/
	for p in $(ECO1_PATCHES); do echo "patch $$p"; patch -s -p1 -d $(ECO1)/src < $$p || exit 1; done > $@.new
	mv $@.new $@

eco1-src: $(ECO1)/src/applied.log

# Design description of 1.1 for sign-off: the patched copy of that of 1.0, with its RTL, bench,
# cases and model taken from the patched copy too
$(ECO1)/design.json: $(ECO1)/src/applied.log
	python3 -c 'import json, sys; d = json.load(open("$(ECO1)/src/design.json")); p = lambda f: "$(ECO1)/src/" + f; \
	  d["files"] = [p(f) for f in d["files"]]; d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = [p(f) for f in d["bench"]["data"]]; d["model"] = p(d["model"]); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@.new
	mv $@.new $@

ECO1_RTL = $(addprefix $(ECO1)/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
# (the file list itself is not patched)

# Synthesis of the patched RTL, as the top's: the netlist that the ECO's equivalence check reads
$(ECO1)/synth/inputs.sha: $(ECO1)/src/applied.log tools/synth.tcl $(TOP_SDC) $(TILE_VIEWS)/dtf_tile_slow.lib FORCE
	$(content_stamp)

$(ECO1)/synth/dtf_top.v: $(ECO1)/synth/inputs.sha
	$(SYNTHESIZE) top=dtf_top out=$(@D) sdc=constraints/top/func.sdc macro_libs=$(TOP_MACRO_LIBS) blackboxes=dtf_tile \
	  -- $(ECO1_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

eco1-synth: $(ECO1)/synth/dtf_top.v
eco1-design: $(ECO1)/design.json
.PHONY: eco1-synth eco1-design

# Netlist edit on the routed top of 1.0 and the routes of the changed nets
ECO1_FLOW := flow/top/settings.tcl flow/top/views.tcl flow/common/libraries.tcl flow/eco1/settings.tcl
ECO1_LAYOUT = TILE_VIEWS=$(TOP_TILE_VIEWS) $(LAYOUT)

$(ECO1)/edit/inputs.sha: $(TOP_FINAL)/dtf_top.odb $(TOP_FINAL)/dtf_top.def $(ECO1_FLOW) $(TOP_ROUTED_VIEWS) \
	flow/eco1/edit.tcl flow/eco1/change.tcl tools/layout_hooks.tcl FORCE
	$(content_stamp)

$(ECO1)/edit/dtf_top_routed.odb $(ECO1)/edit/dtf_top.def &: $(ECO1)/edit/inputs.sha
	$(ECO1_LAYOUT) flow/eco1/edit.tcl > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; exit 1; }
	grep -E '^(eco: [0-9]+ gates|eco: nets|route)' $(@D)/edit.log

# Final database, netlist, parasitics and timing
$(ECO1)/final/inputs.sha: $(ECO1)/edit/dtf_top_routed.odb $(ECO1_FLOW) $(TOP_ROUTED_VIEWS) flow/common/checks.tcl \
	flow/common/modes.tcl $(TOP_SDC) flow/eco1/finish.tcl tools/layout_hooks.tcl FORCE
	$(content_stamp)

$(ECO1)/final/dtf_top.odb $(ECO1)/final/dtf_top.def $(ECO1)/final/dtf_top.v $(ECO1)/final/dtf_top.spef &: \
	$(ECO1)/final/inputs.sha
	$(ECO1_LAYOUT) flow/eco1/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	grep -E '^(timing|route|change)' $(@D)/finish.log

# GDS: the same streaming and merge as the top of 1.0
$(ECO1)/final/dtf_top.gds: $(ECO1)/final/dtf_top.def $(TILE_FINAL)/dtf_tile.gds $(TOP_TILE_VIEWS)/dtf_tile.lef \
	flow/common/stream_gds.py flow/top/merge_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_SRAM_LEFS)) \
	  --lef $(TOP_TILE_VIEWS)/dtf_tile.lef $(addprefix --gds ,$(TOP_CELL_GDS)) --allow-empty fakeram --allow-empty dtf_tile \
	  --out $(@D)/dtf_top.cells.gds > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	$(PYTHON_EXE) flow/top/merge_gds.py --top $(@D)/dtf_top.cells.gds --block $(TILE_FINAL)/dtf_tile.gds --out $@.new \
	  >> $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	mv $@.new $@
	rm -f $(@D)/dtf_top.cells.gds
	grep -E '^(stream|merge):' $(@D)/stream.log

eco1-edit: $(ECO1)/edit/dtf_top_routed.odb
eco1-final: $(ECO1)/final/dtf_top.def
eco1-gds: $(ECO1)/final/dtf_top.gds
eco1-backend: eco1-design eco1-synth eco1-gds

# Whole sign-off of revision 1.1
eco1-signoff: eco1-backend signoff/dtf_top.bumps.toml
	signoff run -j $(SIGNOFF_JOBS) signoff/dtf_top_eco1.toml $(SIGNOFF_FLAGS) --out build/signoff/dtf_top_eco1

.PHONY: eco1-edit eco1-final eco1-gds eco1-backend eco1-signoff

# Hand-off views of 1.1: the top's from the ECO's final layout and the TAP of the patched RTL, the
# tile's as in 1.0
ECO1_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF=$(ECO1)/handoff HANDOFF_TOP_FINAL=$(ECO1)/final \
	HANDOFF_TAP_RTL=$(ECO1)/src/rtl/top/jtag_tap.sv HANDOFF_TAP_REVISION=1.1

# The ECO adds no flop to a chain. The chain definitions traced through its final netlist must match
# the placement's of 1.0, which the shift vectors still come from. The gate-level runs need them, and
# the hand-off waits for them, so that two makes never write them at once.
eco1-chains: eco1-src
	$(ECO1_HANDOFF_MAKE) $(ECO1)/handoff/dtf_top/dtf_top.chains.json

eco1-handoff: eco1-src eco1-chains
	$(ECO1_HANDOFF_MAKE) handoff

eco1-handoff-check: eco1-src eco1-chains
	$(ECO1_HANDOFF_MAKE) handoff-check

# Gate-level runs of 1.1: shift through all 36 chains, the four-state reset run on the netlist and on
# the RTL with the DROPPED flag among the signals checked, and BIST from AHB and the TAP, with the
# patched bench
ECO1_BENCH = $(addprefix $(ECO1)/src/,$(shell python3 -c 'import json; \
	print(" ".join(f for f in json.load(open("$(ECO1)/src/design.json"))["bench"]["files"] if f.startswith("tb/")))'))
ECO1_GATESIM_MAKE = $(MAKE) --no-print-directory GATESIM=$(ECO1)/gatesim GATESIM_TOP_NETLIST=$(ECO1)/final/dtf_top.v \
	GATESIM_TILE_TRACED=$(ECO1)/handoff/dtf_tile/dtf_tile.chains.json \
	GATESIM_TOP_TRACED=$(ECO1)/handoff/dtf_top/dtf_top.chains.json GATESIM_TOP_RTL="$(ECO1_RTL)" \
	GATESIM_BENCH="$(ECO1_BENCH)" GATESIM_TESTS=$(ECO1)/src/tests/gate GATESIM_JTAG=$(ECO1)/src/tb/jtag_master.sv \
	GATESIM_TOP_RESET_DEFINES=DROPPED_FLAG=dut.eco1_dropped GATESIM_TOP_RTL_RESET_DEFINES=DROPPED_FLAG=dut.u_regs.dropped

eco1-gatesim: eco1-src eco1-chains
	$(ECO1_GATESIM_MAKE) gatesim-top gatesim-bist

# Bad input of the flag check: the netlist with the core reset taken off the flag flop's D gate, so
# the flag starts unknown and stays so, since the reset run never clears it
ECO1_FLAG_X := $(ECO1)/gatesim/selftest/dtf_top_flag_x.v

$(ECO1_FLAG_X): $(ECO1)/final/dtf_top.v
	@mkdir -p $(@D)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); gate = re.search(r"[^;]*\.Y\(eco1_dropped_d\)\);", text); \
	  new, count = re.subn(r"\.(\w+)\((?!eco1_dropped_none\)|eco1_dropped_d\))[^)]*\)", r".\1(1'"'"'b0)", gate.group(0)); \
	  assert count == 1, f"{count} reset inputs on the flag gate"; \
	  open(sys.argv[2], "w").write(text[:gate.start()] + new + text[gate.end():])' $< $@

eco1-flag-selftest: $(GATESIM_CELLS) $(GATESIM_SRAMS) $(GATESIM_TILE_NETLIST) $(ECO1_FLAG_X) $(GATESIM_RESET)/top_reset_tb.sv
	@$(GATESIM_RUN) fail $(GATESIM)/selftest/top_reset_flag_x/sim.log 'RESET X FAIL: DROPPED is x' \
	  'RESET X FAIL: STATUS reads' 'dtf_top, 3 failures' -- --top top_reset_tb $(GATESIM_CELLS) $(GATESIM_SRAMS) \
	  $(GATESIM_TILE_NETLIST) $(ECO1_FLAG_X) $(GATESIM_TOP_RESET_BENCH)

eco1-gatesim-selftest: eco1-src
	$(ECO1_GATESIM_MAKE) eco1-flag-selftest

# Own checks of 1.1: flat timing and the summed IR drop from the sign-off run of dtf_top_eco1 and the
# tile's, and the floorplan and scan targets on the ECO's final layout. That check reads a level's
# build folder, so the ECO's gets the final DEF of 1.1 beside the placement's chain file and bumps of
# 1.0, which the ECO leaves as they are. Like the own checks of 1.0, these read what the build holds
# and make nothing first.
ECO1_LAYOUT_FOLDER := $(ECO1)/checks/layout

eco1-checks:
	@mkdir -p $(ECO1_LAYOUT_FOLDER)/final $(ECO1_LAYOUT_FOLDER)/place $(ECO1_LAYOUT_FOLDER)/floorplan
	@for file in final/dtf_top.def place/dtf_top.chains.json floorplan/dtf_top.bumps.csv; do \
	  case $$file in final/*) source=$(ECO1)/$$file ;; *) source=$(TOP)/$$file ;; esac; \
	  ln -sfn $$(realpath -m --relative-to=$(ECO1_LAYOUT_FOLDER)/$${file%/*} $$source) $(ECO1_LAYOUT_FOLDER)/$$file; \
	done
	CHECK_SPARE_NETS='eco1_*' $(MAKE) --no-print-directory CHECKS=$(ECO1)/checks CHECKS_TOP_SIGNOFF=build/signoff/dtf_top_eco1 \
	  TOP=$(ECO1_LAYOUT_FOLDER) own-checks

# Checks, gate-level runs and hand-off of 1.1, after its sign-off run
eco1-after-signoff: eco1-checks eco1-gatesim eco1-handoff

.PHONY: eco1-handoff eco1-handoff-check eco1-chains eco1-gatesim eco1-flag-selftest eco1-gatesim-selftest eco1-checks \
	eco1-after-signoff
