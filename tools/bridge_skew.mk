# the register bridge with one flop late on the core reset
# gatesyn builds the bridge alone, once from the patched sources and once
# from release 1.0's RTL with eco/rtl.patch and fixes/rtl.patch only, which is
# the bridge before revision 1.1.2's mend. For every cfg_clk flop that reads
# the output of u_core_running_sync, scripts/bridge_skew.py writes a variant
# in which that flop alone sees it 30 ps late, and the bench runs all of them
# in poppy. The mended bridge must pass. The bridge before the mend must fail
# with the hang of case A or case B at a skewed flop, and pass without skew.
BRIDGE_SKEW_BUILD := build/bridge_skew
BRIDGE_SKEW_FILES := register_bridge.sv cdc_sync.sv reset_sync.sv
BRIDGE_SKEW_MODELS := $(addprefix build/netlist/models/asap7_cells_,R.v L.v SL.v)
BRIDGE_SKEW_BENCH := $(REV_BUILD)/tb/register_bridge_skew_tb.sv
BRIDGE_SKEW_SIM := timeout 300 poppy sim -nospecify --threads 4
BRIDGE_SKEW_RTL_mended := $(REV_BUILD)/rtl
BRIDGE_SKEW_RTL_before_mend := $(BRIDGE_SKEW_BUILD)/before_mend/rtl

.PHONY: bridge-skew bridge-skew-before-mend
check: bridge-skew bridge-skew-before-mend

