# Own checks of the targets that sign-off doesn't measure
# Included by the project Makefile, which gives the tool commands, THREADS, TILE and TOP.

CHECKS ?= build/checks$(GRADE_SUFFIX)
CHECKS_TILE_SIGNOFF ?= build/signoff/dtf_tile$(GRADE_SUFFIX)
CHECKS_TOP_SIGNOFF ?= build/signoff/dtf_top$(GRADE_SUFFIX)

.PHONY: flat-timing ir-sum final-targets own-checks checks-selftest

own-checks: flat-timing ir-sum final-targets

# Lines of the result logs, and a verdict from their closing lines
# $(1) names the check, $(2) the logs, $(3) the closing line's prefix.
define checks_summary
@status=0; \
for log in $(2); do \
  echo "== $$(basename $$log .log)"; \
  grep -hE '^[a-z_]+ +(pass|FAIL|info) ' $$log || true; \
  grep -q '^$(3): .*all checks passed' $$log || status=1; \
done; \
if [ $$status = 0 ]; then echo "$(1): pass"; else echo "$(1): FAIL"; exit 1; fi
endef

# Flat timing of the engine
# Every tile copy is timed from the tile's own netlist and parasitics under the top's constraints, in
# each mode at the slow and the fast corner, one corner a session. The inputs default to the last
# sign-off run of each level, and CORNER in a parasitics path stands for SS or FF.
FLAT := $(CHECKS)/flat
FLAT_MODES ?= func shift bist jtag
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF ?= $(CHECKS_TOP_SIGNOFF)/parasitics/CORNER.spef
FLAT_TILE_NETLIST ?= $(CHECKS_TILE_SIGNOFF)/layout/final.v
FLAT_TILE_SPEF ?= $(CHECKS_TILE_SIGNOFF)/parasitics/CORNER.spef
FLAT_CONSTRAINTS ?= constraints/top$(GRADE_SUFFIX)
# A grade's mode files read the released grade's files from the folder beside their own
FLAT_FILES = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) \
	$(foreach corner,SS FF,$(subst CORNER,$(corner),$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF))) \
	$(wildcard $(FLAT_CONSTRAINTS)/*.sdc $(if $(GRADE),$(FLAT_CONSTRAINTS)/../top/*.sdc)) scripts/flat_timing.tcl \
	flow/common/libraries.tcl flow/common/checks.tcl
FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).log))

$(FLAT)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(FLAT_FILES); do test -f $$file || { echo "flat-timing: $$file is missing"; exit 1; }; done
	@{ sha256sum $(FLAT_FILES); echo "$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) $(FLAT_CONSTRAINTS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT)/%.log: $(FLAT)/inputs.sha
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) \
	  $(LAYOUT) scripts/flat_timing.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

flat-timing: $(FLAT_LOGS)
	$(call checks_summary,flat-timing,$^,flat_timing)

# Static IR drop of both levels added per rail, at 1.25 times the workload's power
IR_TILE_REPORT ?= $(CHECKS_TILE_SIGNOFF)/report.json
IR_TOP_REPORT ?= $(CHECKS_TOP_SIGNOFF)/report.json

ir-sum:
	@mkdir -p $(CHECKS)
	python3 scripts/ir_sum.py --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT) | tee $(CHECKS)/ir_sum.log

# Floorplan and scan targets on the final layout of each level
final-targets:
	@status=0; \
	CHECK_LOGS=$(CHECKS)/final/tile scripts/check_floorplan tile $(TILE) final || status=1; \
	CHECK_LOGS=$(CHECKS)/final/top scripts/check_floorplan top $(TOP) final || status=1; \
	if [ $$status = 0 ]; then echo "final-targets: pass"; else echo "final-targets: FAIL"; exit 1; fi

# Bad inputs, on which each check must fail
# Each case copies a real input, spoils one thing in it and runs the check on the copy. A case passes
# only when the check fails and names the spoiled item, so a crash for another reason doesn't count.
CHECKS_SELFTEST := $(CHECKS)/selftest

define checks_expect_failure
@echo "== $(1)"; \
if $(2) > $(CHECKS_SELFTEST)/$(1).log 2>&1; then \
  echo "$(1): the check passed on its bad input"; exit 1; \
elif grep -qE '$(3)' $(CHECKS_SELFTEST)/$(1).log; then \
  grep -hE '$(3)' $(CHECKS_SELFTEST)/$(1).log | head -3; echo "$(1): failed as it must"; \
else \
  tail -5 $(CHECKS_SELFTEST)/$(1).log; echo "$(1): failed, but not on its bad input"; exit 1; \
fi
endef

# The tile of the other grade, for the summed drop
IR_OTHER_NAME := $(if $(GRADE),dtf_tile,dtf_tile_900)
IR_OTHER_PERIOD := $(if $(filter 900,$(GRADE)),1.25,1.111)

checks-selftest:
	rm -rf $(CHECKS_SELFTEST)
	mkdir -p $(CHECKS_SELFTEST)/constraints $(CHECKS_SELFTEST)/ir $(CHECKS_SELFTEST)/slvt/final $(CHECKS_SELFTEST)/slvt/place \
	  $(CHECKS_SELFTEST)/chain/final $(CHECKS_SELFTEST)/chain/place $(CHECKS_SELFTEST)/hop/final $(CHECKS_SELFTEST)/hop/place \
	  $(CHECKS_SELFTEST)/bumps/floorplan

# Flat timing: the core clock period cut by about 650 ps, which must fail setup by 500 ps or more, and
# a tile parasitics file missing. The released grade sets the period in clocks.sdc (1,250 to 600 ps).
# The 900 MHz grade sets it in each mode file (1,111 to 450 ps), and the copies of those read a copy of
# the released grade's folder beside them. The power-recovered part's mode files read the released
# grade's, so the period is cut in that copy of clocks.sdc.
	cp $(FLAT_CONSTRAINTS)/*.sdc $(CHECKS_SELFTEST)/constraints/
ifeq ($(GRADE),)
	sed -i 's/{ set core_period 1250 }/{ set core_period 600 }/' $(CHECKS_SELFTEST)/constraints/clocks.sdc
	grep -q 'set core_period 600 ' $(CHECKS_SELFTEST)/constraints/clocks.sdc
else ifeq ($(GRADE),900)
	mkdir -p $(CHECKS_SELFTEST)/top
	cp $(FLAT_CONSTRAINTS)/../top/*.sdc $(CHECKS_SELFTEST)/top/
	sed -i 's/^set core_period 1111$$/set core_period 450/' $(CHECKS_SELFTEST)/constraints/func.sdc
	grep -q '^set core_period 450$$' $(CHECKS_SELFTEST)/constraints/func.sdc
else
	mkdir -p $(CHECKS_SELFTEST)/top
	cp $(FLAT_CONSTRAINTS)/../top/*.sdc $(CHECKS_SELFTEST)/top/
	sed -i 's/{ set core_period 1250 }/{ set core_period 600 }/' $(CHECKS_SELFTEST)/top/clocks.sdc
	grep -q 'set core_period 600 ' $(CHECKS_SELFTEST)/top/clocks.sdc
endif
	$(call checks_expect_failure,flat_period,$(MAKE) --no-print-directory flat-timing CHECKS=$(CHECKS_SELFTEST)/period \
	  FLAT_CONSTRAINTS=$(CHECKS_SELFTEST)/constraints FLAT_MODES=func FLAT_CORNERS=slow,^setup +FAIL  func slow: WNS -([5-9][0-9][0-9]|[0-9][0-9][0-9][0-9]+)\.[0-9])
	$(call checks_expect_failure,flat_missing,$(MAKE) --no-print-directory flat-timing CHECKS=$(CHECKS_SELFTEST)/missing \
	  FLAT_TILE_SPEF=$(CHECKS_SELFTEST)/missing/CORNER.spef FLAT_MODES=func FLAT_CORNERS=slow,missing/SS.spef is missing)

# IR drop: the tile's report stands for both levels, with the top's VDD drop raised to 2.3%, and
# with its VSS drop left out. Then the top's own report beside a tile report of the other grade, once
# by its design name and once by its clk period.
	python3 scripts/ir_sum.py --tile $(IR_TILE_REPORT) --top $(IR_TILE_REPORT) > $(CHECKS_SELFTEST)/ir_control.log
	python3 scripts/bad_inputs.py raise-drop $(IR_TILE_REPORT) $(CHECKS_SELFTEST)/ir/raised.json --rail VDD --percent 2.3
	python3 scripts/bad_inputs.py remove-rail $(IR_TILE_REPORT) $(CHECKS_SELFTEST)/ir/no_vss.json --rail VSS
	python3 scripts/bad_inputs.py other-grade $(IR_TILE_REPORT) $(CHECKS_SELFTEST)/ir/other_name.json --name $(IR_OTHER_NAME)
	python3 scripts/bad_inputs.py other-grade $(IR_TILE_REPORT) $(CHECKS_SELFTEST)/ir/other_period.json \
	  --period-ns $(IR_OTHER_PERIOD)
	$(call checks_expect_failure,ir_raised,$(MAKE) --no-print-directory ir-sum CHECKS=$(CHECKS_SELFTEST)/raised \
	  IR_TOP_REPORT=$(CHECKS_SELFTEST)/ir/raised.json IR_TILE_REPORT=$(IR_TILE_REPORT),^drop_VDD +FAIL )
	$(call checks_expect_failure,ir_missing,$(MAKE) --no-print-directory ir-sum CHECKS=$(CHECKS_SELFTEST)/no_vss \
	  IR_TOP_REPORT=$(CHECKS_SELFTEST)/ir/no_vss.json IR_TILE_REPORT=$(IR_TILE_REPORT),no drop for VSS)
	$(call checks_expect_failure,ir_other_name,$(MAKE) --no-print-directory ir-sum CHECKS=$(CHECKS_SELFTEST)/other_name \
	  IR_TILE_REPORT=$(CHECKS_SELFTEST)/ir/other_name.json IR_TOP_REPORT=$(IR_TOP_REPORT),^grade +FAIL  tile $(IR_OTHER_NAME) .*different grades)
	$(call checks_expect_failure,ir_other_period,$(MAKE) --no-print-directory ir-sum CHECKS=$(CHECKS_SELFTEST)/other_period \
	  IR_TILE_REPORT=$(CHECKS_SELFTEST)/ir/other_period.json IR_TOP_REPORT=$(IR_TOP_REPORT),^grade +FAIL .*clk $(IR_OTHER_PERIOD) ns.*different grades)

# Final layout: the tile's final DEF with 40% of its cells moved to SLVT, its first chain cut by
# a tenth, and one chain flop moved 45 um
	cp $(TILE)/place/dtf_tile.chains.json $(CHECKS_SELFTEST)/slvt/place/
	cp $(TILE)/place/dtf_tile.chains.json $(CHECKS_SELFTEST)/hop/place/
	cp $(TILE)/final/dtf_tile.def $(CHECKS_SELFTEST)/chain/final/
	python3 scripts/bad_inputs.py more-slvt $(TILE)/final/dtf_tile.def $(CHECKS_SELFTEST)/slvt/final/dtf_tile.def --share 0.4
	python3 scripts/bad_inputs.py cut-chain $(TILE)/place/dtf_tile.chains.json $(CHECKS_SELFTEST)/chain/place/dtf_tile.chains.json \
	  --fraction 0.1
	python3 scripts/bad_inputs.py move-flop $(TILE)/final/dtf_tile.def $(CHECKS_SELFTEST)/hop/final/dtf_tile.def \
	  --chains $(TILE)/place/dtf_tile.chains.json --microns 45
	$(call checks_expect_failure,final_slvt,CHECK_LOGS=$(CHECKS_SELFTEST)/slvt scripts/check_floorplan tile $(CHECKS_SELFTEST)/slvt final,^vt_mix +FAIL )
	$(call checks_expect_failure,final_chain,CHECK_LOGS=$(CHECKS_SELFTEST)/chain scripts/check_floorplan tile $(CHECKS_SELFTEST)/chain final,^balance +FAIL )
	$(call checks_expect_failure,final_hop,CHECK_LOGS=$(CHECKS_SELFTEST)/hop scripts/check_floorplan tile $(CHECKS_SELFTEST)/hop final,^hops +FAIL )

# Bumps: the top's floorplan with the paired pattern of the first routed layout, VSS bumps 25 um east
# of VDD bumps in the same rows
	cp $(TOP)/floorplan/dtf_top.def $(CHECKS_SELFTEST)/bumps/floorplan/
	python3 scripts/bad_inputs.py pair-bumps $(TOP)/floorplan/dtf_top.bumps.csv $(CHECKS_SELFTEST)/bumps/floorplan/dtf_top.bumps.csv
	$(call checks_expect_failure,floorplan_bumps,CHECK_LOGS=$(CHECKS_SELFTEST)/bumps scripts/check_floorplan top $(CHECKS_SELFTEST)/bumps floorplan,^bumps +FAIL )

# Spare cells: the tile's final DEF with every spare group taken out, and with half of them left
	mkdir -p $(CHECKS_SELFTEST)/no_spares/final $(CHECKS_SELFTEST)/no_spares/place $(CHECKS_SELFTEST)/few_spares/final \
	  $(CHECKS_SELFTEST)/few_spares/place
	cp $(TILE)/place/dtf_tile.chains.json $(CHECKS_SELFTEST)/no_spares/place/
	cp $(TILE)/place/dtf_tile.chains.json $(CHECKS_SELFTEST)/few_spares/place/
	python3 scripts/bad_inputs.py drop-spares $(TILE)/final/dtf_tile.def $(CHECKS_SELFTEST)/no_spares/final/dtf_tile.def
	python3 scripts/bad_inputs.py drop-spares $(TILE)/final/dtf_tile.def $(CHECKS_SELFTEST)/few_spares/final/dtf_tile.def --keep 7
	$(call checks_expect_failure,final_no_spares,CHECK_LOGS=$(CHECKS_SELFTEST)/no_spares scripts/check_floorplan tile $(CHECKS_SELFTEST)/no_spares final,^spares +FAIL  0 groups)
	$(call checks_expect_failure,final_few_spares,CHECK_LOGS=$(CHECKS_SELFTEST)/few_spares scripts/check_floorplan tile $(CHECKS_SELFTEST)/few_spares final,^spares +FAIL  7 groups)
	@echo "checks-selftest: pass, every check failed on its bad input"
