# Fitter tile from placement to GDS, hand-off views and sign-off
# Included by the project Makefile, which gives the tool commands, THREADS and content_stamp.

PYTHON_EXE ?= python3
TILE_FINAL := $(TILE)/final
TILE_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_CORNERS := slow typical fast
TILE_BACKEND_FLOW := flow/common/libraries.tcl flow/common/checks.tcl $(TILE_SETTINGS) $(TILE_CONSTRAINTS)/tile.sdc

.PHONY: tile-cts tile-route tile-final tile-gds tile-final-views tile-signoff tile-backend

# Clock tree, with setup and hold repair behind it
$(TILE)/cts/inputs.sha: $(TILE)/place/dtf_tile.odb $(TILE_BACKEND_FLOW) flow/tile/cts.tcl FORCE
	$(content_stamp)

$(TILE)/cts/dtf_tile.odb $(TILE)/cts/dtf_tile.def &: $(TILE)/cts/inputs.sha
	$(LAYOUT) flow/tile/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	grep -E '^(supplies|worst slack|tns)' $(@D)/cts.log

# Global route, repair on its wires, detailed route
$(TILE)/route/inputs.sha: $(TILE)/cts/dtf_tile.odb $(TILE_BACKEND_FLOW) flow/tile/route.tcl FORCE
	$(content_stamp)

$(TILE)/route/dtf_tile.odb $(TILE)/route/dtf_tile.def &: $(TILE)/route/inputs.sha
	$(LAYOUT) flow/tile/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -E '^(route|worst slack|tns|antennas)' $(@D)/route.log

# Fill, final database and DEF, netlist, parasitics and timing in every mode
$(TILE_FINAL)/inputs.sha: $(TILE)/route/dtf_tile.odb $(TILE_BACKEND_FLOW) flow/common/modes.tcl flow/tile/finish.tcl \
	$(addprefix $(TILE_CONSTRAINTS)/,func.sdc shift.sdc bist.sdc jtag.sdc) $(TILE_SHARED_SDC) FORCE
	$(content_stamp)

$(TILE_FINAL)/dtf_tile.odb $(TILE_FINAL)/dtf_tile.def $(TILE_FINAL)/dtf_tile.v $(TILE_FINAL)/dtf_tile.spef &: \
	$(TILE_FINAL)/inputs.sha
	$(LAYOUT) flow/tile/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	grep -E '^(supplies|timing|constraints)' $(@D)/finish.log

# GDS with the kit's cell layouts as instances
$(TILE_FINAL)/dtf_tile.gds: $(TILE_FINAL)/dtf_tile.def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(TILE_CELL_LEFS)) \
	  $(addprefix --gds ,$(TILE_CELL_GDS)) --out $@.new > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	mv $@.new $@
	grep -E '^stream:' $(@D)/stream.log

# Views for the top from the routed tile, one corner a session
$(TILE_FINAL)/views/dtf_tile_slow.lib $(TILE_FINAL)/views/dtf_tile.lef &: $(TILE_FINAL)/dtf_tile.odb \
	$(TILE_FINAL)/dtf_tile.spef flow/common/libraries.tcl flow/tile/final_views.tcl $(TILE_CONSTRAINTS)/views.sdc
	@mkdir -p $(@D)
	VIEW_CORNER=slow $(LAYOUT) flow/tile/final_views.tcl > $(@D)/views_slow.log 2>&1 || { tail -20 $(@D)/views_slow.log; exit 1; }

$(TILE_FINAL)/views/dtf_tile_typical.lib $(TILE_FINAL)/views/dtf_tile_fast.lib: $(TILE_FINAL)/views/dtf_tile_%.lib: \
	$(TILE_FINAL)/dtf_tile.odb $(TILE_FINAL)/dtf_tile.spef flow/common/libraries.tcl flow/tile/final_views.tcl \
	$(TILE_CONSTRAINTS)/views.sdc
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(LAYOUT) flow/tile/final_views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

tile-cts: $(TILE)/cts/dtf_tile.odb
tile-route: $(TILE)/route/dtf_tile.odb
tile-final: $(TILE_FINAL)/dtf_tile.def
tile-gds: $(TILE_FINAL)/dtf_tile.gds
tile-final-views: $(TILE_FINAL)/views/dtf_tile.lef $(addprefix $(TILE_FINAL)/views/dtf_tile_,$(addsuffix .lib,$(TILE_CORNERS)))
tile-backend: tile-gds tile-final-views

# Whole sign-off of the routed tile
# SIGNOFF_FLAGS may add --release or --record.
tile-signoff: $(TILE_FINAL)/dtf_tile.def $(TILE_FINAL)/dtf_tile.gds
	signoff run -j $(SIGNOFF_JOBS) signoff/dtf_tile$(GRADE_SUFFIX).toml $(SIGNOFF_FLAGS) --out build/signoff/dtf_tile$(GRADE_SUFFIX)

# Routed layout picture for the README, a committed file drawn from the final DEF
runs/dtf_tile$(GRADE_SUFFIX)_routed.png: $(TILE_FINAL)/dtf_tile.def flow/common/picture.tcl flow/common/shrink_picture.py
	PICTURE_DEF=$< PICTURE_PNG=$(TILE_FINAL)/dtf_tile.png $(PICTURE) flow/common/picture.tcl > $(TILE_FINAL)/picture.log 2>&1
	$(SHRINK_PICTURE) -rd source=$(TILE_FINAL)/dtf_tile.png -rd target=$@ -rd width=200 >> $(TILE_FINAL)/picture.log 2>&1

tile-routed-picture: runs/dtf_tile$(GRADE_SUFFIX)_routed.png
