# Illiniza-RNN

include flow.mk
include checks.mk

SIGNOFF_A = signoff/illiniza_a.toml
SIGNOFF_B = signoff/illiniza_b.toml
JOBS ?= 4

.PHONY: all vectors vectors-check check-macro-resets bench front early-a early-b ci

all: place
.DEFAULT_GOAL := all

# Reference model and vectors
vectors:
	python3 model/generate.py

vectors-check:
	python3 model/check_model.py

# No clk register, and so no macro input register, takes an asynchronous clear
MACRO_RESET_CASE = -f /dev/null rtl/sram_64x64.sv tests/cases/macro_resets

check-macro-resets:
	python3 scripts/check_macro_resets.py
	python3 scripts/check_macro_resets.py $(MACRO_RESET_CASE)/good.sv --top macro_reset_good
	! python3 scripts/check_macro_resets.py $(MACRO_RESET_CASE)/bad.sv --top macro_reset_bad
	! python3 scripts/check_macro_resets.py $(MACRO_RESET_CASE)/bad_deep.sv --top macro_reset_bad_deep
	@echo "check-macro-resets: the design and the good case pass, both bad cases fail"

# Testbench and mutants through the sign-off command
bench:
	signoff run $(SIGNOFF_A) --only lock,design,bench --out build/signoff/bench

front:
	signoff run $(SIGNOFF_A) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/front

# Constraints and taps on the placed layout
early-a: place
	signoff run $(SIGNOFF_A) --early $(FLOW_A)/2_4_detail.def --out build/signoff/early_a

early-b: synth
	signoff run $(SIGNOFF_B) --early $(NETLIST) --out build/signoff/early_b

ci:
	bash .ci/run

# Hand-off views, each corner's timing view and constraints written in a session of its own
HANDOFF_A = build/handoff_a
HANDOFF_B = build/handoff_b
HANDOFF_MODES = func shift
CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_typ = typ_1p20V_25C
CORNER_NAME_fast = fast_1p32V_m40C
MACRO_CORNER_fast = fast_1p32V_m55C
MACRO_CORNER_slow = slow_1p08V_125C
MACRO_CORNER_typ = typ_1p20V_25C

define handoff_views
$(2)/$(3).lef: $(1)/final.gds flow/handoff.tcl $(SDC_FILES)
	mkdir -p $(2)
	$$(foreach corner,slow typ fast,$(FLOW_ENV) BUILD_DIR=$(2) SDC=constraints/func.sdc RCX_RULES=$(RCX_RULES) IN_DB=$(1)/final.odb \
		HANDOFF_DIR=$(2) HANDOFF_NAME=$(3) HANDOFF_CORNER=$$(corner) HANDOFF_MODES="$(HANDOFF_MODES)" \
		SLOW_LIB=$(KIT_VIEWS)/lib/sg13g2_stdcell_$$(CORNER_NAME_$$(corner)).lib \
		MACRO_SLOW_LIBS="$$(foreach memory,$(MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$$(memory)_$$(MACRO_CORNER_$$(corner)).lib)" \
		$(LAYOUT_RUN) $(LAYOUT_LOG) $(2)/handoff_$$(corner).log flow/handoff.tcl &&) true
	mv $(2)/$(3).lef $(2)/$(3)_unclipped.lef
	python3 scripts/lef_notch.py $(2)/$(3)_unclipped.lef --def $(1)/final.def --output $(2)/$(3).lef
	cp $(1)/final.gds $(2)/$(3).gds
endef

$(eval $(call handoff_views,$(FLOW_A),$(HANDOFF_A),illiniza_a))
$(eval $(call handoff_views,$(FLOW_B),$(HANDOFF_B),illiniza_b))

.PHONY: handoff handoff-b
handoff: $(HANDOFF_A)/illiniza_a.lef
handoff-b: $(HANDOFF_B)/illiniza_b.lef
	$(MAKE) compare-pins > $(HANDOFF_B)/pins_a_b.txt

# Chip grid feed points for the IR-drop check, from each revision's routed DEF
power-sources: $(FLOW_A)/final.def $(FLOW_B)/final.def
	python3 scripts/power_sources.py $(FLOW_A)/final.def --height 2124.36 > signoff/illiniza_a.sources.toml
	python3 scripts/power_sources.py $(FLOW_B)/final.def --height 2124.36 > signoff/illiniza_b.sources.toml

