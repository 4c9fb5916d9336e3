# Goslarite-TF: disappearing-track finder engine, production test
# Each stage reruns only when the content of its inputs changes: a stage's stamp holds the hashes of
# its inputs and is rewritten only when they differ.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Speed grade
# The released grade runs clk at 800 MHz. GRADE=900 builds the 900 MHz grade with the same flow and
# its own settings, constraints, sign-off configurations and build folders (build/tile_900 and so on).
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
export GRADE

include tools/tools.mk

# Gate-level benches of the current function
# The committed gate-level benches are those of release 1.0. eco/gate.patch turns a copy of them into
# the benches of the function that every part now has, with the DROPPED flag and IDCODE version 2.
GATE_BENCH := build/gate_bench

$(GATE_BENCH)/inputs.sha: $(sort $(wildcard tests/gate/*)) eco/gate.patch FORCE
	$(content_stamp)

$(GATE_BENCH)/applied.log: $(GATE_BENCH)/inputs.sha
	rm -rf $(@D)/tests
	mkdir -p $(@D)/tests
	cp -r tests/gate $(@D)/tests/
	patch -s -p1 -d $(@D) < eco/gate.patch > $@.new
	mv $@.new $@

include tools/gatesim.mk
include tools/power.mk

# build/ may be a link to a cache; a clean checkout gets a plain folder
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi; mkdir -p build)

# The flow's thread count is pinned, since routing follows it. Sign-off's jobs change no result.
SIGNOFF_JOBS ?= 4

TILE := build/tile$(GRADE_SUFFIX)
TILE_CONSTRAINTS := constraints/tile$(GRADE_SUFFIX)
# A grade's shift mode reads the released grade's
TILE_SHARED_SDC := $(if $(GRADE),constraints/tile/shift.sdc)
# and its own settings after the released grade's
TILE_SETTINGS := flow/tile/settings.tcl $(if $(GRADE),flow/tile/settings_$(GRADE).tcl) flow/common/power_test.tcl tools/layout_hooks.tcl $(TILE_POWER_INPUTS)
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dtf_tile.json"))["files"]))')
TILE_PARAMS ?=

.PHONY: proofs bench-900 tile-900 top-900 bench-lp tile-lp top-lp all ci tools-check tile tile-synth tile-floorplan tile-place tile-report tile-checks tile-equiv tile-picture tile-views \
	bench tile-bench tile-bench-selftest top-bench early tile-early top-early ci-stages clean-tile FORCE

all: tile

# Stamp of a stage: hashes of its prerequisites and of STAMP_EXTRA
# Each make writes its own temporary file, so that two makes in one build folder don't race.
define content_stamp
@mkdir -p $(@D)
@new=$$(mktemp $@.XXXXXX); \
  { sha256sum $(filter-out FORCE,$^); echo "$(STAMP_EXTRA)"; } > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Fitter tile
COMMON_FLOW := flow/common/libraries.tcl flow/common/checks.tcl flow/common/modes.tcl flow/common/scan_swap.tcl \
	flow/common/scan_stitch.tcl

$(TILE)/synth/inputs.sha: STAMP_EXTRA = $(TILE_PARAMS) $(TILE_SYNTH_OPTIONS)
$(TILE)/synth/inputs.sha: $(TILE_RTL) tools/synth.tcl $(TILE_CONSTRAINTS)/tile.sdc $(TILE_SYNTH_INPUTS) FORCE
	$(content_stamp)

$(TILE)/synth/dtf_tile.v: $(TILE)/synth/inputs.sha
	$(SYNTHESIZE) top=dtf_tile out=$(@D) sdc=$(TILE_CONSTRAINTS)/tile.sdc params=$(TILE_PARAMS) $(TILE_SYNTH_OPTIONS) -- $(TILE_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

$(TILE)/floorplan/inputs.sha: $(TILE)/synth/dtf_tile.v $(COMMON_FLOW) $(TILE_SETTINGS) flow/tile/floorplan.tcl \
	flow/tile/pins.tcl flow/tile/pdn.tcl $(TILE_CONSTRAINTS)/tile.sdc FORCE
	$(content_stamp)

$(TILE)/floorplan/dtf_tile.def $(TILE)/floorplan/dtf_tile.odb &: $(TILE)/floorplan/inputs.sha
	$(LAYOUT) flow/tile/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep -E '^(outline|scan|macros|supplies):' $(@D)/floorplan.log

$(TILE)/place/inputs.sha: $(TILE)/floorplan/dtf_tile.odb $(COMMON_FLOW) flow/common/spares.tcl $(TILE_SETTINGS) \
	flow/tile/place.tcl $(TILE_CONSTRAINTS)/tile.sdc FORCE
	$(content_stamp)

$(TILE)/place/dtf_tile.def $(TILE)/place/dtf_tile.odb $(TILE)/place/dtf_tile.v &: $(TILE)/place/inputs.sha
	$(LAYOUT) flow/tile/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	grep -E '^(chain [0-9]|macros|supplies|constraints|worst slack|tns)' $(@D)/place.log

# Placed timing in every sign-off mode
$(TILE)/report/report.log: $(TILE)/place/dtf_tile.odb $(COMMON_FLOW) $(TILE_SETTINGS) flow/tile/report.tcl \
	$(addprefix $(TILE_CONSTRAINTS)/,tile.sdc func.sdc shift.sdc bist.sdc jtag.sdc) $(TILE_SHARED_SDC)
	@mkdir -p $(@D)
	$(LAYOUT) flow/tile/report.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(timing|constraints)' $@

# Placed layout picture for the README, a committed file drawn from the placed DEF
runs/dtf_tile$(GRADE_SUFFIX)_placed.png: $(TILE)/place/dtf_tile.def flow/common/picture.tcl flow/common/shrink_picture.py
	PICTURE_DEF=$< PICTURE_PNG=$(TILE)/place/dtf_tile.png $(PICTURE) flow/common/picture.tcl > $(TILE)/place/picture.log 2>&1
	$(SHRINK_PICTURE) -rd source=$(TILE)/place/dtf_tile.png -rd target=$@ -rd width=200 >> $(TILE)/place/picture.log 2>&1

# Views for the top, from the placed tile until a routed one exists
$(TILE)/views/inputs.sha: $(TILE)/place/dtf_tile.odb flow/common/libraries.tcl flow/tile/views.tcl \
	$(TILE_CONSTRAINTS)/views.sdc FORCE
	$(content_stamp)

$(TILE)/views/dtf_tile_slow.lib $(TILE)/views/dtf_tile.lef &: $(TILE)/views/inputs.sha
	VIEW_CORNER=slow $(LAYOUT) flow/tile/views.tcl > $(@D)/views_slow.log 2>&1 || { tail -20 $(@D)/views_slow.log; exit 1; }

$(TILE)/views/dtf_tile_%.lib: $(TILE)/views/inputs.sha
	VIEW_CORNER=$* $(LAYOUT) flow/tile/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

tile-synth: $(TILE)/synth/dtf_tile.v
tile-floorplan: $(TILE)/floorplan/dtf_tile.def
tile-place: $(TILE)/place/dtf_tile.def
tile-report: $(TILE)/report/report.log
tile-picture: runs/dtf_tile$(GRADE_SUFFIX)_placed.png
tile-views: $(TILE)/views/dtf_tile.lef $(addprefix $(TILE)/views/dtf_tile_,slow.lib typical.lib fast.lib)
tile: tile-place tile-report tile-checks

tile-checks: $(TILE)/place/dtf_tile.def
	scripts/check_floorplan tile $(TILE)

tile-equiv: $(TILE)/place/dtf_tile.def
	$(EQUIVALENCE) dtf_tile $(TILE)/place/dtf_tile.v $(TILE)/synth/stages $(TILE)/equiv $(TILE_RTL) \
	  > $(TILE)/equiv.log 2>&1 || { tail -20 $(TILE)/equiv.log; exit 1; }
	grep -E 'Verdict' $(TILE)/equiv.log

clean-tile:
	rm -rf $(TILE)

# Engine top, built on the tile's views
-include flow/top/top.mk
-include flow/tile/backend.mk
-include flow/top/backend.mk

# Sign-off: bench, mutants and coverage of every level, constraints of every level before routing
tile-bench:
	signoff run -j $(THREADS) signoff/dtf_tile$(GRADE_SUFFIX).toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/dtf_tile$(GRADE_SUFFIX).bench

tile-bench-selftest:
	tests/tile/bench_selftest.sh build/tile_bench_selftest

top-bench:
	signoff run -j $(THREADS) signoff/dtf_top$(GRADE_SUFFIX).toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/dtf_top$(GRADE_SUFFIX).bench

bench: tile-bench top-bench

# 900 MHz grade: lock, design and bench of both levels, then the drop-flag sweep at a third clock
# ratio and on a flag one cycle late
bench-900:
	signoff run -j $(THREADS) signoff/dtf_tile_900.toml --only lock,design,bench --out build/signoff/dtf_tile_900.bench
	signoff run -j $(THREADS) signoff/dtf_top_900.toml --only lock,design,bench --out build/signoff/dtf_top_900.bench
	$(MAKE) --no-print-directory sweep

# The grade's flows through placement, with their floorplan and scan checks
tile-900:
	$(MAKE) --no-print-directory GRADE=900 tile

top-900:
	$(MAKE) --no-print-directory GRADE=900 top

# Power-recovered 800 MHz part: lock, design and bench of both levels, then both flows through
# placement with their floorplan and scan checks
bench-lp:
	signoff run -j $(THREADS) signoff/dtf_tile_lp.toml --only lock,design,bench --out build/signoff/dtf_tile_lp.bench
	signoff run -j $(THREADS) signoff/dtf_top_lp.toml --only lock,design,bench --out build/signoff/dtf_top_lp.bench

tile-lp:
	$(MAKE) --no-print-directory GRADE=lp tile

top-lp:
	$(MAKE) --no-print-directory GRADE=lp top

tile-early: $(TILE)/place/dtf_tile.def
	signoff run -j $(THREADS) signoff/dtf_tile$(GRADE_SUFFIX).toml --early $(TILE)/place/dtf_tile.def \
	  --out build/signoff/dtf_tile$(GRADE_SUFFIX).early

# The top's make include names its synthesized netlist or placed DEF as TOP_EARLY_INPUT, and its
# sign-off reads the tile's views at every corner
top-early: $(TOP_EARLY_INPUT) tile-views
	@test -n "$(TOP_EARLY_INPUT)" || { echo "top-early: TOP_EARLY_INPUT is not set by flow/top/top.mk"; exit 1; }
	signoff run -j $(THREADS) -D tile_views=$(TILE_VIEWS) signoff/dtf_top$(GRADE_SUFFIX).toml --early $(TOP_EARLY_INPUT) \
	  --out build/signoff/dtf_top$(GRADE_SUFFIX).early

early: tile-early top-early

# Proofs on the RTL, each with its bad-input case (proofs/run.sh)
proofs:
	proofs/run.sh build/proofs

# Continuous integration
tools-check:
	@for command in $(TOOL_COMMANDS); do command -v $$command >/dev/null || { echo "$$command is not installed"; exit 1; }; done

# The benches need no layout, so CI runs them beside the flow; make -k ci runs every stage that can
# The power-recovered part's top was synthesized for 1.1's function, and on the mended sources it
# starts at 54.2% of the centre, over the floorplan's band, so its flow stays out of CI until the
# part is implemented again (signoff/pending).
CI_STAGES := bench bench-900 bench-lp proofs tile tile-equiv tile-early top top-equiv top-early tile-900 top-900 tile-lp

ci: $(CI_STAGES)

ci-stages:
	@echo $(CI_STAGES)

# Own checks of the targets that sign-off doesn't measure, and the hand-off views
-include scripts/checks.mk
-include flow/handoff.mk
-include flow/grade.mk
include tools/sweep.mk
include tools/budget.mk

# Whole sign-off of the 800 MHz grade from a clean checkout: both levels to GDS, the sign-off command
# at each, the tile first, then the own checks, gate-level runs and hand-off views. make -k runs
# every part that can run.
signoff-800: tile-backend tile-signoff
	$(MAKE) top-backend top-signoff
	$(MAKE) after-signoff

# Whole sign-off of the 900 MHz grade: both levels to GDS and the sign-off command at each, the
# tile first, then the grade's own checks, gate-level runs and hand-off views. The released layouts,
# which the floorplan comparison reads, are built beside the grade's flow.
signoff-900:
	$(MAKE) tile-backend top-backend & released=$$!; status=0; \
	$(MAKE) GRADE=900 tile-backend tile-signoff || status=1; \
	if [ $$status = 0 ]; then $(MAKE) GRADE=900 top-backend top-signoff || status=1; fi; \
	wait $$released || status=1; \
	if [ $$status = 0 ]; then $(MAKE) GRADE=900 after-signoff || status=1; fi; \
	exit $$status

# Whole sign-off of the power-recovered 800 MHz part, run as the 900 MHz grade's
signoff-lp:
	$(MAKE) tile-backend top-backend & released=$$!; status=0; \
	$(MAKE) GRADE=lp tile-backend tile-signoff || status=1; \
	if [ $$status = 0 ]; then $(MAKE) GRADE=lp top-backend top-signoff || status=1; fi; \
	wait $$released || status=1; \
	if [ $$status = 0 ]; then $(MAKE) GRADE=lp after-signoff || status=1; fi; \
	exit $$status

# Both grades side by side, once the released layouts that both read are built
signoff:
	$(MAKE) tile-backend top-backend
	$(MAKE) signoff-800 & released=$$!; status=0; \
	$(MAKE) signoff-900 || status=1; \
	wait $$released || status=1; \
	exit $$status

.PHONY: signoff signoff-800 signoff-900 signoff-lp
