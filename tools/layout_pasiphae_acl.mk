# layout of the top pasiphae_acl: floorplan, power grid with bumps, placement,
# global route, drop analysis, picture and the floorplan check
# Each stage is one laypnr session on four threads, from the database of the
# stage before. Its log is the stage's .log in the build folder.
TOP_PNR := build/pnr/pasiphae_acl
TOP_LAYOUT := laypnr -threads 4 -no_init -exit
TOP_PARTITION_LEF := build/pnr/set_engine/set_engine.lef
TOP_SETTINGS := flow/pasiphae_acl/settings.tcl flow/pasiphae_acl/read_design.tcl $(wildcard flow/common/*.tcl)

.PHONY: layout-pasiphae_acl floorplan-pasiphae_acl pdn-pasiphae_acl place-pasiphae_acl \
	groute-pasiphae_acl ir-pasiphae_acl picture-pasiphae_acl early-layout-pasiphae_acl \
	check-floorplan-pasiphae_acl check-floorplan-pasiphae_acl-bad

layout-pasiphae_acl: $(TOP_PNR)/grouted.odb $(TOP_PNR)/reports/ir_VDD.csv $(TOP_PNR)/placed.png
floorplan-pasiphae_acl: $(TOP_PNR)/floorplan.odb
pdn-pasiphae_acl: $(TOP_PNR)/pdn.odb
place-pasiphae_acl: $(TOP_PNR)/placed.odb
groute-pasiphae_acl: $(TOP_PNR)/grouted.odb
ir-pasiphae_acl: $(TOP_PNR)/reports/ir_VDD.csv
picture-pasiphae_acl: $(TOP_PNR)/placed.png

check: check-floorplan-pasiphae_acl check-floorplan-pasiphae_acl-bad

# stages
$(TOP_PNR)/floorplan.odb: build/synth/pasiphae_acl/synth.v $(TOP_PARTITION_LEF) \
		constraints/pasiphae_acl.func.sdc constraints/longlife.sdc build/views/longlife_SS.tcl \
		$(TOP_SETTINGS) flow/pasiphae_acl/floorplan.tcl
	@mkdir -p $(@D)
	$(TOP_LAYOUT) flow/pasiphae_acl/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -n 30 $(@D)/floorplan.log; exit 1; }
	@grep -h "^floorplan:" $(@D)/floorplan.log

$(TOP_PNR)/pdn.odb: $(TOP_PNR)/floorplan.odb $(TOP_SETTINGS) flow/pasiphae_acl/pdn.tcl
	$(TOP_LAYOUT) flow/pasiphae_acl/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -n 30 $(@D)/pdn.log; exit 1; }
	@grep -h "^bumps:\|PSM-0040" $(@D)/pdn.log

$(TOP_PNR)/placed.odb: $(TOP_PNR)/pdn.odb $(TOP_SETTINGS) flow/pasiphae_acl/place.tcl
	$(TOP_LAYOUT) flow/pasiphae_acl/place.tcl > $(@D)/place.log 2>&1 || { tail -n 30 $(@D)/place.log; exit 1; }
	@grep -h "^region\|^wns\|^tns" $(@D)/place.log $(@D)/reports/place_timing.rpt

$(TOP_PNR)/grouted.odb: $(TOP_PNR)/placed.odb $(TOP_SETTINGS) flow/pasiphae_acl/groute.tcl
	$(TOP_LAYOUT) flow/pasiphae_acl/groute.tcl > $(@D)/groute.log 2>&1 || { tail -n 30 $(@D)/groute.log; exit 1; }
	@grep -h "^groute:\|^wns\|^tns" $(@D)/groute.log $(@D)/reports/groute_timing.rpt

# static drop from the bumps, at the partitions' estimated power
$(TOP_PNR)/reports/ir_VDD.csv: $(TOP_PNR)/placed.odb $(TOP_SETTINGS) flow/pasiphae_acl/ir.tcl
	$(TOP_LAYOUT) flow/pasiphae_acl/ir.tcl > $(TOP_PNR)/ir.log 2>&1 || { tail -n 30 $(TOP_PNR)/ir.log; exit 1; }
	@grep -h "^ir:\|Net  \|Percentage drop" $(TOP_PNR)/ir.log

$(TOP_PNR)/floorplan.def: $(TOP_PNR)/floorplan.odb ;
$(TOP_PNR)/placed.def: $(TOP_PNR)/placed.odb ;
$(TOP_PNR)/grouted.def: $(TOP_PNR)/grouted.odb ;
$(TOP_PNR)/power_sources.toml: $(TOP_PNR)/pdn.odb ;

# picture, by openroad from the DEF
$(TOP_PNR)/placed.png: $(TOP_PNR)/placed.def flow/pasiphae_acl/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/pasiphae_acl/picture.tcl \
		> $(TOP_PNR)/picture.log 2>&1 || { tail -n 20 $(TOP_PNR)/picture.log; exit 1; }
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