# sources before the mend
$(BRIDGE_SKEW_BUILD)/before_mend/rtl/.patched: $(RTL) eco/rtl.patch fixes/rtl.patch
	rm -rf $(@D) && mkdir -p $(@D) && cp rtl/*.sv $(@D)
	for patch in eco/rtl.patch fixes/rtl.patch; do \
		patch -d $(BRIDGE_SKEW_BUILD)/before_mend -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# synthesis of the bridge alone
# The cell choice and register rules are those of tools/synth.tcl, so the
# flops keep the names and polarity of the RTL registers.
$(BRIDGE_SKEW_BUILD)/mended/bridge.v: $(REV_BUILD)/rtl/.patched
$(BRIDGE_SKEW_BUILD)/before_mend/bridge.v: $(BRIDGE_SKEW_BUILD)/before_mend/rtl/.patched
$(BRIDGE_SKEW_BUILD)/%/bridge.v: tools/bridge_skew.mk build/views/longlife_SS.tcl
	@mkdir -p $(@D)
	gatesyn -e 'source build/views/longlife_SS.tcl' \
		'read_liberty {*}$$::longlife(cell_libs)' \
		'set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DHL* DLL*}' \
		'set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}' \
		'set_register_policy keep' \
		'set_keep_registers' \
		'set_design_rules -same_polarity' \
		'set_thread_count 4' \
		'set_reset_inputs {cfg_rst_n core_rst_n core_clear_n}' \
		'read_rtl -top register_bridge $(addprefix $(BRIDGE_SKEW_RTL_$*)/,$(BRIDGE_SKEW_FILES))' \
		'create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]' \
		'create_clock -name core_clk -period 689.6 [get_ports core_clk]' \
		'set_clock_groups -asynchronous -group cfg_clk -group core_clk' \
		'synthesize' \
		'report_cell_usage > $(@D)/cell_usage.txt' \
		'write_netlist $@' \
		> $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# one variant per flop that reads the synchronizer, and one without skew
$(BRIDGE_SKEW_BUILD)/%/variants.sv: $(BRIDGE_SKEW_BUILD)/%/bridge.v scripts/bridge_skew.py scripts/netlist_graph.py \
		$(BRIDGE_SKEW_MODELS)
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/bridge_skew.py --netlist $< --top register_bridge --cells $(BRIDGE_SKEW_MODELS) \
		--sync u_core_running_sync --clock cfg_clk --delay-ps 30 --out $@ > $(@D)/variants.log 2>&1 \
		|| { cat $(@D)/variants.log; rm -f $@; exit 1; }
	@grep -v '^variant' $(@D)/variants.log

# runs
# $(1) is the netlist's folder. The run's last PASS or FAIL line is its
# verdict, and the exit status tells a finished run from a crash or a time-out.
define BRIDGE_SKEW_RUN
	@test -f $(BRIDGE_SKEW_BENCH) || { echo "no bench $(BRIDGE_SKEW_BENCH)"; exit 1; }
	@printf '%s\n' $(BRIDGE_SKEW_MODELS) $(BRIDGE_SKEW_BUILD)/$(1)/variants.sv $(BRIDGE_SKEW_BENCH) > $(BRIDGE_SKEW_BUILD)/$(1)/sim.f
	@$(BRIDGE_SKEW_SIM) -f $(BRIDGE_SKEW_BUILD)/$(1)/sim.f --top register_bridge_skew_tb > $(BRIDGE_SKEW_BUILD)/$(1)/sim.log 2>&1; \
		echo $$? > $(BRIDGE_SKEW_BUILD)/$(1)/sim.status
endef

bridge-skew: $(BRIDGE_SKEW_BUILD)/mended/variants.sv $(REV_BUILD)/tb/.patched $(BRIDGE_SKEW_MODELS)
	$(call BRIDGE_SKEW_RUN,mended)
	@log=$(BRIDGE_SKEW_BUILD)/mended/sim.log; status=$$(cat $(BRIDGE_SKEW_BUILD)/mended/sim.status); \
	skewed=$$(grep -c '^variant ' $(BRIDGE_SKEW_BUILD)/mended/variants.log); \
	grep -h '^case\|^fall\|^variant' $$log; \
	if [ $$status -ne 0 ] || [ "$$(grep -x 'PASS\|FAIL' $$log | tail -n 1)" != "PASS" ]; then \
		grep -v '^case\|^fall\|^variant' $$log | tail -n 30; \
		echo "FAIL  the mended register bridge with a late flop (exit $$status)"; exit 1; fi; \
	if [ $$skewed -ne 1 ]; then \
		echo "FAIL  the mended register bridge has $$skewed flops that read u_core_running_sync, not one"; exit 1; fi; \
	echo "PASS  the mended register bridge, without skew and with $$(grep '^variant ' $(BRIDGE_SKEW_BUILD)/mended/variants.log | cut -d: -f1 | cut -d' ' -f2) late"

bridge-skew-before-mend: $(BRIDGE_SKEW_BUILD)/before_mend/variants.sv $(REV_BUILD)/tb/.patched $(BRIDGE_SKEW_MODELS)
	$(call BRIDGE_SKEW_RUN,before_mend)
	@log=$(BRIDGE_SKEW_BUILD)/before_mend/sim.log; status=$$(cat $(BRIDGE_SKEW_BUILD)/before_mend/sim.status); \
	hangs=$$(grep -E '^FAIL variant [^,]+, case [AB] .*: read of ID: no reg_ack .* the access hangs$$' $$log); \
	grep -h '^case\|^fall\|^variant unskewed' $$log; \
	if [ $$status -ne 1 ] || [ "$$(grep -x 'PASS\|FAIL' $$log | tail -n 1)" != "FAIL" ] || [ -z "$$hangs" ] \
		|| ! grep -qx 'variant unskewed: PASS in [0-9]* cases' $$log; then \
		tail -n 30 $$log; \
		echo "FAIL  the register bridge before the mend did not hang in case A or B at a late flop alone (exit $$status)"; exit 1; fi; \
	echo "$$hangs"; \
	echo "the register bridge before the mend passes without skew and fails with $$(grep -c '^variant .*: FAIL' $$log) of $$(grep -c '^variant ' $(BRIDGE_SKEW_BUILD)/before_mend/variants.log) flops late"
