# Tool command lines

# synthesis
SYNTHESIZE := gatesyn tools/synth.tcl
EQUIV_REFERENCE := gatesyn ref

# place and route, in OpenROAD's Tcl
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit

# equivalence
EQUIV = tools/equiv.sh

# simulation
SIMULATE := poppy sim

# hooks the flow scripts source at fixed points
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# print the versions of the tools
tool-versions:
	@gatesyn --version; laypnr --version; poppy --version; eqcheck --version

.PHONY: tool-versions
