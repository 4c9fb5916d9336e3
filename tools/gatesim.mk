# Gate-level simulations in poppy: scan shift, memory BIST and outputs from reset on
# Included by the project Makefile after tools/tools.mk. Each run is pinned to THREADS threads.

THREADS ?= 4
GATESIM := build/gatesim$(GRADE_SUFFIX)
GATESIM_RUN := THREADS=$(THREADS) tools/gatesim.sh

# Final netlists and their chains
# The shift vectors still come from the placement's chain definitions, because timing repair put
# inverter pairs on some scan paths, which break the per-flop inversion counts that
# scan_patterns.py checks. The hand-off chain definitions, traced through the final netlists,
# prove that order, lengths and polarity are unchanged, so they must be made first.
GATESIM_TILE_NETLIST ?= build/tile$(GRADE_SUFFIX)/final/dtf_tile.v
GATESIM_TILE_CHAINS ?= build/tile$(GRADE_SUFFIX)/place/dtf_tile.chains.json
GATESIM_TILE_TRACED ?= build/handoff$(GRADE_SUFFIX)/dtf_tile/dtf_tile.chains.json
GATESIM_TOP_NETLIST ?= build/top$(GRADE_SUFFIX)/final/dtf_top.v
GATESIM_TOP_CHAINS ?= build/top$(GRADE_SUFFIX)/place/dtf_top.chains.json
GATESIM_TOP_TRACED ?= build/handoff$(GRADE_SUFFIX)/dtf_top/dtf_top.chains.json

# Cell models
# The kit has models of its R cells only. The L and SL cells have the same functions, so their
# models are renamed copies. The UDPs are guarded and defined once.
GATESIM_KIT := $(PLATFORM_DIR)/verilog/stdcell
GATESIM_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
GATESIM_CELLS := $(foreach group,$(GATESIM_GROUPS),$(GATESIM_KIT)/asap7sc7p5t_$(group).v) \
  $(foreach vt,L SL,$(foreach group,$(GATESIM_GROUPS),$(GATESIM)/cells/$(group)_$(vt).v)) $(GATESIM_KIT)/empty.v
