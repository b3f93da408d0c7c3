# gate-level checks of each level's last netlist: scan shift and reset in
# poppy, and equivalence with the RTL in eqcheck
# Each level's netlist comes from a variable, by default the layout's final
# netlist, which make builds first. Another one can be named on the command
# line: the placed netlist build/netlist/LEVEL/placed.v, which is written
# from the placed database, or a synthesized one.
NETLIST_BUILD := build/netlist
NETLIST_MODELS := $(addprefix $(NETLIST_BUILD)/models/asap7_cells_,R.v L.v SL.v)
NETLIST_CELLS = $(NETLIST_MODELS) $(sort $(wildcard macros/*.sv))
NETLIST_SIM := timeout 1200 poppy sim -nospecify --threads 4
NETLIST_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
NETLIST_LAYOUT := laypnr -threads 4 -no_init -exit
NETLIST_FAULTS := tests/cases/netlist/faults.json
NETLIST_LIBS = $(shell sed -n 's/^set ::longlife(\(cell\|sram\)_libs) {\(.*\)}/\2/p' build/views/longlife_SS.tcl)

# netlists
CHECK_NETLIST_set_engine ?= build/pnr/set_engine/final.v
CHECK_NETLIST_pasiphae_acl ?= build/pnr/pasiphae_acl/final.v
RESET_NETLIST_set_engine ?= $(CHECK_NETLIST_set_engine)
RESET_NETLIST_pasiphae_acl ?= $(CHECK_NETLIST_pasiphae_acl)
EQUIV_NETLIST_set_engine ?= $(CHECK_NETLIST_set_engine)
EQUIV_NETLIST_pasiphae_acl ?= $(CHECK_NETLIST_pasiphae_acl)
EQUIV_SYNTH_set_engine := build/synth/set_engine/synth.v
EQUIV_SYNTH_pasiphae_acl := build/synth/pasiphae_acl/synth.v
EQUIV_HINTS_set_engine ?= build/synth/set_engine/stages
EQUIV_HINTS_pasiphae_acl ?= build/synth/pasiphae_acl/stages
EQUIV_RTL_set_engine = $(RTL)
EQUIV_RTL_pasiphae_acl = $(REV_RTL)
PLACED_DB_set_engine := build/pnr/set_engine/place.odb
PLACED_DB_pasiphae_acl := build/pnr/pasiphae_acl/placed.odb

# levels
TOP_set_engine := set_engine
TOP_pasiphae_acl := pasiphae_acl
FUNC_CLOCKS_set_engine := core_clk:689.6
FUNC_CLOCKS_pasiphae_acl := core_clk:689.6 cfg_clk:5000
SHIFT_CLOCKS_set_engine := core_clk:10000
SHIFT_CLOCKS_pasiphae_acl := core_clk:10000 cfg_clk:10000
RESETS_set_engine := rst_n:0
RESETS_pasiphae_acl := core_rst_n:0 cfg_rst_n:0
CONTROLS_set_engine := res_hit res_error cmd_done read_valid scrub_done event_corrected event_fatal
CONTROLS_pasiphae_acl := res0_valid res1_valid res0_hit res1_hit reg_ack
SCAN_REPORT_set_engine := build/pnr/set_engine/place.log
SCAN_REPORT_pasiphae_acl := build/pnr/pasiphae_acl/place.log
EXTRA_CHAINS_set_engine :=
EXTRA_CHAINS_pasiphae_acl := scan_in_cfg:scan_out_cfg
BLOCKS_set_engine :=
BLOCKS_pasiphae_acl := set_engine
EQUIV_CLOCKS_set_engine := core_clk
EQUIV_CLOCKS_pasiphae_acl := core_clk cfg_clk
# With scan_en at 0 a block's scan inputs reach only the scan flops' SI pins,
# which ignore them, but the block is compared at its pins, and the top's
# stitching feeds them from its own flops instead of the ports. They are tied
# in both designs, and each block's own check covers its inside.
EQUIV_TIE_BLOCKS_set_engine :=
EQUIV_TIE_BLOCKS_pasiphae_acl := set_engine.scan_in=4'b0000

.PHONY: netlist-checks scan-shift reset-sim equiv-final scan-shift-bad reset-sim-bad equiv-final-bad netlist-models

netlist-checks: scan-shift reset-sim equiv-final scan-shift-bad reset-sim-bad equiv-final-bad
scan-shift: $(addprefix scan-shift-,$(LEVELS))
reset-sim: $(addprefix reset-sim-,$(LEVELS))
equiv-final: $(addprefix equiv-final-,$(LEVELS))

check: netlist-checks
signoff: netlist-checks

# cell models
netlist-models: $(NETLIST_MODELS)

$(NETLIST_MODELS) &: scripts/cell_models.py
	@mkdir -p $(@D)
	$(NETLIST_PYTHON) scripts/cell_models.py --out $(@D)

# netlist of the placed database, written again when the database is newer
NETLIST_PLACED := $(foreach level,$(LEVELS),$(NETLIST_BUILD)/$(level)/placed.v)

$(NETLIST_PLACED): $(NETLIST_BUILD)/%/placed.v: FORCE
	@test -f "$(PLACED_DB_$*)" || { echo "no placed database $(PLACED_DB_$*) for the netlist of $*"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ $(PLACED_DB_$*) -nt $@ ] || [ scripts/write_netlist.tcl -nt $@ ]; then \
		NETLIST_DB=$(PLACED_DB_$*) NETLIST_OUT=$@ $(NETLIST_LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
			|| { tail -n 20 $(@D)/write_netlist.log; rm -f $@; exit 1; }; \
		echo "netlist of $(PLACED_DB_$*) written to $@"; fi

.PHONY: FORCE
FORCE:

# checks of one level
# $(1) is the level.
define NETLIST_CHECKS
.PHONY: scan-shift-$(1) reset-sim-$(1) equiv-final-$(1)

scan-shift-$(1): $(NETLIST_MODELS) $$(CHECK_NETLIST_$(1)) $$(foreach block,$$(BLOCKS_$(1)),$$(CHECK_NETLIST_$$(block))) \
		$$(addprefix scan-shift-,$$(BLOCKS_$(1)))
	@mkdir -p $(NETLIST_BUILD)/$(1)
	@for file in $$(CHECK_NETLIST_$(1)) $$(foreach block,$$(BLOCKS_$(1)),$$(CHECK_NETLIST_$$(block))) $$(SCAN_REPORT_$(1)); do \
		test -f "$$$$file" || { echo "scan shift of $(1): no $$$$file"; exit 1; }; done
	$(NETLIST_PYTHON) scripts/scan_chains.py --netlist $$(CHECK_NETLIST_$(1)) $$(foreach block,$$(BLOCKS_$(1)),$$(CHECK_NETLIST_$$(block))) \
		--top $$(TOP_$(1)) --cells $$(NETLIST_CELLS) $$(if $$(SCAN_REPORT_$(1)),--report $$(SCAN_REPORT_$(1))) \
		$$(if $$(EXTRA_CHAINS_$(1)),--extra-chain $$(EXTRA_CHAINS_$(1))) \
		$$(if $$(BLOCKS_$(1)),--blocks $$(foreach block,$$(BLOCKS_$(1)),$$(block)=$(NETLIST_BUILD)/$$(block)/chains.json)) \
		--out $(NETLIST_BUILD)/$(1)/chains.json > $(NETLIST_BUILD)/$(1)/chains.log 2>&1; \
		status=$$$$?; cat $(NETLIST_BUILD)/$(1)/chains.log; test $$$$status -eq 0
	$(NETLIST_PYTHON) scripts/netlist_bench.py scan --netlist $$(CHECK_NETLIST_$(1)) --top $$(TOP_$(1)) --clock $$(SHIFT_CLOCKS_$(1)) \
		--reset $$(RESETS_$(1)) --chains $(NETLIST_BUILD)/$(1)/chains.json --out $(NETLIST_BUILD)/$(1)/scan_tb.sv
	@printf '%s\n' $$(NETLIST_CELLS) $$(foreach block,$$(BLOCKS_$(1)),$$(CHECK_NETLIST_$$(block))) $$(CHECK_NETLIST_$(1)) \
		$(NETLIST_BUILD)/$(1)/scan_tb.sv > $(NETLIST_BUILD)/$(1)/scan.f
	$(NETLIST_SIM) -f $(NETLIST_BUILD)/$(1)/scan.f --top scan_shift_tb > $(NETLIST_BUILD)/$(1)/scan.log 2>&1 \
		|| { tail -n 20 $(NETLIST_BUILD)/$(1)/scan.log; exit 1; }
	@grep -q '^PASS scan shift' $(NETLIST_BUILD)/$(1)/scan.log || { tail -n 20 $(NETLIST_BUILD)/$(1)/scan.log; exit 1; }
	@grep -h '^chain\|^PASS' $(NETLIST_BUILD)/$(1)/scan.log

reset-sim-$(1): $(NETLIST_MODELS) $$(RESET_NETLIST_$(1)) $$(foreach block,$$(BLOCKS_$(1)),$$(RESET_NETLIST_$$(block)))
	@mkdir -p $(NETLIST_BUILD)/$(1)
	@for file in $$(RESET_NETLIST_$(1)) $$(foreach block,$$(BLOCKS_$(1)),$$(RESET_NETLIST_$$(block))); do \
		test -f "$$$$file" || { echo "reset run of $(1): no $$$$file"; exit 1; }; done
	$(NETLIST_PYTHON) scripts/netlist_bench.py reset --netlist $$(RESET_NETLIST_$(1)) --top $$(TOP_$(1)) --clock $$(FUNC_CLOCKS_$(1)) \
		--reset $$(RESETS_$(1)) --reset-ns 40 --cycles 200 --controls $$(CONTROLS_$(1)) --out $(NETLIST_BUILD)/$(1)/reset_tb.sv
	@printf '%s\n' $$(NETLIST_CELLS) $$(foreach block,$$(BLOCKS_$(1)),$$(RESET_NETLIST_$$(block))) $$(RESET_NETLIST_$(1)) \
		$(NETLIST_BUILD)/$(1)/reset_tb.sv > $(NETLIST_BUILD)/$(1)/reset.f
	$(NETLIST_SIM) -f $(NETLIST_BUILD)/$(1)/reset.f --top reset_tb > $(NETLIST_BUILD)/$(1)/reset.log 2>&1 \
		|| { grep -v ': 0 cycles' $(NETLIST_BUILD)/$(1)/reset.log | tail -n 30; exit 1; }
	@grep -q '^PASS reset' $(NETLIST_BUILD)/$(1)/reset.log || { tail -n 20 $(NETLIST_BUILD)/$(1)/reset.log; exit 1; }
	@grep -h 'at the start\|^PASS' $(NETLIST_BUILD)/$(1)/reset.log

# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the level's real folder with its inputs in equiv/.
equiv-final-$(1): $$(EQUIV_NETLIST_$(1)) $$(EQUIV_SYNTH_$(1)) $(NETLIST_MODELS)
	@test -f "$$(EQUIV_NETLIST_$(1))" || { echo "equivalence of $(1): no netlist $$(EQUIV_NETLIST_$(1))"; exit 1; }
	@mkdir -p $(NETLIST_BUILD)/$(1)/equiv
	gatesyn ref --top $$(TOP_$(1)) $$(addprefix --lib ,$$(NETLIST_LIBS)) $$(addprefix --blackbox ,$$(BLOCKS_$(1))) --remove-port scan_out \
		--findings $(NETLIST_BUILD)/$(1)/equiv/ref_findings.txt -o $(NETLIST_BUILD)/$(1)/equiv/ref.v $$(EQUIV_RTL_$(1)) \
		> $(NETLIST_BUILD)/$(1)/equiv/ref.log 2>&1 || { tail -n 20 $(NETLIST_BUILD)/$(1)/equiv/ref.log; exit 1; }
	$$(if $$(EQUIV_TIE_BLOCKS_$(1)),$(NETLIST_PYTHON) scripts/netlist_copy.py --text-only --netlist $(NETLIST_BUILD)/$(1)/equiv/ref.v \
		--top $$(TOP_$(1)) --cells $$(NETLIST_CELLS) --tie-block-input $$(foreach item,$$(EQUIV_TIE_BLOCKS_$(1)),"$$(item)") \
		--out $(NETLIST_BUILD)/$(1)/equiv/ref_tied.v && mv $(NETLIST_BUILD)/$(1)/equiv/ref_tied.v $(NETLIST_BUILD)/$(1)/equiv/ref.v)
	$(NETLIST_PYTHON) scripts/netlist_copy.py --netlist $$(EQUIV_NETLIST_$(1)) --top $$(TOP_$(1)) --cells $$(NETLIST_CELLS) \
		--drop-output scan_out scan_out_cfg --tie-input scan_in_cfg=0 --drop-empty-cells \
		$$(if $$(EQUIV_TIE_BLOCKS_$(1)),--tie-block-input $$(foreach item,$$(EQUIV_TIE_BLOCKS_$(1)),"$$(item)")) \
		--out $(NETLIST_BUILD)/$(1)/equiv/netlist.v
	$(NETLIST_PYTHON) tools/netlist_equiv_job.py --top $$(TOP_$(1)) --folder equiv --clock $$(EQUIV_CLOCKS_$(1)) \
		--hints $$(EQUIV_HINTS_$(1)) --out $(NETLIST_BUILD)/$(1)/equiv/job.yaml
	cd $$$$(realpath $(NETLIST_BUILD)/$(1)) && eqcheck --config equiv/job.yaml > equiv/equiv.log 2>&1 \
		|| { tail -n 20 equiv/equiv.log; exit 1; }
	@grep -h 'Verdict' $(NETLIST_BUILD)/$(1)/equiv/equiv.log
endef

$(foreach level,$(LEVELS),$(eval $(call NETLIST_CHECKS,$(level))))

# bad cases, each a faulty copy of a level's netlist that must fail
NETLIST_BAD := $(NETLIST_BUILD)/set_engine/bad

scan-shift-bad: $(addprefix scan-shift-bad-,$(LEVELS))

# $(1) is the level.
define NETLIST_SCAN_BAD
.PHONY: scan-shift-bad-$(1)

scan-shift-bad-$(1): scan-shift-$(1)
	@mkdir -p $(NETLIST_BUILD)/$(1)/bad
	$(NETLIST_PYTHON) scripts/netlist_copy.py --netlist $$(CHECK_NETLIST_$(1)) --top $(1) --cells $$(NETLIST_CELLS) \
		--faults $(NETLIST_FAULTS) --case scan_$(1) --out $(NETLIST_BUILD)/$(1)/bad/scan.v
	@$(NETLIST_PYTHON) scripts/scan_chains.py --netlist $(NETLIST_BUILD)/$(1)/bad/scan.v $$(foreach block,$$(BLOCKS_$(1)),$$(CHECK_NETLIST_$$(block))) \
		--top $(1) --cells $$(NETLIST_CELLS) --report $$(SCAN_REPORT_$(1)) $$(if $$(EXTRA_CHAINS_$(1)),--extra-chain $$(EXTRA_CHAINS_$(1))) \
		$$(if $$(BLOCKS_$(1)),--blocks $$(foreach block,$$(BLOCKS_$(1)),$$(block)=$(NETLIST_BUILD)/$$(block)/chains.json)) \
		--out $(NETLIST_BUILD)/$(1)/bad/chains.json > $(NETLIST_BUILD)/$(1)/bad/chains.log 2>&1; status=$$$$?; \
	if [ $$$$status -ne 1 ]; then cat $(NETLIST_BUILD)/$(1)/bad/chains.log; echo "the chain trace gave $$$$status on the bad copy, not 1"; exit 1; fi
	$(NETLIST_PYTHON) scripts/netlist_bench.py scan --netlist $(NETLIST_BUILD)/$(1)/bad/scan.v --top $(1) --clock $$(SHIFT_CLOCKS_$(1)) \
		--reset $$(RESETS_$(1)) --chains $(NETLIST_BUILD)/$(1)/bad/chains.json --out $(NETLIST_BUILD)/$(1)/bad/scan_tb.sv
	@printf '%s\n' $$(NETLIST_CELLS) $$(foreach block,$$(BLOCKS_$(1)),$$(CHECK_NETLIST_$$(block))) $(NETLIST_BUILD)/$(1)/bad/scan.v \
		$(NETLIST_BUILD)/$(1)/bad/scan_tb.sv > $(NETLIST_BUILD)/$(1)/bad/scan.f
	@if $(NETLIST_SIM) -f $(NETLIST_BUILD)/$(1)/bad/scan.f --top scan_shift_tb > $(NETLIST_BUILD)/$(1)/bad/scan.log 2>&1 \
		|| ! grep -q '^ERROR.*FAIL scan shift' $(NETLIST_BUILD)/$(1)/bad/scan.log; then \
		tail -n 20 $(NETLIST_BUILD)/$(1)/bad/scan.log; echo "the scan shift of $(1) did not reject the copy with faulty chains"; exit 1; fi
	@echo "the chain trace of $(1) rejects the bad copy with $$$$(grep -c '^FAIL' $(NETLIST_BUILD)/$(1)/bad/chains.log) faults"
	@grep -h '^chain.*[1-9][0-9]* wrong\|^chain.*[1-9][0-9]* known too early\|FAIL scan shift' $(NETLIST_BUILD)/$(1)/bad/scan.log
endef

$(foreach level,$(LEVELS),$(eval $(call NETLIST_SCAN_BAD,$(level))))

reset-sim-bad: reset-sim-set_engine
	@mkdir -p $(NETLIST_BAD)
	$(NETLIST_PYTHON) scripts/netlist_copy.py --netlist $(RESET_NETLIST_set_engine) --top set_engine --cells $(NETLIST_CELLS) \
		--faults $(NETLIST_FAULTS) --case reset --out $(NETLIST_BAD)/reset.v
	@printf '%s\n' $(NETLIST_CELLS) $(NETLIST_BAD)/reset.v $(NETLIST_BUILD)/set_engine/reset_tb.sv > $(NETLIST_BAD)/reset.f
	@if $(NETLIST_SIM) -f $(NETLIST_BAD)/reset.f --top reset_tb > $(NETLIST_BAD)/reset.log 2>&1 \
		|| ! grep -q '^ERROR.*FAIL reset' $(NETLIST_BAD)/reset.log; then \
		tail -n 20 $(NETLIST_BAD)/reset.log; echo "the reset run did not reject the copy without a control output's reset"; exit 1; fi
	@grep -h 'cycles after the resets end\|FAIL reset' $(NETLIST_BAD)/reset.log

# The copy must give exit 1 (not equivalent): no answer or a crash is not a
# disproof.
equiv-final-bad: equiv-final-set_engine
	@mkdir -p $(NETLIST_BAD)/equiv
	cp $(NETLIST_BUILD)/set_engine/equiv/ref.v $(NETLIST_BUILD)/set_engine/equiv/ref.v.boxes $(NETLIST_BAD)/equiv/
	$(NETLIST_PYTHON) scripts/netlist_copy.py --netlist $(EQUIV_NETLIST_set_engine) --top set_engine --cells $(NETLIST_CELLS) \
		--faults $(NETLIST_FAULTS) --case equivalence --drop-output scan_out --drop-empty-cells --out $(NETLIST_BAD)/equiv/netlist.v
	$(NETLIST_PYTHON) tools/netlist_equiv_job.py --top set_engine --folder equiv --clock $(EQUIV_CLOCKS_set_engine) \
		--hints $(EQUIV_HINTS_set_engine) --out $(NETLIST_BAD)/equiv/job.yaml
	@cd $$(realpath $(NETLIST_BAD)) && eqcheck --config equiv/job.yaml > equiv/equiv.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then tail -n 20 equiv/equiv.log; echo "the changed gate gave exit $$status, not 1"; exit 1; fi
	@grep -h 'Verdict' $(NETLIST_BAD)/equiv/equiv.log
