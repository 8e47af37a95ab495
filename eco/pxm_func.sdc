# ============================================================================
# pxm_func.sdc : functional-mode constraints, production revision
# ============================================================================

# The base constraints with the production limits: 60 ps of hold
# uncertainty and 0.8 ns of transition on core nets.
source [file join [file dirname [file normalize [info script]]] .. flow pxm_func.sdc]

set_clock_uncertainty -hold 0.06 [get_clocks {core_clk fabric_clk}]
set_max_transition 0.8 [current_design]
