# Bank budget figures in poppy: the bench's bank_budget run with the core probe of
# scripts/budget_probe.sv, which prints each crossing's cycles. The run must pass on the sources,
# fail every check with each figure one cycle or one idle cycle tighter, and fail every check on
# the RTL of 1.1 (commit cb51f7e). Outside CI.

BUDGET := build/budget
BUDGET_FILES = $(call GATESIM_JSON,design.json,json.load(open(0))["files"])
BUDGET_TB = $(call GATESIM_JSON,design.json,f for f in json.load(open(0))["bench"]["files"] if f.startswith("tb/"))
BUDGET_MODELS := $(GATESIM_ICG) $(GATESIM_SRAMS)
BUDGET_FAILED := 'BENCH FAIL: 12 failed checks in bank_budget'

.PHONY: budget-probe budget-sources budget-tighter budget-1.1

budget-sources:
	@$(GATESIM_RUN) pass $(BUDGET)/sources/sim.log 'BUDGET crossing 11 ' '^BENCH PASS' -- --top dtf_tb \
	  $(BUDGET_MODELS) $(BUDGET_FILES) $(BUDGET_TB) scripts/budget_probe.sv +test=bank_budget
	@grep '^BUDGET' $(BUDGET)/sources/sim.log

# Copy of the bench with tighter figures, never a bench of its own
$(BUDGET)/tighter/applied.log: $(BUDGET_TB) scripts/budget_tighter.patch
	rm -rf $(@D)/tb
	mkdir -p $(@D)
	cp -r tb $(@D)/tb
	patch -s -p1 -d $(@D) < scripts/budget_tighter.patch > $@.new
	mv $@.new $@

budget-tighter: $(BUDGET)/tighter/applied.log
	@$(GATESIM_RUN) fail $(BUDGET)/tighter/sim.log 'BUDGET crossing 11 ' $(BUDGET_FAILED) -- --top dtf_tb \
	  $(BUDGET_MODELS) $(BUDGET_FILES) $(addprefix $(BUDGET)/tighter/,$(BUDGET_TB)) scripts/budget_probe.sv \
	  +test=bank_budget

# RTL of 1.1 from the project's history
$(BUDGET)/rtl-1.1/applied.log:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive cb51f7e rtl | tar -x -C $(@D)
	echo "rtl of cb51f7e" > $@

budget-1.1: $(BUDGET)/rtl-1.1/applied.log
	@$(GATESIM_RUN) fail $(BUDGET)/rtl-1.1/sim.log 'BUDGET crossing 11 ' $(BUDGET_FAILED) -- --top dtf_tb \
	  $(BUDGET_MODELS) $(addprefix $(BUDGET)/rtl-1.1/,$(BUDGET_FILES)) $(BUDGET_TB) scripts/budget_probe.sv \
	  +test=bank_budget
	@grep '^BUDGET' $(BUDGET)/rtl-1.1/sim.log

budget-probe: budget-sources budget-tighter budget-1.1
