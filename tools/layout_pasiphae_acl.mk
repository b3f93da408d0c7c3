# layout of the top pasiphae_acl: floorplan, power grid with bumps, scan,
# placement, clock trees, routing, extraction, GDS, drop analysis, pictures
# and the floorplan check
# Each stage is one laypnr session, from the database of the stage before,
# on eight threads for the clock trees and routing and four elsewhere. Its
# log is the stage's .log in the build folder. The partition comes in as its
# routed abstract and its timing views.
TOP_PNR := build/pnr/pasiphae_acl
TOP_LAYOUT := laypnr -threads 4 -no_init -exit
TOP_ROUTE := laypnr -threads 8 -no_init -exit
TOP_PARTITION_LEF := build/pnr/set_engine/set_engine.lef
TOP_PARTITION_LIBS := $(foreach corner,SS TT FF,build/pnr/set_engine/set_engine_$(corner).lib)
TOP_PARTITION := $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS)
TOP_ENV := PARTITION_LIB=build/pnr/set_engine/set_engine_SS.lib
TOP_SETTINGS := flow/pasiphae_acl/settings.tcl flow/pasiphae_acl/read_design.tcl \
	flow/pasiphae_acl/read_scenes.tcl $(wildcard flow/common/*.tcl)

.PHONY: layout-pasiphae_acl floorplan-pasiphae_acl pdn-pasiphae_acl place-pasiphae_acl \
	cts-pasiphae_acl groute-pasiphae_acl route-pasiphae_acl eco-pasiphae_acl final-pasiphae_acl gds-pasiphae_acl \
	ir-pasiphae_acl picture-pasiphae_acl early-layout-pasiphae_acl diag-spine-stacks-pasiphae_acl \
	check-floorplan-pasiphae_acl check-floorplan-pasiphae_acl-bad

layout-pasiphae_acl: $(TOP_PNR)/final.v $(TOP_PNR)/pasiphae_acl.gds $(TOP_PNR)/reports/ir_VDD.csv \
	$(TOP_PNR)/placed.png $(TOP_PNR)/routed.png
floorplan-pasiphae_acl: $(TOP_PNR)/floorplan.odb
pdn-pasiphae_acl: $(TOP_PNR)/pdn.odb
place-pasiphae_acl: $(TOP_PNR)/placed.odb
cts-pasiphae_acl: $(TOP_PNR)/cts.odb
groute-pasiphae_acl: $(TOP_PNR)/grouted.odb
route-pasiphae_acl: $(TOP_PNR)/routed.odb
eco-pasiphae_acl: $(TOP_PNR)/eco.odb
final-pasiphae_acl: $(TOP_PNR)/final.v
gds-pasiphae_acl: $(TOP_PNR)/pasiphae_acl.gds
ir-pasiphae_acl: $(TOP_PNR)/reports/ir_VDD.csv
# diagnosis of global route's congestion, not part of the layout: global
# route of the clock-tree database with the power grid's shapes on M3 to M6
# in the spine kept and taken out, each in a session of its own
diag-spine-stacks-pasiphae_acl: $(TOP_PNR)/reports/spine_stacks_kept.txt $(TOP_PNR)/reports/spine_stacks_removed.txt
	@cat $^
$(TOP_PNR)/reports/spine_stacks_%.txt: $(TOP_PNR)/cts.odb $(TOP_SETTINGS) flow/pasiphae_acl/spine_stacks.tcl
	SPINE_STACKS=$* $(TOP_ENV) $(TOP_LAYOUT) flow/pasiphae_acl/spine_stacks.tcl > $(TOP_PNR)/spine_stacks_$*.log 2>&1 \
		|| { tail -n 30 $(TOP_PNR)/spine_stacks_$*.log; exit 1; }
picture-pasiphae_acl: $(TOP_PNR)/placed.png $(TOP_PNR)/routed.png

check: check-floorplan-pasiphae_acl check-floorplan-pasiphae_acl-bad

# stages
$(TOP_PNR)/floorplan.odb: build/synth/pasiphae_acl/synth.v $(TOP_PARTITION) \
		constraints/pasiphae_acl.func.sdc constraints/longlife.sdc build/views/longlife_SS.tcl \
		$(TOP_SETTINGS) flow/pasiphae_acl/floorplan.tcl flow/pasiphae_acl/scan.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) $(TOP_LAYOUT) flow/pasiphae_acl/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -n 30 $(@D)/floorplan.log; exit 1; }
	@grep -h "^floorplan:" $(@D)/floorplan.log

$(TOP_PNR)/pdn.odb: $(TOP_PNR)/floorplan.odb $(TOP_SETTINGS) flow/pasiphae_acl/pdn.tcl
	$(TOP_ENV) $(TOP_LAYOUT) flow/pasiphae_acl/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -n 30 $(@D)/pdn.log; exit 1; }
	@grep -h "^bumps:\|PSM-0040" $(@D)/pdn.log

$(TOP_PNR)/placed.odb: $(TOP_PNR)/pdn.odb $(TOP_SETTINGS) flow/pasiphae_acl/place.tcl \
		flow/pasiphae_acl/scan.tcl constraints/pasiphae_acl.scan_ports.sdc
	$(TOP_ENV) $(TOP_LAYOUT) flow/pasiphae_acl/place.tcl > $(@D)/place.log 2>&1 || { tail -n 30 $(@D)/place.log; exit 1; }
	@grep -h "^region\|^scan\|^wns\|^tns" $(@D)/place.log $(@D)/reports/place_timing.rpt

# clock trees, with both corners for the repairs
$(TOP_PNR)/cts.odb: $(TOP_PNR)/placed.odb $(TOP_SETTINGS) flow/pasiphae_acl/cts.tcl
	$(TOP_ENV) $(TOP_ROUTE) flow/pasiphae_acl/cts.tcl > $(@D)/cts.log 2>&1 || { tail -n 30 $(@D)/cts.log; exit 1; }
	@cat $(@D)/reports/cts_summary.rpt

# global route, repair and fill
# Overflow is held to the pending list by the layout gate after the run.
$(TOP_PNR)/grouted.odb: $(TOP_PNR)/cts.odb $(TOP_SETTINGS) flow/pasiphae_acl/groute.tcl
	$(TOP_ENV) $(TOP_ROUTE) flow/pasiphae_acl/groute.tcl > $(@D)/groute.log 2>&1 || { tail -n 30 $(@D)/groute.log; exit 1; }
	@cat $(@D)/reports/groute_summary.rpt

$(TOP_PNR)/routed.odb: $(TOP_PNR)/grouted.odb $(TOP_SETTINGS) flow/pasiphae_acl/route.tcl
	$(TOP_ENV) $(TOP_ROUTE) flow/pasiphae_acl/route.tcl > $(@D)/route.log 2>&1 || { tail -n 30 $(@D)/route.log; exit 1; }
	@grep -h "^route:" $(@D)/route.log

# slew rounds by the static timer and repair rounds on the extracted routes
$(TOP_PNR)/eco.odb: $(TOP_PNR)/routed.odb $(TOP_SETTINGS) flow/pasiphae_acl/eco.tcl tools/eco_hooks.tcl \
		scripts/slew_pins.tcl scripts/extract_spef.tcl scripts/check_targets.py
	$(TOP_ENV) $(TOP_ROUTE) flow/pasiphae_acl/eco.tcl > $(@D)/eco.log 2>&1 || { tail -n 30 $(@D)/eco.log; exit 1; }
	@cat $(@D)/reports/eco_summary.rpt

# parasitics, final timing and netlist
$(TOP_PNR)/final.v: $(TOP_PNR)/eco.odb $(TOP_SETTINGS) flow/pasiphae_acl/final.tcl
	$(TOP_ENV) $(TOP_LAYOUT) flow/pasiphae_acl/final.tcl > $(@D)/final.log 2>&1 || { tail -n 30 $(@D)/final.log; exit 1; }
	@cat $(@D)/reports/final_summary.rpt

$(TOP_PNR)/floorplan.def: $(TOP_PNR)/floorplan.odb ;
$(TOP_PNR)/placed.def: $(TOP_PNR)/placed.odb ;
$(TOP_PNR)/grouted.def: $(TOP_PNR)/grouted.odb ;
$(TOP_PNR)/routed.def: $(TOP_PNR)/routed.odb ;
$(TOP_PNR)/eco.def: $(TOP_PNR)/eco.odb ;
$(TOP_PNR)/final.def: $(TOP_PNR)/final.v ;
TOP_SPEF := $(foreach corner,SS TT FF,$(TOP_PNR)/pasiphae_acl.$(corner).spef)
$(TOP_SPEF): $(TOP_PNR)/final.v ;
$(TOP_PNR)/final.odb: $(TOP_PNR)/final.v ;
$(TOP_PNR)/power_sources.toml: $(TOP_PNR)/pdn.odb ;

# GDS, by KLayout from the DEF, the kit's cell layouts and the partition's GDS
# KLayout takes a relative LEF path from the DEF's folder, so the
# partition's files are given whole.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(TOP_KIT)/lef/fakeram_256x128.lef $(TOP_KIT)/lef/fakeram7_64x256.lef $(abspath $(TOP_PARTITION_LEF))
TOP_GDS := $(foreach flavour,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	$(abspath build/pnr/set_engine/set_engine.gds)
$(TOP_PNR)/pasiphae_acl.gds: $(TOP_PNR)/final.def build/pnr/set_engine/set_engine.gds flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$< -rd lef_files="$(TOP_LEFS)" \
		-rd gds_files="$(TOP_GDS)" -rd tech=$(TOP_KIT)/KLayout/asap7.lyt \
		-rd allow_empty='fakeram.*' -rd out=$@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

# static drop from the bumps, at the partitions' estimated power
$(TOP_PNR)/reports/ir_VDD.csv: $(TOP_PNR)/placed.odb $(TOP_SETTINGS) flow/pasiphae_acl/ir.tcl
	$(TOP_ENV) $(TOP_LAYOUT) flow/pasiphae_acl/ir.tcl > $(TOP_PNR)/ir.log 2>&1 || { tail -n 30 $(TOP_PNR)/ir.log; exit 1; }
	@grep -h "^ir:\|Net  \|Percentage drop" $(TOP_PNR)/ir.log

# pictures, by openroad from the DEF
$(TOP_PNR)/placed.png: $(TOP_PNR)/placed.def flow/pasiphae_acl/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/pasiphae_acl/picture.tcl \
		> $(TOP_PNR)/picture.log 2>&1 || { tail -n 20 $(TOP_PNR)/picture.log; exit 1; }
	@test -s $@

$(TOP_PNR)/routed.png: $(TOP_PNR)/final.def flow/pasiphae_acl/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/pasiphae_acl/picture.tcl \
		> $(TOP_PNR)/routed_picture.log 2>&1 || { tail -n 20 $(TOP_PNR)/routed_picture.log; exit 1; }
	@test -s $@

# floorplan targets, and the bump points that sign-off takes
TOP_CHECK := python3 scripts/check_top_floorplan.py --settings flow/pasiphae_acl/settings.tcl \
	--limits signoff/pasiphae_acl.limits.toml --partition-lef $(TOP_PARTITION_LEF)

check-floorplan-pasiphae_acl: $(TOP_PNR)/placed.def $(TOP_PNR)/power_sources.toml
	$(TOP_CHECK) --placed $(TOP_PNR)/placed.def \
		--config signoff/pasiphae_acl.toml --sources $(TOP_PNR)/power_sources.toml

# the check must fail on a DEF with known faults
check-floorplan-pasiphae_acl-bad: $(TOP_PARTITION_LEF)
	@$(TOP_CHECK) --placed tests/cases/pasiphae_acl_bad_floorplan.def > /dev/null; status=$$?; \
	if [ $$status -ne 1 ]; then echo "the top floorplan check gave $$status on a DEF with known faults, not 1"; exit 1; fi

# early sign-off of the constraints and taps on the placed DEF
early-layout-pasiphae_acl: $(TOP_PNR)/placed.def
	signoff run signoff/pasiphae_acl.toml --early $(TOP_PNR)/placed.def --out $(TOP_PNR)/early
