# Pasiphae-ACL build
# tools/*.mk hold the rules that run synthesis and the router; each adds
# its own prerequisites to check and signoff.
LEVELS := set_engine pasiphae_acl
RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all views synth equiv-synth early check signoff test-model bench check-layout check-layout-bad
.SECONDARY:

all: synth

include $(sort $(wildcard tools/*.mk))

# sign-off of the constraints before routing
# It reads the placed DEF where the layout has written one, else the netlist.
early: $(addprefix early-,$(LEVELS))

early-%: build/synth/%/synth.v
	signoff run signoff/$*.toml -j 4 --early $(firstword $(wildcard build/pnr/$*/placed.def) build/synth/$*/synth.v) --out build/synth/$*/early

# the test command
# Each part writes under build/, and the layout gate holds negative slack and
# overflow to the rows of signoff/pending.
check: test-model bench equiv-synth early-layout-set_engine early-layout-pasiphae_acl \
	check-layout check-layout-bad

test-model:
	python3 -m pytest -q tests

bench:
	signoff run signoff/pasiphae_acl.toml -j 4 --only lock,design,bench,mutants --out build/signoff/pasiphae_acl-bench

check-layout: layout-set_engine layout-pasiphae_acl
	python3 scripts/check_layout_results.py

# the gate must fail on a negative slack that the pending list leaves out
check-layout-bad:
	@mkdir -p build
	@if python3 scripts/check_layout_results.py --root tests/cases/layout_results_bad \
		set_engine_placed_setup pasiphae_acl_placed_setup > build/check_layout_bad.log 2>&1; then \
		cat build/check_layout_bad.log; \
		echo "the layout gate passed a negative slack that no pending row lists"; exit 1; fi
	@echo "the layout gate rejects the bad case: $$(grep -c '^FAIL' build/check_layout_bad.log) faults"

signoff:
