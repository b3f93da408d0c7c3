# long-life views from the installed kit
VIEWS_SETTINGS := build/views/longlife_SS.tcl

views: $(VIEWS_SETTINGS)

$(VIEWS_SETTINGS): flow/setup_views.tcl
	tclsh flow/setup_views.tcl build/views

# synthesis of each level at the slow corner
# An SDC line that synthesis can't apply is only a warning there (SDC-002),
# so the rule fails on it after the run.
synth: $(addprefix synth-,$(LEVELS))

synth-%: build/synth/%/synth.v ;

# The partition comes from rtl/ and the top from the patched copies.
SYNTH_RTL_set_engine = $(RTL)
SYNTH_RTL_pasiphae_acl = $(REV_RTL)
SYNTH_SOURCES_set_engine = $(RTL)
SYNTH_SOURCES_pasiphae_acl = $(REV_BUILD)/rtl/.patched

.SECONDEXPANSION:
build/synth/%/synth.v: tools/synth.tcl constraints/%.func.sdc constraints/longlife.sdc $$(SYNTH_SOURCES_$$*) $(VIEWS_SETTINGS)
	@mkdir -p $(@D)
	rm -f $(@D)/run.json
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $* $(@D) $(SYNTH_RTL_$*) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@if grep -h "SDC-002" $(@D)/synth.log; then rm -f $@; exit 1; fi
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/counts.txt

# equivalence of each netlist with its RTL
# The checker refuses paths through the build link, so it runs in the real folder.
equiv-synth: $(addprefix equiv-synth-,$(LEVELS))

equiv-synth-%: build/synth/%/synth.v
	cd $$(realpath build/synth) && eqcheck --config $*/equiv.yaml > $*/equiv.log 2>&1 || { tail -n 20 $*/equiv.log; exit 1; }
	@grep -h "Verdict" build/synth/$*/equiv.log
