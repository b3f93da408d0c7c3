# hand-off views of both levels, collected under build/handoff with a
# manifest
# The partition's abstract and timing views come from layout_set_engine.mk.
# The top's abstract and timing views, the resolved SDC of each level, mode
# and corner and the port timing that the views are compared with are laypnr
# sessions here, one corner a session. Each session's log stands beside its
# result. Their shared scripts are in flow/handoff and not in flow/common,
# whose every file each layout stage depends on.
HANDOFF := build/handoff
HANDOFF_LAYOUT := laypnr -threads 4 -no_init -exit
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_FILES :=

.PHONY: handoff views-pasiphae_acl check-arcs

handoff: $(HANDOFF)/MANIFEST.txt

views-pasiphae_acl: $(TOP_PNR)/pasiphae_acl.lef $(TOP_PNR)/README.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_PNR)/pasiphae_acl_$(corner).lib)

# the top's functional SDC without driving cells, for its timing views
TOP_VIEW_SDC := $(TOP_PNR)/views/pasiphae_acl.func.sdc
$(TOP_VIEW_SDC): constraints/pasiphae_acl.func.sdc scripts/sdc_copy.py
	python3 scripts/sdc_copy.py --drop set_driving_cell $< $@

# the top's timing views, with the partition's view of the same corner inside
$(TOP_PNR)/pasiphae_acl_%.lib: $(TOP_PNR)/final.odb $(TOP_PNR)/pasiphae_acl.%.spef $(SET_ENGINE_PNR)/set_engine_%.lib \
		$(TOP_PARTITION_LEF) $(TOP_VIEW_SDC) constraints/pasiphae_acl.scan_ports.sdc constraints/longlife.sdc \
		$(TOP_SETTINGS) flow/handoff/read_routed.tcl flow/pasiphae_acl/views.tcl
	VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEW_SDC) $(TOP_ENV) $(HANDOFF_LAYOUT) flow/pasiphae_acl/views.tcl \
		> $(TOP_PNR)/views_$*.log 2>&1 || { tail -n 30 $(TOP_PNR)/views_$*.log; exit 1; }
	@test -s $@

# the top's abstract, with the supply pins under the bumps
$(TOP_PNR)/pasiphae_acl.lef: $(TOP_PNR)/final.odb $(TOP_PNR)/bumps_VDD.vsrc $(TOP_PNR)/bumps_VSS.vsrc \
		$(TOP_PNR)/power_sources.toml $(TOP_PARTITION_LEF) $(TOP_SETTINGS) flow/pasiphae_acl/abstract.tcl
	$(HANDOFF_LAYOUT) flow/pasiphae_acl/abstract.tcl > $(TOP_PNR)/abstract.log 2>&1 || { tail -n 30 $(TOP_PNR)/abstract.log; exit 1; }
	@grep -h "^abstract:" $(TOP_PNR)/abstract.log
$(TOP_PNR)/README.txt: $(TOP_PNR)/pasiphae_acl.lef ;
$(TOP_PNR)/bumps_VDD.vsrc $(TOP_PNR)/bumps_VSS.vsrc: $(TOP_PNR)/pdn.odb ;

# resolved SDC of each level, mode and corner
# Each mode's files are read on the final database with its parasitics, as
# sign-off reads them, and written back with every figure resolved.
HANDOFF_DATABASE_set_engine := $(SET_ENGINE_PNR)/eco.odb
HANDOFF_DATABASE_pasiphae_acl := $(TOP_PNR)/final.odb
HANDOFF_SDC_set_engine_func := constraints/set_engine.func.sdc
HANDOFF_SDC_set_engine_shift := constraints/set_engine.shift.sdc
HANDOFF_SDC_pasiphae_acl_func := constraints/pasiphae_acl.func.sdc constraints/pasiphae_acl.scan_ports.sdc
HANDOFF_SDC_pasiphae_acl_shift := constraints/pasiphae_acl.shift.sdc constraints/pasiphae_acl.scan_ports.sdc
HANDOFF_PARTITION_set_engine :=
HANDOFF_PARTITION_pasiphae_acl = $(TOP_PARTITION_LEF) $(SET_ENGINE_PNR)/set_engine_$(1).lib

