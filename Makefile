# Pasiphae-ACL build
# tools/*.mk hold the rules that run synthesis and the router; each adds
# its own prerequisites to check and signoff.
LEVELS := set_engine pasiphae_acl
RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all views synth equiv-synth early check signoff signoff-levels test-model bench coverage check-layout check-layout-bad check-arcs-bad
.SECONDARY:

all: synth

# revision 1.1
# Release 1.0's RTL, bench and model stay as they are. Revision 1.1 is a
# patch on each, applied to a copy under build/eco, and its layout is an ECO
# on the released top's routed database.
ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/rtl/.patched $(ECO_BUILD)/tb/.patched $(ECO_BUILD)/model/.patched
ECO_RTL = $(addprefix $(ECO_BUILD)/,$(RTL))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

$(ECO_BUILD)/rtl/.patched: $(RTL) eco/rtl.patch
$(ECO_BUILD)/tb/.patched: $(wildcard tb/*) eco/tb.patch
$(ECO_BUILD)/model/.patched: $(wildcard model/*) eco/model.patch
$(ECO_SOURCES):
	rm -rf $(@D) && mkdir -p $(ECO_BUILD) && cp -r $(notdir $(@D)) $(@D)
	if [ -s eco/$(notdir $(@D)).patch ]; then patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch < eco/$(notdir $(@D)).patch; fi
	@touch $@

include $(filter-out tools/eco.mk tools/handoff.mk,$(sort $(wildcard tools/*.mk)))
# The ECO and hand-off rules read the layout rules' variables, so they come
# last.
include $(wildcard tools/eco.mk)
include $(wildcard tools/handoff.mk)

# sign-off of the constraints before routing
# It reads the placed DEF where the layout has written one, else the netlist.
early: $(addprefix early-,$(LEVELS))

early-%: build/synth/%/synth.v
	signoff run signoff/$*.toml -j 4 --early $(firstword $(wildcard build/pnr/$*/placed.def) build/synth/$*/synth.v) --out build/synth/$*/early

# the test command
# Each part writes under build/, and the layout gate holds negative slack and
# overflow to the rows of signoff/pending. Coverage runs from RTL freeze on.
check: test-model bench coverage equiv-synth early-layout-set_engine early-layout-pasiphae_acl \
	check-layout check-layout-bad check-arcs-bad

test-model: eco-sources
	python3 -m pytest -q tests

bench:
	signoff run signoff/pasiphae_acl.toml -j 4 --only lock,design,bench,mutants --out build/signoff/pasiphae_acl-bench

# revision 1.1's bench on the patched RTL, its ECO's netlist proved equal to
# the patched RTL, and its constraints on the ECO's DEF
.PHONY: bench-eco early-eco check-eco-frozen-bad
check: bench-eco equiv-final-pasiphae_acl_eco early-eco check-eco-frozen-bad

bench-eco: eco-sources
	signoff run signoff/pasiphae_acl_eco.toml -j 4 --only lock,design,bench,mutants --out build/signoff/pasiphae_acl_eco-bench

early-eco: $(ECO_BUILD)/pnr/pasiphae_acl/final.def
	signoff run signoff/pasiphae_acl_eco.toml --early $< --out $(ECO_BUILD)/pnr/pasiphae_acl/early

# code coverage of the bench at both levels
# Both levels run even when the first fails, and the target fails if either does.
coverage:
	status=0; \
	signoff run signoff/set_engine.toml -j 4 --only coverage --out build/cov/set_engine || status=1; \
	signoff run signoff/pasiphae_acl.toml -j 4 --only coverage --out build/cov/top || status=1; \
	exit $$status

check-layout: layout-set_engine layout-pasiphae_acl eco-layout
	python3 scripts/check_layout_results.py

# the gate must fail on a negative slack that the pending list leaves out
check-layout-bad:
	@mkdir -p build
	@if python3 scripts/check_layout_results.py --root tests/cases/layout_results_bad \
		set_engine_placed_setup pasiphae_acl_placed_setup > build/check_layout_bad.log 2>&1; then \
		cat build/check_layout_bad.log; \
		echo "the layout gate passed a negative slack that no pending row lists"; exit 1; fi
	@echo "the layout gate rejects the bad case: $$(grep -c '^FAIL' build/check_layout_bad.log) faults"

# The view comparison must flag a setup arc 3 ps off the own figure, which no
# pending row lists, and a pending row under which nothing fails.
check-arcs-bad:
	@mkdir -p build/targets
	@python3 scripts/compare_arcs.py --views tests/cases/arcs --pending tests/cases/arcs/pending \
		--case set_engine SS tests/cases/arcs/set_engine_bad.lib tests/cases/arcs/set_engine_SS.tsv \
		> build/targets/arcs_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL .*set_engine_model_SS_key_setup" build/targets/arcs_bad.log \
		|| ! grep -q "^FAIL  set_engine_model_SS_results_late is met" build/targets/arcs_bad.log; then \
		cat build/targets/arcs_bad.log; echo "the view comparison gave $$status on its bad case, not 1 with both faults"; exit 1; fi
	@echo "the view comparison rejects the bad case: $$(grep -c '^FAIL' build/targets/arcs_bad.log) faults"

