# Pasiphae-ACL build
# tools/*.mk hold the rules that run synthesis and the router; each adds
# its own prerequisites to check and signoff.
LEVELS := set_engine pasiphae_acl
RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all views synth equiv-synth early check signoff signoff-levels test-model bench coverage check-layout check-layout-bad check-arcs-bad
.SECONDARY:

all: synth

# the top's sources
# Release 1.0's RTL, bench and model stay as they are. The top is built from
# copies under build/revision with revision 1.1's patches (eco/), then
# revision 1.1.1's fixes (fixes/rtl.patch, fixes/tb.patch) and then revision
# 1.1.2's (fixes/bridge_*.patch) applied. The partition is built from rtl/ as
# it stands.
REV_BUILD := build/revision
REV_SOURCES := $(REV_BUILD)/rtl/.patched $(REV_BUILD)/tb/.patched $(REV_BUILD)/model/.patched
REV_RTL = $(addprefix $(REV_BUILD)/,$(RTL))
REV_PATCHES = $(wildcard eco/$(1).patch fixes/$(1).patch fixes/bridge_$(1).patch)

.PHONY: revision-sources
revision-sources: $(REV_SOURCES)

$(REV_BUILD)/rtl/.patched: $(RTL) $(call REV_PATCHES,rtl)
$(REV_BUILD)/tb/.patched: $(wildcard tb/*) $(call REV_PATCHES,tb)
$(REV_BUILD)/model/.patched: $(wildcard model/*) $(call REV_PATCHES,model)
$(REV_SOURCES):
	rm -rf $(@D) && mkdir -p $(REV_BUILD) && cp -r $(notdir $(@D)) $(@D)
	for patch in $(call REV_PATCHES,$(notdir $(@D))); do \
		patch -d $(REV_BUILD) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# tools/eco.mk holds revision 1.1's ECO on release 1.0's top, which runs at
# the commit of release 1.1 and is not part of this build.
include $(filter-out tools/eco.mk tools/handoff.mk,$(sort $(wildcard tools/*.mk)))
# The hand-off rules read the layout rules' variables, so they come last.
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

test-model: revision-sources
	python3 -m pytest -q tests

bench: revision-sources
	signoff run signoff/pasiphae_acl.toml -j 4 --only lock,design,bench,mutants --out build/signoff/pasiphae_acl-bench

# the bench with one lane
# Sign-off runs the bench with the top's default of two lanes. This builds it
# again with BENCH_ONE_LANE defined, which gives the top one lane, and runs
# the tests that mean something with one lane: those that drive or read lane
# 1's tables are left out. The kit's model of the clock-gate cell is read
# where it lies. The bench's tasks compile as one large function, which the
# C++ compiler takes minutes to optimise, so it builds without optimisation.
ONE_LANE_BUILD := build/bench/one_lane
ONE_LANE_TESTS := scrub_status workload registers padding cases core_reset cfg_reset both_resets \
	"random +seed=1 +steps=240" revision
ONE_LANE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: bench-one-lane
check: bench-one-lane

$(ONE_LANE_BUILD)/bench: $(REV_SOURCES) design.json
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -DBENCH_ONE_LANE --top-module pasiphae_acl_tb \
		-I$(REV_BUILD)/tb -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" -Mdir $(@D)/obj -o ../bench \
		$(REV_RTL) $(sort $(wildcard macros/*.sv)) $(ONE_LANE_CELLS) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
		|| { tail -n 30 $(@D)/build.log; exit 1; }

bench-one-lane: $(ONE_LANE_BUILD)/bench
	@failed=0; for test in $(ONE_LANE_TESTS); do \
		log=$(ONE_LANE_BUILD)/$$(echo $$test | tr ' =+' '_._').log; \
		timeout 300 $(ONE_LANE_BUILD)/bench +test=$$test +period_ns=0.68965 > $$log 2>&1; status=$$?; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
			tail -n 5 $$log; echo "FAIL  one lane: $$test (exit $$status)"; failed=1; \
		else echo "PASS  one lane: $$test"; fi; \
	done; exit $$failed

# the tests of the fixes on the RTL without them
# Revision 1.1's RTL as it was before the fixes runs the patched bench, and
# each test of a fix must fail there with its own message: a core reset
# that acknowledges a request raised in it and drops the lanes' results at
# the edge that samples it, a register port reset that drops reg_ack at the
# edge that samples it, and one lane that counts no scrub events.
BEFORE_BUILD := build/bench/before_fixes
BEFORE_RTL = $(addprefix $(BEFORE_BUILD)/,$(RTL))
BEFORE_CASES := \
	"core_reset" "request raised in the core reset acknowledged" \
	"core_reset" "at the edge that samples the core reset" \
	"cfg_reset" "at the edge that samples the register port reset" \
	"one_lane scrub_status" "scrub pass: CORRECTED_COUNT 0, expected 1"

.PHONY: bench-before-fixes
check: bench-before-fixes

$(BEFORE_BUILD)/rtl/.patched: $(RTL) eco/rtl.patch
	rm -rf $(@D) && mkdir -p $(@D) && cp rtl/*.sv $(@D)
	patch -d $(BEFORE_BUILD) -p1 --no-backup-if-mismatch < eco/rtl.patch
	@touch $@

$(BEFORE_BUILD)/two_lanes/bench $(BEFORE_BUILD)/one_lane/bench: $(BEFORE_BUILD)/%/bench: $(BEFORE_BUILD)/rtl/.patched \
		$(REV_BUILD)/tb/.patched design.json
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps $(if $(filter one_lane,$*),-DBENCH_ONE_LANE) \
		--top-module pasiphae_acl_tb -I$(REV_BUILD)/tb -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
		-Mdir $(@D)/obj -o ../bench $(BEFORE_RTL) $(sort $(wildcard macros/*.sv)) $(ONE_LANE_CELLS) $(BENCH_FILES) \
		> $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bench-before-fixes: $(BEFORE_BUILD)/two_lanes/bench $(BEFORE_BUILD)/one_lane/bench
	@rm -f $(BEFORE_BUILD)/*/*.log; failed=0; set -- $(BEFORE_CASES); while [ $$# -gt 1 ]; do \
		run=$$1; message=$$2; shift 2; \
		case $$run in one_lane*) bench=one_lane; test=$${run#one_lane }; ;; *) bench=two_lanes; test=$$run; ;; esac; \
		log=$(BEFORE_BUILD)/$$bench/$$test.log; \
		[ -f $$log ] || timeout 300 $(BEFORE_BUILD)/$$bench/bench +test=$$test +period_ns=0.68965 > $$log 2>&1; \
		if grep -v '^- ' $$log | tail -n 1 | grep -qx "BENCH PASS" || ! grep -qF "$$message" $$log; then \
			tail -n 5 $$log; echo "FAIL  $$test with $$bench did not fail with '$$message' without the fixes"; failed=1; \
		else echo "the $$test test with $$bench fails without the fixes: $$(grep -m1 -F "$$message" $$log | cut -c1-150)"; fi; \
	done; exit $$failed

# code coverage of the bench at both levels
# Both levels run even when the first fails, and the target fails if either does.
coverage: revision-sources
	status=0; \
	signoff run signoff/set_engine.toml -j 4 --only coverage --out build/cov/set_engine || status=1; \
	signoff run signoff/pasiphae_acl.toml -j 4 --only coverage --out build/cov/top || status=1; \
	exit $$status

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
SIGNOFF_CONFIGS := $(LEVELS)
signoff-levels: layout-set_engine layout-pasiphae_acl revision-sources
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

# slew at every pin of each level against the SDC's limits, pins on clock
# paths included, in each mode at each corner
# The static timer reads each level's final netlist with the parasitics
# that OpenROAD extracts from its final DEF (scripts/extract_spef.tcl, the
# kit's rules and the platform's via resistance, one file for every corner
# as the kit has one set of rules) and lists the pins over the limits
# (scripts/slew_pins.tcl with both margins 0); scripts/slew_report.py judges
# the lists. targets-slew-signoff below reads sign-off's own parasitics. Sign-off's electrical check does not
# hold the pins on clock paths to the SDC's clock-path limit, so this check
# does.
SLEW_BUILD := $(TARGETS_BUILD)/slew
SLEW_MODES := func shift
SLEW_CORNERS := SS TT FF
SLEW_SDC_set_engine = constraints/set_engine.$(1).sdc
SLEW_SDC_pasiphae_acl = constraints/pasiphae_acl.$(1).sdc constraints/pasiphae_acl.scan_ports.sdc
SLEW_LIB_set_engine =
SLEW_LIB_pasiphae_acl = build/pnr/set_engine/set_engine_$(1).lib
SLEW_LEFS_set_engine :=
SLEW_LEFS_pasiphae_acl := build/pnr/set_engine/set_engine.lef
SLEW_ITEMS := $(foreach level,$(LEVELS),$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),$(level)/$(mode)/$(corner))))

