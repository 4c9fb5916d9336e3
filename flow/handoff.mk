# Hand-off views of the tile and the top for chip integration
# Included by the project Makefile after the back-end includes, which give TILE_FINAL and TOP_FINAL.

HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/dtf_tile
HANDOFF_TOP := $(HANDOFF)/dtf_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist jtag
HANDOFF_TILE_VIEWS := $(TILE_FINAL)/views
HANDOFF_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SRAM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_128x64.lef fakeram_256x64.lef fakeram7_256x32.lef)

.PHONY: handoff handoff-tile handoff-top handoff-selftest

# Tile: final layout, netlist, parasitics and views as the back end wrote them
HANDOFF_TILE_COPIES := $(addprefix $(HANDOFF_TILE)/,dtf_tile.gds dtf_tile.v dtf_tile.spef)
HANDOFF_TILE_VIEW_COPIES := $(addprefix $(HANDOFF_TILE)/,dtf_tile.lef $(foreach corner,$(HANDOFF_CORNERS),dtf_tile_$(corner).lib))

$(HANDOFF_TILE_COPIES): $(HANDOFF_TILE)/%: $(TILE_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE_VIEW_COPIES): $(HANDOFF_TILE)/%: $(HANDOFF_TILE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode, with the files that they source beside them
HANDOFF_TILE_SDC := $(addprefix $(HANDOFF_TILE)/sdc/,$(addsuffix .sdc,$(HANDOFF_MODES)) tile.sdc)
HANDOFF_TOP_SDC := $(addprefix $(HANDOFF_TOP)/sdc/,$(addsuffix .sdc,$(HANDOFF_MODES)) clocks.sdc ports.sdc crossings.sdc)

$(HANDOFF_TILE)/sdc/%.sdc: constraints/tile/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/sdc/%.sdc: constraints/top/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Chain definitions traced through the final netlist
# The placement's chain file comes after the netlist, because the placement stage writes it
# without naming it as a target.
$(HANDOFF_TILE)/dtf_tile.chains.json: $(TILE_FINAL)/dtf_tile.v $(TILE_FINAL)/dtf_tile.def \
	$(TILE)/place/dtf_tile.chains.json scripts/chain_defs.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	scripts/chain_defs.py --chains $(TILE)/place/dtf_tile.chains.json --netlist $(TILE_FINAL)/dtf_tile.v \
	  --def $(TILE_FINAL)/dtf_tile.def $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) --out $@ \
	  > $(HANDOFF_LOGS)/dtf_tile.chains.log 2>&1 || { cat $(HANDOFF_LOGS)/dtf_tile.chains.log; exit 1; }
	cat $(HANDOFF_LOGS)/dtf_tile.chains.log

$(HANDOFF_TOP)/dtf_top.chains.json: $(TOP_FINAL)/dtf_top.v $(TOP_FINAL)/dtf_top.def $(TOP)/place/dtf_top.chains.json \
	$(HANDOFF_TILE)/dtf_tile.chains.json $(HANDOFF_TILE_VIEWS)/dtf_tile.lef scripts/chain_defs.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	scripts/chain_defs.py --chains $(TOP)/place/dtf_top.chains.json --netlist $(TOP_FINAL)/dtf_top.v \
	  --def $(TOP_FINAL)/dtf_top.def $(addprefix --lef ,$(HANDOFF_CELL_LEFS) $(HANDOFF_SRAM_LEFS)) \
	  --lef $(HANDOFF_TILE_VIEWS)/dtf_tile.lef --tile $(HANDOFF_TILE)/dtf_tile.chains.json --out $@ \
	  > $(HANDOFF_LOGS)/dtf_top.chains.log 2>&1 || { cat $(HANDOFF_LOGS)/dtf_top.chains.log; exit 1; }
	cat $(HANDOFF_LOGS)/dtf_top.chains.log

# TAP instruction table, checked against Engine interface
$(HANDOFF_TOP)/dtf_top.tap.txt: rtl/top/jtag_tap.sv doc/interface.rst scripts/tap_table.py
	scripts/tap_table.py --rtl rtl/top/jtag_tap.sv --doc doc/interface.rst --out $@

# Top: final layout, netlist and parasitics
HANDOFF_TOP_COPIES := $(addprefix $(HANDOFF_TOP)/,dtf_top.gds dtf_top.v dtf_top.spef)

$(HANDOFF_TOP_COPIES): $(HANDOFF_TOP)/%: $(TOP_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# Top views, one corner a session, on the routed tile's views of the same corner
HANDOFF_TOP_VIEW_INPUTS := $(TOP_FINAL)/dtf_top.odb $(TOP_FINAL)/dtf_top.spef $(HANDOFF_TILE_VIEWS)/dtf_tile.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/dtf_tile_$(corner).lib) \
	flow/common/libraries.tcl flow/top/final_views.tcl constraints/top/views.sdc
HANDOFF_TOP_LAYOUT = TILE_VIEWS=$(HANDOFF_TILE_VIEWS) $(LAYOUT)

$(HANDOFF_LOGS)/top_views.sha: $(HANDOFF_TOP_VIEW_INPUTS) FORCE
	$(content_stamp)

$(HANDOFF_TOP)/dtf_top_slow.lib $(HANDOFF_TOP)/dtf_top.lef &: $(HANDOFF_LOGS)/top_views.sha
	VIEW_CORNER=slow $(HANDOFF_TOP_LAYOUT) flow/top/final_views.tcl > $(HANDOFF_LOGS)/top_views_slow.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/top_views_slow.log; exit 1; }

