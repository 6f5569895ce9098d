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

.PHONY: eco-sources eco-synth enable-hold-eco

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
$(3)/start.odb: $(2)/final.def $(2)/final.odb eco/release_1_2.sha256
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
