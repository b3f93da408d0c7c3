# layout of the partition set_engine: floorplan, power grid, scan, placement,
# clock tree, routing, slew and timing repair on the routed design,
# extraction, GDS and the views for the top
# Each stage is one laypnr session, from the database of the stage before,
# on eight threads for the clock tree and routing and four elsewhere. Its log
# is the stage's .log in the build folder.
SET_ENGINE_PNR := build/pnr/set_engine
SET_ENGINE_LAYOUT := laypnr -threads 4 -no_init -exit
SET_ENGINE_ROUTE := laypnr -threads 8 -no_init -exit
SET_ENGINE_SETTINGS := flow/set_engine/settings.tcl $(wildcard flow/common/*.tcl)
SET_ENGINE_CHECK := python3 scripts/check_floorplan.py --level set_engine \
	--settings flow/set_engine/settings.tcl --limits signoff/set_engine.limits.toml

.PHONY: layout-set_engine floorplan-set_engine pdn-set_engine place-set_engine \
	picture-set_engine check-floorplan-set_engine check-floorplan-set_engine-bad \
	early-layout-set_engine ir-estimate-set_engine cts-set_engine groute-set_engine \
	route-set_engine eco-set_engine final-set_engine gds-set_engine views-set_engine routed-picture-set_engine

layout-set_engine: $(SET_ENGINE_PNR)/placed.def $(SET_ENGINE_PNR)/placed.png $(SET_ENGINE_PNR)/final.v \
	$(SET_ENGINE_PNR)/set_engine.gds views-set_engine $(SET_ENGINE_PNR)/routed.png
floorplan-set_engine: $(SET_ENGINE_PNR)/floorplan.odb
pdn-set_engine: $(SET_ENGINE_PNR)/pdn.odb
place-set_engine: $(SET_ENGINE_PNR)/place.odb
picture-set_engine: $(SET_ENGINE_PNR)/placed.png
cts-set_engine: $(SET_ENGINE_PNR)/cts.odb
groute-set_engine: $(SET_ENGINE_PNR)/grouted.odb
route-set_engine: $(SET_ENGINE_PNR)/routed.odb
eco-set_engine: $(SET_ENGINE_PNR)/eco.odb
final-set_engine: $(SET_ENGINE_PNR)/final.v
gds-set_engine: $(SET_ENGINE_PNR)/set_engine.gds
views-set_engine: $(SET_ENGINE_PNR)/set_engine.lef $(SET_ENGINE_PNR)/README.txt \
	$(SET_ENGINE_PNR)/set_engine_SS.lib $(SET_ENGINE_PNR)/set_engine_TT.lib $(SET_ENGINE_PNR)/set_engine_FF.lib
routed-picture-set_engine: $(SET_ENGINE_PNR)/routed.png

check: check-floorplan-set_engine

# stages
$(SET_ENGINE_PNR)/floorplan.odb: build/synth/set_engine/synth.v constraints/set_engine.func.sdc \
		constraints/longlife.sdc $(VIEWS_SETTINGS) $(SET_ENGINE_SETTINGS) \
		flow/set_engine/floorplan.tcl flow/set_engine/scan.tcl
	@mkdir -p $(@D)
	$(SET_ENGINE_LAYOUT) flow/set_engine/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -n 30 $(@D)/floorplan.log; exit 1; }
	@grep -h "^floorplan:" $(@D)/floorplan.log

$(SET_ENGINE_PNR)/pdn.odb: $(SET_ENGINE_PNR)/floorplan.odb $(SET_ENGINE_SETTINGS) flow/set_engine/pdn.tcl
	$(SET_ENGINE_LAYOUT) flow/set_engine/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -n 30 $(@D)/pdn.log; exit 1; }
	@grep -h "PSM-0040" $(@D)/pdn.log

$(SET_ENGINE_PNR)/place.odb: $(SET_ENGINE_PNR)/pdn.odb $(SET_ENGINE_SETTINGS) flow/set_engine/place.tcl \
		flow/set_engine/scan.tcl
	$(SET_ENGINE_LAYOUT) flow/set_engine/place.tcl > $(@D)/place.log 2>&1 || { tail -n 30 $(@D)/place.log; exit 1; }
	@cat $(@D)/reports/place_summary.rpt

$(SET_ENGINE_PNR)/floorplan.def: $(SET_ENGINE_PNR)/floorplan.odb ;
$(SET_ENGINE_PNR)/placed.def: $(SET_ENGINE_PNR)/place.odb ;

# clock tree, with both corners for the repairs
$(SET_ENGINE_PNR)/cts.odb: $(SET_ENGINE_PNR)/place.odb $(SET_ENGINE_SETTINGS) flow/set_engine/cts.tcl
	$(SET_ENGINE_ROUTE) flow/set_engine/cts.tcl > $(@D)/cts.log 2>&1 || { tail -n 30 $(@D)/cts.log; exit 1; }
	@cat $(@D)/reports/cts_summary.rpt

# global route, repair and fill; the stage fails on overflow
$(SET_ENGINE_PNR)/grouted.odb: $(SET_ENGINE_PNR)/cts.odb $(SET_ENGINE_SETTINGS) flow/set_engine/groute.tcl
	$(SET_ENGINE_ROUTE) flow/set_engine/groute.tcl > $(@D)/groute.log 2>&1 || { tail -n 30 $(@D)/groute.log; exit 1; }
	@cat $(@D)/reports/groute_summary.rpt

$(SET_ENGINE_PNR)/routed.odb: $(SET_ENGINE_PNR)/grouted.odb $(SET_ENGINE_SETTINGS) flow/set_engine/route.tcl
	$(SET_ENGINE_ROUTE) flow/set_engine/route.tcl > $(@D)/route.log 2>&1 || { tail -n 30 $(@D)/route.log; exit 1; }
	@grep -h "^route:" $(@D)/route.log
$(SET_ENGINE_PNR)/routed.def: $(SET_ENGINE_PNR)/routed.odb ;

# slew rounds by the static timer and timing repair on the extracted routes
$(SET_ENGINE_PNR)/eco.odb: $(SET_ENGINE_PNR)/routed.odb $(SET_ENGINE_SETTINGS) flow/set_engine/eco.tcl \
		tools/eco_hooks.tcl scripts/slew_pins.tcl scripts/extract_spef.tcl scripts/check_targets.py
	$(SET_ENGINE_ROUTE) flow/set_engine/eco.tcl > $(@D)/eco.log 2>&1 || { tail -n 30 $(@D)/eco.log; exit 1; }
	@cat $(@D)/reports/eco_summary.rpt
$(SET_ENGINE_PNR)/eco.def: $(SET_ENGINE_PNR)/eco.odb ;

# parasitics, final timing and netlist
SET_ENGINE_SPEF := $(foreach corner,SS TT FF,$(SET_ENGINE_PNR)/set_engine.$(corner).spef)
$(SET_ENGINE_PNR)/final.v: $(SET_ENGINE_PNR)/eco.odb $(SET_ENGINE_SETTINGS) flow/set_engine/final.tcl
	$(SET_ENGINE_LAYOUT) flow/set_engine/final.tcl > $(@D)/final.log 2>&1 || { tail -n 30 $(@D)/final.log; exit 1; }
	@cat $(@D)/reports/final_summary.rpt
$(SET_ENGINE_SPEF): $(SET_ENGINE_PNR)/final.v ;
$(SET_ENGINE_PNR)/final.def: $(SET_ENGINE_PNR)/final.v ;

# GDS, by KLayout from the DEF and the kit's cell layouts
# The fakeram macros have no layout in the kit, so they stay empty cells.
SET_ENGINE_KIT := $(FLOW_HOME)/platforms/asap7
SET_ENGINE_LEFS := $(SET_ENGINE_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(SET_ENGINE_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(SET_ENGINE_KIT)/lef/fakeram_256x128.lef $(SET_ENGINE_KIT)/lef/fakeram7_64x256.lef
SET_ENGINE_CELL_GDS := $(foreach flavour,R L SL,$(SET_ENGINE_KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(SET_ENGINE_PNR)/set_engine.gds: $(SET_ENGINE_PNR)/eco.def flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$< -rd lef_files="$(SET_ENGINE_LEFS)" \
		-rd gds_files="$(SET_ENGINE_CELL_GDS)" -rd tech=$(SET_ENGINE_KIT)/KLayout/asap7.lyt \
		-rd allow_empty='fakeram.*' -rd out=$@ > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

# views for the top, each Liberty corner in a session of its own
$(SET_ENGINE_PNR)/set_engine_%.lib: $(SET_ENGINE_PNR)/final.v constraints/set_engine.func.sdc flow/set_engine/views.tcl
	VIEW_CORNER=$* $(SET_ENGINE_LAYOUT) flow/set_engine/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -n 30 $(@D)/views_$*.log; exit 1; }
	@test -s $@

$(SET_ENGINE_PNR)/set_engine.lef: $(SET_ENGINE_PNR)/eco.odb \
		$(foreach corner,SS TT FF,$(SET_ENGINE_PNR)/set_engine_$(corner).lib) flow/set_engine/abstract.tcl
	$(SET_ENGINE_LAYOUT) flow/set_engine/abstract.tcl > $(@D)/abstract.log 2>&1 || { tail -n 30 $(@D)/abstract.log; exit 1; }
	@cat $(@D)/README.txt | head -8
$(SET_ENGINE_PNR)/README.txt: $(SET_ENGINE_PNR)/set_engine.lef ;

# routed picture
$(SET_ENGINE_PNR)/routed.png: $(SET_ENGINE_PNR)/eco.def flow/set_engine/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/set_engine/picture.tcl \
		> $(SET_ENGINE_PNR)/routed_picture.log 2>&1 || { tail -n 20 $(SET_ENGINE_PNR)/routed_picture.log; exit 1; }
	@test -s $@

# static drop of the placed grid at an assumed activity
ir-estimate-set_engine: $(SET_ENGINE_PNR)/place.odb flow/set_engine/ir_estimate.tcl
	$(SET_ENGINE_LAYOUT) flow/set_engine/ir_estimate.tcl > $(SET_ENGINE_PNR)/ir_estimate.log 2>&1 || { tail -n 30 $(SET_ENGINE_PNR)/ir_estimate.log; exit 1; }
	@cat $(SET_ENGINE_PNR)/reports/ir_estimate.rpt

# picture, by openroad from the DEF
$(SET_ENGINE_PNR)/placed.png: $(SET_ENGINE_PNR)/placed.def flow/set_engine/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/set_engine/picture.tcl \
		> $(SET_ENGINE_PNR)/picture.log 2>&1 || { tail -n 20 $(SET_ENGINE_PNR)/picture.log; exit 1; }
	@test -s $@

# floorplan and scan targets
check-floorplan-set_engine: $(SET_ENGINE_PNR)/floorplan.def $(SET_ENGINE_PNR)/placed.def
	$(SET_ENGINE_CHECK) --floorplan $(SET_ENGINE_PNR)/floorplan.def --placed $(SET_ENGINE_PNR)/placed.def

# the check must fail on a DEF with known faults
check-floorplan-set_engine-bad:
	@mkdir -p $(SET_ENGINE_PNR)
	@$(SET_ENGINE_CHECK) --floorplan tests/cases/set_engine_bad_floorplan.def \
		--placed tests/cases/set_engine_bad_floorplan.def > $(SET_ENGINE_PNR)/check_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(SET_ENGINE_PNR)/check_bad.log; \
		echo "the floorplan check gave $$status on a DEF with known faults, not 1"; exit 1; fi; \
	echo "the floorplan check rejects the bad case with $$(grep -c '^FAIL' $(SET_ENGINE_PNR)/check_bad.log) faults"

check: check-floorplan-set_engine-bad

# early sign-off of the constraints and taps on the placed DEF
early-layout-set_engine: $(SET_ENGINE_PNR)/placed.def
	signoff run signoff/set_engine.toml -j 4 --early $(SET_ENGINE_PNR)/placed.def --out $(SET_ENGINE_PNR)/early
