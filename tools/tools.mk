# the team's four tools, and the words that start each step

THREADS ?= 4

SYNTHESIZE = gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl
SYNTHESIZE_CHIP = gatesyn --run-record $(@D)/synth.run.json tools/synth_chip.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIMULATE = poppy sim
EQUIVALENCE = tools/equivalence.sh
EQUIVALENCE_NETLISTS = tools/equivalence_netlists.sh

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# the layout tool's own options, which the flow's layout scripts ask for by step
LAYOUT_HOOKS = tools/layout_hooks.tcl
