# revision 1.1 as an ECO on the released top
# The patched RTL is synthesized with the partition's released timing view
# and a tighter setup margin, the registers whose next state changed are
# found by comparing that netlist with release 1.0's, and their fan-in cones
# are copied into the released top's routed database. The partition and
# release 1.0's own layouts are not touched.
ECO_SYNTH := $(ECO_BUILD)/synth/pasiphae_acl
ECO_PNR := $(ECO_BUILD)/pnr/pasiphae_acl
ECO_ENV := TOP_RESULTS=$(ECO_PNR) $(TOP_ENV)

.PHONY: eco-synth eco-layout eco-functional-pasiphae_acl eco-final-pasiphae_acl eco-gds-pasiphae_acl

eco-synth: $(ECO_SYNTH)/patch.tcl
eco-layout: $(ECO_PNR)/final.v $(ECO_PNR)/pasiphae_acl.gds $(ECO_PNR)/routed.png $(ECO_PNR)/changed.png

$(ECO_SYNTH)/synth.v: $(ECO_BUILD)/rtl/.patched tools/synth.tcl constraints/pasiphae_acl.func.sdc constraints/longlife.sdc \
		eco/synthesis_margin.sdc $(VIEWS_SETTINGS) build/pnr/set_engine/set_engine_SS.lib
	@mkdir -p $(@D)
	rm -f $(@D)/run.json
	SYNTH_PARTITION_LIB=build/pnr/set_engine/set_engine_SS.lib SYNTH_MARGIN_SDC=eco/synthesis_margin.sdc \
		gatesyn --run-record $(@D)/run.json tools/synth.tcl pasiphae_acl $(@D) $(ECO_RTL) > $(@D)/synth.log 2>&1 \
		|| { tail -n 40 $(@D)/synth.log; exit 1; }
	@if grep -h "SDC-002" $(@D)/synth.log; then rm -f $@; exit 1; fi
	@cat $(@D)/counts.txt

# registers whose next state differs from release 1.0's synthesized netlist
$(ECO_SYNTH)/changed_registers.txt: $(ECO_SYNTH)/synth.v build/synth/pasiphae_acl/synth.v tools/eco_difference.py
	@mkdir -p $(ECO_BUILD)/difference
	python3 tools/eco_difference.py build/synth/pasiphae_acl/synth.v $(ECO_SYNTH)/synth.v \
		build/synth/pasiphae_acl/ref.v.boxes $(ECO_SYNTH)/equiv.yaml $$(realpath $(ECO_BUILD)/difference) $@.tmp \
		> $(ECO_SYNTH)/difference.log 2>&1 || { tail -n 20 $(ECO_SYNTH)/difference.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -n 1 $(ECO_SYNTH)/difference.log

# the cones as a patch, and the estimate of the change
$(ECO_SYNTH)/patch.tcl: $(ECO_SYNTH)/changed_registers.txt scripts/eco_patch.py scripts/netlist_graph.py $(NETLIST_MODELS)
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/eco_patch.py --netlist $(ECO_SYNTH)/synth.v --boxes build/synth/pasiphae_acl/ref.v.boxes \
		--cells $(NETLIST_CELLS) --registers $< --out $@ --summary $(ECO_SYNTH)/patch_summary.txt \
		--old-netlist build/synth/pasiphae_acl/synth.v > /dev/null
	@head -n 5 $(ECO_SYNTH)/patch_summary.txt

# the functional edit on the released routed database, placement of the new
# cells, their repair, fill and routing of the changed nets
# The stage repairs its own cones, so release 1.0's repair rounds on the
# extracted routes do not run: they also pad endpoints all over the die that
# meet hold by a few picoseconds, which the ECO does not touch.
eco-functional-pasiphae_acl: $(ECO_PNR)/eco.odb
$(ECO_PNR)/eco.odb: $(TOP_PNR)/final.v $(ECO_SYNTH)/patch.tcl $(TOP_SETTINGS) flow/pasiphae_acl/eco_functional.tcl
	@mkdir -p $(@D)
	ECO_START=$(TOP_PNR) ECO_PATCH=$(ECO_SYNTH)/patch.tcl $(ECO_ENV) $(TOP_ROUTE) flow/pasiphae_acl/eco_functional.tcl \
		> $(@D)/eco_functional.log 2>&1 || { tail -n 30 $(@D)/eco_functional.log; exit 1; }
	@cat $(@D)/reports/eco_functional_summary.rpt

# release 1.0's final stage
eco-final-pasiphae_acl: $(ECO_PNR)/final.v
$(ECO_PNR)/final.v: $(ECO_PNR)/eco.odb $(TOP_SETTINGS) flow/pasiphae_acl/final.tcl
	$(ECO_ENV) $(TOP_LAYOUT) flow/pasiphae_acl/final.tcl > $(@D)/final.log 2>&1 || { tail -n 30 $(@D)/final.log; exit 1; }
	@cat $(@D)/reports/final_summary.rpt

$(ECO_PNR)/final.def: $(ECO_PNR)/final.v ;
$(ECO_PNR)/final.odb: $(ECO_PNR)/final.v ;
ECO_SPEF := $(foreach corner,SS TT FF,$(ECO_PNR)/pasiphae_acl.$(corner).spef)
$(ECO_SPEF): $(ECO_PNR)/final.v ;

eco-gds-pasiphae_acl: $(ECO_PNR)/pasiphae_acl.gds
$(ECO_PNR)/pasiphae_acl.gds: $(ECO_PNR)/final.def build/pnr/set_engine/set_engine.gds flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$< -rd lef_files="$(TOP_LEFS)" \
		-rd gds_files="$(TOP_GDS)" -rd tech=$(TOP_KIT)/KLayout/asap7.lyt \
		-rd allow_empty='fakeram.*' -rd out=$@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

# pictures: the whole layout by openroad from the DEF, and the cells added
# and removed over the released layout
$(ECO_PNR)/routed.png: $(ECO_PNR)/final.def flow/pasiphae_acl/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/pasiphae_acl/picture.tcl \
		> $(ECO_PNR)/routed_picture.log 2>&1 || { tail -n 20 $(ECO_PNR)/routed_picture.log; exit 1; }
	@test -s $@

$(ECO_PNR)/changed.png: $(TOP_PNR)/final.def $(ECO_PNR)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py $(TOP_PNR)/final.def $(ECO_PNR)/final.def $@ $(filter-out %tech_1x_201209.lef,$(TOP_LEFS))

# The frozen table's exceptions stand in signoff/pasiphae_acl_eco.frozen.toml,
# a copy of what scripts/eco_frozen_except.py finds between the released and
# the ECO's final DEF. The layout's rule holds the two equal.
ECO_FROZEN := signoff/pasiphae_acl_eco.frozen.toml
.PHONY: eco-frozen-check
eco-layout: eco-frozen-check
eco-frozen-check: $(TOP_PNR)/final.def $(ECO_PNR)/final.def scripts/eco_frozen_except.py
	python3 scripts/eco_frozen_except.py $(TOP_PNR)/final.def $(ECO_PNR)/final.def $(ECO_PNR)/frozen.toml \
		--against $(ECO_FROZEN)
