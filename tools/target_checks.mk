# flat timing across the hierarchy: the top's final netlist with the six
# partition copies and their parasitics, one laypnr session for each mode
# and corner
# The routed levels write final.v and LEVEL.CORNER.spef.
FLAT_BUILD := build/targets/flat
FLAT_RUN := laypnr -threads 4 -no_init -exit scripts/flat_timing.tcl
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_INPUTS := scripts/flat_timing.tcl constraints/pasiphae_acl.scan_ports.sdc constraints/longlife.sdc $(VIEWS_SETTINGS)
FLAT_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)/$(corner)/summary.rpt))

.PHONY: flat-timing flat-timing-dry

signoff: flat-timing

# A session stops without a summary where a loaded net lacks parasitics.
flat-timing: $(FLAT_SUMMARIES)
	@if grep -h "WNS -" $^; then echo "flat timing has negative slack"; exit 1; fi

# setup at SS and hold at FF in each mode
# $(1) is the mode, $(2) the folder of the results and $(3) the top's layout.
define FLAT_SESSION
$(2)/$(1)/%/summary.rpt: $(3)/final.v build/pnr/set_engine/final.v \
		$(3)/pasiphae_acl.%.spef build/pnr/set_engine/set_engine.%.spef \
		constraints/pasiphae_acl.$(1).sdc $(FLAT_INPUTS)
	@mkdir -p $$(@D)
	FLAT_MODE=$(1) FLAT_CORNER=$$* FLAT_OUT=$$(@D) FLAT_TOP_NETLIST=$(3)/final.v \
		FLAT_PARTITION_NETLIST=build/pnr/set_engine/final.v \
		FLAT_PARASITICS="$(3)/pasiphae_acl.$$*.spef build/pnr/set_engine/set_engine.$$*.spef" \
		$(FLAT_RUN) > $$(@D)/flat.log 2>&1 || { tail -n 30 $$(@D)/flat.log; exit 1; }
	@cat $$@
endef
$(foreach mode,$(FLAT_MODES),$(eval $(call FLAT_SESSION,$(mode),$(FLAT_BUILD),build/pnr/pasiphae_acl)))

# the synthesized netlists without parasitics, which shows that the script
# reads and links the hierarchy in each mode; its slack is not judged
flat-timing-dry: build/synth/pasiphae_acl/synth.v build/synth/set_engine/synth.v $(FLAT_INPUTS) \
		$(foreach mode,$(FLAT_MODES),constraints/pasiphae_acl.$(mode).sdc)
	@for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			mkdir -p $(FLAT_BUILD)-dry/$$mode/$$corner; \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_BUILD)-dry/$$mode/$$corner FLAT_PARASITICS=none \
				FLAT_TOP_NETLIST=build/synth/pasiphae_acl/synth.v FLAT_PARTITION_NETLIST=build/synth/set_engine/synth.v \
				$(FLAT_RUN) > $(FLAT_BUILD)-dry/$$mode/$$corner/flat.log 2>&1 || \
				{ tail -n 30 $(FLAT_BUILD)-dry/$$mode/$$corner/flat.log; exit 1; }; \
			cat $(FLAT_BUILD)-dry/$$mode/$$corner/summary.rpt; \
		done; \
	done
