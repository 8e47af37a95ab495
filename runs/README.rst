.. ============================================================================
.. README.rst : table of flow runs of pxm
.. ============================================================================

=========
Flow runs
=========

Each run that decided something has a record beside this table. Timing is at
the slow corner (1.08 V, 125 C) for setup and the fast corner for hold, with
5% OCV and the SDC's uncertainty. Placement figures use ideal clocks and
placement parasitics. Cells are standard cells from synthesis without ABC
buffers (scripts/count_cells.sh). Area is placed standard-cell area, and
utilization is standard cells and macros over the core.

.. table:: Runs

   =====  ======================  =============  ==========  =========  =========  ========  =========  ===  =====================  ==========================
   Run    Netlist                 Stage reached  WNS (ns)    TNS (ns)   Hold (ns)  Overflow  DRC        Ant  Area (mm2) / util      Record
   =====  ======================  =============  ==========  =========  =========  ========  =========  ===  =====================  ==========================
   p1     depth 16, 39,638 cells  placed         -6.819      -830.5     -0.008     n/a       not run    n/a  1.218 / 48.0%          place_p1_head_select.rst
   p2     depth 16                global place   n/a         n/a        n/a        32.8% *   not run    n/a  n/a                    place_p2_layers.rst
   p3     depth 12, 34,826 cells  placed         -1.773      -2.742     +0.008     32.4% *   not run    n/a  1.043 / 46.1%          place_p3_src_ready.rst
   p4     depth 12, 34,826 cells  placed         -1.767      -83.44     +0.007     32.4% *   not run    n/a  1.043 / 46.1%          place_p4_rails.rst
   p6     depth 12, 35,246 cells  placed         -0.143      -2.6       +0.014     32.5% *   not run    n/a  1.05 / 46.2%           place_p6_channels.rst
   c3     p3 database             clock trees    -1.717      -1.740     +0.050     n/a       not run    n/a  1.196 / 47.8%          cts_c3_c4.rst
   c4     p4 database             clock trees    -1.752      -3.073     +0.050     n/a       not run    n/a  1.200 / 47.8%          cts_c3_c4.rst
   g3     c3 database             global route   stopped     n/a        n/a        open      not run    n/a  n/a                    cts_c3_c4.rst
   g4     c4 database             global route   n/a         n/a        n/a        33,131    not run    n/a  n/a                    cts_c3_c4.rst
   g4b    c4, ties beside pins    global route   n/a         n/a        n/a        3,274     not run    n/a  n/a                    cts_c3_c4.rst
   p7     depth 12, 35,246 cells  legalization   failed      n/a        n/a        32.5% *   not run    n/a  n/a                    place_p7_p8.rst
   p8     depth 12, 35,246 cells  placed         -1.451      -103.9     +0.114     32.5% *   not run    n/a  n/a                    place_p7_p8.rst
   p9     depth 12, 35,246 cells  placed         -0.782      -36.08     +0.114     32.5% *   not run    n/a  n/a                    place_p7_p8.rst
   p10    depth 12, 36,093 cells  placed         -0.095      -0.668     -0.011     32.5% *   not run    n/a  n/a                    place_p10.rst
   r1     p10 flow, scan gates    placed         -0.095      -0.668     -0.011     32.5% *   not run    n/a  1.052 / 46.2%          full_r1.rst
   r1     r1 placed database      clock trees    -0.053      -0.155     +0.050     n/a       not run    n/a  1.212 / 48.0%          full_r1.rst
   r1     r1 tree database        global route   -0.337      -0.587     +0.049     0         not run    0    1.225 / 48.1%          full_r1.rst
   r1     r1 route database       detail route   n/a         n/a        n/a        0         16 / 76    0    lost, see record       full_r1.rst
   r2     grid change, 36,093     placed         -0.084      -0.304     +0.023     32.5% *   not run    n/a  n/a                    grt_r2.rst
   r2     r2 tree database        global route   -0.144      -0.483     +0.047     0         not run    0    1.225 / 48.1%          grt_r2.rst
   r3     r2 route database       detail route   -2.491 s    -26.72 s   -0.146 s   0         0 / 132    0    1.226 / 48.1%          full_r3.rst
   e2     r3 route database       ECO, sign-off  -0.883 s    -25.66 s   +0.044 s   0         100 / 132  0    1.235 / 48.2%          full_r3.rst
   e3     r3 route database       ECO, sign-off  -0.884 s    -25.56 s   +0.044 s   0         0 / 132    0    1.235 / 48.2%          full_r3.rst
   e4     r3 route database       ECO, stopped   n/a         n/a        n/a        n/a       not run    n/a  n/a                    full_r3.rst
   e5a    r3 route database       ECO, stopped   -0.746 e    n/a        n/a        n/a       not run    n/a  n/a                    eco_e5_e8.rst
   e5b    r3 route database       ECO, stopped   n/a         n/a        n/a        n/a       not run    n/a  n/a                    eco_e5_e8.rst
   e6     r3 route database       ECO, failed    +0.007 e    n/a        +0.050 e   0         0 / n/a    129  n/a                    eco_e5_e8.rst
   e7     r3 route database       ECO, failed    +0.007 e    n/a        +0.050 e   0         0 / n/a    129  n/a                    eco_e5_e8.rst
   e8     r3 route database       ECO, stopped   n/a         n/a        n/a        n/a       not run    n/a  n/a                    eco_e5_e8.rst
   r4     empty folder, 36,105    clock trees    -0.423      -0.477     +0.050     n/a       not run    n/a  1.222 / 48.1%          full_r4.rst
   r4     r4 tree database        global route   -0.662      -9.076     -0.587     0         not run    0    1.249 / 48.4%          full_r4.rst
   r4     r4 route database       detail route   -0.629 x    -1.564 x   -0.108 x   0         0          0    1.251 / 48.4%          full_r4.rst
   r4     r4 route database       ECO, sign-off  -0.403 s    -2.516 s   +0.048 s   0         0 / 4      0    1.260 / 48.5%          full_r4.rst
   h1     r4 netlist, straps      global route   -2.293 b    -249.1 b   -0.727 b   0         not run    n/a  n/a                    grt_h.rst
   h2     h1 place, repeaters     global route   -0.136      -0.503     +0.014     0         not run    0    1.254 / 48.4%          grt_h.rst
   h2     h2 route database       detail route   -0.435 x    -8.254 x   -0.050 x   0         3          0    1.255 / 48.4%          grt_h.rst
   e9     r4 ECO database         ECO2, stopped  +0.085 e    n/a        +0.050 e   n/a       not run    n/a  n/a                    eco_r5.rst
   p11    pin-edge row cut        placed         -0.247      -2.204     -0.052     n/a       not run    n/a  n/a / 46.3%            eco_r5.rst
   r5     r4 ECO database         ECO2, stopped  +0.085 e    n/a        +0.050 e   0         5 / 15     13   n/a                    eco_r5.rst
   r6     r4 ECO database         ECO2 sign-off  -0.093 s    -0.093 s   +0.050 s   0         0 / 4      0    1.260 / 48.5%          eco_r5.rst
   e10    r6 ECO2 database        ECO3           -0.077 x    -0.077 x   +0.050 x   0         0          0    1.260 / 48.5%          eco_r5.rst
   r7     r6 ECO2 database        ECO3 sign-off  +0.171 s    0.000 s    +0.050 s   0         0 / 4      0    1.260 / 48.5%          eco_r5.rst
   r8     160 um channels         placed         -0.299      -6.227     -0.028     32.4% *   not run    n/a  n/a                    full_r8.rst
   r8     r8 placed database      clock trees    -0.015      -0.017     +0.048     n/a       not run    n/a  1.218 / 48.0%          full_r8.rst
   r8     r8 tree database        global route   -0.147      -0.938     +0.049     0         not run    1    1.221 / 48.1%          full_r8.rst
   r8     r8 route database       detail route   -0.324 x    -1.919 x   -0.135 x   0         0          0    1.222 / 48.1%          full_r8.rst
   r8     r8 route database       ECO1           -0.128 e    -0.410 e   +0.049 e   0         0          0    1.230 / 48.2%          full_r8.rst
   r8     r8 ECO1 database        ECO3 sign-off  +0.222 s    0.000 s    +0.050 s   0         0 / 0      0    1.230 / 48.2%          full_r8.rst
   r9     r8 ECO3 database        slew stage     +0.222 x    0.000 x    +0.050 x   0         0          0    1.232 / 48.2%          slew_r9.rst
   r9     r9 slew database        sign-off       +0.241 s    0.000 s    +0.050 s   0         0 / 0      0    1.232 / 48.2%          slew_r9.rst
   cg1    clock-gate inference    global route   -1.815      -34.81     +0.011     0 **      not run    n/a  n/a                    clock_gate_cg1.rst
   cg2    cg1, -balance_levels    clock trees    +0.001      n/a        +0.049     n/a       not run    n/a  n/a                    clock_gate_cg1.rst
   cg3    cg2, gates advanced     global route   -0.098      -0.230     +0.024     0         not run    n/a  1.209 / 47.9%          clock_gate_cg1.rst
   cg4    cg3, fanout rule        global route   -0.080      -0.136     +0.029     0         not run    n/a  1.208 / 47.9%          clock_gate_cg1.rst
   g1     r9 clock-tree database  global route   -0.147      -0.938     +0.049     0         not run    n/a  same file as r9's      grt_g1.rst
   ciF    188a242, four threads   placed         -0.299      -6.227     -0.028     32.4% *   not run    n/a  same file as r9's      ci_times.rst
   ciF8   188a242, eight threads  placed         -0.299      -6.227     -0.028     32.4% *   not run    n/a  same file as r9's      ci_times.rst
   r10    4d6b05c, empty folder   ECO3           +0.222 x    0.000 x    +0.050 x   0         0          0    same files as r9's     full_r10.rst
   x1     r9 final database       production     +0.241 x    0.000 x    +0.030 x   0         5 after 1  57   n/a                    production_x1.rst
   x2     r9 final, buffers mid   production     +0.241 x    0.000 x    +0.030 x   0         stopped    n/a  n/a                    production_x1.rst
   x3     r9 final, full route    ECO, sign-off  +0.076 s    0.000 s    -0.015 s   0         3 / 0      0    1.250 / 48.4%          production_x3.rst
   x4     x3 round 2 database     ECO, stopped   n/a         n/a        n/a        n/a       stopped    n/a  n/a                    production_x3.rst
   x5     x3 round 2 database     ECO, sign-off  +0.204 s    0.000 s    +0.050 s   0         0 / 0      0    1.251 / 48.4%          production_x3.rst
   x6     r9 final database       ECO, sign-off  +0.210 s    0.000 s    +0.048 s   0         0 / 0      0    1.251 / 48.4%          production_x6.rst
   s1     r9 global database      placed         n/a         n/a        n/a        n/a       not run    n/a  same files as r9's     ci_times.rst
   ciS4   734a5b9, four threads   scan stitched  n/a         n/a        n/a        n/a       not run    n/a  0.972 / 47.2%          ci_times.rst
   ci12   5720635, two threads    scan stitched  n/a         n/a        n/a        n/a       not run    n/a  n/a                    ci_times.rst
   ci13   522ecc9, six threads    scan stitched  n/a         n/a        n/a        n/a       not run    n/a  n/a                    ci_times.rst
   ci14   5462a00, three threads  scan stitched  n/a         n/a        n/a        n/a       not run    n/a  n/a                    ci_times.rst
   ci15   3156e9b, three threads  scan stitched  n/a         n/a        n/a        n/a       not run    n/a  n/a                    ci_times.rst
   ci16   86aa9f9, eight threads  scan stitched  n/a         n/a        n/a        n/a       not run    n/a  n/a                    ci_times.rst
   ci17   45157b6, eight threads  scan stitched  n/a         n/a        n/a        n/a       not run    n/a  n/a                    ci_times.rst
   ic1    18340b2, two threads    RTL checks     n/a         n/a        n/a        n/a       not run    n/a  n/a                    ci_times.rst
   q3     r9 clock-tree database  global route   -0.011      -0.011     +0.066     0         not run    0    1.263 / 48.5%          grt_q.rst
   k0     r9 placed, own trunk    global route   -0.841 b    -83.85 b   -0.072 b   0         not run    n/a  1.207 / 47.9%          cts_k.rst
   k1     373770d placed          global route   -1.039 b    -88.55 b   -0.151 b   0         not run    n/a  1.235 / 50.2%          cts_k.rst
   k2     k1 placed, own trunk    global route   -0.695 b    -65.36 b   -0.058 b   0         not run    n/a  1.213 / 50.0%          cts_k.rst
   k3     k2, gate buffers        global route   -0.726 b    -65.75 b   -0.219 b   0         not run    n/a  1.212 / 50.0%          cts_k.rst
   k4     k3, gate drivers        clock trees    stopped     n/a        n/a        n/a       not run    n/a  n/a                    cts_k.rst
   g2     k1 placed, k2 tree, q3  global route   +0.003      0.000      -0.017     0         not run    0    1.253 / 50.4%          grt_g2.rst
   k6     r11 placed, gate moves  global route   +0.011      0.000      +0.038     0         not run    0    1.240 / 50.3%          cts_k.rst
   r11    empty folder, 36,093    clock trees    -0.006      -0.008     +0.050     n/a       not run    n/a  1.213 / 50.0%          full_r11.rst
   r11    r11 tree database       global route   +0.003      0.000      -0.017     0         not run    0    1.253 / 50.4%          full_r11.rst
   r11    r11 route database      detail route   -0.139 x    -0.139 x   -0.046 x   0         0          1    1.254 / 50.4%          full_r11.rst
   r11    r11 route database      ECO round 1    -0.320 x    -1.208 x   +0.033 x   0         0          n/a  1.256 / 50.5%          full_r11.rst
   r11    r11 ECO 1 database      ECO round 2    +0.021 x    0.000 x    +0.050 x   0         0          n/a  1.256 / 50.5%          full_r11.rst
   r11    r11 ECO 2 database      ECO round 3    +0.206 x    0.000 x    +0.050 x   0         0          n/a  1.256 / 50.5%          full_r11.rst
   r11    r11 ECO 3 database      slew stage     +0.206 x    0.000 x    +0.047 x   0         0          n/a  1.257 / 50.5%          full_r11.rst
   r11    r11 slew database       gate drivers   +0.198 x    0.000 x    -0.044 x   0         0          n/a  1.264 / 50.6%          full_r11.rst
   r11    r11 gate database       hold stage     +0.196 x    0.000 x    +0.050 x   0         0          n/a  1.265 / 50.6%          full_r11.rst
   r11    r11 final database      sign-off       +0.196 s    0.000 s    +0.050 s   0         0 / 0      0    1.265 / 50.6%          full_r11.rst
   r12    empty folder, 36,093    clock trees    -0.025      -0.050     +0.050     n/a       not run    n/a  1.208 / 49.9%          full_r12.rst
   r12    r12 tree database       global route   +0.011      0.000      +0.038     0         not run    0    1.240 / 50.3%          full_r12.rst
   r12    r12 route database      detail route   -0.052 x    -0.052 x   -0.001 x   0         0          0    1.241 / 50.3%          full_r12.rst
   r12    r12 route database      ECO round 1    -0.261 x    -1.805 x   +0.044 x   0         0          n/a  1.243 / 50.3%          full_r12.rst
   r12    r12 ECO 1 database      ECO round 2    +0.056 x    0.000 x    +0.048 x   0         0          n/a  1.243 / 50.3%          full_r12.rst
   r12    r12 ECO 2 database      ECO round 3    +0.125 x    0.000 x    +0.048 x   0         0          n/a  1.243 / 50.3%          full_r12.rst
   r12    r12 slew database       final          +0.126 x    0.000 x    +0.048 x   0         0          n/a  1.244 / 50.3%          full_r12.rst
   r12    r12 final database      sign-off       +0.126 s    0.000 s    +0.018 s   0         0 / 0      0    1.244 / 50.3%          full_r12.rst
   r13    empty folder, 36,093    global route   +0.011      0.000      +0.038     0         not run    0    1.240 / 50.3%          full_r13.rst
   r13    r13 route database      ECO round 1    -0.261 x    -1.805 x   +0.044 x   0         0          n/a  1.243 / 50.3%          full_r13.rst
   r13    r13 slew database       final          +0.126 x    0.000 x    +0.048 x   0         0          n/a  1.244 / 50.3%          full_r13.rst
   r13    r13 final database      sign-off       +0.126 s    0.000 s    +0.018 s   0         0 / 0      0    1.244 / 50.3%          full_r13.rst
   x7     r11 final database      production     +0.198 x    0.000 x    -0.064 x   0         stopped    n/a  n/a                    production_x7.rst
   x8     r11 final, windows      production     +0.198 x    0.000 x    -0.064 x   stopped   not run    n/a  n/a                    production_x7.rst
   x9     r11 final, windows      production     +0.198 x    0.000 x    -0.064 x   0         stopped    n/a  n/a                    production_x7.rst
   x10    r11 final, adjusted     production     +0.198 x    0.000 x    -0.064 x   0         stopped    n/a  n/a                    production_x7.rst
   x11    r11 final, full route   production     +0.198 x    0.000 x    -0.064 x   0         0 / n/a    n/a  n/a                    production_x7.rst
   x12    x12 ECO 1 database      ECO round 2    -0.074 x    -0.121 x   -0.031 x   0         0          n/a  1.254 / 50.5%          production_x12.rst
   x12    r13 final database      ECO, sign-off  +0.172 s    0.000 s    +0.014 s   0         0 / 0      0    1.258 / 50.5%          production_x12.rst
   x12b   x12 final database      sign-off       +0.172 s    0.000 s    +0.014 s   0         0 / 0      0    1.258 / 50.5%          production_x12.rst
   =====  ======================  =============  ==========  =========  =========  ========  =========  ===  =====================  ==========================

The DRC column of the detailed route gives the router's markers after its
first route and after the last of three antenna passes; Ant gives the nets
left over the antenna ratio. From run r3 on, a figure marked s comes from
``signoff`` (every mode and corner, sign-off extraction), and the DRC column
gives the router's markers and the kit deck's markers.

From run e5a on, a figure marked e is the ECO stage's own timing on
sign-off's parasitics after its repair (for e5a, where its setup repair
stopped), x the same before its repair, and b the global-route figure before
the stage's repair. For runs e10, r10 and r11, x is the ECO round's own timing on its
extraction after its reroute; for run x12 it is the production round's
own timing on the extraction before its repair. For run r5 the DRC column gives the
router's markers after its first route and in its first antenna pass when
it was stopped, and Ant the nets of that pass. For runs e6 and e7 the Ant column gives the nets that the
first antenna pass found.

\* The placer's routability estimate: the share of routing tiles over
capacity on Metal2 to Metal5, not a global-route result.

\** Read from a missing congestion report; the router's log shows one
Metal2 track over after the repair.