# the whole sign-off of each level, the partition first, because the top's
# run takes the partition's result; SIGNOFF_FLAGS=--release applies the
# release bars
SIGNOFF_FLAGS ?=
signoff: signoff-levels

# Each run empties its folder first, so its printed report is moved in after it.
# Revision 1.1's top runs last, on its own configuration.
SIGNOFF_CONFIGS := $(LEVELS) pasiphae_acl_eco
signoff-levels: layout-set_engine layout-pasiphae_acl eco-layout eco-sources
	@mkdir -p build/signoff
	@for level in $(SIGNOFF_CONFIGS); do \
		{ signoff run signoff/$$level.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$$level 2>&1; \
			echo $$? > build/signoff/$$level.status; } | tee build/signoff/$$level.txt; \
		status=$$(cat build/signoff/$$level.status); rm -f build/signoff/$$level.status; \
		if [ -d build/signoff/$$level ]; then mv build/signoff/$$level.txt build/signoff/$$level/report.txt; fi; \
		if [ "$$status" != 0 ]; then exit $$status; fi; \
	done

# targets that sign-off does not measure
# Each reads a level's final DEF, or both levels' drop reports, and keeps its
# log in build/targets. FINAL_STAGE=placed measures the placed DEFs instead.
TARGETS_BUILD := build/targets
TARGETS_CHECK := python3 scripts/check_targets.py
FINAL_STAGE ?= final
PARTITION_FINAL := build/pnr/set_engine/$(FINAL_STAGE).def
TOP_FINAL := build/pnr/pasiphae_acl/$(FINAL_STAGE).def
TOP_SIGNOFF := pasiphae_acl
PARTITION_ABSTRACT := build/pnr/set_engine/set_engine.lef
TARGET_CASES := tests/cases/targets

target_run = @mkdir -p $(TARGETS_BUILD); $(TARGETS_CHECK) $(2) > $(TARGETS_BUILD)/$(1).log 2>&1; \
	status=$$?; cat $(TARGETS_BUILD)/$(1).log; exit $$status

.PHONY: targets targets-hold targets-slvt targets-utilization targets-channels targets-ir targets-trunk targets-cells \
	check-targets-bad

signoff: targets
check: check-targets-bad

targets: targets-hold targets-slvt targets-utilization targets-channels targets-ir targets-trunk targets-cells

targets-hold:
	$(call target_run,hold_set_engine,hold --def $(PARTITION_FINAL))
	$(call target_run,hold_pasiphae_acl,hold --def $(TOP_FINAL) --lef $(PARTITION_ABSTRACT))

targets-slvt:
	$(call target_run,slvt_set_engine,slvt --def $(PARTITION_FINAL))
	$(call target_run,slvt_pasiphae_acl,slvt --def $(TOP_FINAL) --lef $(PARTITION_ABSTRACT))

targets-utilization:
	$(call target_run,utilization_set_engine,utilization --floorplan build/pnr/set_engine/floorplan.def \
		--final $(PARTITION_FINAL) --settings flow/set_engine/settings.tcl)

# cells of the whole die as placed, by kind, and its SRAM macros
targets-cells:
	$(call target_run,cells,cells --partition-def $(PARTITION_FINAL) --top-def $(TOP_FINAL) --lef $(PARTITION_ABSTRACT))

targets-channels:
	$(call target_run,channels,channels --def $(TOP_FINAL) --partition-lef $(PARTITION_ABSTRACT))

targets-trunk:
	$(call target_run,trunk_set_engine,trunk --def $(PARTITION_FINAL) --clock core_clk --layers M5 M6)
	$(call target_run,trunk_pasiphae_acl,trunk --def $(TOP_FINAL) --clock core_clk cfg_clk --layers M6 M7 \
		--lef $(PARTITION_ABSTRACT))

# Each level's drop comes from sign-off's own check: from the level's last
# whole run where its report holds the check, else from the check run alone
# here. A level over its share still gives its report, so the sum is taken
# either way.
targets-ir:
	@mkdir -p $(TARGETS_BUILD)/ir
	@for level in set_engine $(TOP_SIGNOFF); do \
		report=build/signoff/$$level/report.json; \
		if [ -f $$report ] && python3 -c "import json, sys; sys.exit('ir' not in json.load(open('$$report'))['checks'])"; then \
			echo "drop of $$level from $$report"; cp $$report $(TARGETS_BUILD)/ir/$$level.json; \
		else \
			signoff run signoff/$$level.toml -j 4 --only ir --out $(TARGETS_BUILD)/ir/$$level; \
			cp $(TARGETS_BUILD)/ir/$$level/report.json $(TARGETS_BUILD)/ir/$$level.json; \
		fi; \
	done
	$(call target_run,ir,ir --partition $(TARGETS_BUILD)/ir/set_engine.json --top $(TARGETS_BUILD)/ir/$(TOP_SIGNOFF).json)