GATESIM_ICG := $(GATESIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(GATESIM_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
GATESIM_SRAMS := models/sram_fault.v models/fakeram7_128x64.v models/fakeram_256x64.v models/fakeram7_256x32.v

$(GATESIM)/cells/%_L.v: $(GATESIM_KIT)/asap7sc7p5t_%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATESIM)/cells/%_SL.v: $(GATESIM_KIT)/asap7sc7p5t_%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Sources of each level
# The gate-level tests come from the patched copy of them, and a grade's bench runs at its clock.
GATESIM_JSON = $(shell test -f $(1) && python3 -c 'import json; print(" ".join($(2)))' < $(1))
GATESIM_TILE_RTL := $(call GATESIM_JSON,designs/dtf_tile.json,json.load(open(0))["files"])
GATESIM_TOP_RTL := $(call GATESIM_JSON,design.json,json.load(open(0))["files"])
GATESIM_BENCH := $(call GATESIM_JSON,design.json,f for f in json.load(open(0))["bench"]["files"] if f.startswith("tb/"))
GATESIM_TESTS := $(GATE_BENCH)/tests/gate
GATESIM_JTAG := tb/jtag_master.sv
GATESIM_PERIOD := $(if $(GRADE),+period_ns=$(call GATESIM_JSON,designs/dtf_top$(GRADE_SUFFIX).json,\
	[str(json.load(open(0))["clocks"][0]["period_ns"])]))

# clk period of the reset runs, from each level's design file at the grade
# The bench prints the period it was given, and a run passes only if that is the design file's.
GATESIM_CLK = $(call GATESIM_JSON,$(1),["%.3f" % clock["period_ns"] for clock in json.load(open(0))["clocks"] if clock["port"] == "clk"])
GATESIM_TILE_CLK := $(call GATESIM_CLK,designs/dtf_tile$(GRADE_SUFFIX).json)
GATESIM_TOP_CLK := $(call GATESIM_CLK,$(if $(GRADE),designs/dtf_top$(GRADE_SUFFIX).json,design.json))
GATESIM_TILE_CLK_LINE := '^RESET X clk period $(GATESIM_TILE_CLK) ns'
GATESIM_TOP_CLK_LINE := '^RESET X clk period $(GATESIM_TOP_CLK) ns'
# Reset benches at that period: copies of the committed ones, whose clk is fixed at 1.25 ns
GATESIM_RESET := $(GATESIM)/reset_bench

$(GATESIM_RESET)/%_reset_tb.sv: $(GATESIM_TESTS)/%_reset_tb.sv scripts/reset_bench_clock.py
	@mkdir -p $(@D)
	scripts/reset_bench_clock.py $< $@

GATESIM_TILE := $(GATESIM_CELLS) $(GATESIM_TILE_NETLIST)
GATESIM_TOP := $(GATESIM_CELLS) $(GATESIM_SRAMS) $(GATESIM_TILE_NETLIST) $(GATESIM_TOP_NETLIST)

# Macros of the top's reset runs, NAME=VALUE each, for a bench that names registers of the design
GATESIM_TOP_RESET_DEFINES :=
GATESIM_TOP_RTL_RESET_DEFINES :=
GATESIM_TOP_RESET_BENCH = $(GATESIM_JTAG) $(GATESIM_TESTS)/unknown_monitor.sv $(GATESIM_RESET)/top_reset_tb.sv \
	$(addprefix +define+,$(GATESIM_TOP_RESET_DEFINES))

.PHONY: gatesim gatesim-tile gatesim-top gatesim-bist gatesim-selftest gatesim-selftest-tile gatesim-selftest-top

# Shift vectors from the chain definitions
$(GATESIM)/tile_shift/vectors/in.mem: $(GATESIM_TILE_CHAINS) $(GATESIM_TILE_TRACED) scripts/scan_patterns.py
	scripts/scan_patterns.py --tile $< --out $(@D)

$(GATESIM)/top_shift/vectors/in.mem: $(GATESIM_TILE_CHAINS) $(GATESIM_TOP_CHAINS) $(GATESIM_TILE_TRACED) \
	$(GATESIM_TOP_TRACED) scripts/scan_patterns.py
	scripts/scan_patterns.py --tile $(GATESIM_TILE_CHAINS) --top $(GATESIM_TOP_CHAINS) --out $(@D)

# Tile: shift through its four chains, outputs from reset on in the netlist and the RTL
gatesim-tile: $(GATESIM_TILE) $(GATESIM_TILE_RTL) $(GATESIM)/tile_shift/vectors/in.mem $(GATESIM_RESET)/tile_reset_tb.sv
	@$(GATESIM_RUN) pass $(GATESIM)/tile_shift/sim.log '^SHIFT PASS' -- --top tile_shift_tb $(GATESIM_TILE) \
	  $(GATESIM_TESTS)/scan_shift_checker.sv $(GATESIM_TESTS)/tile_shift_tb.sv +vectors=$(GATESIM)/tile_shift/vectors
	@$(GATESIM_RUN) pass $(GATESIM)/tile_reset/sim.log '^RESET X PASS' $(GATESIM_TILE_CLK_LINE) -- --top tile_reset_tb $(GATESIM_TILE) \
	  $(GATESIM_TESTS)/unknown_monitor.sv $(GATESIM_RESET)/tile_reset_tb.sv +period_ns=$(GATESIM_TILE_CLK)
	@$(GATESIM_RUN) pass $(GATESIM)/tile_reset_rtl/sim.log '^RESET X PASS' $(GATESIM_TILE_CLK_LINE) -- --top tile_reset_tb $(GATESIM_TILE_RTL) \
	  $(GATESIM_ICG) $(GATESIM_TESTS)/unknown_monitor.sv $(GATESIM_RESET)/tile_reset_tb.sv +period_ns=$(GATESIM_TILE_CLK)

# Top with the tile's netlist in place: shift through all 36 chains, outputs from reset on
gatesim-top: $(GATESIM_TOP) $(GATESIM_TOP_RTL) $(GATESIM)/top_shift/vectors/in.mem $(GATESIM_RESET)/top_reset_tb.sv
	@$(GATESIM_RUN) pass $(GATESIM)/top_shift/sim.log '^SHIFT PASS' -- --top top_shift_tb $(GATESIM_TOP) \
	  $(GATESIM_JTAG) $(GATESIM_TESTS)/scan_shift_checker.sv $(GATESIM_TESTS)/top_shift_tb.sv \
	  +vectors=$(GATESIM)/top_shift/vectors
	@$(GATESIM_RUN) pass $(GATESIM)/top_reset/sim.log '^RESET X PASS' $(GATESIM_TOP_CLK_LINE) -- --top top_reset_tb $(GATESIM_TOP) \
	  $(GATESIM_TOP_RESET_BENCH) +period_ns=$(GATESIM_TOP_CLK)
	@$(GATESIM_RUN) pass $(GATESIM)/top_reset_rtl/sim.log '^RESET X PASS' $(GATESIM_TOP_CLK_LINE) -- --top top_reset_tb $(GATESIM_TOP_RTL) \
	  $(GATESIM_ICG) $(GATESIM_SRAMS) $(GATESIM_JTAG) $(GATESIM_TESTS)/unknown_monitor.sv $(GATESIM_RESET)/top_reset_tb.sv \
	  $(addprefix +define+,$(GATESIM_TOP_RTL_RESET_DEFINES)) +period_ns=$(GATESIM_TOP_CLK)

# Memory BIST in the self-checking bench, unchanged: every memory passes from AHB, and one stuck bit
# in each macro type is named from the TAP
GATESIM_FAULTS := u_hit_table_L2b:77:5 u_doublet_list_12:200:63:0 u_neighbor_list_out:3:31

gatesim-bist: $(GATESIM_TOP) $(GATESIM_BENCH)
	@$(GATESIM_RUN) pass $(GATESIM)/bist_ahb/sim.log '^BENCH PASS' -- --top dtf_tb $(GATESIM_TOP) $(GATESIM_BENCH) \
	  +test=bist_ahb $(GATESIM_PERIOD)
	@for fault in $(GATESIM_FAULTS); do \
	  $(GATESIM_RUN) pass $(GATESIM)/bist_tap_$${fault%%:*}/sim.log '^BENCH PASS' -- --top dtf_tb $(GATESIM_TOP) \
	    $(GATESIM_BENCH) +test=bist_tap +sram_fault=$$fault $(GATESIM_PERIOD) || exit 1; \
	done

gatesim: gatesim-tile gatesim-top gatesim-bist

# Bad inputs, on which each check must fail as listed
GATESIM_BAD := $(GATESIM)/selftest

$(GATESIM_BAD)/dtf_tile_broken.v: $(GATESIM_TILE_NETLIST) $(GATESIM_TILE_CHAINS) scripts/netlist_fault.py
	scripts/netlist_fault.py $< $@ --break-scan $(GATESIM_TILE_CHAINS) 1 423

$(GATESIM_BAD)/dtf_top_broken.v: $(GATESIM_TOP_NETLIST) $(GATESIM_TOP_CHAINS) scripts/netlist_fault.py
	scripts/netlist_fault.py $< $@ --break-scan $(GATESIM_TOP_CHAINS) 2 2000

$(GATESIM_BAD)/dtf_tile_x.v: $(GATESIM_TILE_NETLIST) scripts/netlist_fault.py
	scripts/netlist_fault.py $< $@ --x-output res_valid

$(GATESIM_BAD)/dtf_top_x.v: $(GATESIM_TOP_NETLIST) scripts/netlist_fault.py
	scripts/netlist_fault.py $< $@ --x-output hit2_ready

# A chain definition whose first chain claims the wrong inversion
$(GATESIM_BAD)/dtf_tile_parity.chains.json: $(GATESIM_TILE_CHAINS)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); chain = design["chains"][0]; \
	  chain["inverting"] = not chain["inverting"]; json.dump(design, open(sys.argv[2], "w"), indent=1)' $< $@