.PHONY: targets-slew check-slew-bad
targets: targets-slew
check: targets-slew check-slew-bad

# $(1) is the level.
define SLEW_EXTRACT
$(SLEW_BUILD)/$(1)/extracted.spef: build/pnr/$(1)/final.def $(SLEW_LEFS_$(1)) scripts/extract_spef.tcl \
		flow/common/platform.tcl flow/common/read_lef.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	EXTRACT_DEF=build/pnr/$(1)/final.def EXTRACT_LEFS="$(SLEW_LEFS_$(1))" EXTRACT_SPEF=$$@ \
		openroad -no_init -no_splash -threads 4 -exit scripts/extract_spef.tcl > $$(@D)/extract.log 2>&1 \
		|| { tail -n 20 $$(@D)/extract.log; rm -f $$@; exit 1; }
	@test -s $$@ || { tail -n 20 $$(@D)/extract.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call SLEW_EXTRACT,$(level))))

# $(1) is the level, $(2) the mode and $(3) the corner.
define SLEW_LIST
$(SLEW_BUILD)/$(1)/$(2)/$(3).txt: build/pnr/$(1)/final.v $(SLEW_BUILD)/$(1)/extracted.spef $(call SLEW_SDC_$(1),$(2)) \
		$(call SLEW_LIB_$(1),$(3)) constraints/longlife.sdc scripts/slew_pins.tcl flow/common/read_views.tcl $(VIEWS_SETTINGS)
	@mkdir -p $$(@D)
	@rm -f $$@
	SLEW_DESIGN=$(1) SLEW_NETLIST=build/pnr/$(1)/final.v SLEW_SPEF=$(SLEW_BUILD)/$(1)/extracted.spef \
		SLEW_SDC="$(call SLEW_SDC_$(1),$(2))" SLEW_CORNER=$(3) SLEW_PARTITION_LIB="$(call SLEW_LIB_$(1),$(3))" \
		SLEW_MARGIN=0 SLEW_CLOCK_MARGIN=0 SLEW_OUT=$$@ sta -no_init -exit scripts/slew_pins.tcl \
		> $$(@D)/$(3).log 2>&1 || { tail -n 20 $$(@D)/$(3).log; rm -f $$@; exit 1; }
