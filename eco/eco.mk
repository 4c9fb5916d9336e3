# Revision 1.1: a metal-only ECO on the routed top of release 1.0
# Included by the project Makefile. The committed RTL, bench and model are those of 1.0; the
# patches in eco/ turn a copy of them into 1.1, in build/eco1/src.

ECO1 := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := design.json $(shell find rtl tb model tests -type f 2>/dev/null | sort)

.PHONY: eco1-src

# Patched copy of the sources
$(ECO1)/src/inputs.sha: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	$(content_stamp)

$(ECO1)/src/applied.log: $(ECO1)/src/inputs.sha
	rm -rf $(ECO1)/src/rtl $(ECO1)/src/tb $(ECO1)/src/model $(ECO1)/src/tests $(ECO1)/src/design.json
	cp -r design.json rtl tb model tests $(ECO1)/src/
	for p in $(ECO1_PATCHES); do echo "patch $$p"; patch -s -p1 -d $(ECO1)/src < $$p || exit 1; done > $@.new
	mv $@.new $@

eco1-src: $(ECO1)/src/applied.log

# Design description of 1.1 for sign-off: the patched copy of that of 1.0, with its RTL, bench,
# cases and model taken from the patched copy too
$(ECO1)/design.json: $(ECO1)/src/applied.log
	python3 -c 'import json, sys; d = json.load(open("$(ECO1)/src/design.json")); p = lambda f: "$(ECO1)/src/" + f; \
	  d["files"] = [p(f) for f in d["files"]]; d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = [p(f) for f in d["bench"]["data"]]; d["model"] = p(d["model"]); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@.new
	mv $@.new $@

ECO1_RTL = $(addprefix $(ECO1)/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
# (the file list itself is not patched)

# Synthesis of the patched RTL, as the top's: the netlist that the ECO's equivalence check reads
$(ECO1)/synth/inputs.sha: $(ECO1)/src/applied.log tools/synth.tcl $(TOP_SDC) $(TILE_VIEWS)/dtf_tile_slow.lib FORCE
	$(content_stamp)

$(ECO1)/synth/dtf_top.v: $(ECO1)/synth/inputs.sha
	$(SYNTHESIZE) top=dtf_top out=$(@D) sdc=constraints/top/func.sdc macro_libs=$(TOP_MACRO_LIBS) blackboxes=dtf_tile \
	  -- $(ECO1_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

eco1-synth: $(ECO1)/synth/dtf_top.v
eco1-design: $(ECO1)/design.json
.PHONY: eco1-synth eco1-design
