# ============================================================================
# backend.mk : clock trees, routing and final views of pxm
# ============================================================================

# Included at the end of the Makefile, whose stamp and stage rules it uses.

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAME    := RM_IHPSG13_1P_1024x64_c2_bm_bist
OBJECTS      := $(BUILD_DIR)/base/objects/ihp-sg13g2/pxm/base
REPORT_TCL   := flow/clock_report.tcl flow/timing_report.tcl

.PHONY: cts route eco finish gds

# ============================================================================
# Content stamps
# ============================================================================
$(eval $(call stamp,cts,$(RESULTS)/3_4_placed.odb flow/cts.tcl $(REPORT_TCL) $(FLOW_COMMON)))
$(eval $(call stamp,grt,$(RESULTS)/4_cts.odb flow/global_route.tcl flow/route_checks.tcl $(REPORT_TCL) $(FLOW_COMMON)))
$(eval $(call stamp,drt,$(RESULTS)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON)))
$(eval $(call stamp,eco,$(RESULTS)/5_2_route.odb flow/eco.tcl flow/extract.tcl $(REPORT_TCL) $(FLOW_COMMON)))
$(eval $(call stamp,eco2,$(RESULTS)/5_3_eco.odb flow/eco_round2.tcl flow/extract.tcl $(REPORT_TCL) $(FLOW_COMMON)))
$(eval $(call stamp,eco3,$(RESULTS)/5_4_eco.odb flow/eco_round3.tcl flow/extract.tcl $(REPORT_TCL) $(FLOW_COMMON)))
$(eval $(call stamp,eco4,$(RESULTS)/5_5_eco.odb flow/eco_slew.tcl flow/slew_round.tcl flow/slew_repair.tcl flow/extract_db.tcl $(REPORT_TCL) $(FLOW_COMMON)))
$(eval $(call stamp,eco5,$(RESULTS)/5_6_eco.odb flow/eco_gates.tcl flow/slew_repair.tcl flow/extract_db.tcl $(REPORT_TCL) $(FLOW_COMMON)))
$(eval $(call stamp,eco6,$(RESULTS)/5_7_eco.odb flow/eco_hold.tcl flow/slew_repair.tcl flow/extract_db.tcl $(REPORT_TCL) $(FLOW_COMMON)))
$(eval $(call stamp,final,$(RESULTS)/5_8_eco.odb flow/finish.tcl $(REPORT_TCL) $(FLOW_COMMON)))

# ============================================================================
# Clock trees and routing
# ============================================================================
cts:   $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_2_route.odb
eco:   $(RESULTS)/5_8_eco.odb

$(eval $(call stage,4_cts.odb,flow/cts.tcl,cts))
$(eval $(call stage,5_1_grt.odb,flow/global_route.tcl,grt))
$(eval $(call stage,5_2_route.odb,flow/detail_route.tcl,drt))
$(eval $(call stage,5_3_eco.odb,flow/eco.tcl,eco))
$(eval $(call stage,5_4_eco.odb,flow/eco_round2.tcl,eco2))
$(eval $(call stage,5_5_eco.odb,flow/eco_round3.tcl,eco3))
$(eval $(call stage,5_6_eco.odb,flow/eco_slew.tcl,eco4))
$(eval $(call stage,5_7_eco.odb,flow/eco_gates.tcl,eco5))
$(eval $(call stage,5_8_eco.odb,flow/eco_hold.tcl,eco6))

# ============================================================================
# Final database, reports and picture
# ============================================================================
finish: $(RESULTS)/6_final.gds

# The picture needs a Qt platform.
$(RESULTS)/6_final.odb: $(STAMPS)/final.sum
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }

$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.odb

# ============================================================================
# GDS
# ============================================================================
# The technology file names its LEFs relative to the DEF's folder: a DEF
# streamed from elsewhere loses its vias with only a warning.
gds: $(RESULTS)/6_final.gds

$(OBJECTS)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(OBJECTS)
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(OBJECTS)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(RESULTS) \
	    --lef-files $(OBJECTS)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	                $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

# The DEF's rule has no recipe, so make does not see it change when the final
# database is rebuilt over an old GDS: the GDS names the database too.
# The SRAM's GDS holds empty bit-cell placeholders, which the merge may keep.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(OBJECTS)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=pxm -rd in_def=$(RESULTS)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds" \
	    -rd seal_file="" -rd layer_map="" -rd out_file=$(RESULTS)/6_1_merged.gds \
	    -rd tech_file=$(OBJECTS)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	mv $(RESULTS)/6_1_merged.gds $@

# ============================================================================
# Production revision
# ============================================================================
# An ECO on the signed-off base database (eco/production.tcl), with its own
# views and GDS under the production folder.
PRODUCTION := $(BUILD_DIR)/production/results
PRODUCTION_OBJECTS := $(BUILD_DIR)/production/objects

.PHONY: production signoff-production

$(eval $(call stamp,production,$(RESULTS)/6_final.odb eco/production.tcl eco/production_round.tcl eco/pxm_func.sdc flow/slew_repair.tcl flow/extract_db.tcl flow/route_checks.tcl $(REPORT_TCL) $(FLOW_COMMON)))

production: $(PRODUCTION)/6_final.gds

$(PRODUCTION)/6_final.odb: $(STAMPS)/production.sum
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(PRODUCTION_CORES) eco/production.tcl > $(LOGS)/production.log 2>&1 || { tail -20 $(LOGS)/production.log; exit 1; }

