# Parts of the engine: floorplan comparison of a grade, the DROPPED flag register and run order
# Included by the project Makefile after the own checks and the hand-off.

.PHONY: floorplan-compare floorplan-compare-selftest grade-flag-selftest after-signoff

# Floorplan against the released layouts
# A grade drops into the released engine's slot, so the outline, pin order and places and macro
# places of each level's final DEF must equal those of release 1.0, and the top's bump feed points
# those of the released file. Like the other own checks, this reads what the build holds.
COMPARE := $(CHECKS)/compare
COMPARE_TILE_DEF ?= $(TILE)/final/dtf_tile.def
COMPARE_TOP_DEF ?= $(TOP)/final/dtf_top.def
COMPARE_TOP_BUMPS ?= $(TOP)/floorplan/dtf_top.bumps.toml
COMPARE_TILE_REFERENCE ?= build/tile/final/dtf_tile.def
COMPARE_TOP_REFERENCE ?= build/top/final/dtf_top.def
COMPARE_BUMP_REFERENCE := signoff/dtf_top.bumps.toml

floorplan-compare:
	@test -n "$(GRADE)" || { echo "floorplan-compare: the released grade is its own reference, set GRADE"; exit 1; }
	@mkdir -p $(COMPARE)
	-scripts/compare_floorplan.py --def $(COMPARE_TILE_DEF) --reference $(COMPARE_TILE_REFERENCE) > $(COMPARE)/tile.log 2>&1
	-scripts/compare_floorplan.py --def $(COMPARE_TOP_DEF) --reference $(COMPARE_TOP_REFERENCE) \
	  --bumps $(COMPARE_TOP_BUMPS) $(COMPARE_BUMP_REFERENCE) > $(COMPARE)/top.log 2>&1
	$(call checks_summary,floorplan-compare,$(COMPARE)/tile.log $(COMPARE)/top.log,compare_floorplan)

# Bad inputs of the comparison
# Each case spoils a copy of one of the grade's inputs and must fail on the item it spoiled.
floorplan-compare-selftest: CHECKS_SELFTEST := $(CHECKS)/compare_selftest

floorplan-compare-selftest:
	rm -rf $(CHECKS_SELFTEST)
	mkdir -p $(CHECKS_SELFTEST)

# A tile pin 0.216 um east along the north edge, an SRAM of the top 1 um east, the first VDD feed point
# 2 um north, and a reference that is missing
	python3 scripts/bad_inputs.py move-pin $(COMPARE_TILE_DEF) $(CHECKS_SELFTEST)/pin.def --pin res_valid --microns 0.216
	python3 scripts/bad_inputs.py move-macro $(COMPARE_TOP_DEF) $(CHECKS_SELFTEST)/macro.def \
	  --instance u_doublet_list_12.u_mem --microns 1
	python3 scripts/bad_inputs.py move-feed-point $(COMPARE_TOP_BUMPS) $(CHECKS_SELFTEST)/bumps.toml --microns 2
	$(call checks_expect_failure,compare_pin,scripts/compare_floorplan.py --def $(CHECKS_SELFTEST)/pin.def \
	  --reference $(COMPARE_TILE_REFERENCE),^pins +FAIL .* 1 with other shapes or places res_valid)
	$(call checks_expect_failure,compare_macro,scripts/compare_floorplan.py --def $(CHECKS_SELFTEST)/macro.def \
	  --reference $(COMPARE_TOP_REFERENCE),^macros +FAIL .* 1 moved or turned u_doublet_list_12.u_mem)
	$(call checks_expect_failure,compare_bumps,scripts/compare_floorplan.py --def $(COMPARE_TOP_DEF) \
	  --reference $(COMPARE_TOP_REFERENCE) --bumps $(CHECKS_SELFTEST)/bumps.toml $(COMPARE_BUMP_REFERENCE),^bumps +FAIL .*bumps.toml differs from)
	$(call checks_expect_failure,compare_missing,scripts/compare_floorplan.py --def $(COMPARE_TILE_DEF) \
	  --reference $(CHECKS_SELFTEST)/none.def,^inputs +FAIL .*none.def)
	@echo "floorplan-compare-selftest: pass, the comparison failed on every bad input"

ifneq ($(GRADE),)
own-checks: floorplan-compare
checks-selftest: floorplan-compare-selftest
endif

# Gate-level runs
# The gate-level benches come from the patched copy that the project Makefile makes, which must exist
# before any run starts.
gatesim-tile gatesim-top gatesim-bist gatesim-selftest-tile gatesim-selftest-top: $(GATE_BENCH)/applied.log
$(GATESIM_TESTS)/%.sv: $(GATE_BENCH)/applied.log ;

# The DROPPED flag is a synthesized register. The reset runs name its output net, which synthesis
# numbers, so it is read from the netlist. A flop with QN alone gives the flag's complement, which is
# unknown exactly when the flag is.
GRADE_FLAG := $(GATESIM)/dropped_flag.txt

$(GRADE_FLAG): $(GATESIM_TOP_NETLIST)
	@mkdir -p $(@D)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  found = re.findall(r"^\s*\w+\s+\\?(u_regs\.dropped(?:\$$\S*)?)\s+\(([^;]*)\);", text, re.M); \
	  len(found) == 1 or sys.exit(f"{sys.argv[1]}: {len(found)} instances of u_regs.dropped"); \
	  pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found[0][1])); net = pins.get("Q", pins.get("QN", "")).strip(); \
	  re.fullmatch(r"[A-Za-z_]\w*", net) or sys.exit(f"{found[0][0]}: output net \"{net}\" is not a plain name"); \
	  print(found[0][0], net)' $< > $@.new
	mv $@.new $@
	cat $@

# The name is read when a run's commands are expanded, after make has written the file.
GATESIM_TOP_RESET_DEFINES = DROPPED_FLAG=dut.$(word 2,$(file <$(GRADE_FLAG)))
GATESIM_TOP_RTL_RESET_DEFINES := DROPPED_FLAG=dut.u_regs.dropped

gatesim-top gatesim-selftest-top: $(GRADE_FLAG)

# Bad input of the flag check: the netlist with the flag register's D unknown, so the flag stays
# unknown after reset and STATUS reads it so
GRADE_FLAG_X := $(GATESIM)/selftest/dtf_top_flag_x.v

$(GRADE_FLAG_X): $(GATESIM_TOP_NETLIST) $(GRADE_FLAG) scripts/netlist_fault.py
	scripts/netlist_fault.py $< $@ --x-input '$(word 1,$(file <$(GRADE_FLAG)))' D

grade-flag-selftest: $(GATESIM_CELLS) $(GATESIM_SRAMS) $(GATESIM_TILE_NETLIST) $(GRADE_FLAG_X) $(GATE_BENCH)/applied.log $(GATESIM_RESET)/top_reset_tb.sv
	@$(GATESIM_RUN) fail $(GATESIM)/selftest/top_reset_flag_x/sim.log 'RESET X FAIL: DROPPED is x' \
	  'RESET X FAIL: STATUS reads' 'dtf_top, 3 failures' $(GATESIM_TOP_CLK_LINE) -- --top top_reset_tb $(GATESIM_CELLS) $(GATESIM_SRAMS) \
	  $(GATESIM_TILE_NETLIST) $(GRADE_FLAG_X) $(GATESIM_TOP_RESET_BENCH) +period_ns=$(GATESIM_TOP_CLK)

gatesim-selftest: grade-flag-selftest

# Checks, gate-level runs and hand-off of a part, after its sign-off runs
after-signoff:
	$(MAKE) --no-print-directory own-checks gatesim handoff
