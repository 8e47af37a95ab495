# PXM freeform-panel subpixel mapper

PXM is the subpixel mapper of an instrument-cluster display controller. It
takes the compositor's rectangular frame, two 10-bit RGB pixels a beat, keeps
the last eight source lines in a ring of SRAM banks, and resamples them into
the subpixel order of a 1920x720 freeform OLED with rounded corners and a
cut-out, four subpixels a beat. A row table and up to 3,072 run descriptors,
written over AHB-Lite, describe the mapping. The block is one flat level,
`pxm`, in IHP SG13G2 at 106 MHz, with twelve 1024x64 single-port SRAMs.

<img src="runs/pxm_routed_r4.png" width="240" alt="routed pxm, run r4: SRAM columns at the west and east edges, logic in the spine and north band">

## Status

The block is **not signed off**. The RTL is frozen at commit 2794177
(`doc/plan.rst`, Section 6). `make signoff` builds the level from RTL
through clock trees, global and detailed route, an ECO stage that repairs
on sign-off's parasitics, fill and GDS, then runs every `signoff` check and
the project's own checks. The run of record is run r4 (`runs/full_r4.rst`),
the first `make signoff` from an empty build folder, equal to commit
74d962a: SIGNOFF FAIL with 26 checks passed; failed: clocks and electrical;
open (in `signoff/pending`): drc, slack and record. The clocks check failed
only on a pending row whose miss is gone, as did the port-buffer row of
electrical; both rows are removed at this commit. LVS, routing, antenna,
static IR drop, power, equivalence, crossings, gate-level simulation, bench,
coverage and mutants pass, and hold passes in every mode and corner.

The largest open items are setup at the slow corner (-0.403 ns at 17
endpoints, head select to blend stage 1), 573 slew pins on long nets, 48
SRAM inputs over their fast-corner slew limit, 5 capture-register outputs
over 300 fF, and 4 NW.b1 markers. Every failing setup path of run r4 runs
through one 0.65 ns hold cell at the head register's output that no hold
check needs on the routed design (+0.73 ns hold slack through it), and a
second ECO round (`flow/eco_round2.tcl`, from commit 4cec073) turns such
cells into plain buffers before it repairs slew, capacitance, setup and hold
again (`runs/eco_r5.rst`). The NW.b1 markers are the four channel rows whose
NWell faces the continuous NWell strip that the SRAM draws just outside its
pin edge; the macro stage cuts those rows from commit 3fe183f on (placed in
run p11, not routed). Runs h1 and h2 (`runs/grt_h.rst`) put repeaters on
long clock wires: global route then found 11 hold endpoints instead of 803,
but the skew on placement estimates rose to 1.3 ns and run h2 did not reach
sign-off, so the flow keeps run r4's clock trees and grid.

The table below gives each target of the requirements against its measured
value and the run that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, reference layout | >= 3.0 subpixels/cycle | 3.745 (bench, rows 24 to 71); 3.671 (model, all rows) | `signoff` bench and goals, run r4 |
| Uncontended read to reorder slot | <= 5 cycles | 5, asserted in RTL on every grant | bench, RTL 2794177 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% lines, 98.3% branches (run e3); mutants pass with the same three survivors (`doc/verification.rst` 3.1) | `signoff`, runs e3 and r4 |
| Cell count (synthesis, no ABC buffers) | about 31,000 | 36,093 at REORDER_DEPTH 12 | `make synth`, run p10 |
| Setup, core_clk 9.434 ns, slow, 5% OCV | WNS >= 0 | -0.403 ns, 17 endpoints (sign-off); -0.629 ns on the routed database before the ECO stage | `signoff` and flow, run r4 |
| Hold, every mode and corner | >= 0 | +0.048 ns worst (fast) | `signoff`, run r4 |
| Macro clock lead over the registers | about 0.5 ns | 0.37 to 0.94 ns slow (mean 0.64), final database | clock report, run r4 |
| Register clock skew, core_clk | as low as practical | 0.974 ns slow, final database (sign-off parasitics); 1.85 ns on global-route parasitics | clock reports, run r4 |
| Router markers, antennas | 0, 0 | 0 and 0 after detailed route and after the ECO stage | run r4 |
| DRC (kit deck) | 0 | 4 NW.b1 markers (132 in runs r3 to e3) | `signoff`, run r4 |
| LVS | clean | pass | `signoff`, run r4 |
| Max transition | 1.2 ns base | 573 pins over at the slow corner; 48 SRAM inputs over 0.38 ns at the fast corner | `signoff`, run r4 |
| Clock slew | 150 ps (typical) | pass | `signoff`, run r4 |
| Static IR drop | <= 3% a rail | pass | `signoff`, run r4 |
| Power, workload | reported | 59.8 mW (typical) | `signoff`, run r4 |
| Hold buffers | < 6% of cell area (base) | 2.22% | own check, run r4 |
| Utilization, routed | 50% +/- 2 points | 48.48% | own check, run r4 |
| Scan chains, reset X, TopMetal2 | pass | pass, pass, pass | own checks, run r4 |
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
