# Release 1.4: the metal fill drawn again on release 1.3's ECO layouts
#
# Each revision's 1.3 layout is first rebuilt and held to the final DEF checksums of release run R5 in
# eco/release_1_3.sha256. The fill stage then runs on a copy of that database: every cell, wire and via
# stays, and the fill of the layers in REFILL_LAYERS is drawn again by the project's rules.

REFILL_A = build/refill_a
REFILL_B = build/refill_b
REFILL_RULES = flow/fill_rules.json
REFILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
REFILL_LAYOUT = $(FLOW_ENV) OUTLINE=$(FLOW_A)/outline.tcl SDC=$(FLOW_SDC)

.PHONY: refill-layout refill-layout-b

# $(1) revision, $(2) release 1.3 layout, $(3) refill folder
define refill_stages
$(3)/start.odb: $(2)/final.def eco/release_1_3.sha256
	mkdir -p $(3)
	grep -q ' $(2)/final.def$$$$' eco/release_1_3.sha256 || { echo "refill: no checksum for $(2)/final.def"; exit 1; }
	grep ' $(2)/final.def$$$$' eco/release_1_3.sha256 | sha256sum --check --strict - || \
		{ echo "refill: $(2)/final.def is not release 1.3's layout; rebuild it at the release's thread count"; exit 1; }
	cp $(2)/final.odb $$@

$(3)/final.def: $(3)/start.odb flow/refill.tcl $(REFILL_RULES) $(FLOW_COMMON)
	$(REFILL_LAYOUT) REVISION=$(1) BUILD_DIR=$(3) IN_DB=$$< REFILL_RULES=$(REFILL_RULES) REFILL_LAYERS="$(REFILL_LAYERS)" \
		$(LAYOUT_RUN) $(LAYOUT_LOG) $(3)/refill.log flow/refill.tcl > $(3)/refill.out 2>&1 || { tail -5 $(3)/refill.out; exit 1; }
	grep '^refill:' $(3)/refill.log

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

$(eval $(call refill_stages,a,$(ECO_A),$(REFILL_A)))
$(eval $(call refill_stages,b,$(ECO_B),$(REFILL_B)))

refill-layout: $(REFILL_A)/final.gds
refill-layout-b: $(REFILL_B)/final.gds

# Masks that the refill changes (release 1.4 against 1.3)
# Only the fill of Metal1 to Metal5 is drawn again, so every base, via and TopMetal layer must be equal.
# make signoff builds no 1.3 GDS of its own, so the comparison names both releases' GDS as prerequisites.
REFILL_MASKS = Metal1,Metal2,Metal3,Metal4,Metal5

.PHONY: masks-1.4
masks-1.4: $(ECO_A)/final.gds $(ECO_B)/final.gds $(REFILL_A)/final.gds $(REFILL_B)/final.gds
	$(GDS_LAYERS) $(ECO_A)/final.gds $(REFILL_A)/final.gds --expect $(REFILL_MASKS) > $(REFILL_A)/masks.txt; a=$$?; \
	$(GDS_LAYERS) $(ECO_B)/final.gds $(REFILL_B)/final.gds --expect $(REFILL_MASKS) > $(REFILL_B)/masks.txt; b=$$?; \
	cat $(REFILL_A)/masks.txt $(REFILL_B)/masks.txt; test $$a -eq 0 -a $$b -eq 0

# The frozen check must fail a copy of A's 1.4 layout with one stray via on Via4, a layer that 1.4 holds
REFILL_STRAY = build/refill_stray_a

.PHONY: refill-frozen-stray
refill-frozen-stray: $(REFILL_A)/final.gds
	mkdir -p $(REFILL_STRAY)
	awk 'done == 0 && /^ *NEW Metal4 0 \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) via4_/ { print; \
		line = $$0; sub(/\( [0-9]+ [0-9]+ \)/, "( " $$8 " " $$9 + 20000 " )", line); print line; done = 1; next } { print }' \
		$(REFILL_A)/final.def > $(REFILL_STRAY)/final.def
	@test $$(grep -c . $(REFILL_STRAY)/final.def) -eq $$(($$(grep -c . $(REFILL_A)/final.def) + 1)) || \
		{ echo "FAIL refill-frozen-stray: no Via4 was added to the copy"; exit 1; }
	ln -sfn ../refill_a/final.gds $(REFILL_STRAY)/final.gds
	signoff run signoff/illiniza_a_refill.toml --only frozen -D layout=$(REFILL_STRAY) --out build/signoff/refill_frozen_stray \
		> $(REFILL_STRAY)/frozen.log 2>&1; status=$$?; grep 'frozen\|layer/\|^SIGNOFF' $(REFILL_STRAY)/frozen.log; \
		test $$status -eq 1 && grep -q 'fail layer/Via4' $(REFILL_STRAY)/frozen.log || \
		{ echo "FAIL refill-frozen-stray: the frozen check did not fail on the stray Via4"; exit 1; }
	@echo "PASS refill-frozen-stray: the frozen layers reject one stray via on Via4"