endef
$(foreach item,$(SLEW_ITEMS),$(eval $(call SLEW_LIST,$(word 1,$(subst /, ,$(item))),$(word 2,$(subst /, ,$(item))),$(word 3,$(subst /, ,$(item))))))

targets-slew: $(foreach item,$(SLEW_ITEMS),$(SLEW_BUILD)/$(item).txt)
	@python3 scripts/slew_report.py $(foreach item,$(SLEW_ITEMS),$(subst /, ,$(item)) $(SLEW_BUILD)/$(item).txt) \
		> $(SLEW_BUILD)/report.txt 2>&1; status=$$?; cat $(SLEW_BUILD)/report.txt; exit $$status

# The check must fail on a flop whose clock pin reads 43.5 ps at TT, under
# the data limit and over the clock-path limit, and whose data pin reads
# 254.8 ps, and must not pass a list without its closing line or a clock net
# without parasitics.
SLEW_BAD := tests/cases/slew_bad
check-slew-bad: $(VIEWS_SETTINGS)
	@mkdir -p $(SLEW_BUILD)/bad
	@rm -f $(SLEW_BUILD)/bad/TT.txt
	@SLEW_DESIGN=slew_bad SLEW_NETLIST=$(SLEW_BAD)/slew_bad.v SLEW_SPEF=$(SLEW_BAD)/slew_bad.spef \
		SLEW_SDC=$(SLEW_BAD)/slew_bad.sdc SLEW_CORNER=TT SLEW_PARTITION_LIB= SLEW_MARGIN=0 SLEW_CLOCK_MARGIN=0 \
		SLEW_OUT=$(SLEW_BUILD)/bad/TT.txt sta -no_init -exit scripts/slew_pins.tcl > $(SLEW_BUILD)/bad/TT.log 2>&1
	@python3 scripts/slew_report.py slew_bad func TT $(SLEW_BUILD)/bad/TT.txt > $(SLEW_BUILD)/bad/report.txt 2>&1; \
	status=$$?; if [ $$status -ne 1 ] || ! grep -qF "u_flop/D 0.25476 ns (at most 0.07000 ns)" $(SLEW_BUILD)/bad/report.txt \
		|| ! grep -qF "2 are over the SDC's limit on clock paths" $(SLEW_BUILD)/bad/report.txt \
		|| ! grep -qx "clock u_flop/CLK 43.504 40.000 u_clock BUFx2_ASAP7_75t_R 43.230 -1.000" $(SLEW_BUILD)/bad/TT.txt; then \
		cat $(SLEW_BUILD)/bad/TT.txt $(SLEW_BUILD)/bad/report.txt; \
		echo "the slew check gave $$status on its bad case, not 1 with the clock and data pins"; exit 1; fi; \
	echo "the slew check rejects its bad case: $$(cat $(SLEW_BUILD)/bad/report.txt)"
	@grep -v "^done" $(SLEW_BUILD)/bad/TT.txt > $(SLEW_BUILD)/bad/incomplete.txt; \
	python3 scripts/slew_report.py slew_bad func TT $(SLEW_BUILD)/bad/incomplete.txt > $(SLEW_BUILD)/bad/incomplete.log 2>&1; \
	status=$$?; if [ $$status -ne 2 ]; then cat $(SLEW_BUILD)/bad/incomplete.log; \
		echo "the slew check gave $$status on a list without its closing line, not 2"; exit 1; fi; \
	echo "the slew check rejects an incomplete list: $$(cat $(SLEW_BUILD)/bad/incomplete.log)"
	@rm -f $(SLEW_BUILD)/bad/unannotated.txt
	@SLEW_DESIGN=slew_bad SLEW_NETLIST=$(SLEW_BAD)/slew_bad.v SLEW_SPEF=$(SLEW_BAD)/slew_bad_unannotated.spef \
		SLEW_SDC=$(SLEW_BAD)/slew_bad.sdc SLEW_CORNER=TT SLEW_PARTITION_LIB= SLEW_MARGIN=0 SLEW_CLOCK_MARGIN=0 \
		SLEW_OUT=$(SLEW_BUILD)/bad/unannotated.txt sta -no_init -exit scripts/slew_pins.tcl \
		> $(SLEW_BUILD)/bad/unannotated.log 2>&1; \
	python3 scripts/slew_report.py slew_bad func TT $(SLEW_BUILD)/bad/unannotated.txt > $(SLEW_BUILD)/bad/unannotated_report.txt 2>&1; \
	status=$$?; if [ $$status -ne 2 ] || ! grep -q "the net of u_clock/Y has 1 loads and no parasitics" $(SLEW_BUILD)/bad/unannotated.log; then \
		cat $(SLEW_BUILD)/bad/unannotated.log $(SLEW_BUILD)/bad/unannotated_report.txt; \
		echo "the slew check gave $$status on a clock net without parasitics, not 2 with the net named"; exit 1; fi; \
	echo "the slew check rejects a clock net without parasitics: $$(grep -o 'the net of .*' $(SLEW_BUILD)/bad/unannotated.log)"

