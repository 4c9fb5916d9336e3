# Engine top from placement to GDS and sign-off, on the routed tile's views
# Included by the project Makefile, which gives the tool commands, THREADS and content_stamp.

PYTHON_EXE ?= python3
TOP_FINAL := $(TOP)/final
TOP_TILE_VIEWS := $(TILE)/final/views
TOP_ROUTED_VIEWS := $(TOP_TILE_VIEWS)/dtf_tile.lef $(TOP_TILE_VIEWS)/dtf_tile_slow.lib $(TOP_TILE_VIEWS)/dtf_tile_fast.lib
TOP_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_SRAM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_128x64.lef fakeram_256x64.lef fakeram7_256x32.lef)
TOP_BACKEND_FLOW := $(TOP_FLOW) flow/common/checks.tcl flow/common/modes.tcl flow/top/fence.tcl $(TOP_SDC)
TOP_BACKEND_LAYOUT = TILE_VIEWS=$(TOP_TILE_VIEWS) $(LAYOUT)

.PHONY: top-cts top-route top-eco top-final top-gds top-signoff top-backend

# Clock trees, scan enable tree, setup and hold repair in every mode
$(TOP)/cts/inputs.sha: $(TOP)/place/dtf_top.odb $(TOP_BACKEND_FLOW) $(TOP_ROUTED_VIEWS) flow/top/cts.tcl FORCE
	$(content_stamp)

$(TOP)/cts/dtf_top.odb $(TOP)/cts/dtf_top.def &: $(TOP)/cts/inputs.sha
	$(TOP_BACKEND_LAYOUT) flow/top/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	grep -E '^(sram clock|fence|supplies|timing)' $(@D)/cts.log

# Global route, repair on its wires, detailed route
$(TOP)/route/inputs.sha: $(TOP)/cts/dtf_top.odb $(TOP_BACKEND_FLOW) $(TOP_ROUTED_VIEWS) flow/top/route.tcl FORCE
	$(content_stamp)

$(TOP)/route/dtf_top.odb $(TOP)/route/dtf_top.def &: $(TOP)/route/inputs.sha
	$(TOP_BACKEND_LAYOUT) flow/top/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -E '^(route|fence|timing|antennas)' $(@D)/route.log

# ECO on the routed wires: setup and hold repair, legal places for the new cells, their routes
$(TOP)/eco/inputs.sha: $(TOP)/route/dtf_top.odb $(TOP_BACKEND_FLOW) $(TOP_ROUTED_VIEWS) flow/top/eco.tcl FORCE
	$(content_stamp)

$(TOP)/eco/dtf_top.odb $(TOP)/eco/dtf_top.def &: $(TOP)/eco/inputs.sha
	$(TOP_BACKEND_LAYOUT) flow/top/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	grep -E '^(eco|fence|route|timing)' $(@D)/eco.log

# Fill, final database and DEF, netlist, parasitics and timing in every mode
$(TOP_FINAL)/inputs.sha: $(TOP)/eco/dtf_top.odb $(TOP_BACKEND_FLOW) $(TOP_ROUTED_VIEWS) flow/top/finish.tcl FORCE
	$(content_stamp)

$(TOP_FINAL)/dtf_top.odb $(TOP_FINAL)/dtf_top.def $(TOP_FINAL)/dtf_top.v $(TOP_FINAL)/dtf_top.spef &: \
	$(TOP_FINAL)/inputs.sha
	$(TOP_BACKEND_LAYOUT) flow/top/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	grep -E '^(supplies|timing|constraints|route)' $(@D)/finish.log

# GDS with the kit's cells as instances and the routed tile merged in
# The platform has no layout of the fakeram SRAMs, so they stay empty cells, which sign-off takes
# as black boxes.
$(TOP_FINAL)/dtf_top.gds: $(TOP_FINAL)/dtf_top.def $(TILE_FINAL)/dtf_tile.gds $(TOP_TILE_VIEWS)/dtf_tile.lef \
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

top-cts: $(TOP)/cts/dtf_top.odb
top-route: $(TOP)/route/dtf_top.odb
top-eco: $(TOP)/eco/dtf_top.odb
top-final: $(TOP_FINAL)/dtf_top.def
top-gds: $(TOP_FINAL)/dtf_top.gds
top-backend: top-gds

# Whole sign-off of the routed top, after the tile's own
top-signoff: $(TOP_FINAL)/dtf_top.def $(TOP_FINAL)/dtf_top.gds $(TOP_BUMPS)
	signoff run -j $(SIGNOFF_JOBS) signoff/dtf_top$(GRADE_SUFFIX).toml $(SIGNOFF_FLAGS) --out build/signoff/dtf_top$(GRADE_SUFFIX)

# Routed layout picture for the README, a committed file drawn from the final DEF
runs/dtf_top$(GRADE_SUFFIX)_routed.png: $(TOP_FINAL)/dtf_top.def $(TOP_TILE_VIEWS)/dtf_tile.lef flow/common/picture.tcl \
	flow/common/shrink_picture.py
	PICTURE_DEF=$< PICTURE_PNG=$(TOP_FINAL)/dtf_top.png PICTURE_LEFS="$(TOP_SRAM_LEFS) $(TOP_TILE_VIEWS)/dtf_tile.lef" \
	  $(PICTURE) flow/common/picture.tcl > $(TOP_FINAL)/picture.log 2>&1
	$(SHRINK_PICTURE) -rd source=$(TOP_FINAL)/dtf_top.png -rd target=$@ -rd width=1450 >> $(TOP_FINAL)/picture.log 2>&1

top-routed-picture: runs/dtf_top$(GRADE_SUFFIX)_routed.png