# The goal of one net rerouted must fail a copy of A's 1.4 layout with one signal wire moved by a track
REFILL_MOVED = build/refill_moved_a

.PHONY: refill-goal-moved
refill-goal-moved: $(REFILL_A)/final.gds
	mkdir -p $(REFILL_MOVED)
	awk '/^NETS / { nets = 1 } nets && done == 0 && /^ *NEW Metal3 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ { \
		sub(/\( [0-9]+ [0-9]+ \)/, "( " $$4 " " $$5 + 420 " )"); done = 1 } { print }' \
		$(REFILL_A)/final.def > $(REFILL_MOVED)/final.def
	@! cmp -s $(REFILL_A)/final.def $(REFILL_MOVED)/final.def || { echo "FAIL refill-goal-moved: no wire was moved"; exit 1; }
	ln -sfn ../refill_a/final.gds $(REFILL_MOVED)/final.gds
	signoff run signoff/illiniza_a_refill.toml --only frozen,goals -D layout=$(REFILL_MOVED) --out build/signoff/refill_goal_moved \
		> $(REFILL_MOVED)/goals.log 2>&1; status=$$?; grep 'frozen\|goals\|nets_rerouted\|^SIGNOFF' $(REFILL_MOVED)/goals.log; \
		test $$status -eq 1 && grep -q 'nets_rerouted.* 2' $(REFILL_MOVED)/goals.log || \
		{ echo "FAIL refill-goal-moved: the goal did not fail with two nets rerouted"; exit 1; }
	@echo "PASS refill-goal-moved: one moved signal wire makes two nets rerouted, over the goal of one"

# Timing with the fill's capacitance, on the 1.4 sign-off runs' parasitics
# The sign-off's extraction leaves the fill out, so each net's parasitics are raised by the share that the
# layout tool's extraction gives the new fill. A miss stands open only on a fill-bound row of signoff/pending.
REFILL_TIMING_DIR = build/fill_timing_refill
REFILL_FILL_BOUND = python3 scripts/fill_bound.py --run "$(CHECK_LAYOUT_RUN)" --rcx-rules $(RCX_RULES) \
	--fill-rules $(REFILL_RULES) --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc $(FILL_TIMING_CORNERS) \
	--out-dir $(REFILL_TIMING_DIR) --pending signoff/pending

.PHONY: refill-fill-timing
refill-fill-timing:
	@for revision in a b; do test -f build/signoff/illiniza_$${revision}_refill/parasitics/slow_1p08V_125C.spef || \
		{ echo "FAIL refill-fill-timing: illiniza_$${revision}_refill has no sign-off parasitics; run make signoff first"; exit 1; }; done
	mkdir -p $(REFILL_TIMING_DIR)
	$(REFILL_FILL_BOUND) --revision a --config illiniza_a_refill --layout $(REFILL_A)/final.odb \
		--signoff build/signoff/illiniza_a_refill > $(REFILL_TIMING_DIR)/a.log 2>&1 & pid=$$!; \
	$(REFILL_FILL_BOUND) --revision b --config illiniza_b_refill --layout $(REFILL_B)/final.odb \
		--signoff build/signoff/illiniza_b_refill > $(REFILL_TIMING_DIR)/b.log 2>&1; b=$$?; wait $$pid; a=$$?; \
	cat $(REFILL_TIMING_DIR)/fill_timing_a.txt $(REFILL_TIMING_DIR)/fill_timing_b.txt 2>/dev/null; \
	grep -h '^PASS\|^OPEN\|^FAIL\|fill-timing: pending\|fill-timing: \(setup\|hold\|clk\)' $(REFILL_TIMING_DIR)/a.log $(REFILL_TIMING_DIR)/b.log; \
	test $$a -eq 0 -a $$b -eq 0

