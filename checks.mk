# Layout-side checks

include tools/checks_tools.mk

.PHONY: equiv-place equiv-place-broken

# Equivalence of the placed netlist and the RTL
# The proof runs in the real folder behind build, because the prover refuses symbolic links.
EQUIV_DIR = $(shell mkdir -p build && realpath build)/equiv
EQUIV_DB ?= $(FLOW_A)/2_4_detail.odb
EQUIV_LIBS = $(SLOW_LIB) $(MACRO_SLOW_LIBS)

$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) $(RTL_SOURCES) tools/checks_tools.mk
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) --findings $(EQUIV_DIR)/in/ref.findings -o $@ $(RTL_SOURCES)

$(EQUIV_DIR)/stages/hints.lec: $(RTL_FILES) $(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl tools/checks_tools.mk
	mkdir -p $(EQUIV_DIR)/synth
	rm -rf $(EQUIV_DIR)/stages
	$(FLOW_ENV) THREADS=$(CHECK_THREADS) SYNTH_DIR=$(EQUIV_DIR)/synth STAGES_DIR=$(EQUIV_DIR)/stages \
		RTL_FILES=$(RTL_FILES) SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
		$(EQUIV_SYNTH) > $(EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	@cmp -s $(EQUIV_DIR)/synth/$(DESIGN_TOP).v $(NETLIST) && echo "equiv: the staged synthesis matches $(NETLIST)" || \
		echo "equiv: note: the staged synthesis differs from $(NETLIST), so its stages guide the proof less"

# Read the flow's database as it stands
# No make prerequisite names it, so that a check never starts a layout stage.
EQUIV_INPUTS = $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/stages/hints.lec
EQUIV_NETLIST = test -f $(EQUIV_DB) || { echo "FAIL equiv: $(EQUIV_DB) is missing, run the placement first"; exit 1; }; \
	mkdir -p $(EQUIV_DIR)/in && IN_DB=$(EQUIV_DB) OUT_NETLIST=$(EQUIV_DIR)/in/layout.v $(CHECK_LAYOUT_RUN) scripts/equiv_netlist.tcl

equiv-place: $(EQUIV_INPUTS)
	@$(EQUIV_NETLIST)
	$(EQUIV_PROVE) $(EQUIV_DIR) layout.v place "$(EQUIV_LIBS)"

# The proof must find one changed gate
equiv-place-broken: $(EQUIV_INPUTS)
	@$(EQUIV_NETLIST)
	python3 scripts/break_netlist.py $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/in/broken.v
	$(EQUIV_PROVE) $(EQUIV_DIR) broken.v broken "$(EQUIV_LIBS)"; status=$$?; \
		test $$status -eq 1 || { echo "FAIL equiv-place-broken: the broken netlist ended with $$status, expected 1"; exit 1; }
	@echo "PASS equiv-place-broken: the proof finds the changed gate"

# Scan shift through every chain of the stitched netlist
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach memory,$(MEMORIES),$(KIT_MODELS)/sg13g2_sram/verilog/$(memory).v)
SCAN_NETLIST ?= $(FLOW_A)/scan.v
SCAN_CHAINS ?= $(FLOW_A)/scan_chains.txt
SCAN_DIR = build/scan_sim
SCAN_RUN = python3 scripts/scan_sim.py --simulator "$(SCAN_SIM)" --chains $(SCAN_CHAINS) \
	scripts/scan_shift_tb.sv $(SCAN_MODELS)

SCAN_LAYOUT_DB ?= $(lastword $(sort $(wildcard $(FLOW_A)/[2-6]_*.odb)))

.PHONY: scan-sim scan-sim-layout scan-sim-cut scan-sim-spare

scan-sim:
	mkdir -p $(SCAN_DIR)
	$(SCAN_RUN) --netlist $(SCAN_NETLIST) --log $(SCAN_DIR)/shift.log

# The same shift on the latest layout, with its repair and clock tree buffers
scan-sim-layout:
	@test -n "$(SCAN_LAYOUT_DB)" || { echo "FAIL scan-sim-layout: revision A has no placed database"; exit 1; }
	mkdir -p $(SCAN_DIR)
	IN_DB=$(SCAN_LAYOUT_DB) OUT_NETLIST=$(SCAN_DIR)/layout.v $(CHECK_LAYOUT_RUN) scripts/layout_netlist.tcl
	$(SCAN_RUN) --netlist $(SCAN_DIR)/layout.v --log $(SCAN_DIR)/layout.log

# The simulation must fail on a chain cut in the middle
scan-sim-cut:
	mkdir -p $(SCAN_DIR)
	python3 scripts/cut_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/cut.v
	$(SCAN_RUN) --netlist $(SCAN_DIR)/cut.v --log $(SCAN_DIR)/cut.log; status=$$?; \
		test $$status -eq 1 || { echo "FAIL scan-sim-cut: the cut netlist ended with $$status, expected 1"; exit 1; }
	grep -q '^scan-sim: chain 3: .* bits wrong' $(SCAN_DIR)/cut.log || { echo "FAIL scan-sim-cut: chain 3 was not found broken"; exit 1; }
	@echo "PASS scan-sim-cut: the simulation finds the cut chain"

# A spare flip-flop on no chain is skipped, and one spliced into a chain breaks the shift
scan-sim-spare:
	mkdir -p $(SCAN_DIR)
	python3 scripts/add_spare.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/spare.v
	$(SCAN_RUN) --netlist $(SCAN_DIR)/spare.v --log $(SCAN_DIR)/spare.log > $(SCAN_DIR)/spare.out; status=$$?; \
		cat $(SCAN_DIR)/spare.out; test $$status -eq 0 || { echo "FAIL scan-sim-spare: the netlist with a free spare ended with $$status"; exit 1; }
	grep -q '^scan-sim: skipped 1 spare flip-flops' $(SCAN_DIR)/spare.out || { echo "FAIL scan-sim-spare: the spare was not skipped"; exit 1; }
	python3 scripts/add_spare.py --splice $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/spliced.v
	$(SCAN_RUN) --netlist $(SCAN_DIR)/spliced.v --log $(SCAN_DIR)/spliced.log; status=$$?; \
		test $$status -eq 1 || { echo "FAIL scan-sim-spare: the spliced netlist ended with $$status, expected 1"; exit 1; }
	grep -q '^scan-sim: chain 3: .* bits wrong' $(SCAN_DIR)/spliced.log || { echo "FAIL scan-sim-spare: chain 3 was not found broken"; exit 1; }
	@echo "PASS scan-sim-spare: a free spare is skipped and a spliced one breaks its chain"

# Control outputs known once both resets have acted, from an unknown start
XCHECK_DIR = build/xcheck
XCHECK_MODELS = $(SCAN_MODELS)
XCHECK_BAD_SOURCES = $(filter-out rtl/result_output.sv,$(RTL_SOURCES)) tests/cases/xcheck/result_output.sv

# Run the reset check on one design and require its PASS line
# $(1) name, $(2) sources
define xcheck_run
	@echo "xcheck: simulating $(1)"
	@mkdir -p $(XCHECK_DIR)
	@$(XCHECK_SIM) scripts/xcheck_tb.sv $(XCHECK_MODELS) $(2) > $(XCHECK_DIR)/$(1).log 2>&1; status=$$?; \
		grep '^xcheck:\|^PASS\|^FAIL' $(XCHECK_DIR)/$(1).log; \
		grep -q '^PASS xcheck' $(XCHECK_DIR)/$(1).log && test $$status -eq 0 || \
		{ echo "FAIL xcheck $(1): the simulation ended with $$status, log $(XCHECK_DIR)/$(1).log"; exit 1; }
endef

.PHONY: xcheck xcheck-bad

xcheck:
	$(call xcheck_run,rtl,$(RTL_SOURCES))
	@test -f $(NETLIST) || { echo "FAIL xcheck: $(NETLIST) is missing, run synthesis first"; exit 1; }
	$(call xcheck_run,netlist,$(NETLIST))
	@echo "PASS xcheck: the RTL and the synthesized netlist reset every control output"

# The check must fail on a result_valid without reset
xcheck-bad:
	-$(call xcheck_run,bad,$(XCHECK_BAD_SOURCES))
	@grep -q '^FAIL xcheck: 1 control outputs unknown' $(XCHECK_DIR)/bad.log && grep -q 'result_valid unknown' $(XCHECK_DIR)/bad.log || \
		{ echo "FAIL xcheck-bad: the variant without a reset on result_valid was not caught"; exit 1; }
	@echo "PASS xcheck-bad: the check finds result_valid unknown after reset"

# Clock insertion delay and skew
# Each revision's routed database is timed on its extracted wires.
FLOW_B = build/flow_b
CLOCK_DIR = build/clock_report
CLOCK_LAYOUT_A ?= $(FLOW_A)/final.odb
CLOCK_LAYOUT_B ?= $(FLOW_B)/final.odb
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
comma = ,
space = $(subst x, ,x)
clock_corner = $(1)=$(subst $(space),$(comma),$(strip $(KIT_VIEWS)/lib/sg13g2_stdcell_$(2).lib \
	$(foreach memory,$(MEMORIES),$(SRAM_LIBS)/$(memory)_$(3).lib)))
CLOCK_CORNERS = --corner $(call clock_corner,slow,slow_1p08V_125C,slow_1p08V_125C) \
	--corner $(call clock_corner,typical,typ_1p20V_25C,typ_1p20V_25C) \
	--corner $(call clock_corner,fast,fast_1p32V_m40C,fast_1p32V_m55C)
CLOCK_RUN = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	python3 scripts/clock_report.py --run "$(CHECK_LAYOUT_RUN)" --sdc $(FLOW_SDC) --rc $(RC_TCL) --out-dir $(CLOCK_DIR) $(CLOCK_CORNERS) \
		--parasitics extracted --rcx-rules $(RCX_RULES)

.PHONY: clock-report clock-report-skewed

clock-report:
	$(CLOCK_RUN) --revision a --layout $(CLOCK_LAYOUT_A); a=$$?; \
	$(CLOCK_RUN) --revision b --layout $(CLOCK_LAYOUT_B); b=$$?; test $$a -eq 0 -a $$b -eq 0

# The report must fail on A laid out with the tree as the builder left it, before the trim
# Swapping a routed leaf for a slower cell no longer serves, because the new cell's pins lie off the routed
# wires and extraction refuses the open nets.
CLOCK_UNTRIMMED = build/flow_untrimmed

clock-report-skewed:
	CTS_TRIM_ROUNDS=0 $(MAKE) FLOW_A=$(CLOCK_UNTRIMMED) $(CLOCK_UNTRIMMED)/final.def
	mkdir -p $(CLOCK_DIR)
	$(CLOCK_RUN) --revision untrimmed --layout $(CLOCK_UNTRIMMED)/final.odb > $(CLOCK_DIR)/untrimmed.log; status=$$?; \
		cat $(CLOCK_DIR)/untrimmed.log; test $$status -eq 1 || { echo "FAIL clock-report-skewed: ended with $$status, expected 1"; exit 1; }
	@grep -q '^clock-report: clk at slow: skew' $(CLOCK_DIR)/untrimmed.log || { echo "FAIL clock-report-skewed: no skew failure on clk"; exit 1; }
	@echo "PASS clock-report-skewed: the report finds the untrimmed tree over its limit"

# South, notch and ring pins of A and B
# Each revision is read at its latest DEF, which is final.def once it exists.
PINS_DIR = build/compare_pins
PINS_DEF_A ?= $(lastword $(sort $(wildcard $(FLOW_A)/*.def)))
PINS_DEF_B ?= $(lastword $(sort $(wildcard $(FLOW_B)/*.def)))

.PHONY: compare-pins compare-pins-moved

compare-pins:
	@test -n "$(PINS_DEF_A)" -a -n "$(PINS_DEF_B)" || { echo "FAIL compare-pins: revision A or B has no DEF"; exit 1; }
	python3 scripts/compare_pins.py $(PINS_DEF_A) $(PINS_DEF_B)

# The comparison must pass A against its own pins, fail with clk moved by one pitch, and fail with ring_in
# moved above ring_shift
compare-pins-moved:
	@test -n "$(PINS_DEF_A)" || { echo "FAIL compare-pins-moved: revision A has no DEF"; exit 1; }
	mkdir -p $(PINS_DIR)
	python3 scripts/move_pin.py $(PINS_DEF_A) $(PINS_DIR)/same.def
	python3 scripts/compare_pins.py $(PINS_DEF_A) $(PINS_DIR)/same.def
	python3 scripts/move_pin.py $(PINS_DEF_A) $(PINS_DIR)/moved.def --pin clk --dx 3360
	python3 scripts/compare_pins.py $(PINS_DEF_A) $(PINS_DIR)/moved.def > $(PINS_DIR)/moved.log; status=$$?; cat $(PINS_DIR)/moved.log; \
		test $$status -eq 1 || { echo "FAIL compare-pins-moved: ended with $$status, expected 1"; exit 1; }
	@grep -q '^compare-pins: clk (south) differs' $(PINS_DIR)/moved.log && grep -q '^FAIL compare-pins: 1 differences' $(PINS_DIR)/moved.log || \
		{ echo "FAIL compare-pins-moved: the moved clk pin was not the one difference"; exit 1; }
	python3 scripts/move_pin.py $(PINS_DEF_A) $(PINS_DIR)/ring.def --pin ring_in --dy 9450
	python3 scripts/compare_pins.py $(PINS_DEF_A) $(PINS_DIR)/ring.def > $(PINS_DIR)/ring.log; status=$$?; cat $(PINS_DIR)/ring.log; \
		test $$status -eq 1 || { echo "FAIL compare-pins-moved: the ring order case ended with $$status, expected 1"; exit 1; }
	@grep -q '^compare-pins: the ring pins of B run' $(PINS_DIR)/ring.log || \
		{ echo "FAIL compare-pins-moved: the ring pins out of order were not found"; exit 1; }
	@echo "PASS compare-pins-moved: the comparison finds the moved pin and the ring pins out of order"

# All checks, and all failing inputs
.PHONY: layout-checks layout-check-cases

layout-checks: equiv-place scan-sim scan-sim-layout xcheck clock-report compare-pins

layout-check-cases: equiv-place-broken scan-sim-cut scan-sim-spare xcheck-bad clock-report-skewed compare-pins-moved

# Equivalence of revision B with revision A, final netlists without their scan outputs
REVISIONS_DIR = $(shell mkdir -p build && realpath build)/equiv_revisions
REVISIONS_NETLIST = mkdir -p $(REVISIONS_DIR)/in && IN_DB=$(1)/final.odb OUT_NETLIST=$(REVISIONS_DIR)/in/$(2).v \
	$(CHECK_LAYOUT_RUN) scripts/equiv_netlist.tcl

.PHONY: equiv-revisions equiv-revisions-broken
equiv-revisions:
	@test -f $(FLOW_A)/final.odb -a -f $(FLOW_B)/final.odb || { echo "FAIL equiv-revisions: a final database is missing"; exit 1; }
	$(call REVISIONS_NETLIST,$(FLOW_A),a)
	$(call REVISIONS_NETLIST,$(FLOW_B),b)
	$(EQUIV_REVISIONS) $(REVISIONS_DIR) "$(EQUIV_LIBS)"

# The proof must find one changed gate in B
equiv-revisions-broken: equiv-revisions
	python3 scripts/break_netlist.py $(REVISIONS_DIR)/in/b.v $(REVISIONS_DIR)/in/b_good.v.broken
	mv $(REVISIONS_DIR)/in/b.v $(REVISIONS_DIR)/in/b_good.v && cp $(REVISIONS_DIR)/in/b_good.v.broken $(REVISIONS_DIR)/in/b.v
	$(EQUIV_REVISIONS) $(REVISIONS_DIR) "$(EQUIV_LIBS)"; status=$$?; mv $(REVISIONS_DIR)/in/b_good.v $(REVISIONS_DIR)/in/b.v; \
		test $$status -eq 1 || { echo "FAIL equiv-revisions-broken: the broken netlist ended with $$status, expected 1"; exit 1; }
	@echo "PASS equiv-revisions-broken: the proof finds the changed gate"

# Hand-off views as the chip reads them
# Each revision's abstract, netlist and SPEF are read in one layout session, each corner's timing view in
# a session of its own against the revision's port budgets, and each corner's constraints of each mode in
# a session of their own on the netlist and SPEF. Every reading runs even when an earlier one fails, and the
# target fails at the end if any did.
READ_VIEWS_DIR = build/read_views
READ_VIEWS_FROM = build/handoff
# A 1.4 hand-off has its parasitics as a pair, _with_fill and _without_fill, read one at a time
READ_VIEWS_SPEF ?=
# Revision B's abstract has its origin at its own west edge, 156 um east of A's.
READ_VIEWS_NOTCH_a = 1273.92 1168.02
READ_VIEWS_NOTCH_b = 1117.92 1168.02
READ_VIEWS_DIE_a = 0 0 2123.04 2124.36
READ_VIEWS_DIE_b = 0 0 1967.04 2124.36

# $(1) revision
read_views_layout = TOP=$(DESIGN_TOP) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	SLOW_LIB=$(SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" BLOCK_LEF=$(READ_VIEWS_FROM)_$(1)/illiniza_$(1).lef \
	NETLIST=$(READ_VIEWS_FROM)_$(1)/illiniza_$(1).v SPEF=$(READ_VIEWS_FROM)_$(1)/illiniza_$(1)$(READ_VIEWS_SPEF).spef \
	DIE_BOX="$(READ_VIEWS_DIE_$(1))" NOTCH_CORNER="$(READ_VIEWS_NOTCH_$(1))" PORTS_OUT=$(READ_VIEWS_DIR)/illiniza_$(1).ports \
	$(CHECK_LAYOUT_RUN) scripts/read_layout_views.tcl

# $(1) revision, $(2) corner
read_views_timing = TOP=$(DESIGN_TOP) CORNER=$(2) BLOCK_LIB=$(READ_VIEWS_FROM)_$(1)/illiniza_$(1)_$(2).lib \
	CELL_LIB=$(KIT_VIEWS)/lib/sg13g2_stdcell_$(CORNER_NAME_$(2)).lib LIMITS=signoff/illiniza_$(1).limits.toml \
	PORTS=$(READ_VIEWS_DIR)/illiniza_$(1).ports WORK_DIR=$(READ_VIEWS_DIR) $(CHECK_LAYOUT_RUN) scripts/read_timing_views.tcl

# $(1) revision, $(2) corner, $(3) mode, $(4) constraints file
read_views_constraints = TOP=$(DESIGN_TOP) CORNER=$(2) MODE=$(3) CONSTRAINTS=$(4) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	CELL_LIB=$(KIT_VIEWS)/lib/sg13g2_stdcell_$(CORNER_NAME_$(2)).lib \
	MACRO_LIBS="$(foreach memory,$(MEMORIES),$(SRAM_LIBS)/$(memory)_$(MACRO_CORNER_$(2)).lib)" \
	NETLIST=$(READ_VIEWS_FROM)_$(1)/illiniza_$(1).v SPEF=$(READ_VIEWS_FROM)_$(1)/illiniza_$(1)$(READ_VIEWS_SPEF).spef \
	$(CHECK_LAYOUT_RUN) scripts/read_constraints.tcl

# $(1) log name, $(2) command
read_views_step = $(2) > $(READ_VIEWS_DIR)/$(1).log 2>&1 || \
	{ failed=$$((failed + 1)); echo "FAIL read-views: $(1) could not be read, log $(READ_VIEWS_DIR)/$(1).log"; }; \
	grep -h '^read-views:\|^FAIL\|^Error\|^\[ERROR' $(READ_VIEWS_DIR)/$(1).log;

.PHONY: read-views

read-views:
	@mkdir -p $(READ_VIEWS_DIR) && rm -f $(READ_VIEWS_DIR)/*.ports; failed=0; start=$$(date +%s); \
	$(foreach revision,a b,echo "read-views: reading the views of illiniza_$(revision)"; \
		$(call read_views_step,illiniza_$(revision)_layout,$(call read_views_layout,$(revision))) \
		$(foreach corner,slow typ fast,$(call read_views_step,illiniza_$(revision)_$(corner),$(call read_views_timing,$(revision),$(corner))) \
			$(foreach mode,$(HANDOFF_MODES),$(call read_views_step,illiniza_$(revision)_$(corner)_$(mode),\
				$(call read_views_constraints,$(revision),$(corner),$(mode),$(READ_VIEWS_FROM)_$(revision)/illiniza_$(revision)_$(corner)_$(mode).sdc))))) \
	echo "read-views: $$(($$(date +%s) - start)) s, logs in $(READ_VIEWS_DIR)"; \
	test $$failed -eq 0 || { echo "FAIL read-views: $$failed readings failed"; exit 1; }
	@echo "PASS read-views: every view and constraints file of A and B was read"

# The constraints reading must fail on a slow corner file that holds the fast corner's arrival, and on one
# that still sources the sign-off command's SDC procedures
READ_VIEWS_CASES = tests/cases/read_views

# $(1) case, $(2) expected failure
read_views_case = $(call read_views_constraints,a,slow,func,$(READ_VIEWS_CASES)/$(1).sdc) > $(READ_VIEWS_DIR)/case_$(1).log 2>&1; \
	status=$$?; grep '^read-views:\|^FAIL' $(READ_VIEWS_DIR)/case_$(1).log; \
	test $$status -eq 1 || { echo "FAIL read-views-cases: $(1) ended with $$status, expected 1"; exit 1; }; \
	grep -q '^FAIL read-views: illiniza_a slow func: $(2)' $(READ_VIEWS_DIR)/case_$(1).log || \
		{ echo "FAIL read-views-cases: $(1) did not fail on $(2)"; exit 1; }

.PHONY: read-views-cases
read-views-cases:
	@mkdir -p $(READ_VIEWS_DIR)
	@echo "read-views-cases: reading $(READ_VIEWS_CASES)/fast_arrival.sdc at the slow corner"
	@$(call read_views_case,fast_arrival,input hold slack -)
	@echo "read-views-cases: reading $(READ_VIEWS_CASES)/signoff_source.sdc at the slow corner"
	@$(call read_views_case,signoff_source,signoff_source.sdc cannot be read alone)
	@echo "PASS read-views-cases: the file with the fast corner's arrival misses hold and the one that sources the sign-off's procedures is refused"

# Input transitions from the neighbours' drivers at each corner, on each revision's routed wires
PORT_DIR = build/port_transitions
port_libs = $(KIT_VIEWS)/lib/sg13g2_stdcell_$(1).lib $(foreach memory,$(MEMORIES),$(SRAM_LIBS)/$(memory)_$(2).lib)
PORT_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C typical:typ_1p20V_25C:typ_1p20V_25C fast:fast_1p32V_m40C:fast_1p32V_m55C
port_field = $(word $(2),$(subst :, ,$(1)))

# $(1) revision, $(2) its build folder
port_transitions_run = $(foreach corner,$(PORT_CORNERS),LAYOUT=$(2)/final.odb CORNER=$(call port_field,$(corner),1) \
	CORNER_LIBS="$(call port_libs,$(call port_field,$(corner),2),$(call port_field,$(corner),3))" \
	SDC=constraints/func.sdc RCX_RULES=$(RCX_RULES) OUT=$(PORT_DIR)/$(1)_$(call port_field,$(corner),1).txt \
	$(CHECK_LAYOUT_RUN) scripts/port_transitions.tcl > $(PORT_DIR)/$(1)_$(call port_field,$(corner),1).log 2>&1 &&) true

.PHONY: port-transitions
port-transitions:
	@test -f $(FLOW_A)/final.odb -a -f $(FLOW_B)/final.odb || { echo "FAIL port-transitions: a final database is missing"; exit 1; }
	mkdir -p $(PORT_DIR)
	$(call port_transitions_run,a,$(FLOW_A))
	$(call port_transitions_run,b,$(FLOW_B))
	@for file in a_slow a_typical a_fast b_slow b_typical b_fast; do \
		awk -v name=$$file '!/^#/ { if (NF != 3) { print "FAIL port-transitions: cannot parse " $$0; exit 1 } \
			count++; if (min == "" || $$2 < min) min = $$2; if ($$3 > max) max = $$3; if ($$1 ~ /clk$$/) clocks = clocks " " $$1 " " $$2 "-" $$3 } \
			END { if (count == 0) { print "FAIL port-transitions: no inputs in " name; exit 1 } \
			printf "port-transitions: %s, %d inputs from %s to %s ns;%s ns\n", name, count, min, max, clocks }' \
			$(PORT_DIR)/$$file.txt || exit 1; done

# Supply currents of the sign-off's IR-drop analysis against the kit's average current limits
# The rails are 0.44 um wide on Metal1, and the straps are given in flow/settings.tcl.
SUPPLY_WIDTHS = --width Metal1=0.44 --width Metal5=2.0 --width TopMetal1=4.92
SUPPLY_CURRENTS = python3 scripts/supply_currents.py --tech-lef $(TECH_LEF) $(SUPPLY_WIDTHS)

.PHONY: supply-currents supply-currents-cases
supply-currents:
	$(SUPPLY_CURRENTS) --net VDD --net VSS build/signoff/illiniza_a/ir; a=$$?; \
	$(SUPPLY_CURRENTS) --net VDD --net VSS build/signoff/illiniza_b/ir; b=$$?; test $$a -eq 0 -a $$b -eq 0

# A Metal1 rail segment of 0.61 mA, over its 0.44 mA limit, must fail
supply-currents-cases:
	! $(SUPPLY_CURRENTS) --net VDD tests/cases/supply_currents
	@echo "PASS supply-currents-cases: the rail over its limit fails"

# No TopMetal2 in either revision's final GDS, since the chip's grid runs on it
# The final GDS is read as it stands, so that the check never starts a layout stage.
CHECK_TOPMETAL2 = python3 scripts/check_topmetal2.py
TOPMETAL2_CASES = build/topmetal2_cases

.PHONY: check-topmetal2 check-topmetal2-cases
check-topmetal2:
	$(CHECK_TOPMETAL2) $(FLOW_A)/final.gds $(FLOW_B)/final.gds

# The check must pass a small block without TopMetal2 and fail the same block with one fill shape on it
check-topmetal2-cases:
	python3 tests/cases/topmetal2/make_cases.py $(TOPMETAL2_CASES)
	$(CHECK_TOPMETAL2) $(TOPMETAL2_CASES)/good.gds
	$(CHECK_TOPMETAL2) $(TOPMETAL2_CASES)/bad.gds > $(TOPMETAL2_CASES)/bad.log; status=$$?; cat $(TOPMETAL2_CASES)/bad.log; \
		test $$status -eq 1 || { echo "FAIL check-topmetal2-cases: the bad case ended with $$status, expected 1"; exit 1; }
	@grep -q '^FAIL check-topmetal2: .*bad.gds holds 1 TopMetal2 shape' $(TOPMETAL2_CASES)/bad.log || \
		{ echo "FAIL check-topmetal2-cases: the fill shape on TopMetal2 was not the failure"; exit 1; }
	@echo "PASS check-topmetal2-cases: the good case passes and the one with TopMetal2 fill fails"

# Timing with a bound on the fill's capacitance
# The sign-off's extraction leaves the fill out, so each revision's sign-off timing runs first, and its
# parasitics are raised net by net by the share that the layout tool's extraction gives the fill.
FILL_TIMING_DIR = build/fill_timing
FILL_TIMING_JOBS ?= 3
FILL_TIMING_CORNERS = --corner $(call clock_corner,slow:slow_1p08V_125C,slow_1p08V_125C,slow_1p08V_125C) \
	--corner $(call clock_corner,typical:typ_1p20V_25C,typ_1p20V_25C,typ_1p20V_25C) \
	--corner $(call clock_corner,fast:fast_1p32V_m40C,fast_1p32V_m40C,fast_1p32V_m55C)
FILL_BOUND = python3 scripts/fill_bound.py --run "$(CHECK_LAYOUT_RUN)" --rcx-rules $(RCX_RULES) --fill-rules $(FILL_RULES) \
	--mode func=constraints/func.sdc --mode shift=constraints/shift.sdc $(FILL_TIMING_CORNERS) --out-dir $(FILL_TIMING_DIR)

# $(1) revision, $(2) its build folder
fill_timing_signoff = signoff run signoff/illiniza_$(1).toml --only timing -j $(FILL_TIMING_JOBS) -D layout=$(2) \
	--out build/signoff/fill_timing_$(1) > build/signoff/fill_timing_$(1).log 2>&1

.PHONY: fill-timing
fill-timing:
	@test -f $(FLOW_A)/final.odb -a -f $(FLOW_B)/final.odb || { echo "FAIL fill-timing: a final database is missing"; exit 1; }
	mkdir -p build/signoff $(FILL_TIMING_DIR)
	$(call fill_timing_signoff,a,$(FLOW_A)) & pid=$$!; $(call fill_timing_signoff,b,$(FLOW_B)); b=$$?; wait $$pid; a=$$?; \
		tail -n 1 build/signoff/fill_timing_a.log build/signoff/fill_timing_b.log; \
		test $$a -eq 0 -a $$b -eq 0 || { echo "FAIL fill-timing: a sign-off timing run failed"; exit 1; }
	$(FILL_BOUND) --revision a --layout $(FLOW_A)/final.odb --signoff build/signoff/fill_timing_a; a=$$?; \
	$(FILL_BOUND) --revision b --layout $(FLOW_B)/final.odb --signoff build/signoff/fill_timing_b; b=$$?; \
		test $$a -eq 0 -a $$b -eq 0

# The kit's density rules on each revision's filled GDS, both revisions side by side
# Each run judges the drc check alone, so its verdict is PARTIAL. The check itself must pass, or stand open
# only on rows of signoff/pending.
DENSITY_JOBS ?= 3

# $(1) revision, $(2) its build folder
density_run = signoff run signoff/illiniza_$(1)_density.toml --only drc -j $(DENSITY_JOBS) -D layout=$(2) \
	--out build/signoff/illiniza_$(1)_density > build/signoff/illiniza_$(1)_density.log 2>&1

.PHONY: density
density:
	@test -f $(FLOW_A)/final.gds -a -f $(FLOW_B)/final.gds || { echo "FAIL density: a final GDS is missing"; exit 1; }
	mkdir -p build/signoff
	$(call density_run,a,$(FLOW_A)) & pid=$$!; $(call density_run,b,$(FLOW_B)); wait $$pid; true
	@status=0; for revision in a b; do log=build/signoff/illiniza_$${revision}_density.log; cat $$log; \
		grep -q '^\(PASS\|OPEN\) *drc ' $$log || { echo "FAIL density: illiniza_$${revision}_density: drc neither passed nor stands open"; status=1; }; \
		grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\) ' $$log || { echo "FAIL density: illiniza_$${revision}_density: no verdict"; status=1; }; \
	done; test $$status -eq 0
	@echo "PASS density: the density rules of A and B pass or fail only on their pending rows"