define resolved_sdc
build/pnr/$(1)/sdc/$(1).$(2).$(3).sdc: $(HANDOFF_DATABASE_$(1)) build/pnr/$(1)/$(1).$(3).spef \
		$(HANDOFF_SDC_$(1)_$(2)) constraints/longlife.sdc $(call HANDOFF_PARTITION_$(1),$(3)) \
		flow/$(1)/settings.tcl flow/handoff/read_routed.tcl flow/handoff/resolved_sdc.tcl
	@mkdir -p $$(@D)
	SDC_LEVEL=$(1) SDC_CORNER=$(3) SDC_DATABASE=$(HANDOFF_DATABASE_$(1)) SDC_FILES="$(HANDOFF_SDC_$(1)_$(2))" SDC_OUT=$$@ \
		$(TOP_ENV) $(HANDOFF_LAYOUT) flow/handoff/resolved_sdc.tcl > $$(@D)/$(1).$(2).$(3).log 2>&1 \
		|| { tail -n 30 $$(@D)/$(1).$(2).$(3).log; exit 1; }
	@test -s $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call resolved_sdc,$(level),$(mode),$(corner))))))

# port timing of each level and corner, as its timing view was written
ARCS_BUILD := build/targets/arcs
ARC_SDC_set_engine := constraints/set_engine.func.sdc
ARC_SDC_pasiphae_acl := $(TOP_VIEW_SDC) constraints/pasiphae_acl.scan_ports.sdc
ARC_VIEW_set_engine = $(SET_ENGINE_PNR)/set_engine_$(1).lib
ARC_VIEW_pasiphae_acl = $(TOP_PNR)/pasiphae_acl_$(1).lib

define arc_timing
$(ARCS_BUILD)/$(1)_$(2).tsv: $(HANDOFF_DATABASE_$(1)) build/pnr/$(1)/$(1).$(2).spef $(ARC_SDC_$(1)) \
		constraints/longlife.sdc $(call HANDOFF_PARTITION_$(1),$(2)) flow/$(1)/settings.tcl \
		flow/handoff/read_routed.tcl scripts/arc_timing.tcl
	@mkdir -p $$(@D)
	ARC_LEVEL=$(1) ARC_CORNER=$(2) ARC_DATABASE=$(HANDOFF_DATABASE_$(1)) ARC_SDC="$(ARC_SDC_$(1))" ARC_OUT=$$@ \
		$(TOP_ENV) $(HANDOFF_LAYOUT) scripts/arc_timing.tcl > $(ARCS_BUILD)/$(1)_$(2).log 2>&1 \
		|| { tail -n 30 $(ARCS_BUILD)/$(1)_$(2).log; exit 1; }
ARC_CASES += --case $(1) $(2) $(call ARC_VIEW_$(1),$(2)) $(ARCS_BUILD)/$(1)_$(2).tsv
ARC_INPUTS += $(call ARC_VIEW_$(1),$(2)) $(ARCS_BUILD)/$(1)_$(2).tsv
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call arc_timing,$(level),$(corner)))))

# each view's port arcs against the level's own timing
# The report is kept only when the comparison passes.
check-arcs: $(ARCS_BUILD)/report.txt
$(ARCS_BUILD)/report.txt: $(ARC_INPUTS) $(VIEWS_SETTINGS) scripts/compare_arcs.py signoff/pending
	@python3 scripts/compare_arcs.py $(ARC_CASES) > $@.part 2>&1; status=$$?; cat $@.part; \
		if [ $$status -ne 0 ]; then echo "the views disagree with their levels' timing, see $@.part"; exit $$status; fi; \
		mv $@.part $@

# collection
# handoff_copy SOURCE,TARGET copies one file into the hand-off folder.
define handoff_copy
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(2)
endef
handoff_file = $(eval $(call handoff_copy,$(1),$(HANDOFF)/$(2)))

# partition
$(call handoff_file,$(SET_ENGINE_PNR)/set_engine.gds,set_engine/gds/set_engine.gds)
$(call handoff_file,$(SET_ENGINE_PNR)/set_engine.lef,set_engine/lef/set_engine.lef)
$(call handoff_file,$(SET_ENGINE_PNR)/README.txt,set_engine/lef/README.txt)
$(call handoff_file,$(SET_ENGINE_PNR)/final.v,set_engine/netlist/set_engine.v)

# top
$(call handoff_file,$(TOP_PNR)/pasiphae_acl.gds,pasiphae_acl/gds/pasiphae_acl.gds)
$(call handoff_file,$(TOP_PNR)/pasiphae_acl.lef,pasiphae_acl/lef/pasiphae_acl.lef)
$(call handoff_file,$(TOP_PNR)/README.txt,pasiphae_acl/lef/README.txt)
$(call handoff_file,$(TOP_PNR)/final.v,pasiphae_acl/netlist/pasiphae_acl.v)

