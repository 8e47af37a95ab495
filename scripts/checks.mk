# ============================================================================
# checks.mk : the project's own checks beside signoff
# ============================================================================

RESULTS         ?= $(CURDIR)/build/pxm/base/results/ihp-sg13g2/pxm/base
CHECK_DIR       ?= $(CURDIR)/build/checks
CHECK_ODB       ?= $(RESULTS)/6_final.odb
CHECK_GDS       ?= $(RESULTS)/6_final.gds
CHECK_SPEF_SLOW ?= $(CURDIR)/build/signoff/pxm/parasitics/slow_1p08V_125C.spef
CHECK_SPEF_FAST ?= $(CURDIR)/build/signoff/pxm/parasitics/fast_1p32V_m40C.spef
CHECK_ROUTED    ?= 1
REVISION        ?= base
PYTHON_EXE      ?= python3

CHECK_OPENROAD := timeout 1800 openroad -exit -no_init -threads 4
CHECK_BANNER   := ^\[INFO\|^OpenROAD \|^Features included\|^This program\|^Components of

.PHONY: own-checks scan-shift-sim xprop-sim utilization hold-share topmetal2-check clock-slew

# Inputs are not prerequisites, so that a check never rebuilds a stage: a
# missing database, GDS or SPEF fails the check instead.
own-checks: scan-shift-sim xprop-sim utilization hold-share topmetal2-check clock-slew

# run_check(name, command): the command's status decides, its output stays in the log
define run_check
	@mkdir -p $(CHECK_DIR)
	@echo "== $(1)"
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	    grep -v '$(CHECK_BANNER)' $(CHECK_DIR)/$(1).log; \
	    [ $$status -eq 0 ] || echo "FAIL: $(1) (log $(CHECK_DIR)/$(1).log)"; \
	    exit $$status
endef

scan-shift-sim:
	$(call run_check,scan-shift-sim,scripts/scan_shift_sim.sh $(CHECK_ODB) $(CHECK_DIR)/scan)

xprop-sim:
	$(call run_check,xprop-sim,XPROP_DIR=$(CHECK_DIR)/xprop scripts/xprop_sim.sh)

utilization:
	$(call run_check,utilization,PXM_ODB=$(CHECK_ODB) PXM_ROUTED=$(CHECK_ROUTED) \
	    $(CHECK_OPENROAD) scripts/utilization.tcl)

hold-share:
	$(call run_check,hold-share,PXM_ODB=$(CHECK_ODB) PXM_REVISION=$(REVISION) \
	    $(CHECK_OPENROAD) scripts/hold_share.tcl)

topmetal2-check:
	$(call run_check,topmetal2-check,timeout 1800 $(PYTHON_EXE) scripts/topmetal2_check.py $(CHECK_GDS) pxm)

clock-slew:
	$(call run_check,clock-slew,PXM_ODB=$(CHECK_ODB) PXM_SPEF_SLOW=$(CHECK_SPEF_SLOW) \
	    PXM_SPEF_FAST=$(CHECK_SPEF_FAST) timeout 7200 openroad -exit -no_init -threads 4 scripts/clock_slew.tcl)
