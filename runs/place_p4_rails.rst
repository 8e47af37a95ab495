.. ============================================================================
.. place_p4_rails.rst : rows beside the macros lost their rails
.. ============================================================================

======================================
Run p4: rows beside the macros
======================================

The placed-design check failed on the grid of run p3::

    check_power_grid VDD: PSM-0069, 269 cells not connected

Rows that ended 0.1 um below an R0 macro lost their Metal1 rail to the
macro's obstruction, and capture registers had been placed on them. The
floorplan now cuts every row within 1 um of a macro edge
(cut_rows -halo_width_y 1.0), and check_power_grid passes on VDD and VSS in
both modes.

Timing moved with the small placement change: repair ended at -1.760 ns with
85 endpoints (p3: 22), mostly paths from src_sof into the writer, which the
RTL change recorded for p3 removed.
