# flat timing across the hierarchy: the top's final netlist with the six
# partition copies and their parasitics, one laypnr session a corner
# The routed levels write final.v and LEVEL.CORNER.spef.
FLAT_BUILD := build/targets/flat
FLAT_RUN := laypnr -threads 4 -no_init -exit scripts/flat_timing.tcl
FLAT_INPUTS := scripts/flat_timing.tcl constraints/pasiphae_acl.func.sdc constraints/longlife.sdc $(VIEWS_SETTINGS)

.PHONY: flat-timing flat-timing-dry

signoff: flat-timing

flat-timing: $(FLAT_BUILD)/SS/summary.rpt $(FLAT_BUILD)/FF/summary.rpt
	@if grep -h "WNS -" $^; then echo "flat timing has negative slack"; exit 1; fi

$(FLAT_BUILD)/%/summary.rpt: build/pnr/pasiphae_acl/final.v build/pnr/set_engine/final.v \
		build/pnr/pasiphae_acl/pasiphae_acl.%.spef build/pnr/set_engine/set_engine.%.spef $(FLAT_INPUTS)
	@mkdir -p $(@D)
	FLAT_CORNER=$* FLAT_OUT=$(@D) FLAT_TOP_NETLIST=build/pnr/pasiphae_acl/final.v \
		FLAT_PARTITION_NETLIST=build/pnr/set_engine/final.v \
		FLAT_PARASITICS="build/pnr/pasiphae_acl/pasiphae_acl.$*.spef build/pnr/set_engine/set_engine.$*.spef" \
		$(FLAT_RUN) > $(@D)/flat.log 2>&1 || { tail -n 30 $(@D)/flat.log; exit 1; }
	@cat $@

# the synthesized netlists without parasitics, which shows that the script
# reads and links the hierarchy; its slack is not judged
flat-timing-dry: build/synth/pasiphae_acl/synth.v build/synth/set_engine/synth.v $(FLAT_INPUTS)
	@for corner in SS FF; do \
		mkdir -p $(FLAT_BUILD)-dry/$$corner; \
		FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_BUILD)-dry/$$corner FLAT_PARASITICS=none \
			FLAT_TOP_NETLIST=build/synth/pasiphae_acl/synth.v FLAT_PARTITION_NETLIST=build/synth/set_engine/synth.v \
			$(FLAT_RUN) > $(FLAT_BUILD)-dry/$$corner/flat.log 2>&1 || { tail -n 30 $(FLAT_BUILD)-dry/$$corner/flat.log; exit 1; }; \
		cat $(FLAT_BUILD)-dry/$$corner/summary.rpt; \
	done
