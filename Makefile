# ============================================================================
# Makefile : pxm implementation flow
# ============================================================================

BUILD_DIR ?= $(CURDIR)/build/pxm
RTL_DIR   ?= $(CURDIR)/rtl
NUM_CORES ?= 12

RESULTS := $(BUILD_DIR)/base/results/ihp-sg13g2/pxm/base
REPORTS := $(BUILD_DIR)/base/reports/ihp-sg13g2/pxm/base
LOGS    := $(BUILD_DIR)/logs
STAMPS  := $(BUILD_DIR)/stamps

export BUILD_DIR
export TMPDIR := /tmp

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk RTL_DIR=$(RTL_DIR) \
            BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)

RTL_FILES   := $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_COMMON := flow/common.tcl flow/pxm_func.sdc

.PHONY: all synth floorplan stitched place place-timing check-floorplan check-placed \
        early ci-check-placed ci-check-floorplan ci-early ci-flow clean-flow FORCE
all: place

.DELETE_ON_ERROR:

# ============================================================================
# Content stamps
# ============================================================================
# A stage reruns only when the content of one of its inputs has changed: each
# stamp is rewritten only when the checksums of its inputs differ. Paths in a
# stamp are relative to the build folder (BUILD/) or the checkout, so that a
# checkout or build folder elsewhere finds its stamps unchanged. The base
# sign-off and the production ECO check the stamps at the same time, so each
# make writes its own temporary file.
define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sums=$$$$(sha256sum $(2) 2>/dev/null) || { echo "missing input of $(1)"; exit 1; }; \
	new=$$@.new.$$$$$$$$; \
	printf '%s\n' "$$$$sums" | sed -e 's|  $(BUILD_DIR)/|  BUILD/|' -e 's|  $(CURDIR)/|  |' > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk flow/pxm_func.sdc))
$(eval $(call stamp,floorplan,$(RESULTS)/1_2_yosys.v flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,macros,$(RESULTS)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON)))
$(eval $(call stamp,pins,$(RESULTS)/2_2_macros.odb flow/pins.tcl $(FLOW_COMMON)))
$(eval $(call stamp,scan,$(RESULTS)/2_3_pins.odb flow/scan_replace.tcl $(FLOW_COMMON)))
$(eval $(call stamp,pdn,$(RESULTS)/2_4_scan.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call stamp,global,$(RESULTS)/2_5_pdn.odb flow/global_place.tcl $(FLOW_COMMON)))
$(eval $(call stamp,stitch,$(RESULTS)/3_2_global.odb flow/scan_chains.tcl flow/scan_stitch.tcl $(FLOW_COMMON)))
$(eval $(call stamp,detail,$(RESULTS)/3_3_scan.odb flow/detail_place.tcl $(FLOW_COMMON)))

# ============================================================================
# Synthesis
# ============================================================================
synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) $@ > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	scripts/count_cells.sh $(REPORTS)/synth_stat.txt | tee $(REPORTS)/1_cell_count.txt

# ============================================================================
# Floorplan: die, macros, pins, scan flops, grid
# ============================================================================
floorplan: $(RESULTS)/2_5_pdn.odb

# stage(odb, script, stamp)
define stage
$(RESULTS)/$(1): $(STAMPS)/$(3).sum
	@mkdir -p $(LOGS)
	$(OPENROAD) $(2) > $(LOGS)/$(basename $(1)).log 2>&1 || { tail -20 $(LOGS)/$(basename $(1)).log; exit 1; }
endef

$(eval $(call stage,2_1_floorplan.odb,flow/floorplan.tcl,floorplan))
$(eval $(call stage,2_2_macros.odb,flow/macros.tcl,macros))
$(eval $(call stage,2_3_pins.odb,flow/pins.tcl,pins))
$(eval $(call stage,2_4_scan.odb,flow/scan_replace.tcl,scan))
$(eval $(call stage,2_5_pdn.odb,flow/pdn.tcl,pdn))

# ============================================================================
# Placement
# ============================================================================
STITCHED := $(RESULTS)/3_3_scan.odb
stitched: $(STITCHED)
place:    $(RESULTS)/3_4_placed.odb

$(eval $(call stage,3_2_global.odb,flow/global_place.tcl,global))
$(eval $(call stage,3_3_scan.odb,flow/scan_chains.tcl,stitch))
$(eval $(call stage,3_4_placed.odb,flow/detail_place.tcl,detail))