gatesim-selftest-tile: $(GATESIM_CELLS) $(GATESIM_BAD)/dtf_tile_broken.v $(GATESIM_BAD)/dtf_tile_x.v \
	$(GATESIM)/tile_shift/vectors/in.mem $(GATESIM_BAD)/dtf_tile_parity.chains.json $(GATESIM_RESET)/tile_reset_tb.sv
	@if scripts/scan_patterns.py --tile $(GATESIM_BAD)/dtf_tile_parity.chains.json --out $(GATESIM_BAD)/parity \
	  > $(GATESIM_BAD)/parity.log 2>&1; then echo "gatesim parity: FAIL, a wrong inversion was taken"; exit 1; fi
	@grep -qE 'chain 0 with [0-9]+ flops is listed inverting=' $(GATESIM_BAD)/parity.log \
	  && echo "gatesim parity: failed as expected" && sed 's/^/  /' $(GATESIM_BAD)/parity.log
	@$(GATESIM_RUN) fail $(GATESIM_BAD)/tile_shift_broken/sim.log '^SHIFT FAIL: chain 1:' 'dtf_tile, 1 failures' \
	  -- --top tile_shift_tb $(GATESIM_CELLS) $(GATESIM_BAD)/dtf_tile_broken.v $(GATESIM_TESTS)/scan_shift_checker.sv \
	  $(GATESIM_TESTS)/tile_shift_tb.sv +vectors=$(GATESIM)/tile_shift/vectors
	@$(GATESIM_RUN) fail $(GATESIM_BAD)/tile_reset_x/sim.log 'RESET X FAIL: res_valid is x' 'dtf_tile, 1 failures' \
	  $(GATESIM_TILE_CLK_LINE) -- --top tile_reset_tb $(GATESIM_CELLS) $(GATESIM_BAD)/dtf_tile_x.v $(GATESIM_TESTS)/unknown_monitor.sv \
	  $(GATESIM_RESET)/tile_reset_tb.sv +period_ns=$(GATESIM_TILE_CLK)
	@if $(GATESIM_RUN) pass $(GATESIM_BAD)/tile_reset_period/sim.log '^RESET X PASS' $(GATESIM_TILE_CLK_LINE) -- \
	  --top tile_reset_tb $(GATESIM_TILE) $(GATESIM_TESTS)/unknown_monitor.sv $(GATESIM_RESET)/tile_reset_tb.sv \
	  +period_ns=1.0 > $(GATESIM_BAD)/tile_reset_period.log; then \
	  echo "gatesim tile_reset_period: FAIL, a run at 1 ns was taken for one at $(GATESIM_TILE_CLK) ns"; exit 1; fi
	@grep -q "no line matches ^RESET X clk period $(GATESIM_TILE_CLK) ns" $(GATESIM_BAD)/tile_reset_period.log \
	  || { cat $(GATESIM_BAD)/tile_reset_period.log; echo "gatesim tile_reset_period: FAIL, not on its period"; exit 1; }
	@echo "gatesim tile_reset_period: failed as expected" \
	  && grep -E 'clk period|no line' $(GATESIM_BAD)/tile_reset_period.log | sed 's/^/  /'
	@if scripts/reset_bench_clock.py $(GATESIM_TESTS)/unknown_monitor.sv $(GATESIM_BAD)/no_clock.sv \
	  > $(GATESIM_BAD)/no_clock.log 2>&1; then echo "gatesim no_clock: FAIL, a bench without its clk line was copied"; exit 1; fi
	@grep -q 'expected exactly one' $(GATESIM_BAD)/no_clock.log && echo "gatesim no_clock: failed as expected" \
	  && sed 's/^/  /' $(GATESIM_BAD)/no_clock.log

