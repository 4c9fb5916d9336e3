# Tool commands of the flow
# Synthesis gatesyn, placement and routing laypnr, simulation poppy, equivalence eqcheck.
# Layout pictures come from openroad, which reads the DEF that laypnr writes, and klayout scales them.

THREADS ?= 4

SYNTHESIZE = gatesyn tools/synth.tcl threads=$(THREADS)
LAYOUT = laypnr -threads $(THREADS) -exit
EQUIVALENCE = THREADS=$(THREADS) tools/equiv.sh
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit
SHRINK_PICTURE = QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/shrink_picture.py
SIMULATE = poppy sim

# Commands that must be on the path
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck openroad klayout sby yosys signoff