# Floorplan rules on revision B's placed layout
check-floorplan-b: $(FLOW_B)/2_4_detail.odb
	$(CHECK_FLOORPLAN) --revision b --outline $(FLOW_A)/outline.tcl --counts $(SYNTH_DIR)/counts.txt \
		--def $(FLOW_B)/2_4_detail.def

# Feed points must match the routed layouts
power-sources-check: $(FLOW_A)/final.def $(FLOW_B)/final.def
	python3 scripts/power_sources.py $(FLOW_A)/final.def --height 2124.36 | cmp - signoff/illiniza_a.sources.toml
	python3 scripts/power_sources.py $(FLOW_B)/final.def --height 2124.36 | cmp - signoff/illiniza_b.sources.toml

# Both revisions from a clean checkout to GDS, the project's own checks, then the sign-off command
SIGNOFF_JOBS ?= 6
.PHONY: own-checks check-floorplan-b power-sources-check power-sources
own-checks: final final-b
	$(MAKE) -k check-floorplan check-floorplan-b check-chains check-chains-final power-sources-check \
		scan-sim-layout xcheck clock-report compare-pins equiv-revisions supply-currents memory-power check-topmetal2

# Release 1.2's sign-off of both revisions
# The sign-off runs go first, side by side, so that a failing own check never hides their verdicts.
# Each run's output goes to its own log, printed when both have ended. make signoff signs off release 1.3
# (eco.mk).
.PHONY: signoff-1.2
signoff-1.2: final final-b
	mkdir -p build/signoff
	signoff run $(SIGNOFF_A) -j $(SIGNOFF_JOBS) --out build/signoff/illiniza_a > build/signoff/illiniza_a.log 2>&1 & \
	pid=$$!; signoff run $(SIGNOFF_B) -j $(SIGNOFF_JOBS) --out build/signoff/illiniza_b > build/signoff/illiniza_b.log 2>&1; \
	b=$$?; wait $$pid; a=$$?; cat build/signoff/illiniza_a.log build/signoff/illiniza_b.log; \
	$(MAKE) own-checks; own=$$?; \
	echo "signoff: illiniza_a exit $$a, illiniza_b exit $$b, own checks exit $$own"; \
	test $$a -eq 0 -a $$b -eq 0 -a $$own -eq 0

# Scan chain rules: count, clock domains, links, and no chain ending on a synchronizer's first stage
CHAIN_CASES = tests/cases/chains
check-chains:
	python3 scripts/check_chains.py --chains $(FLOW_A)/scan_chains.txt --netlist $(FLOW_A)/scan.v

# The final netlists hold the spare flip-flops (spare_*), which the check counts and leaves out
check-chains-final:
	python3 scripts/check_chains.py --chains $(FLOW_A)/scan_chains.txt --netlist $(FLOW_A)/final.v
	python3 scripts/check_chains.py --chains $(FLOW_A)/scan_chains.txt --netlist $(FLOW_B)/final.v

check-chains-cases:
	python3 scripts/check_chains.py --chains $(CHAIN_CASES)/good_chains.txt --netlist $(CHAIN_CASES)/good.v
	python3 scripts/check_chains.py --chains $(CHAIN_CASES)/good_chains.txt --netlist $(CHAIN_CASES)/spare_good.v
	! python3 scripts/check_chains.py --chains $(CHAIN_CASES)/bad_chains.txt --netlist $(CHAIN_CASES)/bad.v
	mkdir -p build
	python3 scripts/check_chains.py --chains $(CHAIN_CASES)/good_chains.txt --netlist $(CHAIN_CASES)/spare_bad.v \
		> build/chains_spare_bad.log; status=$$?; cat build/chains_spare_bad.log; test $$status -eq 1 && \
		grep -q '^check_chains: FAIL: 1 scan flip-flops in no chain, first u_core.unchained$$' build/chains_spare_bad.log || \
		{ echo "check-chains-cases: the spare case did not fail on u_core.unchained"; exit 1; }
	@echo "check-chains-cases: the good cases pass, the bad one fails, and a spare hides no register left off its chain"
.PHONY: check-chains check-chains-final check-chains-cases

# Idle and frame windows of the workload run, and memory accesses in each phase
IDLE_WINDOW_DIR = build/idle_window

