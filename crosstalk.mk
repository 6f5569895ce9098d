# Timing with a bound on crosstalk

XTALK_LAYOUT_A ?= build/refill_a/final.odb
XTALK_LAYOUT_B ?= build/refill_b/final.odb
XTALK_SIGNOFF_A ?= build/signoff/fill_timing_refill_a
XTALK_SIGNOFF_B ?= build/signoff/fill_timing_refill_b
XTALK_CONFIG_A ?= illiniza_a_refill
XTALK_CONFIG_B ?= illiniza_b_refill
XTALK_DIR ?= build/crosstalk
XTALK_MODES = --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc
XTALK_BOUND = python3 scripts/crosstalk_bound.py --run "$(CHECK_LAYOUT_RUN)" --rcx-rules $(RCX_RULES)

.PHONY: crosstalk-bound crosstalk-bound-cases

# Time both revisions on bounded copies of their sign-off parasitics
# The sign-off's timing counts every coupling as grounded. The copies double each data net's coupling for late
# arrivals and drop it for early ones, with each net's fill share on top. A clock net's coupling changes only
# where the aggressor can switch within the clock's edge on that net.
# Both revisions run side by side, A's output is shown after B's.
crosstalk-bound:
	mkdir -p $(XTALK_DIR)
	$(XTALK_BOUND) $(XTALK_MODES) $(FILL_TIMING_CORNERS) --out-dir $(XTALK_DIR) \
		--config $(XTALK_CONFIG_A) --layout $(XTALK_LAYOUT_A) --signoff $(XTALK_SIGNOFF_A) > $(XTALK_DIR)/$(XTALK_CONFIG_A).log 2>&1 & \
		pid=$$!; \
	$(XTALK_BOUND) $(XTALK_MODES) $(FILL_TIMING_CORNERS) --out-dir $(XTALK_DIR) \
		--config $(XTALK_CONFIG_B) --layout $(XTALK_LAYOUT_B) --signoff $(XTALK_SIGNOFF_B); b=$$?; \
		wait $$pid; a=$$?; cat $(XTALK_DIR)/$(XTALK_CONFIG_A).log; test $$a -eq 0 -a $$b -eq 0

# The bound must fail at A's slow corner with the ECO's buffered enable given 1 pF on its largest coupling
XTALK_CASE_DIR = $(XTALK_DIR)/case
XTALK_CASE_NET = eco_memory_enable_buffered
XTALK_CASE_SPEF = slow_1p08V_125C.spef

crosstalk-bound-cases:
	mkdir -p $(XTALK_CASE_DIR)/parasitics
	python3 tests/cases/crosstalk/raise_coupling.py --net $(XTALK_CASE_NET) --capacitance 1.0 \
		$(XTALK_SIGNOFF_A)/parasitics/$(XTALK_CASE_SPEF) $(XTALK_CASE_DIR)/parasitics/$(XTALK_CASE_SPEF)
	$(XTALK_BOUND) --mode func=constraints/func.sdc $(wordlist 1,2,$(FILL_TIMING_CORNERS)) --out-dir $(XTALK_CASE_DIR) \
		--config crosstalk_case --layout $(XTALK_LAYOUT_A) --signoff $(XTALK_CASE_DIR) > $(XTALK_CASE_DIR)/case.log; \
		status=$$?; cat $(XTALK_CASE_DIR)/case.log; rm -f $(XTALK_CASE_DIR)/parasitics/$(XTALK_CASE_SPEF); \
		test $$status -eq 1 || { echo "FAIL crosstalk-bound-cases: ended with $$status, expected 1"; exit 1; }
	@grep -q '^FAIL crosstalk-bound crosstalk_case: .* without a pending row (.*setup/slow/func' $(XTALK_CASE_DIR)/case.log && \
		grep -q '^crosstalk-bound:  *victim $(XTALK_CASE_NET) (.*aggressor [^ ]* 1000.00 fF' $(XTALK_CASE_DIR)/case.log || \
		{ echo "FAIL crosstalk-bound-cases: the setup miss on $(XTALK_CASE_NET) was not found"; exit 1; }
	@echo "PASS crosstalk-bound-cases: the bound fails setup with $(XTALK_CASE_NET) coupled by 1 pF"
