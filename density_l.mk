# Density of the metals over the L, window by window

DENSITY_L_DIR = build/density_l
DENSITY_L_CASES = build/density_l_cases
DENSITY_L_GDS_A ?= build/refill_a/final.gds
DENSITY_L_GDS_B ?= build/refill_b/final.gds
DENSITY_L_CONFIG_A ?= illiniza_a_refill
DENSITY_L_CONFIG_B ?= illiniza_b_refill
DENSITY_L_OUTLINE ?= build/flow_a/outline.tcl
DENSITY_L = python3 scripts/fill_density.py --check --threads 4

.PHONY: density-l density-l-cases

# $(1) GDS, $(2) revision, $(3) configuration
# Keep the exit status in a file, since make's shell has no pipefail.
define density_l_run
	$(DENSITY_L) $(1) --outline $(DENSITY_L_OUTLINE) --revision $(2) --config $(3) --pending signoff/pending \
		--windows $(DENSITY_L_DIR)/$(3).tsv > $(DENSITY_L_DIR)/$(3).log 2>&1; echo $$? > $(DENSITY_L_DIR)/$(3).status; \
		cat $(DENSITY_L_DIR)/$(3).log
endef

# Each miss over the L or in a window must have its density-l row in signoff/pending
density-l:
	mkdir -p $(DENSITY_L_DIR)
	$(call density_l_run,$(DENSITY_L_GDS_A),a,$(DENSITY_L_CONFIG_A))
	$(call density_l_run,$(DENSITY_L_GDS_B),b,$(DENSITY_L_CONFIG_B))
	@test "$$(cat $(DENSITY_L_DIR)/$(DENSITY_L_CONFIG_A).status)" = 0 && test "$$(cat $(DENSITY_L_DIR)/$(DENSITY_L_CONFIG_B).status)" = 0 || \
		{ echo "FAIL density-l: see $(DENSITY_L_DIR)/$(DENSITY_L_CONFIG_A).log and $(DENSITY_L_CONFIG_B).log"; exit 1; }
	@echo "density-l: both revisions end in PASS or OPEN"

# The good case must pass, and the bad one fail on Metal3 in its south-west window alone
DENSITY_L_CASE = $(DENSITY_L) --outline tests/cases/density_l/outline.tcl --revision a
DENSITY_L_BAD_WINDOW = window (0.000,0.000) - (800.000,800.000)

# $(1) case, $(2) further options, $(3) expected status, $(4) log
define density_l_case
	$(DENSITY_L_CASE) $(DENSITY_L_CASES)/$(1).gds $(2) > $(DENSITY_L_CASES)/$(4).log 2>&1; status=$$?; \
		cat $(DENSITY_L_CASES)/$(4).log; \
		test $$status -eq $(3) || { echo "FAIL density-l-cases: $(4) ended with $$status, expected $(3)"; exit 1; }
endef

density-l-cases:
	python3 tests/cases/density_l/make_cases.py tests/cases/density_l/outline.tcl $(DENSITY_L_CASES)
	$(call density_l_case,good,--config density_l_good,0,good)
	@tail -1 $(DENSITY_L_CASES)/good.log | grep -q '^PASS density-l:' || { echo "FAIL density-l-cases: the good case did not end in PASS"; exit 1; }
	$(call density_l_case,bad,--config density_l_bad,1,bad)
	@grep -q '^FAIL density-l/density_l_bad/Metal3/window: $(DENSITY_L_BAD_WINDOW) at 2[0-4]\.' $(DENSITY_L_CASES)/bad.log || \
		{ echo "FAIL density-l-cases: the bad case did not fail on Metal3 in its south-west window"; exit 1; }
	@test "$$(grep -c '^FAIL density-l/' $(DENSITY_L_CASES)/bad.log)" = 1 || \
		{ echo "FAIL density-l-cases: the bad case failed on more than its one window"; exit 1; }
	$(call density_l_case,bad,--config density_l_bad --pending tests/cases/density_l/pending,0,bad_pending)
	@tail -1 $(DENSITY_L_CASES)/bad_pending.log | grep -q '^OPEN density-l:' || { echo "FAIL density-l-cases: the pending bad case did not end in OPEN"; exit 1; }
	$(call density_l_case,good,--config density_l_bad --pending tests/cases/density_l/pending,1,stale)
	@grep -q '^FAIL density-l/density_l_bad/Metal3/window: pending' $(DENSITY_L_CASES)/stale.log || \
		{ echo "FAIL density-l-cases: the stale pending row did not fail"; exit 1; }
	$(call density_l_case,absent,--config density_l_good,1,absent)
	@grep -q '^FAIL fill-density: no GDS file' $(DENSITY_L_CASES)/absent.log || { echo "FAIL density-l-cases: the missing GDS was not the failure"; exit 1; }
	$(call density_l_case,no_metal4,--config density_l_good,1,no_metal4)
	@grep -q '^FAIL fill-density: Metal4 is missing' $(DENSITY_L_CASES)/no_metal4.log || { echo "FAIL density-l-cases: the missing layer was not the failure"; exit 1; }
	$(DENSITY_L) $(DENSITY_L_CASES)/good.gds --outline tests/cases/density_l/outline.tcl --revision b --config density_l_good \
		> $(DENSITY_L_CASES)/revision_b.log 2>&1; test $$? -eq 1 && grep -q '^FAIL fill-density: the layout spans' $(DENSITY_L_CASES)/revision_b.log || \
		{ cat $(DENSITY_L_CASES)/revision_b.log; echo "FAIL density-l-cases: a layout that misses the outline of revision B did not fail"; exit 1; }
	grep -v corner_y tests/cases/density_l/outline.tcl > $(DENSITY_L_CASES)/no_corner.tcl
	$(DENSITY_L) $(DENSITY_L_CASES)/good.gds --outline $(DENSITY_L_CASES)/no_corner.tcl --revision a --config density_l_good \
		> $(DENSITY_L_CASES)/no_corner.log 2>&1; test $$? -eq 1 && grep -q '^FAIL fill-density: .* has no corner_y' $(DENSITY_L_CASES)/no_corner.log || \
		{ cat $(DENSITY_L_CASES)/no_corner.log; echo "FAIL density-l-cases: an outline without corner_y did not fail"; exit 1; }
	@echo "PASS density-l-cases: the good case passes, the bad one fails on Metal3 in one window or is open with its row"
	@echo "PASS density-l-cases: a stale row, a missing GDS, layer or outline value and a layout off the outline fail"
