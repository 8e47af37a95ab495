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

The block is **not signed off**, and no full `signoff` run has been made.
The specification, reference model, Murphi models, RTL at full size,
testbench and the flow through placement are in place and run in CI. The
clock-tree and global-route stages have run on earlier placed databases
(runs c3, c4, g3, g4 in `runs/`); detailed routing, the GDS, the power and
IR-drop analysis, the own checks on a final layout and the production ECO
have not run. The layout figures below are therefore from placement.

The table below gives each target of the requirements against its measured
value and the run that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, reference layout | >= 3.0 subpixels/cycle | 3.745 (bench, rows 24 to 71); 3.671 (model, all rows) | `signoff --only bench` at commit 3f0ef05; `make model-rate` |
| Uncontended read to reorder slot | <= 5 cycles | 5, asserted in RTL on every grant | bench at commit 3f0ef05 |
| Cell count (synthesis, no ABC buffers) | about 31,000 | 36,093 at REORDER_DEPTH 12 | `make synth`, run p10 |
| Setup, core_clk 9.434 ns, slow, 5% OCV | WNS >= 0 | -0.095 ns at placement (13 endpoints, arbiter to reorder queue; within 5% of the period) | run p10 |
| Hold, slow and fast | >= 0 | -0.011 ns at placement (ideal clocks); +0.050 ns after the tree (c4) | runs p10, c4 |
| Macro clock lead over the registers | about 0.5 ns | 0.33 to 0.62 ns, slow | run c4 |
| Max transition | 1.2 ns base, 0.8 ns production | not measured on a routed design | open |
| Hold buffers | < 6% of cell area (base) | 0.57% after the tree | run c4 |
| Utilization, routed | 50% | 46.2% placed (p6), 47.8% after the tree (c4) | runs p6, c4 |
| Outline | 1.5 times as tall as wide | 2,510 x 3,765 um | floorplan |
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