.PHONY: idle-window
idle-window:
	mkdir -p $(IDLE_WINDOW_DIR)
	$(SIM_RUN) --top illiniza_tb -nospecify $(SCAN_MODELS) $(RTL_SOURCES) tb/illiniza_tb.sv scripts/idle_window_probe.sv \
		+verilator+seed+1 +test=workload +period_ns=8.5 > $(IDLE_WINDOW_DIR)/workload.log 2>&1; status=$$?; \
		grep '^idle-window:\|^FAIL\|^BENCH\|^\[workload\]' $(IDLE_WINDOW_DIR)/workload.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(IDLE_WINDOW_DIR)/workload.log && ! grep -q '^FAIL' $(IDLE_WINDOW_DIR)/workload.log || \
		{ echo "FAIL idle-window: the workload run ended with $$status, log $(IDLE_WINDOW_DIR)/workload.log"; exit 1; }

# Memory enables held by a stopped port clock, in the bench's workload and resets runs
# The specification's clock gating section holds every memory's enable low in a cycle without an access,
# so an access whose enable the port registers did not load at the edge before is a fault.
ENABLE_HOLD_DIR = build/enable_hold
ENABLE_HOLD_TESTS = workload resets

.PHONY: enable-hold
enable-hold:
	mkdir -p $(ENABLE_HOLD_DIR)
	@failed=0; for test in $(ENABLE_HOLD_TESTS); do \
		$(SIM_RUN) --top illiniza_tb -nospecify $(SCAN_MODELS) $(RTL_SOURCES) tb/illiniza_tb.sv scripts/enable_hold_probe.sv \
			+verilator+seed+1 +test=$$test +period_ns=8.5 > $(ENABLE_HOLD_DIR)/$$test.log 2>&1; status=$$?; \
		grep -q '^BENCH PASS' $(ENABLE_HOLD_DIR)/$$test.log || { echo "FAIL enable-hold: the $$test run did not pass ($$status)"; failed=1; }; \
		test $$(grep -c '^enable-hold: ' $(ENABLE_HOLD_DIR)/$$test.log) -eq 10 || { echo "FAIL enable-hold: the $$test run reported fewer than 10 memories"; failed=1; }; \
		sed -n "s/^enable-hold: /enable-hold: $$test: /p" $(ENABLE_HOLD_DIR)/$$test.log | grep -v ' 0 reads and 0 writes'; \
		grep -q '^FAIL enable-hold' $(ENABLE_HOLD_DIR)/$$test.log && failed=1; \
	done; \
	test $$failed -eq 0 || { echo "FAIL enable-hold: logs in $(ENABLE_HOLD_DIR)"; exit 1; }
	@echo "PASS enable-hold: every memory access in the $(ENABLE_HOLD_TESTS) runs follows a load of its port registers"

# Power of the sign-off runs by unit and kind
# POWER_WINDOWS_A and POWER_WINDOWS_B name more runs of each revision, as folders of signoff run --out.
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))
POWER_CASES = tests/cases/power_breakdown
POWER_WINDOWS_A ?=
POWER_WINDOWS_B ?=

.PHONY: power-breakdown power-breakdown-cases
power-breakdown:
	$(POWER_BREAKDOWN) --def $(FLOW_A)/final.def build/signoff/illiniza_a/power/instances.tsv \
		$(foreach run,$(POWER_WINDOWS_A),$(run)/power/instances.tsv); a=$$?; \
	$(POWER_BREAKDOWN) --def $(FLOW_B)/final.def build/signoff/illiniza_b/power/instances.tsv \
		$(foreach run,$(POWER_WINDOWS_B),$(run)/power/instances.tsv); b=$$?; test $$a -eq 0 -a $$b -eq 0

# A table with a cut line must fail
power-breakdown-cases:
	$(POWER_BREAKDOWN) --def $(POWER_CASES)/layout.def $(POWER_CASES)/good/power/instances.tsv
	mkdir -p build
	$(POWER_BREAKDOWN) --def $(POWER_CASES)/layout.def $(POWER_CASES)/bad/power/instances.tsv > build/power_breakdown_bad.log; \
		status=$$?; cat build/power_breakdown_bad.log; \
		test $$status -eq 1 || { echo "FAIL power-breakdown-cases: the bad table ended with $$status, expected 1"; exit 1; }
	@grep -q '^FAIL power-breakdown: .*bad/power/instances.tsv:8: cannot parse line' build/power_breakdown_bad.log || \
		{ echo "FAIL power-breakdown-cases: the cut line 8 was not the failure"; exit 1; }
	@echo "PASS power-breakdown-cases: the good table adds up and the one with a cut line fails"