# the same on sign-off's own parasitics, after its whole run of each level
SLEW_SIGNOFF_BUILD := $(TARGETS_BUILD)/slew_signoff
.PHONY: targets-slew-signoff
signoff: targets-slew-signoff

define SLEW_SIGNOFF_LIST
$(SLEW_SIGNOFF_BUILD)/$(1)/$(2)/$(3).txt: build/pnr/$(1)/final.v build/signoff/$(1)/parasitics/$(3).spef \
		$(call SLEW_SDC_$(1),$(2)) $(call SLEW_LIB_$(1),$(3)) constraints/longlife.sdc scripts/slew_pins.tcl \
		flow/common/read_views.tcl $(VIEWS_SETTINGS)
	@mkdir -p $$(@D)
	@rm -f $$@
	SLEW_DESIGN=$(1) SLEW_NETLIST=build/pnr/$(1)/final.v SLEW_SPEF=build/signoff/$(1)/parasitics/$(3).spef \
		SLEW_SDC="$(call SLEW_SDC_$(1),$(2))" SLEW_CORNER=$(3) SLEW_PARTITION_LIB="$(call SLEW_LIB_$(1),$(3))" \
		SLEW_MARGIN=0 SLEW_CLOCK_MARGIN=0 SLEW_OUT=$$@ sta -no_init -exit scripts/slew_pins.tcl \
		> $$(@D)/$(3).log 2>&1 || { tail -n 20 $$(@D)/$(3).log; rm -f $$@; exit 1; }
endef
$(foreach item,$(SLEW_ITEMS),$(eval $(call SLEW_SIGNOFF_LIST,$(word 1,$(subst /, ,$(item))),$(word 2,$(subst /, ,$(item))),$(word 3,$(subst /, ,$(item))))))

targets-slew-signoff: $(foreach item,$(SLEW_ITEMS),$(SLEW_SIGNOFF_BUILD)/$(item).txt)
	@python3 scripts/slew_report.py $(foreach item,$(SLEW_ITEMS),$(subst /, ,$(item)) $(SLEW_SIGNOFF_BUILD)/$(item).txt) \
		> $(SLEW_SIGNOFF_BUILD)/report.txt 2>&1; status=$$?; cat $(SLEW_SIGNOFF_BUILD)/report.txt; exit $$status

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