# The kit's density rules on each revision's 1.4 GDS, both revisions side by side
# Each run judges the drc check alone, so its verdict is PARTIAL. The check itself must pass, or stand open
# only on rows of signoff/pending under the configuration's own name.
refill_density_run = signoff run signoff/illiniza_$(1)_refill_densities.toml --only drc -j $(DENSITY_JOBS) \
	--out build/signoff/illiniza_$(1)_refill_densities > build/signoff/illiniza_$(1)_refill_densities.log 2>&1

.PHONY: refill-density
refill-density: $(REFILL_A)/final.gds $(REFILL_B)/final.gds
	mkdir -p build/signoff
	$(call refill_density_run,a) & pid=$$!; $(call refill_density_run,b); wait $$pid; true
	@status=0; for revision in a b; do log=build/signoff/illiniza_$${revision}_refill_densities.log; cat $$log; \
		grep -q '^\(PASS\|OPEN\) *drc ' $$log || { echo "FAIL refill-density: illiniza_$${revision}_refill_densities: drc neither passed nor stands open"; status=1; }; \
		grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\) ' $$log || { echo "FAIL refill-density: illiniza_$${revision}_refill_densities: no verdict"; status=1; }; \
	done; test $$status -eq 0
	@echo "PASS refill-density: the density rules of A's and B's 1.4 GDS pass or fail only on their pending rows"

# Hand-off views of the 1.4 layouts, with the parasitics as a pair: with the fill and without it
HANDOFF_REFILL = build/handoff_refill
$(eval $(call handoff_views,$(REFILL_A),$(HANDOFF_REFILL)_a,illiniza_a))
$(eval $(call handoff_views,$(REFILL_B),$(HANDOFF_REFILL)_b,illiniza_b))
$(HANDOFF_REFILL)_a/illiniza_a.lef $(HANDOFF_REFILL)_b/illiniza_b.lef: export HANDOFF_FILL_PAIR = 1

.PHONY: refill-handoff refill-read-views
refill-handoff: $(HANDOFF_REFILL)_a/illiniza_a.lef $(HANDOFF_REFILL)_b/illiniza_b.lef

refill-read-views:
	$(MAKE) read-views READ_VIEWS_FROM=$(HANDOFF_REFILL) READ_VIEWS_DIR=build/read_views_refill_with_fill READ_VIEWS_SPEF=_with_fill
	$(MAKE) read-views READ_VIEWS_FROM=$(HANDOFF_REFILL) READ_VIEWS_DIR=build/read_views_refill_without_fill READ_VIEWS_SPEF=_without_fill

# The project's own checks on the 1.4 layouts
# Every check runs even when an earlier one fails, and the target fails at the end if any did. The density
# configurations, the window check and the crosstalk bound run in the background beside the rest, each
# into a log of its own that is shown at the end.
REFILL_CHECKS_LOG = build/signoff/refill_checks

.PHONY: refill-checks refill-power-sources-check
refill-checks: $(REFILL_A)/final.gds $(REFILL_B)/final.gds
	mkdir -p $(REFILL_CHECKS_LOG)
	status=0; \
	$(MAKE) refill-density > $(REFILL_CHECKS_LOG)/density.log 2>&1 & density=$$!; \
	$(MAKE) density-l > $(REFILL_CHECKS_LOG)/density_l.log 2>&1 & window=$$!; \
	$(MAKE) -k crosstalk-bound crosstalk-bound-cases > $(REFILL_CHECKS_LOG)/crosstalk.log 2>&1 & crosstalk=$$!; \
	$(MAKE) -k masks-1.4 refill-frozen-stray refill-goal-moved enable-hold-eco enable-hold-release \
		refill-power-sources-check || status=1; \
	python3 scripts/check_chains.py --chains $(FLOW_A)/scan_chains.txt --netlist $(REFILL_A)/final.v || status=1; \
	python3 scripts/check_chains.py --chains $(FLOW_A)/scan_chains.txt --netlist $(REFILL_B)/final.v || status=1; \
	$(ECO_MEMORY_POWER) check signoff/illiniza_a_refill.toml build/signoff/illiniza_a_refill || status=1; \
	$(ECO_MEMORY_POWER) check signoff/illiniza_b_refill.toml build/signoff/illiniza_b_refill || status=1; \
	$(MAKE) refill-fill-timing || status=1; \
	$(MAKE) clock-report CLOCK_LAYOUT_A=$(REFILL_A)/final.odb CLOCK_LAYOUT_B=$(REFILL_B)/final.odb \
		CLOCK_DIR=build/clock_report_refill || status=1; \
	$(MAKE) compare-pins PINS_DEF_A=$(REFILL_A)/final.def PINS_DEF_B=$(REFILL_B)/final.def || status=1; \
	$(MAKE) equiv-revisions FLOW_A=$(REFILL_A) FLOW_B=$(REFILL_B) || status=1; \
	$(MAKE) xcheck RTL_FILES=$(ECO_FILES) || status=1; \
	$(SUPPLY_CURRENTS) --net VDD --net VSS build/signoff/illiniza_a_refill/ir || status=1; \
	$(SUPPLY_CURRENTS) --net VDD --net VSS build/signoff/illiniza_b_refill/ir || status=1; \
	$(CHECK_TOPMETAL2) $(REFILL_A)/final.gds $(REFILL_B)/final.gds || status=1; \
	wait $$window || status=1; cat $(REFILL_CHECKS_LOG)/density_l.log; \
	wait $$crosstalk || status=1; cat $(REFILL_CHECKS_LOG)/crosstalk.log; \
	wait $$density || status=1; cat $(REFILL_CHECKS_LOG)/density.log; \
	test $$status -eq 0 || { echo "FAIL refill-checks: an own check of the 1.4 layouts failed"; exit 1; }
	@echo "PASS refill-checks: every own check of the 1.4 layouts passed"

