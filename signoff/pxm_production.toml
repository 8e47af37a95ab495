# ============================================================================
# pxm_production.toml : sign-off configuration of the production revision
# ============================================================================
# The production revision is an ECO on the signed-off base database. Its
# constraints add the production limits (60 ps of hold uncertainty, 0.8 ns
# of transition on core nets) to the base ones.
include = ["signoff/pxm.limits.toml", "signoff/power.toml", "signoff/logic.toml"]
design  = "design.json"

[files]
synth = "build/pxm/base/results/ihp-sg13g2/pxm/base/1_2_yosys.v"
odb   = "build/pxm/production/results/6_final.odb"
gds   = "build/pxm/production/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["eco/pxm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/pxm_shift.sdc"]

# ============================================================================
# Frozen design
# ============================================================================
# Function, macros, pins, clock-tree topology and power grid stay as in the
# base revision. Cells may be resized or added, so placement is bounded by
# the goals below instead of being frozen.
[frozen]
start  = "build/pxm/base/results/ihp-sg13g2/pxm/base/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "The production limits came after netlist freeze: only sizes and buffers may change, on the base revision's clock trees, pins and grid."

# ============================================================================
# Allowance of the ECO
# ============================================================================
# At most 2% of the base revision's standard cells may move. The base count
# is the final count less the cells that the ECO added, plus those removed.
[[goal]]
figure = "cells_moved_pct"
value  = "cells_moved * 100.0 / (placed_cells - cells_added + cells_removed)"
max    = 2.0

# Added area stays under 3% of the base revision's cell area, 1,243,567.9872
# um2 in the final database of run r12 (the standard cells without fill, as
# sign-off's cell_area_um2 counts them).
[[goal]]
figure = "cell_area_added_pct"
value  = "(cell_area_um2 - 1243567.9872) * 100.0 / 1243567.9872"
max    = 3.0

# ============================================================================
# Timing
# ============================================================================
[[timing.macro_pin]]
name   = ["u_bank_*.u_sram.u_macro/A_DOUT*", "u_table_*.u_sram.u_macro/A_DOUT*"]
reason = "The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the pF, 64 fF written in farads, which no load meets; the constraints of both modes set 64 fF (set_max_capacitance 0.064) on each of these pins, and each output drives one capture register beside the pin."

# ============================================================================
# Decks
# ============================================================================
# As in the base configuration: the kit's main rules only.
[decks]
extra_rules = false