$(PRODUCTION)/6_final.def $(PRODUCTION)/6_final.v: $(PRODUCTION)/6_final.odb

$(PRODUCTION_OBJECTS)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(PRODUCTION_OBJECTS)
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PRODUCTION_OBJECTS)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(PRODUCTION) \
	    --lef-files $(PRODUCTION_OBJECTS)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	                $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef \
	    --map-files $(PLATFORM_DIR)/sg13g2.map

$(PRODUCTION)/6_final.gds: $(PRODUCTION)/6_final.odb $(PRODUCTION)/6_final.def $(PRODUCTION_OBJECTS)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=pxm -rd in_def=$(PRODUCTION)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds" \
	    -rd seal_file="" -rd layer_map="" -rd out_file=$(PRODUCTION)/6_1_merged.gds \
	    -rd tech_file=$(PRODUCTION_OBJECTS)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/production_gds.log 2>&1 || { tail -20 $(LOGS)/production_gds.log; exit 1; }
	mv $(PRODUCTION)/6_1_merged.gds $@

# Sign-off of the production revision, then the own checks on its database
signoff-production: production power-sources
	$(call signoff_beside,signoff/pxm_production.toml,$(CURDIR)/build/checks_production,REVISION=production \
	    CHECK_ODB=$(PRODUCTION)/6_final.odb CHECK_GDS=$(PRODUCTION)/6_final.gds \
	    CHECK_SPEF_SLOW=$(CURDIR)/build/signoff/pxm_production/parasitics/slow_1p08V_125C.spef \
	    CHECK_SPEF_FAST=$(CURDIR)/build/signoff/pxm_production/parasitics/fast_1p32V_m40C.spef)

# ============================================================================
# Hand-off views
# ============================================================================
# Routed database, GDS, abstract LEF, netlist, SPEF of each corner, a
# Liberty view of each corner, the constraints, and the sign-off report and
# own-check logs of the run that signed the revision off, for each revision.
# The production folder also holds the ECO scripts. SHA256SUMS lists every
# file of the folder.
.PHONY: handoff handoff-production

# handoff_rules(folder, database, GDS, functional SDC, shift SDC, sign-off folder, check folder, scripts)
define handoff_rules
$(1)/pxm.lef: $(2) flow/handoff_views.tcl
	@mkdir -p $(LOGS)
	PXM_ODB=$(2) PXM_OUT=$(1) $$(OPENROAD) flow/handoff_views.tcl > $(LOGS)/handoff_$$(notdir $(1)).log 2>&1 || { tail -20 $(LOGS)/handoff_$$(notdir $(1)).log; exit 1; }
	cp $(2) $(1)/pxm.odb
	cp $(basename $(2)).def $(1)/pxm.def
	cp $(3) $(1)/pxm.gds
	scripts/inline_sdc.py $(4) > $(1)/pxm_func.sdc
	scripts/inline_sdc.py $(5) > $(1)/pxm_shift.sdc

$(1)/pxm_%.lib: $(1)/pxm.lef flow/handoff_liberty.tcl
	PXM_ODB=$(2) PXM_OUT=$(1) PXM_SDC=$(CURDIR)/$(4) PXM_CORNER=$$* $$(OPENROAD) flow/handoff_liberty.tcl > $(LOGS)/handoff_$$(notdir $(1))_$$*.log 2>&1 || { tail -20 $(LOGS)/handoff_$$(notdir $(1))_$$*.log; exit 1; }

# The report and logs must come from a sign-off of this database: a missing
# report or check log stops the target.
$(1)/SHA256SUMS: $(foreach corner,slow typ fast,$(1)/pxm_$(corner).lib) FORCE
	@test -s $(6)/report.json || { echo "no sign-off report in $(6)"; exit 1; }
	@test -n "$$$$(ls $(7)/*.log 2>/dev/null)" || { echo "no own-check logs in $(7)"; exit 1; }
	rm -rf $(1)/signoff $(1)/checks $(1)/eco
	mkdir -p $(1)/signoff $(1)/checks
	cp $(6)/report.json $(1)/signoff/
	cp $(7)/*.log $(1)/checks/
	$(if $(8),mkdir -p $(1)/eco && cp $(8) $(1)/eco/)
	cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
endef

HANDOFF            := $(BUILD_DIR)/handoff/base
HANDOFF_PRODUCTION := $(BUILD_DIR)/handoff/production

$(eval $(call handoff_rules,$(HANDOFF),$(RESULTS)/6_final.odb,$(RESULTS)/6_final.gds,flow/pxm_func.sdc,flow/pxm_shift.sdc,$(CURDIR)/build/signoff/pxm,$(CURDIR)/build/checks,))
$(eval $(call handoff_rules,$(HANDOFF_PRODUCTION),$(PRODUCTION)/6_final.odb,$(PRODUCTION)/6_final.gds,eco/pxm_func.sdc,eco/pxm_shift.sdc,$(CURDIR)/build/signoff/pxm_production,$(CURDIR)/build/checks_production,$(wildcard eco/*.tcl eco/*.sdc eco/*.patch)))

handoff: $(RESULTS)/6_final.gds $(HANDOFF)/SHA256SUMS
handoff-production: $(PRODUCTION)/6_final.gds $(HANDOFF_PRODUCTION)/SHA256SUMS