# Memory power at the accesses, against the access table that make idle-window's counts give
MEMORY_ACCESSES ?= signoff/memory_accesses.tsv
MEMORY_POWER = python3 scripts/memory_power.py --accesses $(MEMORY_ACCESSES) \
	--liberty-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
MEMORY_POWER_CASES = tests/cases/memory_power

.PHONY: memory-power memory-accesses memory-power-cases
memory-power:
	$(MEMORY_POWER) check $(SIGNOFF_A) build/signoff/illiniza_a; a=$$?; \
	$(MEMORY_POWER) check $(SIGNOFF_B) build/signoff/illiniza_b; b=$$?; test $$a -eq 0 -a $$b -eq 0

memory-accesses: idle-window
	$(MEMORY_POWER) table $(IDLE_WINDOW_DIR)/workload.log > signoff/memory_accesses.tsv

# A frame run whose configuration adds each memory's whole access power, and so counts it twice, must fail
memory-power-cases:
	$(MEMORY_POWER) check $(MEMORY_POWER_CASES)/frame.toml $(MEMORY_POWER_CASES)/good
	mkdir -p build
	$(MEMORY_POWER) check $(MEMORY_POWER_CASES)/twice.toml $(MEMORY_POWER_CASES)/twice > build/memory_power_twice.log; \
		status=$$?; cat build/memory_power_twice.log; \
		test $$status -eq 1 || { echo "FAIL memory-power-cases: the case counted twice ended with $$status, expected 1"; exit 1; }
	@grep -q '^FAIL memory-power: illiniza_a_frame: .*all 10 memories counted 50.122 mW against 33.923 mW' build/memory_power_twice.log || \
		{ echo "FAIL memory-power-cases: the doubled memories were not the failure"; exit 1; }
	@echo "PASS memory-power-cases: the good frame run counts its accesses and the one that counts them twice fails"

# Power over the idle window, the four frames and the whole workload run, each in a sign-off run of its own
# The power goals are judged with the step count and the die area, so the bench and the placement checks
# run too. Both revisions run side by side. The memories' sum is then held to their accesses in each window
# that has any, and the supply currents to their limits at the frame power. The workload target stays open
# in signoff/pending, so its runs may leave that one goal open and nothing else.
POWER_WINDOW_CHECKS = lock,design,bench,size,placement,power,ir,goals
POWER_WINDOW_JOBS ?= 2
POWER_WINDOW_OUT ?= build/signoff/illiniza
# POWER_WINDOW_VARIANT names a set of window configurations, such as _eco for the ECO layouts
POWER_WINDOW_VARIANT ?=

# $(1) window
power_window_runs = for revision in a b; do \
		signoff run signoff/illiniza_$${revision}$(POWER_WINDOW_VARIANT)_$(1).toml --only $(POWER_WINDOW_CHECKS) -j $(POWER_WINDOW_JOBS) \
			--out $(POWER_WINDOW_OUT)_$${revision}_$(1) > $(POWER_WINDOW_OUT)_$${revision}_$(1).log 2>&1 & \
	done; wait

