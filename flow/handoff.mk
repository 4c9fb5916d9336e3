# Hand-off views of the tile and the top for chip integration
# Included by the project Makefile after the back-end includes, which give TILE_FINAL and TOP_FINAL.

HANDOFF := build/handoff$(GRADE_SUFFIX)
HANDOFF_TILE := $(HANDOFF)/dtf_tile
HANDOFF_TOP := $(HANDOFF)/dtf_top
HANDOFF_TOP_FINAL := $(TOP_FINAL)
HANDOFF_TAP_RTL := rtl/top/jtag_tap.sv
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist jtag
HANDOFF_TILE_VIEWS := $(TILE_FINAL)/views
HANDOFF_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SRAM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_128x64.lef fakeram_256x64.lef fakeram7_256x32.lef)

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-pin-map handoff-selftest

# Tile: final layout, netlist, parasitics and views as the back end wrote them
HANDOFF_TILE_COPIES := $(addprefix $(HANDOFF_TILE)/,dtf_tile.gds dtf_tile.v dtf_tile.spef)
HANDOFF_TILE_VIEW_COPIES := $(addprefix $(HANDOFF_TILE)/,dtf_tile.lef $(foreach corner,$(HANDOFF_CORNERS),dtf_tile_$(corner).lib))

$(HANDOFF_TILE_COPIES): $(HANDOFF_TILE)/%: $(TILE_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE_VIEW_COPIES): $(HANDOFF_TILE)/%: $(HANDOFF_TILE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode and corner, in plain SDC
# The sign-off SDC counts port budgets from the clock arrival that its own helper measures. A timer
# session reads it on the hand-off netlist and parasitics and writes it out as applied, with the arrival
# at each reference register, and the generator turns that into delays from the clock port.
HANDOFF_APPLIED := $(HANDOFF_LOGS)/applied
HANDOFF_TIMER = openroad -no_splash -no_init -threads $(THREADS) -exit
HANDOFF_KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
HANDOFF_SRAM_LIBS := $(addprefix $(HANDOFF_KIT_LIB)/,fakeram7_128x64.lib fakeram_256x64.lib fakeram7_256x32.lib)
HANDOFF_TOP_MACRO_LEFS = $(HANDOFF_TILE)/dtf_tile.lef $(HANDOFF_SRAM_LEFS)
HANDOFF_CONSTRAINT_SESSION := scripts/handoff_constraints.tcl flow/common/libraries.tcl flow/common/checks.tcl
HANDOFF_MODE_CORNERS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_TILE_SDC := $(foreach name,$(HANDOFF_MODE_CORNERS),$(HANDOFF_TILE)/sdc/$(name).sdc)
HANDOFF_TOP_SDC := $(foreach name,$(HANDOFF_MODE_CORNERS),$(HANDOFF_TOP)/sdc/$(name).sdc)

# handoff_applied LEVEL, MACRO_LEFS, MACRO_LIBS, CONSTRAINTS: one timer session on the stem's mode and
# corner
define handoff_applied
@mkdir -p $(@D)
HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
  HANDOFF_CONSTRAINTS=$(4) \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
  HANDOFF_MACRO_LEFS="$(2)" HANDOFF_MACRO_LIBS="$(3)" HANDOFF_OUT=$(HANDOFF_APPLIED)/$(1)_$* \
  $(HANDOFF_TIMER) scripts/handoff_constraints.tcl > $(HANDOFF_APPLIED)/$(1)_$*.log 2>&1 \
  || { grep -v STA-1212 $(HANDOFF_APPLIED)/$(1)_$*.log | tail -20; exit 1; }
endef

# A grade's mode files read the released grade's, so both folders count
$(HANDOFF_APPLIED)/dtf_tile_%.sdc $(HANDOFF_APPLIED)/dtf_tile_%.arrivals $(HANDOFF_APPLIED)/dtf_tile_%.ports: \
	$(HANDOFF_TILE)/dtf_tile.v $(HANDOFF_TILE)/dtf_tile.spef \
	$(sort $(wildcard $(TILE_CONSTRAINTS)/*.sdc constraints/tile/*.sdc)) $(HANDOFF_CONSTRAINT_SESSION)
	$(call handoff_applied,dtf_tile,,,$(TILE_CONSTRAINTS))

$(HANDOFF_APPLIED)/dtf_top_%.sdc $(HANDOFF_APPLIED)/dtf_top_%.arrivals $(HANDOFF_APPLIED)/dtf_top_%.ports: \
	$(HANDOFF_TOP)/dtf_top.v $(HANDOFF_TOP)/dtf_top.spef $(HANDOFF_TILE)/dtf_tile.lef $(HANDOFF_TILE_VIEW_COPIES) \
	$(sort $(wildcard $(TOP_CONSTRAINTS)/*.sdc constraints/top/*.sdc)) $(HANDOFF_CONSTRAINT_SESSION)
	$(call handoff_applied,dtf_top,$(HANDOFF_TOP_MACRO_LEFS),$(HANDOFF_TILE)/dtf_tile_$(word 2,$(subst _, ,$*)).lib $(HANDOFF_SRAM_LIBS),$(TOP_CONSTRAINTS))

# handoff_sdc LEVEL, CONSTRAINTS: the plain SDC of the stem's mode and corner
define handoff_sdc
@mkdir -p $(@D)
scripts/handoff_sdc.py --applied $(HANDOFF_APPLIED)/$(1)_$*.sdc --arrivals $(HANDOFF_APPLIED)/$(1)_$*.arrivals \
  --ports $(HANDOFF_APPLIED)/$(1)_$*.ports --level $(1) --mode $(word 1,$(subst _, ,$*)) \
  --corner $(word 2,$(subst _, ,$*)) --source $(2)/$(word 1,$(subst _, ,$*)).sdc --out $@
endef

$(HANDOFF_TILE)/sdc/%.sdc: $(HANDOFF_APPLIED)/dtf_tile_%.sdc $(HANDOFF_APPLIED)/dtf_tile_%.arrivals \
	$(HANDOFF_APPLIED)/dtf_tile_%.ports scripts/handoff_sdc.py
	$(call handoff_sdc,dtf_tile,$(TILE_CONSTRAINTS))

$(HANDOFF_TOP)/sdc/%.sdc: $(HANDOFF_APPLIED)/dtf_top_%.sdc $(HANDOFF_APPLIED)/dtf_top_%.arrivals \
	$(HANDOFF_APPLIED)/dtf_top_%.ports scripts/handoff_sdc.py
	$(call handoff_sdc,dtf_top,$(TOP_CONSTRAINTS))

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

$(HANDOFF_TOP)/dtf_top.chains.json: $(HANDOFF_TOP_FINAL)/dtf_top.v $(HANDOFF_TOP_FINAL)/dtf_top.def \
	$(TOP)/place/dtf_top.chains.json $(HANDOFF_TILE)/dtf_tile.chains.json $(HANDOFF_TILE_VIEWS)/dtf_tile.lef scripts/chain_defs.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	scripts/chain_defs.py --chains $(TOP)/place/dtf_top.chains.json --netlist $(HANDOFF_TOP_FINAL)/dtf_top.v \
	  --def $(HANDOFF_TOP_FINAL)/dtf_top.def $(addprefix --lef ,$(HANDOFF_CELL_LEFS) $(HANDOFF_SRAM_LEFS)) \
	  --lef $(HANDOFF_TILE_VIEWS)/dtf_tile.lef --tile $(HANDOFF_TILE)/dtf_tile.chains.json --out $@ \
	  > $(HANDOFF_LOGS)/dtf_top.chains.log 2>&1 || { cat $(HANDOFF_LOGS)/dtf_top.chains.log; exit 1; }
	cat $(HANDOFF_LOGS)/dtf_top.chains.log

# TAP instruction table, checked against Engine interface
# Engine interface gives the IDCODE of release 1.0 beside the present one, which revision 1.1 brought
# and every later revision keeps.
HANDOFF_TAP_REVISION ?= 1.1

$(HANDOFF_TOP)/dtf_top.tap.txt: $(HANDOFF_TAP_RTL) doc/interface.rst scripts/tap_table.py
	scripts/tap_table.py --rtl $(HANDOFF_TAP_RTL) --revision $(HANDOFF_TAP_REVISION) --doc doc/interface.rst --out $@

# Top: final layout, netlist and parasitics
HANDOFF_TOP_COPIES := $(addprefix $(HANDOFF_TOP)/,dtf_top.gds dtf_top.v dtf_top.spef)

$(HANDOFF_TOP_COPIES): $(HANDOFF_TOP)/%: $(HANDOFF_TOP_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# Top views, one corner a session, on the routed tile's views of the same corner
HANDOFF_TOP_VIEW_INPUTS := $(HANDOFF_TOP_FINAL)/dtf_top.odb $(HANDOFF_TOP_FINAL)/dtf_top.spef \
	$(HANDOFF_TILE_VIEWS)/dtf_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/dtf_tile_$(corner).lib) \
	flow/common/libraries.tcl flow/top/final_views.tcl $(TOP_CONSTRAINTS)/views.sdc
HANDOFF_TOP_LAYOUT = TILE_VIEWS=$(HANDOFF_TILE_VIEWS) VIEW_FINAL=$(HANDOFF_TOP_FINAL) VIEW_OUT=$(HANDOFF_TOP) $(LAYOUT)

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
# Files of an earlier hand-off that make no longer writes are taken out of the folder first.
$(HANDOFF)/manifest.sha256: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)
	for file in $(filter-out $^,$(wildcard $(HANDOFF_TILE)/sdc/*.sdc $(HANDOFF_TOP)/sdc/*.sdc)); do rm -v $$file; done
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > manifest.sha256.new
	mv $@.new $@

handoff: $(HANDOFF)/manifest.sha256 handoff-check

# Timing with nothing but the kit and the hand-off folder
# Each level's netlist and parasitics are read with each mode's SDC at the slow and the fast corner, in
# a timer session of its own. A message from reading the SDC, an endpoint without a constraint, a
# loaded driver without parasitics or a negative slack fails the check.
HANDOFF_CHECK := $(HANDOFF_LOGS)/check
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_CHECK_TIMER = sta -no_splash -no_init -threads $(THREADS) -exit
HANDOFF_CHECK_LOGS := $(foreach level,dtf_tile dtf_top,$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK)/$(level)_$(mode)_$(corner).log)))

# handoff_check LEVEL, MODE, CORNER, SDC, OUT: one session, whose log is kept whatever its verdict
define handoff_check
CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) CHECK_FOLDER=$(HANDOFF) \
  CHECK_KIT=$(PLATFORM_DIR) CHECK_SEQ_COPIES=$(HANDOFF_SEQ_COPIES) CHECK_OUT=$(5) $(HANDOFF_CHECK_TIMER) scripts/handoff_check.tcl
endef

# Sequential views without the clock gates' arc condition, for the check alone
HANDOFF_SEQ_COPIES := $(HANDOFF_CHECK)/liberty
HANDOFF_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(HANDOFF_SEQ_COPIES)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF_SEQ_LIBS): $(HANDOFF_SEQ_COPIES)/%: $(PLATFORM_DIR)/lib/NLDM/%
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	! grep -q '(!ENA \* SE)' $@

$(HANDOFF_CHECK)/dtf_tile_%.log: $(HANDOFF_TILE)/sdc/%.sdc $(HANDOFF_TILE)/dtf_tile.v $(HANDOFF_TILE)/dtf_tile.spef \
	scripts/handoff_check.tcl $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(@D)
	-$(call handoff_check,dtf_tile,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$<,$(HANDOFF_CHECK)/dtf_tile_$*) > $@ 2>&1

$(HANDOFF_CHECK)/dtf_top_%.log: $(HANDOFF_TOP)/sdc/%.sdc $(HANDOFF_TOP)/dtf_top.v $(HANDOFF_TOP)/dtf_top.spef \
	$(HANDOFF_TILE_VIEW_COPIES) scripts/handoff_check.tcl $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(@D)
	-$(call handoff_check,dtf_top,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$<,$(HANDOFF_CHECK)/dtf_top_$*) > $@ 2>&1

handoff-check: $(HANDOFF_CHECK_LOGS)
	@status=0; \
	for log in $^; do \
	  echo "== $$(basename $$log .log)"; \
	  grep -hE '^(sdc|setup_check|parasitics|setup|hold|inputs|netlist) +(pass|FAIL) ' $$log | grep -vE '^(netlist|parasitics) +pass' || true; \
	  grep -q '^handoff_check: .*all checks passed' $$log || { tail -3 $$log; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "handoff-check: pass"; else echo "handoff-check: FAIL"; exit 1; fi

# Pin map of each level in the integration notes, from the final DEF
# The text names the run that made each DEF, which PIN_MAP_TILE_RUN and PIN_MAP_TOP_RUN give, for
# example "the build of commit 7372c8d".
handoff-pin-map: $(TILE_FINAL)/dtf_tile.def $(TOP_FINAL)/dtf_top.def scripts/pin_map.py
	@test -n "$(PIN_MAP_TILE_RUN)" -a -n "$(PIN_MAP_TOP_RUN)" || { echo "handoff-pin-map: set PIN_MAP_TILE_RUN and PIN_MAP_TOP_RUN"; exit 1; }
	scripts/pin_map.py --def $(TILE_FINAL)/dtf_tile.def --level dtf_tile --run "$(PIN_MAP_TILE_RUN)" --doc doc/integration.rst
	scripts/pin_map.py --def $(TOP_FINAL)/dtf_top.def --level dtf_top --run "$(PIN_MAP_TOP_RUN)" --doc doc/integration.rst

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

handoff-selftest: $(HANDOFF_TILE)/sdc/func_slow.sdc $(HANDOFF_TILE)/dtf_tile.v $(HANDOFF_TILE)/dtf_tile.spef $(HANDOFF_SEQ_LIBS) scripts/handoff_check.tcl $(TILE_FINAL)/dtf_tile.v $(TILE_FINAL)/dtf_tile.def $(TILE)/place/dtf_tile.chains.json \
	scripts/chain_defs.py scripts/tap_table.py rtl/top/jtag_tap.sv doc/interface.rst
	@mkdir -p $(HANDOFF_BAD)
	$(call expect_failure,chains_missing,chain_defs: .*none.chains.json: .*No such file,scripts/chain_defs.py \
	  --chains $(HANDOFF_BAD)/none.chains.json $(HANDOFF_CHAIN_ARGS))
	@head -c 20000 $(TILE)/place/dtf_tile.chains.json > $(HANDOFF_BAD)/truncated.chains.json
	$(call expect_failure,chains_truncated,chain_defs: .*truncated.chains.json: .*\(char [0-9]+\),scripts/chain_defs.py \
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
	  --rtl $(HANDOFF_BAD)/jtag_tap_idcode.sv --revision 1.0 --doc doc/interface.rst --out $(HANDOFF_BAD)/tap_idcode.txt)
	$(call expect_failure,tap_revision,tap_table: .*IDCODE reads 0x10471001 in the RTL,scripts/tap_table.py \
	  --rtl rtl/top/jtag_tap.sv --revision 1.1 --doc doc/interface.rst --out $(HANDOFF_BAD)/tap_revision.txt)
	@sed 's/^set_load .*/&\nset_input_delay 100 -clock clk -max [get_ports {hit0_valid}]/' \
	  $(HANDOFF_TILE)/sdc/func_slow.sdc > $(HANDOFF_BAD)/port_missing.sdc
	$(call expect_failure,sdc_port_missing,^sdc +FAIL .*port .hit0_valid. not found,\
	  $(call handoff_check,dtf_tile,func,slow,$(HANDOFF_BAD)/port_missing.sdc,$(HANDOFF_BAD)/port_missing))
	@grep -v '^set_output_delay .*res_data' $(HANDOFF_TILE)/sdc/func_slow.sdc > $(HANDOFF_BAD)/output_unconstrained.sdc
	$(call expect_failure,sdc_output_unconstrained,^setup_check +FAIL .*unconstrained endpoints.*res_data,\
	  $(call handoff_check,dtf_tile,func,slow,$(HANDOFF_BAD)/output_unconstrained.sdc,$(HANDOFF_BAD)/output_unconstrained))
	@rm -rf $(HANDOFF_BAD)/unclocked && mkdir -p $(HANDOFF_BAD)/unclocked/dtf_tile
	@for file in $(HANDOFF_TILE)/*; do ln -s "$$PWD/$$file" $(HANDOFF_BAD)/unclocked/dtf_tile/; done
	@rm $(HANDOFF_BAD)/unclocked/dtf_tile/dtf_tile.v
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  net = re.search(r"SDFHx1_ASAP7_75t_R [^;]*?\.D\(([^)]+)\)", text).group(1); at = text.index(" SDFHx1_ASAP7_75t_R "); \
	  extra = f" SDFHx1_ASAP7_75t_R extra_unclocked_flop (.CLK({net}), .D({net}), .SE({net}), .SI({net}));\n"; \
	  open(sys.argv[2], "w").write(text[:at] + extra + text[at:])' \
	  $(HANDOFF_TILE)/dtf_tile.v $(HANDOFF_BAD)/unclocked/dtf_tile/dtf_tile.v
	$(call expect_failure,register_unclocked,^setup_check +FAIL .*unclocked register/latch pin.*extra_unclocked_flop/CLK,\
	  CHECK_LEVEL=dtf_tile CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=$(HANDOFF_TILE)/sdc/func_slow.sdc \
	  CHECK_FOLDER=$(HANDOFF_BAD)/unclocked CHECK_KIT=$(PLATFORM_DIR) CHECK_SEQ_COPIES=$(HANDOFF_SEQ_COPIES) \
	  CHECK_OUT=$(HANDOFF_BAD)/register_unclocked $(HANDOFF_CHECK_TIMER) scripts/handoff_check.tcl)