gatesim-selftest-top: $(GATESIM_TOP) $(GATESIM_BENCH) $(GATESIM_BAD)/dtf_top_broken.v $(GATESIM_BAD)/dtf_top_x.v \
	$(GATESIM)/top_shift/vectors/in.mem $(GATESIM_RESET)/top_reset_tb.sv
	@$(GATESIM_RUN) fail $(GATESIM_BAD)/top_shift_broken/sim.log '^SHIFT FAIL: chain 2:' 'eight dtf_tile, 1 failures' \
	  -- --top top_shift_tb $(GATESIM_CELLS) $(GATESIM_SRAMS) $(GATESIM_TILE_NETLIST) $(GATESIM_BAD)/dtf_top_broken.v \
	  $(GATESIM_JTAG) $(GATESIM_TESTS)/scan_shift_checker.sv $(GATESIM_TESTS)/top_shift_tb.sv \
	  +vectors=$(GATESIM)/top_shift/vectors
	@$(GATESIM_RUN) fail $(GATESIM_BAD)/top_shift_no_scan_mode/sim.log 'eight dtf_tile, 36 failures' -- --top top_shift_tb \
	  $(GATESIM_TOP) $(GATESIM_JTAG) $(GATESIM_TESTS)/scan_shift_checker.sv $(GATESIM_TESTS)/top_shift_tb.sv \
	  +vectors=$(GATESIM)/top_shift/vectors +no_scan_mode
	@$(GATESIM_RUN) fail $(GATESIM_BAD)/bist_ahb_fault/sim.log '^BENCH FAIL at .*all memories pass' -- --top dtf_tb \
	  $(GATESIM_TOP) $(GATESIM_BENCH) +test=bist_ahb +sram_fault=u_neighbor_list_in:9:2 $(GATESIM_PERIOD)
	@$(GATESIM_RUN) fail $(GATESIM_BAD)/top_reset_x/sim.log 'RESET X FAIL: hit2_ready is x' 'dtf_top, 1 failures' \
	  $(GATESIM_TOP_CLK_LINE) -- --top top_reset_tb $(GATESIM_CELLS) $(GATESIM_SRAMS) $(GATESIM_TILE_NETLIST) $(GATESIM_BAD)/dtf_top_x.v \
	  $(GATESIM_TOP_RESET_BENCH) +period_ns=$(GATESIM_TOP_CLK)

gatesim-selftest: gatesim-selftest-tile gatesim-selftest-top