.PHONY: power-windows
power-windows:
	mkdir -p $(dir $(POWER_WINDOW_OUT))
	$(call power_window_runs,idle)
	$(call power_window_runs,frame)
	$(call power_window_runs,workload)
	@status=0; for run in a_idle b_idle a_frame b_frame a_workload b_workload; do \
		log=$(POWER_WINDOW_OUT)_$$run.log; \
		echo "power-windows: illiniza_$$run: $$(tail -1 $$log)"; \
		grep -q '^SIGNOFF PARTIAL' $$log || status=1; \
		grep -q '^\(FAIL\|ERROR\) ' $$log && status=1; \
		case $$run in \
		*_workload) test "$$(grep -c '^        \(fail\|error\) ' $$log)" -eq 1 && \
			grep -q '^        fail power_mw: .*\[open: ' $$log || status=1;; \
		*) grep -q '^OPEN ' $$log && status=1;; \
		esac; \
	done; \
	for run in a_frame b_frame a_workload b_workload; do \
		$(MEMORY_POWER) check signoff/illiniza_$${run%%_*}$(POWER_WINDOW_VARIANT)_$${run#*_}.toml $(POWER_WINDOW_OUT)_$$run || status=1; \
	done; \
	$(SUPPLY_CURRENTS) --net VDD --net VSS $(POWER_WINDOW_OUT)_a_frame/ir || status=1; \
	$(SUPPLY_CURRENTS) --net VDD --net VSS $(POWER_WINDOW_OUT)_b_frame/ir || status=1; \
	test $$status -eq 0 || { echo "FAIL power-windows: a window run, its memory power or its supply currents failed"; exit 1; }
	@echo "PASS power-windows: idle, frame and workload power of A and B, with their memory power, IR drop and supply currents"

# Metal-only ECO on two copies of A's spared layout
# The copy with the inverter pair connected must keep the base layers, and the one with a spare moved must not.
SPARE_ECO_START ?= $(FLOW_A)
SPARE_ECO = build/spare_eco
SPARE_ECO_SIGNOFF = signoff/illiniza_a_spare_eco.toml
SPARE_ECO_LAYOUT = $(FLOW_ENV) $(CORNERS_ENV) REVISION=a OUTLINE=$(SPARE_ECO_START)/outline.tcl SDC=$(FLOW_SDC) TREE_BUILT=1

.PHONY: spare-eco
spare-eco:
	for copy in connected moved; do \
		mkdir -p $(SPARE_ECO)/$$copy && cp $(SPARE_ECO_START)/final.odb $(SPARE_ECO)/$$copy/start.odb && \
		$(SPARE_ECO_LAYOUT) BUILD_DIR=$(SPARE_ECO)/$$copy IN_DB=$(SPARE_ECO)/$$copy/start.odb \
			SPARE_MOVE=$$(test $$copy = moved && echo 1 || echo 0) \
			$(LAYOUT_RUN) $(LAYOUT_LOG) $(SPARE_ECO)/$$copy/eco.log flow/spare_eco.tcl > $(SPARE_ECO)/$$copy/eco.out 2>&1 || \
			{ tail -5 $(SPARE_ECO)/$$copy/eco.out; exit 1; }; \
		grep '^spare_eco:' $(SPARE_ECO)/$$copy/eco.log; \
		klayout -b -r flow/stream_gds.py -rd tech=$(KIT_VIEWS)/sg13g2.lyt -rd design=$(SPARE_ECO)/$$copy/final.def \
			-rd output=$(SPARE_ECO)/$$copy/final.gds -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
			-rd cells="$(CELL_GDS) $(MACRO_GDS)" > $(SPARE_ECO)/$$copy/gds.log 2>&1 || { tail -5 $(SPARE_ECO)/$$copy/gds.log; exit 1; }; \
		grep '^stream:' $(SPARE_ECO)/$$copy/gds.log; \
	done
	signoff run $(SPARE_ECO_SIGNOFF) -D start=$(SPARE_ECO_START) -D eco=$(SPARE_ECO)/connected --only frozen \
		--out build/signoff/spare_eco > $(SPARE_ECO)/connected.log 2>&1; connected=$$?; \
	signoff run $(SPARE_ECO_SIGNOFF) -D start=$(SPARE_ECO_START) -D eco=$(SPARE_ECO)/moved --only frozen \
		--out build/signoff/spare_eco_moved > $(SPARE_ECO)/moved.log 2>&1; moved=$$?; \
	grep -h 'frozen\|base_layers\|^SIGNOFF' $(SPARE_ECO)/connected.log $(SPARE_ECO)/moved.log; \
	test $$connected -eq 0 && grep -q '^PASS  frozen' $(SPARE_ECO)/connected.log && \
		test $$moved -eq 1 && grep -q 'fail base_layers: .*spare_' $(SPARE_ECO)/moved.log || \
		{ echo "spare-eco: expected the connected copy to pass and the moved copy to fail on its spare"; exit 1; }
	@echo "spare-eco: the connected copy keeps the base layers and the copy with a moved spare fails them"

# Release 1.3's ECO, after the rules above that it reuses
include eco.mk

# Release 1.4: the fill drawn again on the ECO layouts, and its own checks
# The crosstalk bound reads the parasitics of the whole sign-off runs.
XTALK_SIGNOFF_A = build/signoff/illiniza_a_refill
XTALK_SIGNOFF_B = build/signoff/illiniza_b_refill
include refill.mk
include entry.mk
include density_l.mk
include crosstalk.mk
