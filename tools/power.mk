# Workload activity and power estimates of the power-recovered part
# Included by the project Makefile after the gate-level include, whose cell and SRAM models it reads,
# and ahead of the tile's synthesis, which reads the grade's options.
# poppy plays each level's RTL bench on its workload and dumps the ports of the design under test.
# gatesyn weighs power by that dump, and laypnr estimates a saved stage's power from it.

ACTIVITY := build/activity
ACTIVITY_TILE_VCD := $(ACTIVITY)/tile_ports.vcd
ACTIVITY_TOP_VCD := $(ACTIVITY)/top_ports.vcd
ACTIVITY_TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dtf_tile.json"))["files"]))')
ACTIVITY_TOP_DESIGN := designs/dtf_top_lp.json
ACTIVITY_TOP_FILES := $(shell python3 -c 'import json; d = json.load(open("$(ACTIVITY_TOP_DESIGN)")); \
  print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: activity

# Each bench reads its cases from the project root
$(ACTIVITY_TILE_VCD): $(ACTIVITY_TILE_RTL) tests/tile/tile_unit_tb.sv $(wildcard tests/cases/tile_unit/workload/*) \
	scripts/port_dump.sv
	@mkdir -p $(@D)
	poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) -DPORT_SCOPE=tile_unit_tb.dut $(GATESIM_ICG) \
	  $(ACTIVITY_TILE_RTL) tests/tile/tile_unit_tb.sv scripts/port_dump.sv --top tile_unit_tb --top port_dump \
	  +test=workload +case=workload +port_vcd=$@.new > $(@D)/tile_ports.log 2>&1 || { tail -20 $(@D)/tile_ports.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/tile_ports.log || { tail -20 $(@D)/tile_ports.log; exit 1; }
	mv $@.new $@

$(ACTIVITY_TOP_VCD): $(ACTIVITY_TOP_DESIGN) $(ACTIVITY_TOP_FILES) $(wildcard tests/cases/workload/*) $(GATESIM_SRAMS) \
	scripts/port_dump.sv
	@mkdir -p $(@D)
	poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) -DPORT_SCOPE=dtf_tb.dut \
	  $(GATESIM_ICG) $(GATESIM_SRAMS) $(ACTIVITY_TOP_FILES) scripts/port_dump.sv --top dtf_tb --top port_dump \
	  +test=workload +case=workload +port_vcd=$@.new > $(@D)/top_ports.log 2>&1 || { tail -20 $(@D)/top_ports.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/top_ports.log || { tail -20 $(@D)/top_ports.log; exit 1; }
	mv $@.new $@

activity: $(ACTIVITY_TILE_VCD) $(ACTIVITY_TOP_VCD)

# Synthesis of the power-recovered part
# A weight of 0.7 (1% of power is worth 0.7% of area), the best of four draws, keeps the tile's start
# utilization within a point of the floorplan's 58%.
ifeq ($(GRADE),lp)
TILE_SYNTH_INPUTS := $(ACTIVITY_TILE_VCD)
TILE_POWER_INPUTS := $(ACTIVITY_TILE_VCD)
TILE_SYNTH_OPTIONS := activity=$(ACTIVITY_TILE_VCD) scope=tile_unit_tb/dut power=0.7 tries=4
TOP_SYNTH_INPUTS := $(ACTIVITY_TOP_VCD)
TOP_POWER_INPUTS := $(ACTIVITY_TOP_VCD)
TOP_SYNTH_OPTIONS := activity=$(ACTIVITY_TOP_VCD) scope=dtf_tb/dut power=0.7 tries=4
endif

# Power estimate of a saved stage on the workload, typical corner: make GRADE=lp tile-estimate-cts
# Each stage's database gives its estimate, from placement wires, global routes or extraction.
ESTIMATE = PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) tools/power_estimate.tcl

build/tile$(GRADE_SUFFIX)/%/power_estimate.log: build/tile$(GRADE_SUFFIX)/%/dtf_tile.odb $(ACTIVITY_TILE_VCD) tools/power_estimate.tcl
	POWER_DB=$< POWER_SDC=constraints/tile$(GRADE_SUFFIX)/func.sdc POWER_VCD=$(ACTIVITY_TILE_VCD) POWER_SCOPE=tile_unit_tb/dut \
	  POWER_OUT=$(@D)/power_estimate.json $(if $(filter final,$*),POWER_SPEF=$(@D)/dtf_tile.spef) \
	  $(ESTIMATE) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(power estimate|Total )' $@

build/top$(GRADE_SUFFIX)/%/power_estimate.log: build/top$(GRADE_SUFFIX)/%/dtf_top.odb $(ACTIVITY_TOP_VCD) tools/power_estimate.tcl
	POWER_DB=$< POWER_SDC=constraints/top$(GRADE_SUFFIX)/func.sdc POWER_VCD=$(ACTIVITY_TOP_VCD) POWER_SCOPE=dtf_tb/dut \
	  POWER_TILE_VIEWS=build/tile$(GRADE_SUFFIX)/final/views POWER_OUT=$(@D)/power_estimate.json \
	  $(if $(filter final,$*),POWER_SPEF=$(@D)/dtf_top.spef) $(ESTIMATE) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(power estimate|Total )' $@

tile-estimate-%: build/tile$(GRADE_SUFFIX)/%/power_estimate.log ;
top-estimate-%: build/top$(GRADE_SUFFIX)/%/power_estimate.log ;

.PRECIOUS: build/tile$(GRADE_SUFFIX)/%/power_estimate.log build/top$(GRADE_SUFFIX)/%/power_estimate.log
