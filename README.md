# PXM freeform-panel subpixel mapper

PXM is the subpixel mapper of an instrument-cluster display controller. It
takes the compositor's rectangular frame, two 10-bit RGB pixels a beat, keeps
the last eight source lines in a ring of SRAM banks, and resamples them into
the subpixel order of a 1920x720 freeform OLED with rounded corners and a
cut-out, four subpixels a beat. A row table and up to 3,072 run descriptors,
written over AHB-Lite, describe the mapping. The block is one flat level,
`pxm`, in IHP SG13G2 at 106 MHz, with twelve 1024x64 single-port SRAMs.

<img src="runs/pxm_placed.png" width="240" alt="placed pxm: SRAM columns at the west and east edges, logic in the spine and north band">

## Status

The block is **not signed off**. The RTL is frozen at commit 2794177
(`doc/plan.rst`, Section 6). `make signoff` builds the level from RTL
through clock trees, global and detailed route, an ECO stage that repairs
on extracted parasitics, fill and GDS, then runs every `signoff` check and
the project's own checks. Run r3 (`runs/full_r3.rst`) is the first pass
through all of it, with the stages up to global route taken over from run
r2 by their content stamps. Detailed routing ends with no marker and no
antenna fault. The run of record is ECO run e3 (commit 7fedd36, `make
signoff` whole): SIGNOFF FAIL with 26 checks passed and drc, slack, clocks,
electrical and record failed, each miss in `signoff/pending` with its
figure. LVS, routing, antenna, static IR drop, power, equivalence,
crossings, gate-level simulation, coverage and mutants pass, and the
project's own checks pass on runs r3, e2 and e3. The largest open items are setup at the slow corner
(-0.884 ns), slew on long nets, and a well-spacing fault (NW.b1) along the
top edges of the north ring macros.

Since run e3 the flow's estimates and extraction use sign-off's corner
scales and cut resistances (its SPEFs are reproduced byte for byte,
`doc/plan.rst` Section 5), rows are cut where they would bring NWell within
2 um of a macro's (the NW.b1 cause), the core_rst_n bound counts from the
mean clock arrival, the Metal5 straps stay off the pin channels, and the
clock tree gets repeaters on long wires (`runs/grt_h.rst`). Run r4
(`runs/full_r4.rst`) is the first `make signoff` from an empty build
folder (commit 74d962a). Its routed database read -0.629 ns setup at 9
endpoints on sign-off's parasitics before the ECO stage (run r3: -2.491 ns),
and its ECO stage repaired to +0.102 ns setup and +0.050 ns hold by the
same parasitics; the stage's first antenna pass was still routing, with
about 100 router markers left, at this commit, so run r4 has no sign-off
verdict yet. Run h2 (straps and repeaters, commit 03bd12b) is routed with
3 router markers and no antenna fault, and is in its ECO stage. Until one
of them has a sign-off verdict, the figures below are run e3's.

The table below gives each target of the requirements against its measured
value and the run that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, reference layout | >= 3.0 subpixels/cycle | 3.745 (bench, rows 24 to 71); 3.671 (model, all rows) | `signoff` bench and goals, run e3 |
| Uncontended read to reorder slot | <= 5 cycles | 5, asserted in RTL on every grant | bench, RTL 2794177 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% lines, 98.3% branches; 29/30, 18/20 (three survivors, `doc/verification.rst` 3.1) | `signoff`, run e3 |
| Cell count (synthesis, no ABC buffers) | about 31,000 | 36,093 at REORDER_DEPTH 12 | `make synth`, run p10 |
| Setup, core_clk 9.434 ns, slow, 5% OCV | WNS >= 0 | -0.884 ns, 124 endpoints (sign-off, after ECO); -2.491 ns on the routed database before it | `signoff`, runs e3 and r3 |
| Hold, every mode and corner | >= 0 | +0.044 ns worst (fast) | `signoff`, run e3 |
| Macro clock lead over the registers | about 0.5 ns | 0.41 to 1.14 ns slow, routed | clock report, run r3 |
| Register clock skew, core_clk | as low as practical | 1.015 ns slow, routed (flow extraction); 1.148 ns by sign-off | runs r3, e3 |
| Router markers, antennas | 0, 0 | 0 and 0 after detailed route; 0 after ECO run e3's reroutes | runs r3, e3 |
| DRC (kit deck) | 0 | 132 NW.b1 markers | `signoff`, runs r3, e2 and e3 |
| LVS | clean | pass | `signoff`, run e3 |
| Max transition | 1.2 ns base | 799 pins over at the slow corner | `signoff`, run e3 |
| Clock slew | 150 ps (typical) | 246 ps on 3 pins | `signoff`, run e3 |
| Static IR drop | <= 3% a rail | 0.059% | `signoff`, run e3 |
| Power, workload | reported | 59.5 mW (typical) | `signoff`, run e3 |
| Hold buffers | < 6% of cell area (base) | 1.40% after ECO | own check, runs e2 and e3 |
| Utilization, routed | 50% +/- 2 points | 48.21% | own check, runs e2 and e3 |
| Scan chains, reset X, TopMetal2 | pass | pass, pass, pass | own checks, runs r3, e2 and e3 |
| Outline | 1.5 times as tall as wide | 2,510 x 3,765 um now; 2,460 x 3,690 um at 50% from the routed areas | `doc/plan.rst`, Section 1.1.1 |
| Production ECO | hold 60 ps, slew 0.8 ns, within allowance | not started | open |

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3. The Murphi models need the
Debian package `rumur`.

## Use

    make test          # the CI checks: signoff lock, design, bench, coverage, mutants; flow through placement
    make synth         # ORFS synthesis, cell count
    make place         # floorplan, macros, pins, scan, grid, placement
    make finish        # clock trees, global and detailed route, repair on extracted parasitics, fill, GDS
    make signoff       # the whole level from RTL to GDS, every signoff check, then the own checks
    make own-checks    # the project's own checks on the final layout
    make model         # Murphi models (outside CI, about five minutes)
    make model-rate    # sustained rate of the reference layout at depths 12, 16, 24

`build/` holds every result and is never committed. The test command that CI
runs is `make test`.

## Documents

- `doc/interface.rst`: the specification (ports, registers, tables, behaviour)
- `doc/microarchitecture.rst`: units, read pipeline and internal interfaces
- `doc/design_review.rst`: review findings and their cover
- `doc/verification.rst`: the test plan
- `doc/model.rst`: the reference model, rate study and Murphi models
- `doc/checks.rst`: the project's own checks
- `runs/`: the record of flow runs
