# Illiniza-RNN

include flow.mk
include checks.mk

SIGNOFF_A = signoff/illiniza_a.toml
SIGNOFF_B = signoff/illiniza_b.toml
JOBS ?= 4

.PHONY: all vectors vectors-check check-macro-resets bench front early-a early-b ci

all: place

# Reference model and vectors
vectors:
	python3 model/generate.py

vectors-check:
	python3 model/check_model.py

# Macro input registers take no asynchronous clear
MACRO_RESET_CASE = -f /dev/null rtl/sram_64x64.sv tests/cases/macro_resets

check-macro-resets:
	python3 scripts/check_macro_resets.py
	python3 scripts/check_macro_resets.py $(MACRO_RESET_CASE)/good.sv --top macro_reset_good
	! python3 scripts/check_macro_resets.py $(MACRO_RESET_CASE)/bad.sv --top macro_reset_bad
	@echo "check-macro-resets: the design and the good case pass, the bad case fails"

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
