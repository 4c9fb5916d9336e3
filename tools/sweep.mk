# Flag-timing sweep of test=dropped in poppy
# Included by the project Makefile after tools/gatesim.mk. The sweep must pass at a
# clock ratio that neither grade uses, and fail at both grades' clocks on a flag one cycle late.

SWEEP := build/sweep
SWEEP_PERIODS := 1.25 $(call GATESIM_JSON,designs/dtf_top_900.json,[str(json.load(open(0))["clocks"][0]["period_ns"])])
SWEEP_THIRD_PERIOD := 1.3
SWEEP_FILES = $(call GATESIM_JSON,design.json,json.load(open(0))["files"])
SWEEP_TB = $(call GATESIM_JSON,design.json,f for f in json.load(open(0))["bench"]["files"] if f.startswith("tb/"))
SWEEP_MODELS := $(GATESIM_ICG) $(GATESIM_SRAMS)

.PHONY: sweep sweep-ratio sweep-late-flag

# Third clock ratio
sweep-ratio:
	@$(GATESIM_RUN) pass $(SWEEP)/ratio_$(SWEEP_THIRD_PERIOD)/sim.log 'clk period $(shell printf %.3f $(SWEEP_THIRD_PERIOD)) ns' \
	  'ok: first step kept: offset [0-9]+ by a STATUS clear' 'ok: first step missed: offset [0-9]+ by a STATUS read' \
	  '^BENCH PASS' -- --top dtf_tb $(SWEEP_MODELS) $(SWEEP_FILES) $(SWEEP_TB) \
	  +test=dropped +period_ns=$(SWEEP_THIRD_PERIOD)

# Copy of the RTL with the flag one cycle late, never a design of its own
$(SWEEP)/late/applied.log: $(SWEEP_FILES) scripts/late_flag.patch
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < scripts/late_flag.patch > $@.new
	mv $@.new $@

sweep-late-flag: $(SWEEP)/late/applied.log
	@for period in $(SWEEP_PERIODS); do \
	  $(GATESIM_RUN) fail $(SWEEP)/late_$$period/sim.log "clk period $$(printf %.3f $$period) ns" \
	    'BENCH FAIL at .*first step kept' 'BENCH FAIL at .*first step missed' 'BENCH FAIL: [0-9]+ failed checks in dropped' \
	    -- --top dtf_tb $(SWEEP_MODELS) $(addprefix $(SWEEP)/late/,$(SWEEP_FILES)) $(SWEEP_TB) \
	    +test=dropped +period_ns=$$period || exit 1; \
	done

sweep: sweep-ratio sweep-late-flag
