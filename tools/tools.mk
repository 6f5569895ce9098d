# Tool invocations
# The rest of the project names only these variables.

THREADS ?= 8

# Synthesis
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium

# Layout
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_LOG = -log

# Simulation
SIM_RUN = poppy sim
SIM_VERILATE = poppy verilate

# Equivalence
EQUIV_RUN = eqcheck --config

# Versions
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

.PHONY: tool-versions
tool-versions:
	$(TOOL_VERSIONS)
