# Release 1.3: the state unit's gate fix (design review, finding 27), made in metal on release 1.2's layouts
#
# The RTL of release 1.2 stays in rtl/. The fix is a patch in eco/ that make applies to a copy of the sources
# in build/eco/src, with a file list and a design description that name the copy.

ECO_DIR = build/eco
ECO_PATCHES = eco/state_gate.patch
ECO_SRC = $(ECO_DIR)/src
ECO_FILES = $(ECO_DIR)/files.f
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))

.PHONY: eco-sources eco-synth eco-front enable-hold-eco

eco-sources: $(ECO_FILES)

$(ECO_FILES): rtl/files.f $(wildcard rtl/*.sv) design.json $(ECO_PATCHES) eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || { echo "eco: $$patch did not apply"; exit 1; }; \
	done
	sed 's|"rtl/|"$(ECO_SRC)/rtl/|' design.json > $(ECO_DESIGN)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $@
	@echo "eco: $(words $(ECO_PATCHES)) patch applied to a copy of rtl/ in $(ECO_SRC)"
	@diff -r rtl $(ECO_SRC)/rtl | grep -c '^[<>]' | sed 's/^/eco: lines changed against rtl\/: /'

$(ECO_DESIGN): $(ECO_FILES)

# Synthesis of the patched copy with release 1.2's settings: the netlist that the ECO layouts are proved against
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow.mk
	mkdir -p $(ECO_SYNTH_DIR)
	$(FLOW_ENV) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES=$(ECO_FILES) SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
		$(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep '^synth:' $(ECO_SYNTH_DIR)/synth.log

# Testbench, coverage and mutants on the patched copy
eco-front: $(ECO_FILES)
	signoff run signoff/illiniza_a_eco.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco_front

# The enable-hold check on the patched copy, which must pass
enable-hold-eco: $(ECO_FILES)
	$(MAKE) enable-hold RTL_FILES=$(ECO_FILES) ENABLE_HOLD_DIR=$(ECO_DIR)/enable_hold

# Metal-only ECO on release 1.2's routed layouts
# Each revision's layout is first rebuilt as 1.2 and held to the final DEF checksums of release run R4 in
# eco/release_1_2.sha256. The spares are connected on a copy of that database, the touched nets are routed
# in a scratch layout where every other net is held, and their routes are spliced back.
ECO_A = build/eco_a
ECO_B = build/eco_b
ECO_ROUTE_LAYERS = Metal2-Metal3
ECO_LAYOUT = $(FLOW_ENV) $(CORNERS_ENV) OUTLINE=$(FLOW_A)/outline.tcl SDC=$(FLOW_SDC) TREE_BUILT=1

.PHONY: eco-layout eco-layout-b

# $(1) revision, $(2) release 1.2 layout, $(3) ECO folder
define eco_stages
$(3)/start.odb: $(2)/final.def eco/release_1_2.sha256
	mkdir -p $(3)
	grep -q ' $(2)/final.def$$$$' eco/release_1_2.sha256 || { echo "eco: no checksum for $(2)/final.def"; exit 1; }
	grep ' $(2)/final.def$$$$' eco/release_1_2.sha256 | sha256sum --check --strict - || \
		{ echo "eco: $(2)/final.def is not release 1.2's layout; rebuild it at the release's thread count"; exit 1; }
	cp $(2)/final.odb $$@

$(3)/scratch.def: $(3)/start.odb flow/eco_gate.tcl $(FLOW_COMMON)
	$(ECO_LAYOUT) REVISION=$(1) BUILD_DIR=$(3) IN_DB=$$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(3)/eco_gate.log flow/eco_gate.tcl \
		> $(3)/eco_gate.out 2>&1 || { tail -5 $(3)/eco_gate.out; exit 1; }
	grep '^eco_gate:' $(3)/eco_gate.log

$(3)/patched.def $(3)/eco_nets.txt: $(3)/scratch.def

$(3)/scratch_routed.def: $(3)/scratch.def flow/eco_route.tcl $(FLOW_COMMON)
	$(FLOW_ENV) BUILD_DIR=$(3) SCRATCH_DEF=$$< ECO_LAYERS=$(ECO_ROUTE_LAYERS) $(LAYOUT_RUN) $(LAYOUT_LOG) \
		$(3)/eco_route.log flow/eco_route.tcl > $(3)/eco_route.out 2>&1 || { tail -5 $(3)/eco_route.out; exit 1; }
	grep '^eco_route:' $(3)/eco_route.log

$(3)/eco_routed.def: $(3)/scratch_routed.def $(3)/patched.def scripts/eco_splice.py
	python3 scripts/eco_splice.py $(3)/patched.def $$< $(3)/eco_nets.txt $$@

$(3)/eco_routed.odb: $(3)/eco_routed.def flow/eco_def.tcl
	$(FLOW_ENV) ECO_DEF=$$< OUT_DB=$$@ $(LAYOUT_RUN) $(LAYOUT_LOG) $(3)/eco_def.log flow/eco_def.tcl > $(3)/eco_def.out 2>&1 || \
		{ tail -5 $(3)/eco_def.out; exit 1; }

$(3)/final.def: $(3)/eco_routed.odb flow/eco_final.tcl flow/report.tcl $(FLOW_COMMON)
	$(ECO_LAYOUT) REVISION=$(1) BUILD_DIR=$(3) IN_DB=$$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(3)/eco_final.log flow/eco_final.tcl \
		> $(3)/eco_final.out 2>&1 || { tail -5 $(3)/eco_final.out; exit 1; }
	grep '^eco_final:\|^flow: eco_final' $(3)/eco_final.log

$(3)/final.gds: $(3)/final.def flow/stream_gds.py
	klayout -b -r flow/stream_gds.py -rd tech=$(KIT_VIEWS)/sg13g2.lyt -rd design=$(3)/final.def -rd output=$$@ \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS) $(MACRO_GDS)" > $(3)/gds.log 2>&1 \
		|| { tail -5 $(3)/gds.log; exit 1; }
	grep '^stream:' $(3)/gds.log

$(3)/routed.png: $(3)/final.def flow/image.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" DEF=$(3)/final.def IMAGE=$$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(3)/image.log 2>&1
endef

$(eval $(call eco_stages,a,$(FLOW_A),$(ECO_A)))
$(eval $(call eco_stages,b,$(FLOW_B),$(ECO_B)))

eco-layout: $(ECO_A)/final.gds
eco-layout-b: $(ECO_B)/final.gds

# Masks that the ECO changes
# The ECO routes on Metal2 and Metal3 and reaches the pins through Via1, so only these masks may differ from
# release 1.2's. Metal1 is listed because a Via1 pad lies on it, though it may fall inside a pin.
ECO_MASKS = Metal1,Via1,Metal2,Via2,Metal3
GDS_LAYERS = python3 scripts/gds_layers.py
GDS_LAYERS_CASES = build/gds_layers_cases

.PHONY: eco-masks eco-masks-cases
eco-masks: $(ECO_A)/final.gds $(ECO_B)/final.gds
	$(GDS_LAYERS) $(FLOW_A)/final.gds $(ECO_A)/final.gds --expect $(ECO_MASKS) > $(ECO_A)/masks.txt; a=$$?; \
	$(GDS_LAYERS) $(FLOW_B)/final.gds $(ECO_B)/final.gds --expect $(ECO_MASKS) > $(ECO_B)/masks.txt; b=$$?; \
	cat $(ECO_A)/masks.txt $(ECO_B)/masks.txt; test $$a -eq 0 -a $$b -eq 0

# The comparison must pass a Metal2 wire with its Via1 and fail the same with a stray fill shape on Metal4
eco-masks-cases:
	mkdir -p $(GDS_LAYERS_CASES)
	python3 tests/cases/gds_layers/make_cases.py $(GDS_LAYERS_CASES)
	$(GDS_LAYERS) $(GDS_LAYERS_CASES)/start.gds $(GDS_LAYERS_CASES)/good.gds --expect $(ECO_MASKS)
	$(GDS_LAYERS) $(GDS_LAYERS_CASES)/start.gds $(GDS_LAYERS_CASES)/bad.gds --expect $(ECO_MASKS) \
		> $(GDS_LAYERS_CASES)/bad.log; status=$$?; cat $(GDS_LAYERS_CASES)/bad.log; \
		test $$status -eq 1 || { echo "FAIL eco-masks-cases: the bad case ended with $$status, expected 1"; exit 1; }
	@grep -q '^FAIL gds-layers: masks outside .* differ: Metal4$$' $(GDS_LAYERS_CASES)/bad.log || \
		{ echo "FAIL eco-masks-cases: the stray Metal4 fill was not the failure"; exit 1; }
	@echo "PASS eco-masks-cases: the good change passes and the stray Metal4 fill fails"

# The frozen layers of the sign-off must fail a copy of A's ECO layout with one stray fill shape on Metal4
ECO_STRAY = build/eco_stray_a
ECO_STRAY_FILL = - LAYER Metal4 RECT ( 3840 10000 ) ( 5840 15000 ) ;

.PHONY: eco-frozen-stray
eco-frozen-stray: $(ECO_A)/final.gds
	mkdir -p $(ECO_STRAY)
	awk '/^FILLS [0-9]+ ;$$/ { print "FILLS " $$2 + 1 " ;"; print "    $(ECO_STRAY_FILL)"; next } { print }' \
		$(ECO_A)/final.def > $(ECO_STRAY)/final.def
	ln -sfn ../eco_a/final.gds $(ECO_STRAY)/final.gds
	signoff run signoff/illiniza_a_eco.toml --only frozen -D layout=$(ECO_STRAY) --out build/signoff/eco_frozen_stray \
		> $(ECO_STRAY)/frozen.log 2>&1; status=$$?; grep 'frozen\|layer/\|^SIGNOFF' $(ECO_STRAY)/frozen.log; \
		test $$status -eq 1 && grep -q 'fail layer/Metal4' $(ECO_STRAY)/frozen.log || \
		{ echo "FAIL eco-frozen-stray: the frozen check did not fail on the stray Metal4 fill"; exit 1; }
	@echo "PASS eco-frozen-stray: the frozen layers reject one stray fill shape on Metal4"

# Scan chains of the ECO netlists
# The ECO adds no register, so both netlists keep revision A's chain list.
.PHONY: eco-chains eco-scan-sim
eco-chains: $(ECO_A)/final.def $(ECO_B)/final.def
	python3 scripts/check_chains.py --chains $(FLOW_A)/scan_chains.txt --netlist $(ECO_A)/final.v
	python3 scripts/check_chains.py --chains $(FLOW_A)/scan_chains.txt --netlist $(ECO_B)/final.v

eco-scan-sim: $(ECO_A)/final.def $(ECO_B)/final.def
	$(MAKE) scan-sim-layout SCAN_LAYOUT_DB=$(ECO_A)/final.odb SCAN_DIR=$(ECO_DIR)/scan_sim_a
	$(MAKE) scan-sim-layout SCAN_LAYOUT_DB=$(ECO_B)/final.odb SCAN_DIR=$(ECO_DIR)/scan_sim_b

# Memory power of the ECO runs, against the accesses of the patched sources' workload run
ECO_ACCESSES = signoff/memory_accesses_eco.tsv
ECO_MEMORY_POWER = python3 scripts/memory_power.py --accesses $(ECO_ACCESSES) \
	--liberty-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

.PHONY: eco-memory-accesses eco-memory-power
eco-memory-accesses: $(ECO_FILES)
	$(MAKE) idle-window RTL_FILES=$(ECO_FILES) IDLE_WINDOW_DIR=$(ECO_DIR)/idle_window
	$(ECO_MEMORY_POWER) table $(ECO_DIR)/idle_window/workload.log > $(ECO_ACCESSES)

eco-memory-power:
	$(ECO_MEMORY_POWER) check signoff/illiniza_a_eco.toml build/signoff/illiniza_a_eco; a=$$?; \
	$(ECO_MEMORY_POWER) check signoff/illiniza_b_eco.toml build/signoff/illiniza_b_eco; b=$$?; test $$a -eq 0 -a $$b -eq 0

# The enable-hold check fails on release 1.2's sources and passes on the patched copy
.PHONY: enable-hold-release
enable-hold-release:
	$(MAKE) enable-hold > build/enable_hold_release.log 2>&1; status=$$?; grep '^FAIL\|^PASS' build/enable_hold_release.log; \
		test $$status -ne 0 && \
		grep -q '^enable-hold: [a-z]*: u_state_unit.u_unit_memory: .* [1-9][0-9]* writes with the port clock stopped' \
		build/enable_hold_release.log || \
		{ echo "FAIL enable-hold-release: the check did not fail on the unit-state memory of release 1.2"; exit 1; }
	@echo "PASS enable-hold-release: the check fails on release 1.2's unit-state memory"

# The project's own checks on the ECO layouts
# Every check runs even when an earlier one fails, and the target fails at the end if any did.
.PHONY: eco-checks
eco-checks: $(ECO_A)/final.gds $(ECO_B)/final.gds
	status=0; \
	$(MAKE) -k eco-masks eco-frozen-stray eco-chains eco-scan-sim enable-hold-eco enable-hold-release eco-memory-power \
		eco-power-sources-check || status=1; \
	$(MAKE) clock-report CLOCK_LAYOUT_A=$(ECO_A)/final.odb CLOCK_LAYOUT_B=$(ECO_B)/final.odb || status=1; \
	$(MAKE) compare-pins PINS_DEF_A=$(ECO_A)/final.def PINS_DEF_B=$(ECO_B)/final.def || status=1; \
	$(MAKE) equiv-revisions FLOW_A=$(ECO_A) FLOW_B=$(ECO_B) || status=1; \
	$(MAKE) xcheck RTL_FILES=$(ECO_FILES) || status=1; \
	$(SUPPLY_CURRENTS) --net VDD --net VSS build/signoff/illiniza_a_eco/ir || status=1; \
	$(SUPPLY_CURRENTS) --net VDD --net VSS build/signoff/illiniza_b_eco/ir || status=1; \
	$(CHECK_TOPMETAL2) $(ECO_A)/final.gds $(ECO_B)/final.gds || status=1; \
	test $$status -eq 0 || { echo "FAIL eco-checks: an own check of the ECO layouts failed"; exit 1; }
	@echo "PASS eco-checks: every own check of the ECO layouts passed"

# Checks of the rebuilt 1.2 base that the ECO keeps: floorplan, chains and TopMetal2
.PHONY: base-checks
base-checks: final final-b
	$(MAKE) -k check-floorplan check-floorplan-b check-chains check-chains-final check-topmetal2

.PHONY: eco-power-sources-check
eco-power-sources-check: $(ECO_A)/final.def $(ECO_B)/final.def
	python3 scripts/power_sources.py $(ECO_A)/final.def --height 2124.36 | cmp - signoff/illiniza_a.sources.toml
	python3 scripts/power_sources.py $(ECO_B)/final.def --height 2124.36 | cmp - signoff/illiniza_b.sources.toml

# Power windows, density and fill timing of release 1.2's configurations on the ECO layouts
.PHONY: eco-power-windows eco-density eco-fill-timing
eco-power-windows:
	$(MAKE) power-windows POWER_WINDOW_VARIANT=_eco MEMORY_ACCESSES=$(ECO_ACCESSES) POWER_WINDOW_OUT=build/signoff/illiniza_eco

eco-density:
	$(MAKE) density FLOW_A=$(ECO_A) FLOW_B=$(ECO_B)

eco-fill-timing:
	$(MAKE) fill-timing FLOW_A=$(ECO_A) FLOW_B=$(ECO_B)

# Release 1.3: release 1.2's layouts rebuilt and checked, the ECO applied to both, and both ECO layouts signed off
# The sign-off runs go first, side by side, so that a failing own check never hides their verdicts.
SIGNOFF_A_ECO = signoff/illiniza_a_eco.toml
SIGNOFF_B_ECO = signoff/illiniza_b_eco.toml

.PHONY: signoff-1.3
signoff-1.3: $(ECO_A)/final.gds $(ECO_B)/final.gds $(ECO_NETLIST) $(ECO_FILES)
	mkdir -p build/signoff
	signoff run $(SIGNOFF_A_ECO) -j $(SIGNOFF_JOBS) --out build/signoff/illiniza_a_eco > build/signoff/illiniza_a_eco.log 2>&1 & \
	pid=$$!; signoff run $(SIGNOFF_B_ECO) -j $(SIGNOFF_JOBS) --out build/signoff/illiniza_b_eco > build/signoff/illiniza_b_eco.log 2>&1; \
	b=$$?; wait $$pid; a=$$?; cat build/signoff/illiniza_a_eco.log build/signoff/illiniza_b_eco.log; \
	$(MAKE) -k base-checks eco-checks; own=$$?; \
	echo "signoff: illiniza_a_eco exit $$a, illiniza_b_eco exit $$b, own checks exit $$own"; \
	test $$a -eq 0 -a $$b -eq 0 -a $$own -eq 0

# Pictures of the ECO's neighbourhood for runs/, the added metal over the cells around it
runs/eco_%_neighbourhood.png: build/eco_%/final.gds build/flow_%/final.gds scripts/eco_picture.py
	python3 scripts/eco_picture.py build/flow_$*/final.gds build/eco_$*/final.gds $@ --width 600

.PHONY: eco-pictures
eco-pictures: runs/eco_a_neighbourhood.png runs/eco_b_neighbourhood.png

# Hand-off views of the ECO layouts, read back as the chip reads them
HANDOFF_ECO = build/handoff_eco
$(eval $(call handoff_views,$(ECO_A),$(HANDOFF_ECO)_a,illiniza_a))
$(eval $(call handoff_views,$(ECO_B),$(HANDOFF_ECO)_b,illiniza_b))

.PHONY: eco-handoff eco-read-views
eco-handoff: $(HANDOFF_ECO)_a/illiniza_a.lef $(HANDOFF_ECO)_b/illiniza_b.lef

eco-read-views:
	$(MAKE) read-views READ_VIEWS_FROM=$(HANDOFF_ECO) READ_VIEWS_DIR=build/read_views_eco
