# Tool invocations
# The rest of the project names only these variables.

# Releases 1.2 and 1.3 were laid out at four threads. A layout repeats exactly only at the thread count it was
# built with, and the ECO stages stop on a 1.2 layout that does not match the released one, so the count is
# pinned here rather than left to the command line.
THREADS ?= 4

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

# Check that every tool of the flow is installed
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: tool-check
tool-check:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; done
	@echo "tool-check: $(TOOL_COMMANDS) installed"
