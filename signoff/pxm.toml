# ============================================================================
# pxm.toml : sign-off configuration of the pxm level
# ============================================================================
include = "signoff/pxm.limits.toml"
design  = "design.json"

[files]
synth = "build/pxm/base/results/ihp-sg13g2/pxm/base/1_2_yosys.v"
odb   = "build/pxm/base/results/ihp-sg13g2/pxm/base/6_final.odb"
gds   = "build/pxm/base/results/ihp-sg13g2/pxm/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["flow/pxm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/pxm_shift.sdc"]
