# Tool invocations
# The rest of the project names only these variables.

THREADS ?= 8

# Synthesis
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium

# Layout
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_LOG = -log
# The tree builder spends skew on data paths unless a bound is given. Port registers must stay near the
# mean arrival, so skew is bounded and the memories get their lead by script.
LAYOUT_CTS_OPTIONS = -max_skew 0.25
# Settings of the layout tool's own, read by every layout stage
LAYOUT_SETUP = tools/layout_setup.tcl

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