# both levels: timing views, parasitics, source and resolved SDC
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_file,build/pnr/$(level)/$(level)_$(corner).lib,$(level)/liberty/$(level)_$(corner).lib)\
	$(call handoff_file,build/pnr/$(level)/$(level).$(corner).spef,$(level)/spef/$(level).$(corner).spef)\
	$(foreach mode,$(HANDOFF_MODES),\
		$(call handoff_file,build/pnr/$(level)/sdc/$(level).$(mode).$(corner).sdc,$(level)/sdc/$(level).$(mode).$(corner).sdc))))
$(foreach sdc,set_engine.func set_engine.shift longlife,$(call handoff_file,constraints/$(sdc).sdc,set_engine/sdc/source/$(sdc).sdc))
$(foreach sdc,pasiphae_acl.func pasiphae_acl.shift pasiphae_acl.scan_ports longlife,\
	$(call handoff_file,constraints/$(sdc).sdc,pasiphae_acl/sdc/source/$(sdc).sdc))
$(call handoff_file,$(ARCS_BUILD)/report.txt,liberty_check.txt)

# set-up script of the long-life views
$(call handoff_file,flow/setup_views.tcl,set_engine/setup/setup_views.tcl)
$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_file,build/views/longlife_$(corner).tcl,set_engine/setup/longlife_$(corner).tcl))
HANDOFF_FILES += $(HANDOFF)/set_engine/setup/README.txt
$(HANDOFF)/set_engine/setup/README.txt: tools/synth.mk tools/handoff.mk
	@mkdir -p $(@D)
	@printf '%s\n' \
		"The long-life views are derived from the installed ASAP7 kit at build time by" \
		"    tclsh flow/setup_views.tcl build/views" \
		"with FLOW_HOME naming the flow's install folder (here $(FLOW_HOME))." \
		"The make rule is 'make views' (build/views/longlife_SS.tcl in tools/synth.mk)." \
		"It copies the kit's NLDM cell views of SS, TT and FF and the typical SRAM views" \
		"to build/views/lib and writes build/views/longlife_CORNER.tcl for each corner," \
		"with the derates, the transition limits and the trunk layers that" \
		"constraints/longlife.sdc and the layout read. longlife_SS.tcl, longlife_TT.tcl" \
		"and longlife_FF.tcl here are the ones of this build." > $@

# The flat netlist holds the partition's module and then the top's, for
# flat timing of the top with its six partition copies.
HANDOFF_FILES += $(HANDOFF)/pasiphae_acl/netlist/pasiphae_acl_flat.v
$(HANDOFF)/pasiphae_acl/netlist/pasiphae_acl_flat.v: $(SET_ENGINE_PNR)/final.v $(TOP_PNR)/final.v
	@mkdir -p $(@D)
	cat $^ > $@.part
	@modules=$$(grep -h '^module ' $@.part | awk '{print $$2}' | sort | uniq -d); \
		if [ -n "$$modules" ]; then echo "modules defined twice: $$modules"; rm -f $@.part; exit 1; fi
	@mv $@.part $@

# sign-off reports and sign-off's own extraction
# A level whose sign-off folder holds no report keeps none here, and the
# manifest then says that it has no whole run.
.PHONY: handoff-signoff
handoff-signoff:
	@for level in $(LEVELS); do \
		mkdir -p $(HANDOFF)/$$level/signoff; \
		for file in report.json report.txt $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef); do \
			source=build/signoff/$$level/$$file; target=$(HANDOFF)/$$level/signoff/$$(basename $$file); \
			if [ ! -f $$source ]; then rm -f $$target; \
			elif ! cmp -s $$source $$target; then cp $$source $$target; fi; \
		done; \
	done

# The manifest is written again on every run, because the checkout and the
# sign-off reports can change without a file here changing. Each part of the
# folder is given with its revisions and the sign-off configurations whose
# verdict it carries.
HANDOFF_PARTS := --part set_engine 1.1.3 set_engine --part pasiphae_acl 1.1.3 pasiphae_acl \
	--part liberty_check.txt 1.1.3 set_engine,pasiphae_acl
.PHONY: $(HANDOFF)/MANIFEST.txt
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) handoff-signoff
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --signoff build/signoff $(HANDOFF_PARTS)