$(HANDOFF_TOP)/dtf_top_typical.lib $(HANDOFF_TOP)/dtf_top_fast.lib: $(HANDOFF_TOP)/dtf_top_%.lib: $(HANDOFF_LOGS)/top_views.sha
	VIEW_CORNER=$* $(HANDOFF_TOP_LAYOUT) flow/top/final_views.tcl > $(HANDOFF_LOGS)/top_views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/top_views_$*.log; exit 1; }

# Levels
HANDOFF_TILE_FILES := $(HANDOFF_TILE_COPIES) $(HANDOFF_TILE_VIEW_COPIES) $(HANDOFF_TILE_SDC) \
	$(HANDOFF_TILE)/dtf_tile.chains.json
HANDOFF_TOP_FILES := $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP)/dtf_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/dtf_top_$(corner).lib) $(HANDOFF_TOP_SDC) \
	$(HANDOFF_TOP)/dtf_top.chains.json $(HANDOFF_TOP)/dtf_top.tap.txt

handoff-tile: $(HANDOFF_TILE_FILES)
handoff-top: $(HANDOFF_TOP_FILES)

# Checksums of everything handed over
$(HANDOFF)/manifest.sha256: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > manifest.sha256.new
	mv $@.new $@

handoff: $(HANDOFF)/manifest.sha256

# Bad inputs, on which each generator must fail with the message given
HANDOFF_BAD := $(HANDOFF)/selftest
HANDOFF_CHAIN_ARGS := --netlist $(TILE_FINAL)/dtf_tile.v --def $(TILE_FINAL)/dtf_tile.def \
	$(addprefix --lef ,$(HANDOFF_CELL_LEFS)) --out $(HANDOFF_BAD)/dtf_tile.chains.json

# expect_failure NAME, PATTERN, COMMAND: the command must exit non-zero and print PATTERN
define expect_failure
@if $(3) > $(HANDOFF_BAD)/$(1).log 2>&1; then echo "handoff $(1): FAIL, the bad input was taken"; exit 1; fi
@grep -qE -- '$(2)' $(HANDOFF_BAD)/$(1).log \
  || { cat $(HANDOFF_BAD)/$(1).log; echo "handoff $(1): FAIL, no line matches '$(2)'"; exit 1; }
@echo "handoff $(1): failed as expected" && sed 's/^/  /' $(HANDOFF_BAD)/$(1).log
endef

handoff-selftest: $(TILE_FINAL)/dtf_tile.v $(TILE_FINAL)/dtf_tile.def $(TILE)/place/dtf_tile.chains.json \
	scripts/chain_defs.py scripts/tap_table.py rtl/top/jtag_tap.sv doc/interface.rst
	@mkdir -p $(HANDOFF_BAD)
	$(call expect_failure,chains_missing,chain_defs: .*none.chains.json: .*No such file,scripts/chain_defs.py \
	  --chains $(HANDOFF_BAD)/none.chains.json $(HANDOFF_CHAIN_ARGS))
	@head -c 20000 $(TILE)/place/dtf_tile.chains.json > $(HANDOFF_BAD)/truncated.chains.json
	$(call expect_failure,chains_truncated,chain_defs: .*truncated.chains.json: Expecting,scripts/chain_defs.py \
	  --chains $(HANDOFF_BAD)/truncated.chains.json $(HANDOFF_CHAIN_ARGS))
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); elements = design["chains"][2]["elements"]; \
	  elements[9], elements[10] = elements[10], elements[9]; json.dump(design, open(sys.argv[2], "w"))' \
	  $(TILE)/place/dtf_tile.chains.json $(HANDOFF_BAD)/swapped.chains.json
	$(call expect_failure,chains_swapped,chain_defs: chain 2 element 10 .* is driven from,scripts/chain_defs.py \
	  --chains $(HANDOFF_BAD)/swapped.chains.json $(HANDOFF_CHAIN_ARGS))
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["chains"][1]["inverting"] ^= True; \
	  json.dump(design, open(sys.argv[2], "w"))' $(TILE)/place/dtf_tile.chains.json $(HANDOFF_BAD)/parity.chains.json
	$(call expect_failure,chains_parity,chain_defs: chain 1: the netlist gives inverting=False,scripts/chain_defs.py \
	  --chains $(HANDOFF_BAD)/parity.chains.json $(HANDOFF_CHAIN_ARGS))
	@grep -v '^1001 ' doc/interface.rst > $(HANDOFF_BAD)/interface_no_bist_ctrl.rst
	$(call expect_failure,tap_doc_missing,tap_table: .*code 1001 \(BIST_CTRL\) of the RTL is not in the document,\
	  scripts/tap_table.py --rtl rtl/top/jtag_tap.sv --doc $(HANDOFF_BAD)/interface_no_bist_ctrl.rst \
	  --out $(HANDOFF_BAD)/tap_doc_missing.txt)
	@sed 's/^0010         SAMPLE\/PRELOAD     1      selects BYPASS/0010         USER_DATA          8      reads user data/' \
	  doc/interface.rst > $(HANDOFF_BAD)/interface_extra_code.rst
	$(call expect_failure,tap_doc_extra,tap_table: .*code 0010 \(USER_DATA\) of the document is not decoded,\
	  scripts/tap_table.py --rtl rtl/top/jtag_tap.sv --doc $(HANDOFF_BAD)/interface_extra_code.rst \
	  --out $(HANDOFF_BAD)/tap_doc_extra.txt)
	@sed -E "s/(ID_VALUE += 32'h)1047_1001/\11047_2001/" rtl/top/jtag_tap.sv > $(HANDOFF_BAD)/jtag_tap_idcode.sv
	$(call expect_failure,tap_idcode,tap_table: .*IDCODE reads 0x10472001 in the RTL,scripts/tap_table.py \
	  --rtl $(HANDOFF_BAD)/jtag_tap_idcode.sv --doc doc/interface.rst --out $(HANDOFF_BAD)/tap_idcode.txt)
