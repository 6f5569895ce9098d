# Tool invocations of the layout checks

CHECK_THREADS ?= 4

# Synthesis with its inner stages
# The flow's synthesis script runs unchanged, with -stages added to its synthesize call. The stages guide
# the equivalence proof and leave the netlist as it was, which the check confirms against the flow's.
EQUIV_SYNTH = gatesyn -e 'rename synthesize synthesize_plain' \
	'proc synthesize {args} {synthesize_plain {*}$$args -stages $$::env(STAGES_DIR)}' 'source tools/synth.tcl'

# Reference of the RTL without the scan outputs
EQUIV_REF = gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) --remove-port scan_out

# Proof of a layout netlist
EQUIV_PROVE = THREADS=$(CHECK_THREADS) tools/equiv.sh

# Layout scripts at the check's thread count
CHECK_LAYOUT_RUN = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# Scan shift simulation of a netlist on the kit's cell models, without delays
SCAN_SIM = $(SIM_RUN) --top scan_shift_tb -nospecify

# Reset check from unknown state, in four states
XCHECK_SIM = $(SIM_RUN) --top xcheck_tb -nospecify

# Proof of revision B against revision A
EQUIV_REVISIONS = THREADS=$(CHECK_THREADS) tools/equiv_revisions.sh