# the same targets on revision 1.1's top, with release 1.0's partition
.PHONY: targets-eco eco-checks

targets-eco: $(ECO_BUILD)/pnr/pasiphae_acl/final.def $(PARTITION_FINAL)
	@$(MAKE) --no-print-directory targets-hold targets-slvt targets-channels targets-trunk targets-cells targets-ir \
		TOP_FINAL=$< TOP_SIGNOFF=pasiphae_acl_eco TARGETS_BUILD=$(TARGETS_BUILD)/eco

eco-checks: eco-netlist-checks flat-timing-eco targets-eco
signoff: eco-checks

# The frozen table's exception list of the ECO: the script must find the
# removed and the placed-again cells of a small case (fill aside), and must
# fail on a committed list that lacks one of them and on a DEF line it can't read.
FROZEN_CASES := tests/cases/eco_frozen
check-eco-frozen-bad:
	@mkdir -p build/eco-frozen-cases
	@python3 scripts/eco_frozen_except.py $(FROZEN_CASES)/start.def $(FROZEN_CASES)/final.def \
		build/eco-frozen-cases/good.toml --against $(FROZEN_CASES)/expected.toml
	@if python3 scripts/eco_frozen_except.py $(FROZEN_CASES)/start.def $(FROZEN_CASES)/final.def \
		build/eco-frozen-cases/stale.toml --against $(FROZEN_CASES)/stale.toml > build/eco-frozen-cases/stale.log 2>&1 \
		|| ! grep -q '^FAIL' build/eco-frozen-cases/stale.log; then \
		cat build/eco-frozen-cases/stale.log; echo "the frozen list check passed a stale list"; exit 1; fi
	@if python3 scripts/eco_frozen_except.py $(FROZEN_CASES)/start.def $(FROZEN_CASES)/unread.def \
		build/eco-frozen-cases/unread.toml > build/eco-frozen-cases/unread.log 2>&1 \
		|| ! grep -q 'unread component line' build/eco-frozen-cases/unread.log; then \
		cat build/eco-frozen-cases/unread.log; echo "the frozen list script read a bad DEF line"; exit 1; fi
	@echo "the frozen list check rejects a stale list and an unread DEF line"

# every target check must fail on its bad case, with the figure worked out by hand
check-targets-bad:
	@mkdir -p $(TARGETS_BUILD)
	@log=$(TARGETS_BUILD)/bad.log; failed=0; \
	expect() { want=$$1; figure=$$2; shift 2; \
		$(TARGETS_CHECK) "$$@" > $$log 2>&1; status=$$?; \
		if [ $$status -ne $$want ] || ! grep -qF -- "$$figure" $$log; then cat $$log; \
			echo "check_targets.py $$1 gave $$status on its bad case, not $$want with '$$figure'"; failed=1; \
		else echo "check_targets.py $$1 rejects its bad case: $$(grep -m1 '^FAIL\|^error' $$log)"; fi; }; \
	expect 1 "11.65% of cell area" hold --def $(TARGET_CASES)/cells_bad.def; \
	expect 1 "SLVT 8 of 24 cells, 33.33%" slvt --def $(TARGET_CASES)/cells_bad.def; \
	expect 1 "floorplan 77.48%" utilization --floorplan $(TARGET_CASES)/floorplan_bad.def \
		--settings $(TARGET_CASES)/floorplan_settings.tcl; \
	expect 1 "narrower the floorplan would be at 52.56%" utilization --floorplan $(TARGET_CASES)/floorplan_loose.def \
		--settings $(TARGET_CASES)/floorplan_settings.tcl; \
	expect 1 "0 SRAM macros placed, 60 expected" cells --partition-def $(TARGET_CASES)/trunk_bad.def \
		--top-def $(TARGET_CASES)/top_cells_bad.def --lef $(TARGET_CASES)/set_engine_block.lef; \
	expect 1 "u_set_1 to u_set_2 is 14.000 um" channels --def $(TARGET_CASES)/top_bad.def \
		--partition-lef $(TARGET_CASES)/set_engine_block.lef; \
	expect 1 "VDD: partition 0.550% + top 1.520% = 2.070%" ir --partition $(TARGET_CASES)/ir_partition.json \
		--top $(TARGET_CASES)/ir_top.json; \
	expect 2 "no sign-off report" ir --partition $(TARGET_CASES)/ir_partition.json \
		--top $(TARGET_CASES)/ir_missing.json; \
	expect 1 "40.81 of 45.91 um, 88.89%" trunk --def $(TARGET_CASES)/trunk_bad.def --clock core_clk --layers M5 M6; \
	exit $$failed