place-timing: $(RESULTS)/3_4_placed.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/report_placed.tcl > $(LOGS)/3_5_report.log 2>&1 || { tail -20 $(LOGS)/3_5_report.log; exit 1; }
	@cat $(REPORTS)/3_5_timing_summary.txt

# ============================================================================
# Checks
# ============================================================================
check-placed: $(RESULTS)/3_4_placed.odb
	scripts/check_placed.sh $(RESULTS)/3_4_placed.odb

# Each check writes the run-time copy of the SRAM Liberty (common.tcl), so the
# checks run one after another even under make -j.
check-floorplan: $(RESULTS)/3_4_placed.odb | check-placed
	PXM_ODB=$(RESULTS)/3_4_placed.odb $(OPENROAD) scripts/check_floorplan.tcl

early: $(RESULTS)/3_4_placed.odb
	signoff run signoff/pxm.toml --early $(RESULTS)/3_4_placed.odb -j $(NUM_CORES) --out build/flow/early

# CI stops at the stitched database, ahead of the repair of detailed
# placement. Its cells still lie where global placement put them, so the
# placed-design checks leave out legal placement and the cells' rail contacts.
ci-check-placed: $(STITCHED)
	PXM_STITCHED=1 scripts/check_placed.sh $(STITCHED)

ci-check-floorplan: $(STITCHED) | ci-check-placed
	PXM_ODB=$(STITCHED) $(OPENROAD) scripts/check_floorplan.tcl

ci-early: $(STITCHED)
	signoff run signoff/pxm.toml --early $(STITCHED) -j $(NUM_CORES) --out build/flow/early

# Synthesis through scan stitching, then the placed-design checks
ci-flow: stitched ci-check-placed ci-check-floorplan

clean-flow:
	rm -rf $(BUILD_DIR)

# ============================================================================
# CI
# ============================================================================
# The checks of every landing: sign-off's RTL groups with mutants, the flow
# through global placement and scan stitching with its checks, and the early
# constraint run.
.PHONY: test signoff-rtl route-checks-test antenna-strict-test
test: route-checks-test antenna-strict-test signoff-rtl internal-checks ci-flow ci-early

# The flow's overflow and marker counts on good and bad router output
route-checks-test:
	tclsh tests/route_checks_test.tcl

# The antenna check's verdicts on small good and bad reports
antenna-strict-test:
	python3 tests/antenna_strict_test.py

# The mutants take most of CI's time, so they get threads of their own.
RTL_CORES ?= $(NUM_CORES)
signoff-rtl:
	signoff run signoff/pxm.toml --only lock,design,bench,coverage,mutants -j $(RTL_CORES) --out build/ci/signoff

# ============================================================================
# Sign-off
# ============================================================================
# The whole level from RTL to GDS, sign-off's every check, then the
# project's own checks, for the base revision and then for the production
# revision (signoff-production, flow/backend.mk). The configurations read
# the default build folder.
.PHONY: signoff signoff-base power-sources

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The production ECO runs at a fixed thread count, since the router's result
# depends on it.
PRODUCTION_CORES   ?= 8
BASE_SIGNOFF_CORES := $(shell echo $$(( $(NUM_CORES) > $(PRODUCTION_CORES) + 2 ? $(NUM_CORES) - $(PRODUCTION_CORES) : 2 )))
power-sources: $(BUILD_DIR)/power.toml

$(BUILD_DIR)/power.toml: $(RESULTS)/2_5_pdn.odb scripts/power_sources.tcl
	PXM_ODB=$(RESULTS)/2_5_pdn.odb PXM_OUT=$@ $(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 || { tail -20 $(LOGS)/power_sources.log; exit 1; }

signoff-base: finish power-sources
	$(call signoff_beside,signoff/pxm.toml,$(CHECK_DIR))

# The production ECO needs only the base's final database, so the base
# sign-off runs beside it on the threads that the ECO leaves free. The
# hand-off folders are written once both revisions have passed.
signoff: finish power-sources
	@mkdir -p $(LOGS)
	status=0; \
	$(MAKE) --no-print-directory signoff-base NUM_CORES=$(BASE_SIGNOFF_CORES) > $(LOGS)/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory production || status=1; \
	wait $$base || status=1; \
	cat $(LOGS)/signoff_base.log; \
	$(MAKE) --no-print-directory signoff-production || status=1; \
	[ $$status -ne 0 ] || $(MAKE) --no-print-directory handoff handoff-production || status=1; \
	exit $$status

# ============================================================================
# Later stages, own checks and models
# ============================================================================
include flow/backend.mk
include scripts/checks.mk
include flow/model.mk
