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
(`doc/plan.rst`, Section 5). The flow runs from RTL through clock trees,
global route, detailed route, a repair stage on extracted parasitics, fill
and GDS (`make finish`), and `make signoff` adds every `signoff` check and
the project's own checks. Run r1 (`runs/full_r1.rst`) is the first pass of
the full design through detailed routing: no global-route overflow, and
76 router markers at the top edges of the two lower table macros after
three antenna passes. Its routed database was lost when the stage script
changed on disk during the run, so the ECO stage, fill, GDS and the full
`signoff` run have not run on a routed layout, and no `signoff/pending`
list exists yet. The changes that run r1 called for (a Metal5 strap
clearance at macro edges, antenna margins, router bounds) are committed and
have run through global route in run r2 (`runs/grt_r2.rst`: -0.144 ns and
+0.047 ns hold after repair, no overflow), but not yet through detailed
routing.

The table below gives each target of the requirements against its measured
value and the run that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, reference layout | >= 3.0 subpixels/cycle | 3.745 (bench, rows 24 to 71); 3.671 (model, all rows) | `signoff --only bench`, RTL 2794177; `make model-rate` |
| Uncontended read to reorder slot | <= 5 cycles | 5, asserted in RTL on every grant | bench, RTL 2794177 |
| Coverage, mutants | 90% lines and branches; 26/30, 14/20 | 99.3% lines, 98.3% branches; 29/30, 18/20 | `signoff --only coverage,mutants`, RTL 2794177 |
| Cell count (synthesis, no ABC buffers) | about 31,000 | 36,093 at REORDER_DEPTH 12 | `make synth`, run p10 |
| Setup, core_clk 9.434 ns, slow, 5% OCV | WNS >= 0 | -0.095 ns placed; -0.053 ns after the tree; -0.337 ns at global route (9 endpoints); r2: +0.003 ns after the tree, -0.144 ns at global route (10 endpoints) | runs p10, r1, r2 |
| Hold, slow and fast | >= 0 | +0.053 / +0.050 ns after the tree; +0.071 / +0.049 ns at global route | run r1 |
| Macro clock lead over the registers | about 0.5 ns | 0.33 to 0.66 ns after the tree, 0.33 to 1.11 ns at global route, slow | run r1 |
| Register clock skew, core_clk | as low as practical | 0.555 ns after the tree, 1.055 ns at global route, slow | run r1 |
| Global-route overflow | 0 | 0 gcells | run r1 |
| Router markers, antennas | 0, 0 | 16 markers after the first route (17 iterations); 76 after three antenna passes (301 diodes), 0 antenna nets | run r1 |
| Max transition | 1.2 ns base, 0.8 ns production | 1,112 misses at global route (estimate); repaired on extracted parasitics in the ECO stage | run r1 |
| Hold buffers | < 6% of cell area (base) | 1.21% at global route | run r1 |
| Utilization, routed | 50% | 48.1% at global route | run r1 |
| Outline | 1.5 times as tall as wide | 2,510 x 3,765 um now; 2,460 x 3,690 um at 50% from the measured areas | floorplan; `doc/plan.rst`, Section 1.1.1 |
| Static IR drop | <= 3% a rail | not run | open |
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
