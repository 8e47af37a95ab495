# ============================================================================
# pxm.toml : sign-off configuration of the pxm level
# ============================================================================
include = ["signoff/pxm.limits.toml", "signoff/power.toml", "signoff/logic.toml"]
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

# ============================================================================
# Timing
# ============================================================================
[[timing.macro_pin]]
name   = ["u_bank_*.u_sram.u_macro/A_DOUT*", "u_table_*.u_sram.u_macro/A_DOUT*"]
reason = "The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the pF, 64 fF written in farads, which no load meets; the constraints of both modes set 64 fF (set_max_capacitance 0.064) on each of these pins, and each output drives one capture register beside the pin."

# ============================================================================
# Generated views
# ============================================================================
# The feed points of the static drop analysis come from the grid.
[[rebuilt]]
committed = "signoff/power.toml"
built     = "build/pxm/power.toml"

# ============================================================================
# Decks
# ============================================================================
# Over 10,000 cells a release runs the kit's main rules only. On this 9 mm2
# core the extra rules ran for over 100 minutes in each of two tiles (run r3)
# and would reach the deck time-out, so every run matches the release.
[decks]
extra_rules = false
