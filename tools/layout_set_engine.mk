# layout of the partition set_engine: floorplan, power grid, scan and placement
# Each stage is one laypnr session on four threads, from the database of the
# stage before. Its log is the stage's .log in the build folder.
SET_ENGINE_PNR := build/pnr/set_engine
SET_ENGINE_LAYOUT := laypnr -threads 4 -no_init -exit
SET_ENGINE_SETTINGS := flow/set_engine/settings.tcl $(wildcard flow/common/*.tcl)
SET_ENGINE_CHECK := python3 scripts/check_floorplan.py --level set_engine \
	--settings flow/set_engine/settings.tcl --limits signoff/set_engine.limits.toml

.PHONY: layout-set_engine floorplan-set_engine pdn-set_engine place-set_engine \
	picture-set_engine check-floorplan-set_engine check-floorplan-set_engine-bad \
	early-layout-set_engine ir-estimate-set_engine

layout-set_engine: $(SET_ENGINE_PNR)/placed.def $(SET_ENGINE_PNR)/placed.png
floorplan-set_engine: $(SET_ENGINE_PNR)/floorplan.odb
pdn-set_engine: $(SET_ENGINE_PNR)/pdn.odb
place-set_engine: $(SET_ENGINE_PNR)/place.odb
picture-set_engine: $(SET_ENGINE_PNR)/placed.png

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
$(SET_ENGINE_PNR)/set_engine.lef: $(SET_ENGINE_PNR)/pdn.odb ;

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