refill-power-sources-check: $(REFILL_A)/final.def $(REFILL_B)/final.def
	python3 scripts/power_sources.py $(REFILL_A)/final.def --height 2124.36 | cmp - signoff/illiniza_a.sources.toml
	python3 scripts/power_sources.py $(REFILL_B)/final.def --height 2124.36 | cmp - signoff/illiniza_b.sources.toml

# Release 1.4: release 1.2's layouts rebuilt, 1.3's ECO applied, the fill drawn again on both, both 1.4
# layouts signed off, then every own check. The sign-off runs go first, side by side, so that a failing own
# check never hides their verdicts.
SIGNOFF_A_REFILL = signoff/illiniza_a_refill.toml
SIGNOFF_B_REFILL = signoff/illiniza_b_refill.toml

.PHONY: signoff-1.4
signoff-1.4: $(REFILL_A)/final.gds $(REFILL_B)/final.gds $(ECO_NETLIST) $(ECO_FILES)
	mkdir -p build/signoff
	signoff run $(SIGNOFF_A_REFILL) -j $(SIGNOFF_JOBS) --out build/signoff/illiniza_a_refill > build/signoff/illiniza_a_refill.log 2>&1 & \
	pid=$$!; signoff run $(SIGNOFF_B_REFILL) -j $(SIGNOFF_JOBS) --out build/signoff/illiniza_b_refill > build/signoff/illiniza_b_refill.log 2>&1; \
	b=$$?; wait $$pid; a=$$?; cat build/signoff/illiniza_a_refill.log build/signoff/illiniza_b_refill.log; \
	$(MAKE) -k base-checks refill-checks; own=$$?; \
	echo "signoff: illiniza_a_refill exit $$a, illiniza_b_refill exit $$b, own checks exit $$own"; \
	test $$a -eq 0 -a $$b -eq 0 -a $$own -eq 0

# Pictures of a part of the logic at the inside corner before and after the refill, on Metal1 and Metal2
runs/refill_%_metal1.png: build/refill_%/final.gds build/eco_%/final.gds scripts/refill_picture.py
	python3 scripts/refill_picture.py build/eco_$*/final.gds build/refill_$*/final.gds $@ --layer Metal1 --width 900

runs/refill_%_metal2.png: build/refill_%/final.gds build/eco_%/final.gds scripts/refill_picture.py
	python3 scripts/refill_picture.py build/eco_$*/final.gds build/refill_$*/final.gds $@ --layer Metal2 --width 900

.PHONY: refill-pictures
refill-pictures: runs/refill_a_metal1.png runs/refill_a_metal2.png runs/refill_b_metal1.png runs/refill_b_metal2.png

# Power windows of release 1.4's layouts, against the accesses of the patched sources' workload run
.PHONY: refill-power-windows
refill-power-windows:
	$(MAKE) power-windows POWER_WINDOW_VARIANT=_refill MEMORY_ACCESSES=$(ECO_ACCESSES) POWER_WINDOW_OUT=build/signoff/illiniza_refill
