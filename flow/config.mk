# ============================================================================
# config.mk : ORFS settings for pxm synthesis
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RTL_DIR     ?= $(PROJECT_DIR)/rtl
BUILD_DIR   ?= $(PROJECT_DIR)/build/pxm

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = pxm
export DESIGN_NICKNAME = pxm
export PLATFORM        = ihp-sg13g2
export FLOW_VARIANT    = base
export WORK_HOME       = $(BUILD_DIR)/base
export NUM_CORES       = 4

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE           = $(PROJECT_DIR)/flow/pxm_func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
SRAM      = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_DIR  = $(FLOW_HOME)/platforms/$(PLATFORM)

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
# The slang front end black-boxes Liberty cells only when this list is set.
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 9434
# Read by the ORFS floorplan only; flow/floorplan.tcl removes the buffers.
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIER_SEPARATOR   = .

# The RTL instantiates sg13g2_slgcp_1 for every clock gate, and the platform
# lists it as dont_use. Override the whole list to free that cell.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
