# Physical design flow

FLOW_OUTER_GOAL := $(.DEFAULT_GOAL)
include tools/tools.mk

# Kit views
# These are the kit's views as the sign-off command reads them for IHP SG13G2.
KIT_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(KIT_VIEWS)/lef/sg13g2_tech.lef
CELL_LEF = $(KIT_VIEWS)/lef/sg13g2_stdcell.lef
SLOW_LIB = $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_LEFS = $(foreach memory,$(MEMORIES),$(KIT_VIEWS)/lef/$(memory).lef)
# The memories' Liberty comes from the kit itself. The flow's copy gives A_DOUT a capacitance limit of
# 6.4e-14 pF in place of 0.064 pF, and the sign-off command reads the corrected values.
MACRO_SLOW_LIBS = $(foreach memory,$(MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
FAST_LIB = $(KIT_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_FAST_LIBS = $(foreach memory,$(MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_fast_1p32V_m55C.lib)
RC_TCL = $(KIT_VIEWS)/setRC.tcl
RCX_RULES = $(KIT_VIEWS)/rcx_patterns.rules
FILL_RULES = $(KIT_VIEWS)/fill.json
CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach memory,$(MEMORIES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(memory).gds)

# Design
DESIGN_TOP = illiniza
RTL_FILES ?= rtl/files.f
RTL_SOURCES = $(if $(wildcard $(RTL_FILES)),$(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_FILES)))
SDC_FILES = $(wildcard constraints/*.sdc)
FLOW_SDC = constraints/flow.sdc

# Build folders
SYNTH_DIR = build/synth
FLOW_A = build/flow_a
NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

FLOW_ENV = TOP=$(DESIGN_TOP) THREADS=$(THREADS) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	SLOW_LIB=$(SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" RC_TCL=$(RC_TCL) LAYOUT_SETUP=$(LAYOUT_SETUP)

# Stages from the clock tree on repair at both corners
CORNERS_ENV = FAST_LIB=$(FAST_LIB) MACRO_FAST_LIBS="$(MACRO_FAST_LIBS)" CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)" RCX_RULES=$(RCX_RULES)

.PHONY: synth floorplan place cts route final floorplan-b place-b cts-b route-b final-b pictures check-floorplan \
	check-floorplan-cases

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow.mk
	mkdir -p $(SYNTH_DIR)
	$(FLOW_ENV) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES=$(RTL_FILES) SYNTH_SDC=$(FLOW_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
		$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep '^synth:\|FLOW-040' $(SYNTH_DIR)/synth.log

# Revision A layout stages
LAYOUT_A = $(FLOW_ENV) BUILD_DIR=$(FLOW_A) REVISION=a OUTLINE=$(FLOW_A)/outline.tcl SDC=$(FLOW_SDC)
FLOW_COMMON = flow/open.tcl flow/settings.tcl $(SDC_FILES) flow.mk tools/tools.mk $(LAYOUT_SETUP)

floorplan: $(FLOW_A)/1_3_pdn.odb

$(FLOW_A)/1_1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_A)
	$(LAYOUT_A) NETLIST=$(NETLIST) CELL_AREA=$(CELL_AREA) $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_A)/1_1_floorplan.log flow/floorplan.tcl

$(FLOW_A)/1_2_pins.odb: $(FLOW_A)/1_1_floorplan.odb flow/pins.tcl $(FLOW_COMMON)
	$(LAYOUT_A) IN_DB=$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_A)/1_2_pins.log flow/pins.tcl

$(FLOW_A)/1_3_pdn.odb: $(FLOW_A)/1_2_pins.odb flow/pdn.tcl $(FLOW_COMMON)
	$(LAYOUT_A) IN_DB=$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_A)/1_3_pdn.log flow/pdn.tcl

place: $(FLOW_A)/2_4_detail.odb $(FLOW_A)/placed.png

$(FLOW_A)/2_1_scan.odb: $(FLOW_A)/1_3_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(LAYOUT_A) IN_DB=$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_A)/2_1_scan.log flow/scan_swap.tcl

$(FLOW_A)/2_2_global.odb: $(FLOW_A)/2_1_scan.odb flow/global_place.tcl $(FLOW_COMMON)
	$(LAYOUT_A) IN_DB=$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_A)/2_2_global.log flow/global_place.tcl

# Stitched netlist and chain list for the scan shift simulation
$(FLOW_A)/2_3_stitch.odb: $(FLOW_A)/2_2_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(LAYOUT_A) IN_DB=$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_A)/2_3_stitch.log flow/scan_stitch.tcl

$(FLOW_A)/scan.v $(FLOW_A)/scan_chains.txt: $(FLOW_A)/2_3_stitch.odb

$(FLOW_A)/2_4_detail.odb: $(FLOW_A)/2_3_stitch.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON)
	$(LAYOUT_A) IN_DB=$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_A)/2_4_place.log flow/place.tcl

# Revision B layout stages
# B lays out A's stitched netlist in A's outline less the west strip, so it has no scan stages of its own.
FLOW_B = build/flow_b
LAYOUT_B = $(FLOW_ENV) BUILD_DIR=$(FLOW_B) REVISION=b OUTLINE=$(FLOW_A)/outline.tcl SDC=$(FLOW_SDC)

floorplan-b: $(FLOW_B)/1_3_pdn.odb

$(FLOW_B)/1_1_floorplan.odb: $(FLOW_A)/2_3_stitch.odb $(FLOW_A)/1_1_floorplan.odb flow/floorplan.tcl $(FLOW_COMMON)
	mkdir -p $(FLOW_B)
	$(LAYOUT_B) NETLIST=$(FLOW_A)/scan.v $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_B)/1_1_floorplan.log flow/floorplan.tcl

$(FLOW_B)/1_2_pins.odb: $(FLOW_B)/1_1_floorplan.odb flow/pins.tcl $(FLOW_COMMON)
	$(LAYOUT_B) IN_DB=$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_B)/1_2_pins.log flow/pins.tcl

$(FLOW_B)/1_3_pdn.odb: $(FLOW_B)/1_2_pins.odb flow/pdn.tcl $(FLOW_COMMON)
	$(LAYOUT_B) IN_DB=$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_B)/1_3_pdn.log flow/pdn.tcl

place-b: $(FLOW_B)/2_4_detail.odb

$(FLOW_B)/2_4_detail.odb: $(FLOW_B)/1_3_pdn.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON)
	$(LAYOUT_B) IN_DB=$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(FLOW_B)/2_4_place.log flow/place.tcl

# OpenROAD's routing check, whose markers the pin access repair reads
OPENROAD_CHECK = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)"

# Clock tree, routing and final views of a revision
# $(1) is the revision's build folder and $(2) its layout command line.
define route_stages
$(1)/3_3_cts.odb: $(1)/2_4_detail.odb flow/cts.tcl flow/report.tcl $(FLOW_COMMON)
	$(2) $(CORNERS_ENV) IN_DB=$$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(1)/3_cts.log flow/cts.tcl

$(1)/4_1_groute.odb: $(1)/3_3_cts.odb flow/global_route.tcl flow/report.tcl $(FLOW_COMMON)
	$(2) $(CORNERS_ENV) TREE_BUILT=1 IN_DB=$$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(1)/4_groute.log flow/global_route.tcl

$(1)/5_1_route.odb: $(1)/4_1_groute.odb flow/route.tcl flow/report.tcl $(FLOW_COMMON)
	$(2) $(CORNERS_ENV) TREE_BUILT=1 IN_DB=$$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(1)/5_route.log flow/route.tcl

$(1)/6_1_eco.odb: $(1)/5_1_route.odb flow/eco.tcl flow/report.tcl $(FLOW_COMMON)
	$(2) $(CORNERS_ENV) TREE_BUILT=1 IN_DB=$$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(1)/6_eco.log flow/eco.tcl

$(1)/6_2_markers.rpt: $(1)/6_1_eco.odb flow/check_routing.tcl
	$(OPENROAD_CHECK) DEF=$(1)/6_1_eco.def REPORT=$$@ openroad -threads $(THREADS) -no_splash -exit \
		flow/check_routing.tcl > $(1)/6_2_check.log 2>&1

$(1)/6_3_access.odb: $(1)/6_2_markers.rpt flow/access_eco.tcl $(FLOW_COMMON)
	$(2) $(CORNERS_ENV) TREE_BUILT=1 IN_DB=$(1)/6_1_eco.odb MARKERS=$$< ACCESS_MOVE=mirror ACCESS_STAGE=6_3_access \
		$(LAYOUT_RUN) $(LAYOUT_LOG) $(1)/6_3_access.log flow/access_eco.tcl

$(1)/6_4_markers.rpt: $(1)/6_3_access.odb flow/check_routing.tcl
	$(OPENROAD_CHECK) DEF=$(1)/6_3_access.def REPORT=$$@ openroad -threads $(THREADS) -no_splash -exit \
		flow/check_routing.tcl > $(1)/6_4_check.log 2>&1

$(1)/6_5_access.odb: $(1)/6_4_markers.rpt flow/access_eco.tcl $(FLOW_COMMON)
	$(2) $(CORNERS_ENV) TREE_BUILT=1 IN_DB=$(1)/6_3_access.odb MARKERS=$$< ACCESS_MOVE=shift ACCESS_STAGE=6_5_access \
		$(LAYOUT_RUN) $(LAYOUT_LOG) $(1)/6_5_access.log flow/access_eco.tcl

$(1)/final_markers.rpt: $(1)/final.def flow/check_routing.tcl
	$(OPENROAD_CHECK) DEF=$(1)/final.def REPORT=$$@ openroad -threads $(THREADS) -no_splash -exit \
		flow/check_routing.tcl > $(1)/7_check.log 2>&1
	@echo "$(1): $$$$(grep -c '^violation type' $$@ || true) markers from OpenROAD's routing check"

# A third round shifts once more the cells whose pins the second round left marked
$(1)/6_5_markers.rpt: $(1)/6_5_access.odb flow/check_routing.tcl
	$(OPENROAD_CHECK) DEF=$(1)/6_5_access.def REPORT=$$@ openroad -threads $(THREADS) -no_splash -exit \
		flow/check_routing.tcl > $(1)/6_5_check.log 2>&1

$(1)/6_5_repeat.odb: $(1)/6_5_markers.rpt flow/access_eco.tcl $(FLOW_COMMON)
	$(2) $(CORNERS_ENV) TREE_BUILT=1 IN_DB=$(1)/6_5_access.odb MARKERS=$$< ACCESS_MOVE=shift ACCESS_STAGE=6_5_repeat \
		$(LAYOUT_RUN) $(LAYOUT_LOG) $(1)/6_5_repeat.log flow/access_eco.tcl

$(1)/6_6_fill.odb: $(1)/6_5_repeat.odb flow/fill.tcl $(FLOW_COMMON)
	$(2) IN_DB=$$< FILL_RULES=$(FILL_RULES) $(LAYOUT_RUN) $(LAYOUT_LOG) $(1)/6_6_fill.log flow/fill.tcl

$(1)/final.def: $(1)/6_6_fill.odb flow/final.tcl flow/report.tcl $(FLOW_COMMON)
	$(2) $(CORNERS_ENV) TREE_BUILT=1 IN_DB=$$< $(LAYOUT_RUN) $(LAYOUT_LOG) $(1)/7_final.log flow/final.tcl

$(1)/final.gds: $(1)/final.def flow/stream_gds.py
	klayout -b -r flow/stream_gds.py -rd tech=$(KIT_VIEWS)/sg13g2.lyt -rd design=$(1)/final.def -rd output=$$@ \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd cells="$(CELL_GDS) $(MACRO_GDS)" > $(1)/7_gds.log 2>&1 \
		|| { tail -5 $(1)/7_gds.log; exit 1; }
	grep '^stream:' $(1)/7_gds.log

$(1)/routed.png: $(1)/final.def flow/image.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" DEF=$(1)/final.def IMAGE=$$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(1)/7_image.log 2>&1
endef

$(eval $(call route_stages,$(FLOW_A),$(LAYOUT_A)))
$(eval $(call route_stages,$(FLOW_B),$(LAYOUT_B)))

# Routed pictures for runs/, about 1,000 pixels wide
runs/%_routed.png: build/flow_%/routed.png
	convert $< -resize 1000x1000 -strip -colors 64 PNG8:$@

cts: $(FLOW_A)/3_3_cts.odb
route: $(FLOW_A)/6_1_eco.odb
final: $(FLOW_A)/final.gds $(FLOW_A)/routed.png $(FLOW_A)/final_markers.rpt
cts-b: $(FLOW_B)/3_3_cts.odb
route-b: $(FLOW_B)/6_1_eco.odb
final-b: $(FLOW_B)/final.gds $(FLOW_B)/routed.png $(FLOW_B)/final_markers.rpt
pictures: runs/a_routed.png runs/b_routed.png

# Placed picture
$(FLOW_A)/placed.png: $(FLOW_A)/2_4_detail.odb flow/image.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" DEF=$(FLOW_A)/2_4_detail.def IMAGE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl

# Floorplan rules on the placed layout
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --cell-lef $(CELL_LEF) \
	$(foreach lef,$(MACRO_LEFS),--macro-lef $(lef))
FLOORPLAN_CASES = tests/cases/floorplan
FLOORPLAN_RULES = 'starting utilization' 'planned R0' 'needs 20.0 um' 'expected south' 'outside the window' \
	'uses TopMetal1' 'uses TopMetal2'

check-floorplan: $(FLOW_A)/2_4_detail.odb
	$(CHECK_FLOORPLAN) --revision a --outline $(FLOW_A)/outline.tcl --counts $(SYNTH_DIR)/counts.txt \
		--def $(FLOW_A)/2_4_detail.def

# The check must pass the good case and fail the spoiled one on every rule
check-floorplan-cases:
	$(CHECK_FLOORPLAN) --revision a --outline $(FLOORPLAN_CASES)/outline.tcl --counts $(FLOORPLAN_CASES)/counts.txt \
		--def $(FLOORPLAN_CASES)/good.def
	mkdir -p build
	$(CHECK_FLOORPLAN) --revision a --outline $(FLOORPLAN_CASES)/outline.tcl --counts $(FLOORPLAN_CASES)/bad_counts.txt \
		--def $(FLOORPLAN_CASES)/bad.def > build/floorplan_bad_case.log; status=$$?; cat build/floorplan_bad_case.log; \
		test $$status -eq 1 || { echo "check-floorplan-cases: the spoiled case ended with $$status, expected 1"; exit 1; }
	for rule in $(FLOORPLAN_RULES); do \
		grep -q "^FAIL.*$$rule" build/floorplan_bad_case.log || { echo "check-floorplan-cases: no failure on $$rule"; exit 1; }; \
	done
	@echo "check-floorplan-cases: the good case passes and the spoiled case fails on every rule"

.DEFAULT_GOAL := $(FLOW_OUTER_GOAL)
