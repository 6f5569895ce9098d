# Release 1.5: no transfer at the edge at which the logic behind a port resets, made in metal on release
# 1.4's layouts
#
# The fix is a patch in eco/ that make applies after release 1.3's patch to a copy of the sources in
# build/entry/src, with a file list and a design description that name the copy. rtl/ keeps 1.2's RTL.

ENTRY_DIR = build/entry
ENTRY_PATCHES = eco/state_gate.patch eco/reset_entry.patch
ENTRY_SRC = $(ENTRY_DIR)/src
ENTRY_FILES = $(ENTRY_DIR)/files.f
ENTRY_DESIGN = $(ENTRY_DIR)/design.json

.PHONY: entry-sources entry-synth entry-front

entry-sources: $(ENTRY_FILES)

$(ENTRY_FILES): rtl/files.f $(wildcard rtl/*.sv) design.json $(ENTRY_PATCHES) entry.mk
	rm -rf $(ENTRY_SRC)
	mkdir -p $(ENTRY_SRC)
	cp -r rtl $(ENTRY_SRC)/
	for patch in $(ENTRY_PATCHES); do \
		patch -d $(ENTRY_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || { echo "entry: $$patch did not apply"; exit 1; }; \
	done
	sed 's|"rtl/|"$(ENTRY_SRC)/rtl/|' design.json > $(ENTRY_DESIGN)
	sed 's|^rtl/|$(ENTRY_SRC)/rtl/|' rtl/files.f > $@
	@echo "entry: $(words $(ENTRY_PATCHES)) patches applied to a copy of rtl/ in $(ENTRY_SRC)"
	@diff -r rtl $(ENTRY_SRC)/rtl | grep -c '^[<>]' | sed 's/^/entry: lines changed against rtl\/: /'

$(ENTRY_DESIGN): $(ENTRY_FILES)

# Synthesis of the patched copy with release 1.2's settings: the netlist that the 1.5 layouts are proved against
ENTRY_SYNTH_DIR = $(ENTRY_DIR)/synth
ENTRY_NETLIST = $(ENTRY_SYNTH_DIR)/$(DESIGN_TOP).v

entry-synth: $(ENTRY_NETLIST)

$(ENTRY_NETLIST): $(ENTRY_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow.mk
	mkdir -p $(ENTRY_SYNTH_DIR)
	$(FLOW_ENV) SYNTH_DIR=$(ENTRY_SYNTH_DIR) RTL_FILES=$(ENTRY_FILES) SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
		$(SYNTH_RUN) > $(ENTRY_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ENTRY_SYNTH_DIR)/synth.log; exit 1; }
	grep '^synth:' $(ENTRY_SYNTH_DIR)/synth.log

# Testbench, coverage and mutants on the patched copy
entry-front: $(ENTRY_FILES)
	signoff run signoff/illiniza_a_entry.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/entry_front

# The testbench's runs that enter reset with traffic at the ports, on the patched copy, in the simulator
# Each run must end with BENCH PASS and print no FAIL; the first FAIL lines of each run are printed, so that a
# fault's message shows.
ENTRY_RESETS_DIR = $(ENTRY_DIR)/resets
ENTRY_RESETS_TESTS = resets ring_resets status crossings

.PHONY: entry-resets enable-hold-entry
entry-resets: $(ENTRY_FILES)
	mkdir -p $(ENTRY_RESETS_DIR)
	@failed=0; for test in $(ENTRY_RESETS_TESTS); do \
		$(SIM_RUN) --top illiniza_tb -nospecify $(SCAN_MODELS) \
			$$(grep -v '^\s*\(#\|//\|$$\)' $(ENTRY_FILES)) tb/illiniza_tb.sv \
			+verilator+seed+1 +test=$$test +period_ns=8.5 > $(ENTRY_RESETS_DIR)/$$test.log 2>&1; status=$$?; \
		grep 'FAIL' $(ENTRY_RESETS_DIR)/$$test.log | head -5; \
		if test $$status -eq 0 && grep -q '^BENCH PASS' $(ENTRY_RESETS_DIR)/$$test.log && \
			! grep -q 'FAIL' $(ENTRY_RESETS_DIR)/$$test.log; then echo "entry-resets: $$test passed"; \
		else echo "FAIL entry-resets: the $$test run did not pass ($$status)"; failed=1; fi; \
	done; \
	test $$failed -eq 0 || { echo "FAIL entry-resets: logs in $(ENTRY_RESETS_DIR)"; exit 1; }
	@echo "PASS entry-resets: the $(ENTRY_RESETS_TESTS) runs pass on the patched copy"

# The project's own reset-entry testbench: ports low from edge a + 1 and no transfer from edge a + 2, with
# rst_n falling while idle, during the feature words and during a weight record
ENTRY_BENCH = scripts/reset_entry_tb.sv

.PHONY: entry-reset-bench entry-reset-bench-release
entry-reset-bench: $(ENTRY_FILES)
	mkdir -p $(ENTRY_RESETS_DIR)
	$(SIM_RUN) --top reset_entry_tb -nospecify $(SCAN_MODELS) $$(grep -v '^\s*\(#\|//\|$$\)' $(ENTRY_FILES)) $(ENTRY_BENCH) \
		> $(ENTRY_RESETS_DIR)/reset_entry.log 2>&1; status=$$?; grep '^reset_entry: \(case\|error\)\|^PASS\|^FAIL' $(ENTRY_RESETS_DIR)/reset_entry.log; \
		test $$status -eq 0 && grep -q '^PASS reset_entry' $(ENTRY_RESETS_DIR)/reset_entry.log || \
		{ echo "FAIL entry-reset-bench: the run ended with $$status, log $(ENTRY_RESETS_DIR)/reset_entry.log"; exit 1; }

# The same testbench must fail on release 1.3's sources, which take a transfer at edge a + 2
entry-reset-bench-release: $(ECO_FILES)
	mkdir -p $(ENTRY_RESETS_DIR)
	$(SIM_RUN) --top reset_entry_tb -nospecify $(SCAN_MODELS) $$(grep -v '^\s*\(#\|//\|$$\)' $(ECO_FILES)) $(ENTRY_BENCH) \
		> $(ENTRY_RESETS_DIR)/reset_entry_1_3.log 2>&1; status=$$?; grep '^FAIL' $(ENTRY_RESETS_DIR)/reset_entry_1_3.log; \
		test $$status -ne 0 && grep -q 'feature_ready is 1 after edge a + 1' $(ENTRY_RESETS_DIR)/reset_entry_1_3.log && \
		grep -q 'weight_ready is 1 after edge a + 1' $(ENTRY_RESETS_DIR)/reset_entry_1_3.log && \
		grep -q 'frame_done is 1 after edge a + 1' $(ENTRY_RESETS_DIR)/reset_entry_1_3.log || \
		{ echo "FAIL entry-reset-bench-release: the testbench did not fail on all three ports of release 1.3"; exit 1; }
	@echo "PASS entry-reset-bench-release: the testbench fails on release 1.3's three ports"

# The enable-hold check on the patched copy, which must pass
enable-hold-entry: $(ENTRY_FILES)
	$(MAKE) enable-hold RTL_FILES=$(ENTRY_FILES) ENABLE_HOLD_DIR=$(ENTRY_DIR)/enable_hold

# Metal-only ECO on release 1.4's layouts
# Each revision's layout is first rebuilt as 1.4 and held to the final DEF checksums of release run R8 in
# eco/release_1_4.sha256. Three spare multiplexers are connected on a copy of that database, the touched nets
# are routed in a scratch layout where every other net is held, their routes are spliced back, and the fill
# is trimmed where a new wire needs room.
ENTRY_A = build/entry_a
ENTRY_B = build/entry_b
ENTRY_ROUTE_LAYERS = Metal2-Metal3

# The ECO's stages time the functional mode, as the sign-off does. The layout's own constraints leave
# test_mode free, and would time a path from test_mode through the reset bypass to the three gated ports
# that exists only in the shift mode, where the clocks run at 25 MHz.
ENTRY_LAYOUT = $(FLOW_ENV) $(CORNERS_ENV) OUTLINE=$(FLOW_A)/outline.tcl SDC=constraints/func.sdc TREE_BUILT=1

.PHONY: entry-layout entry-layout-b

# $(1) revision, $(2) release 1.4 layout, $(3) ECO folder
define entry_stages
$(3)/start.odb: $(2)/final.def eco/release_1_4.sha256
	mkdir -p $(3)
	grep -q ' $(2)/final.def$$$$' eco/release_1_4.sha256 || { echo "entry: no checksum for $(2)/final.def"; exit 1; }
	grep ' $(2)/final.def$$$$' eco/release_1_4.sha256 | sha256sum --check --strict - || \
		{ echo "entry: $(2)/final.def is not release 1.4's layout; rebuild it at the release's thread count"; exit 1; }
	cp $(2)/final.odb $$@

$(3)/scratch.def: $(3)/start.odb flow/entry_eco.tcl $(SDC_FILES) $(FLOW_COMMON)
	$(ENTRY_LAYOUT) REVISION=$(1) BUILD_DIR=$(3) IN_DB=$$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(3)/entry_eco.log flow/entry_eco.tcl \
		> $(3)/entry_eco.out 2>&1 || { tail -5 $(3)/entry_eco.out; exit 1; }
	grep '^entry_eco:' $(3)/entry_eco.log

$(3)/patched.def $(3)/eco_nets.txt: $(3)/scratch.def

$(3)/scratch_routed.def: $(3)/scratch.def flow/eco_route.tcl $(FLOW_COMMON)
	$(FLOW_ENV) BUILD_DIR=$(3) SCRATCH_DEF=$$< ECO_LAYERS=$(ENTRY_ROUTE_LAYERS) $(LAYOUT_RUN) $(LAYOUT_LOG) \
		$(3)/eco_route.log flow/eco_route.tcl > $(3)/eco_route.out 2>&1 || { tail -5 $(3)/eco_route.out; exit 1; }
	grep '^eco_route:' $(3)/eco_route.log

$(3)/eco_routed.def: $(3)/scratch_routed.def $(3)/patched.def scripts/eco_splice.py
	python3 scripts/eco_splice.py $(3)/patched.def $$< $(3)/eco_nets.txt $$@

$(3)/eco_routed.odb: $(3)/eco_routed.def flow/eco_def.tcl
	$(FLOW_ENV) ECO_DEF=$$< OUT_DB=$$@ $(LAYOUT_RUN) $(LAYOUT_LOG) $(3)/eco_def.log flow/eco_def.tcl > $(3)/eco_def.out 2>&1 || \
		{ tail -5 $(3)/eco_def.out; exit 1; }

$(3)/final.def: $(3)/eco_routed.odb flow/entry_final.tcl flow/report.tcl $(REFILL_RULES) $(FLOW_COMMON)
	$(ENTRY_LAYOUT) REVISION=$(1) BUILD_DIR=$(3) IN_DB=$$< REFILL_RULES=$(REFILL_RULES) $(LAYOUT_RUN) $(LAYOUT_LOG) \
		$(3)/entry_final.log flow/entry_final.tcl > $(3)/entry_final.out 2>&1 || { tail -5 $(3)/entry_final.out; exit 1; }
	grep '^entry_final:\|^flow: entry_final' $(3)/entry_final.log

$(3)/final.odb $(3)/final.v: $(3)/final.def

$(3)/final.gds: $(3)/final.def flow/stream_gds.py
	klayout -b -r flow/stream_gds.py -rd tech=$(KIT_VIEWS)/sg13g2.lyt -rd design=$(3)/final.def -rd output=$$@ \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS) $(MACRO_GDS)" > $(3)/gds.log 2>&1 \
		|| { tail -5 $(3)/gds.log; exit 1; }
	grep '^stream:' $(3)/gds.log

$(3)/routed.png: $(3)/final.def flow/image.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" DEF=$(3)/final.def IMAGE=$$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(3)/image.log 2>&1
endef

$(eval $(call entry_stages,a,$(REFILL_A),$(ENTRY_A)))
$(eval $(call entry_stages,b,$(REFILL_B),$(ENTRY_B)))

entry-layout: $(ENTRY_A)/final.gds
entry-layout-b: $(ENTRY_B)/final.gds

# Masks that the fix changes (release 1.5 against 1.4)
# The fix routes on Metal2 and Metal3, reaches the pins through Via1 and trims the fill near its wires. The
# nets whose loads move lose their old routes, which also ran on Via3 to Metal5.
ENTRY_MASKS = Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5

.PHONY: masks-1.5
masks-1.5: $(REFILL_A)/final.gds $(REFILL_B)/final.gds $(ENTRY_A)/final.gds $(ENTRY_B)/final.gds
	$(GDS_LAYERS) $(REFILL_A)/final.gds $(ENTRY_A)/final.gds --expect $(ENTRY_MASKS) > $(ENTRY_A)/masks.txt; a=$$?; \
	$(GDS_LAYERS) $(REFILL_B)/final.gds $(ENTRY_B)/final.gds --expect $(ENTRY_MASKS) > $(ENTRY_B)/masks.txt; b=$$?; \
	cat $(ENTRY_A)/masks.txt $(ENTRY_B)/masks.txt; test $$a -eq 0 -a $$b -eq 0

# The frozen layers must fail a copy of A's 1.5 layout with one stray fill shape on TopMetal1
ENTRY_STRAY = build/entry_stray_a
ENTRY_STRAY_FILL = - LAYER TopMetal1 RECT ( 3840 10000 ) ( 5840 15000 ) ;

.PHONY: entry-frozen-stray
entry-frozen-stray: $(ENTRY_A)/final.gds
	mkdir -p $(ENTRY_STRAY)
	awk '/^FILLS [0-9]+ ;$$/ { print "FILLS " $$2 + 1 " ;"; print "    $(ENTRY_STRAY_FILL)"; next } { print }' \
		$(ENTRY_A)/final.def > $(ENTRY_STRAY)/final.def
	ln -sfn ../entry_a/final.gds $(ENTRY_STRAY)/final.gds
	signoff run signoff/illiniza_a_entry.toml --only frozen -D layout=$(ENTRY_STRAY) --out build/signoff/entry_frozen_stray \
		> $(ENTRY_STRAY)/frozen.log 2>&1; status=$$?; grep 'frozen\|layer/\|^SIGNOFF' $(ENTRY_STRAY)/frozen.log; \
		test $$status -eq 1 && grep -q 'fail layer/TopMetal1' $(ENTRY_STRAY)/frozen.log || \
		{ echo "FAIL entry-frozen-stray: the frozen check did not fail on the stray TopMetal1 fill"; exit 1; }
	@echo "PASS entry-frozen-stray: the frozen layers reject one stray fill shape on TopMetal1"

# Timing with the fill's capacitance, on the 1.5 sign-off runs' parasitics
ENTRY_TIMING_DIR = build/fill_timing_entry
ENTRY_FILL_BOUND = $(subst --out-dir $(REFILL_TIMING_DIR),--out-dir $(ENTRY_TIMING_DIR),$(REFILL_FILL_BOUND))

.PHONY: entry-fill-timing
entry-fill-timing:
	@for revision in a b; do test -f build/signoff/illiniza_$${revision}_entry/parasitics/slow_1p08V_125C.spef || \
		{ echo "FAIL entry-fill-timing: illiniza_$${revision}_entry has no sign-off parasitics; run make signoff first"; exit 1; }; done
	mkdir -p $(ENTRY_TIMING_DIR)
	$(ENTRY_FILL_BOUND) --revision a --config illiniza_a_entry --layout $(ENTRY_A)/final.odb \
		--signoff build/signoff/illiniza_a_entry > $(ENTRY_TIMING_DIR)/a.log 2>&1 & pid=$$!; \
	$(ENTRY_FILL_BOUND) --revision b --config illiniza_b_entry --layout $(ENTRY_B)/final.odb \
		--signoff build/signoff/illiniza_b_entry > $(ENTRY_TIMING_DIR)/b.log 2>&1; b=$$?; wait $$pid; a=$$?; \
	cat $(ENTRY_TIMING_DIR)/fill_timing_a.txt $(ENTRY_TIMING_DIR)/fill_timing_b.txt 2>/dev/null; \
	grep -h '^PASS\|^OPEN\|^FAIL\|fill-timing: pending\|fill-timing: \(setup\|hold\|clk\)' $(ENTRY_TIMING_DIR)/a.log $(ENTRY_TIMING_DIR)/b.log; \
	test $$a -eq 0 -a $$b -eq 0

# The kit's density rules on each revision's 1.5 GDS, both revisions side by side
entry_density_run = signoff run signoff/illiniza_$(1)_entry_densities.toml --only drc -j $(DENSITY_JOBS) \
	--out build/signoff/illiniza_$(1)_entry_densities > build/signoff/illiniza_$(1)_entry_densities.log 2>&1

.PHONY: entry-density
entry-density: $(ENTRY_A)/final.gds $(ENTRY_B)/final.gds
	mkdir -p build/signoff
	$(call entry_density_run,a) & pid=$$!; $(call entry_density_run,b); wait $$pid; true
	@status=0; for revision in a b; do log=build/signoff/illiniza_$${revision}_entry_densities.log; cat $$log; \
		grep -q '^\(PASS\|OPEN\) *drc ' $$log || { echo "FAIL entry-density: illiniza_$${revision}_entry_densities: drc neither passed nor stands open"; status=1; }; \
		grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\) ' $$log || { echo "FAIL entry-density: illiniza_$${revision}_entry_densities: no verdict"; status=1; }; \
	done; test $$status -eq 0
	@echo "PASS entry-density: the density rules of A's and B's 1.5 GDS pass or fail only on their pending rows"

# Density over the L and the crosstalk bound of the 1.5 layouts
ENTRY_DENSITY_L = DENSITY_L_GDS_A=$(ENTRY_A)/final.gds DENSITY_L_GDS_B=$(ENTRY_B)/final.gds \
	DENSITY_L_CONFIG_A=illiniza_a_entry DENSITY_L_CONFIG_B=illiniza_b_entry
ENTRY_CROSSTALK = XTALK_LAYOUT_A=$(ENTRY_A)/final.odb XTALK_LAYOUT_B=$(ENTRY_B)/final.odb \
	XTALK_SIGNOFF_A=build/signoff/illiniza_a_entry XTALK_SIGNOFF_B=build/signoff/illiniza_b_entry \
	XTALK_CONFIG_A=illiniza_a_entry XTALK_CONFIG_B=illiniza_b_entry XTALK_DIR=build/crosstalk_entry

.PHONY: entry-density-l entry-crosstalk-bound
entry-density-l:
	$(MAKE) density-l $(ENTRY_DENSITY_L)

entry-crosstalk-bound:
	$(MAKE) crosstalk-bound $(ENTRY_CROSSTALK)

# Scan chains of the 1.5 netlists, which keep revision A's chain list, and their shift on the layouts
.PHONY: entry-chains entry-scan-sim entry-power-sources-check
entry-chains: $(ENTRY_A)/final.def $(ENTRY_B)/final.def
	python3 scripts/check_chains.py --chains $(FLOW_A)/scan_chains.txt --netlist $(ENTRY_A)/final.v
	python3 scripts/check_chains.py --chains $(FLOW_A)/scan_chains.txt --netlist $(ENTRY_B)/final.v

entry-scan-sim: $(ENTRY_A)/final.def $(ENTRY_B)/final.def
	$(MAKE) scan-sim-layout SCAN_LAYOUT_DB=$(ENTRY_A)/final.odb SCAN_DIR=$(ENTRY_DIR)/scan_sim_a
	$(MAKE) scan-sim-layout SCAN_LAYOUT_DB=$(ENTRY_B)/final.odb SCAN_DIR=$(ENTRY_DIR)/scan_sim_b

entry-power-sources-check: $(ENTRY_A)/final.def $(ENTRY_B)/final.def
	python3 scripts/power_sources.py $(ENTRY_A)/final.def --height 2124.36 | cmp - signoff/illiniza_a.sources.toml
	python3 scripts/power_sources.py $(ENTRY_B)/final.def --height 2124.36 | cmp - signoff/illiniza_b.sources.toml

# The project's own checks on the 1.5 layouts
# Every check runs even when an earlier one fails, and the target fails at the end if any did. The density
# configurations, the window check and the crosstalk bound run in the background beside the rest.
ENTRY_CHECKS_LOG = build/signoff/entry_checks

.PHONY: entry-checks
entry-checks: $(ENTRY_A)/final.gds $(ENTRY_B)/final.gds $(ENTRY_NETLIST)
	mkdir -p $(ENTRY_CHECKS_LOG)
	status=0; \
	$(MAKE) entry-density > $(ENTRY_CHECKS_LOG)/density.log 2>&1 & density=$$!; \
	$(MAKE) entry-density-l > $(ENTRY_CHECKS_LOG)/density_l.log 2>&1 & window=$$!; \
	$(MAKE) entry-crosstalk-bound > $(ENTRY_CHECKS_LOG)/crosstalk.log 2>&1 & crosstalk=$$!; \
	$(MAKE) -k masks-1.5 entry-frozen-stray entry-chains entry-scan-sim entry-resets entry-reset-bench \
		entry-reset-bench-release enable-hold-entry entry-power-sources-check || status=1; \
	$(ECO_MEMORY_POWER) check signoff/illiniza_a_entry.toml build/signoff/illiniza_a_entry || status=1; \
	$(ECO_MEMORY_POWER) check signoff/illiniza_b_entry.toml build/signoff/illiniza_b_entry || status=1; \
	$(MAKE) entry-fill-timing || status=1; \
	$(MAKE) clock-report CLOCK_LAYOUT_A=$(ENTRY_A)/final.odb CLOCK_LAYOUT_B=$(ENTRY_B)/final.odb \
		CLOCK_DIR=build/clock_report_entry || status=1; \
	$(MAKE) compare-pins PINS_DEF_A=$(ENTRY_A)/final.def PINS_DEF_B=$(ENTRY_B)/final.def || status=1; \
	$(MAKE) equiv-revisions FLOW_A=$(ENTRY_A) FLOW_B=$(ENTRY_B) || status=1; \
	$(MAKE) xcheck RTL_FILES=$(ENTRY_FILES) NETLIST=$(ENTRY_NETLIST) || status=1; \
	$(SUPPLY_CURRENTS) --net VDD --net VSS build/signoff/illiniza_a_entry/ir || status=1; \
	$(SUPPLY_CURRENTS) --net VDD --net VSS build/signoff/illiniza_b_entry/ir || status=1; \
	$(CHECK_TOPMETAL2) $(ENTRY_A)/final.gds $(ENTRY_B)/final.gds || status=1; \
	wait $$window || status=1; cat $(ENTRY_CHECKS_LOG)/density_l.log; \
	wait $$crosstalk || status=1; cat $(ENTRY_CHECKS_LOG)/crosstalk.log; \
	wait $$density || status=1; cat $(ENTRY_CHECKS_LOG)/density.log; \
	test $$status -eq 0 || { echo "FAIL entry-checks: an own check of the 1.5 layouts failed"; exit 1; }
	@echo "PASS entry-checks: every own check of the 1.5 layouts passed"

# Release 1.5: release 1.2's layouts rebuilt, 1.3's ECO applied, 1.4's fill drawn, the fix applied to both,
# both 1.5 layouts signed off with the release bars, then every own check. The sign-off runs go first, side
# by side, so that a failing own check never hides their verdicts.
SIGNOFF_A_ENTRY = signoff/illiniza_a_entry.toml
SIGNOFF_B_ENTRY = signoff/illiniza_b_entry.toml

.PHONY: signoff
signoff: $(ENTRY_A)/final.gds $(ENTRY_B)/final.gds $(ENTRY_NETLIST) $(ENTRY_FILES)
	mkdir -p build/signoff
	signoff run $(SIGNOFF_A_ENTRY) --release -j $(SIGNOFF_JOBS) --out build/signoff/illiniza_a_entry > build/signoff/illiniza_a_entry.log 2>&1 & \
	pid=$$!; signoff run $(SIGNOFF_B_ENTRY) --release -j $(SIGNOFF_JOBS) --out build/signoff/illiniza_b_entry > build/signoff/illiniza_b_entry.log 2>&1; \
	b=$$?; wait $$pid; a=$$?; cat build/signoff/illiniza_a_entry.log build/signoff/illiniza_b_entry.log; \
	$(MAKE) -k base-checks entry-checks; own=$$?; \
	echo "signoff: illiniza_a_entry exit $$a, illiniza_b_entry exit $$b, own checks exit $$own"; \
	test $$a -eq 0 -a $$b -eq 0 -a $$own -eq 0

# Power windows of release 1.5's layouts
.PHONY: entry-power-windows
entry-power-windows:
	$(MAKE) power-windows POWER_WINDOW_VARIANT=_entry MEMORY_ACCESSES=$(ECO_ACCESSES) POWER_WINDOW_OUT=build/signoff/illiniza_entry

# Hand-off views of the 1.5 layouts, with the parasitics as a pair, read back
HANDOFF_ENTRY = build/handoff_entry
$(eval $(call handoff_views,$(ENTRY_A),$(HANDOFF_ENTRY)_a,illiniza_a))
$(eval $(call handoff_views,$(ENTRY_B),$(HANDOFF_ENTRY)_b,illiniza_b))
$(HANDOFF_ENTRY)_a/illiniza_a.lef $(HANDOFF_ENTRY)_b/illiniza_b.lef: export HANDOFF_FILL_PAIR = 1

.PHONY: entry-handoff entry-read-views
entry-handoff: $(HANDOFF_ENTRY)_a/illiniza_a.lef $(HANDOFF_ENTRY)_b/illiniza_b.lef

entry-read-views:
	$(MAKE) read-views READ_VIEWS_FROM=$(HANDOFF_ENTRY) READ_VIEWS_DIR=build/read_views_entry_with_fill READ_VIEWS_SPEF=_with_fill
	$(MAKE) read-views READ_VIEWS_FROM=$(HANDOFF_ENTRY) READ_VIEWS_DIR=build/read_views_entry_without_fill READ_VIEWS_SPEF=_without_fill

# Pictures of the fix's added and removed metal over the cells, against release 1.4, for runs/
runs/entry_%_changes.png: build/entry_%/final.gds build/refill_%/final.gds scripts/eco_picture.py
	python3 scripts/eco_picture.py build/refill_$*/final.gds build/entry_$*/final.gds $@ --width 900

.PHONY: entry-pictures
entry-pictures: runs/entry_a_changes.png runs/entry_b_changes.png
