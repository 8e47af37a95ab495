# PXM freeform-panel subpixel mapper

PXM is the subpixel mapper of an instrument-cluster display controller. It
takes the compositor's rectangular frame, two 10-bit RGB pixels a beat, keeps
the last eight source lines in a ring of SRAM banks, and resamples them into
the subpixel order of a 1920x720 freeform OLED with rounded corners and a
cut-out, four subpixels a beat. A row table and up to 3,072 run descriptors,
written over AHB-Lite, describe the mapping. The block is one flat level,
`pxm`, in IHP SG13G2 at 106 MHz, with twelve 1024x64 single-port SRAMs.

<img src="runs/pxm_routed_r8.png" width="240" alt="routed pxm, run r8: SRAM columns at the west and east edges with 160 um pin channels, logic in the spine and north band">

## Status

The block is **not signed off**. The RTL is frozen at commit 2794177
(`doc/plan.rst`, Section 6). `make signoff` builds the level from RTL
through clock trees, global and detailed route, three ECO rounds that repair
on sign-off's parasitics, fill and GDS, then runs every `signoff` check and
the project's own checks.

The run of record is run r8 (`runs/full_r8.rst`): `make signoff` of commit
0b7cb55 from an empty build folder at twelve threads, the flow's default
thread count. Against run r7 (`runs/eco_r5.rst`, built on run r4's stages)
its flow has 160 um pin channels, the macro-stage cut of the channel rows
that faced an SRAM's pin-edge NWell, Metal5 straps kept off the channels,
repeaters on long clock nets and a buffer tree on test_mode
(`doc/plan.rst`, Sections 1.2, 2.1 and 3). The flow at this commit is the
one of run r8.

Verdict: **SIGNOFF OPEN**, 29 checks passed, electrical open on the pending
list (`runs/signoff_r8.txt`, the second sign-off of run r8's final
database, which also wrote `runs/signoff.csv`). Setup passes in every mode
and corner (+0.222 ns worst), hold passes (+0.050 ns), the kit's DRC finds
no marker, and LVS, routing, antenna, IR drop, power, equivalence,
crossings, gate-level simulation, bench, coverage and mutants pass, as do
the own checks. The one open item is 47 pins over the 1.2 ns slew limit at
the slow corner (worst 1.438 ns), on about 22 nets with weak drivers. The
first sign-off of the same database had returned SIGNOFF FAIL, since the
pending list still named run r7's NW.b1 and capacitance misses, which run
r8 no longer has, and `runs/signoff.csv` still held run r7's figures.

The table below gives each target of the requirements against its measured
value and the run that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, reference layout | >= 3.0 subpixels/cycle | 3.664 (bench, every row 0 to 71, row 7 slowest); 3.745 over rows 24 to 71 in run r7; 3.671 (model, all rows) | `signoff` bench, run r8 (second sign-off); model: `make model-rate` |
| Uncontended read to reorder slot | <= 5 cycles | 5, asserted in RTL on every grant | every bench run of `signoff`, run r8 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% lines, 98.3% branches; mutants 96.7% and 90.0%, three survivors argued equivalent (`doc/verification.rst` 3.1) | `signoff`, run r7; the same with the bench of commit e4ce4d8 (`signoff run --only lock,design,bench,coverage,mutants`) |
| Cell count (synthesis, no ABC buffers) | about 31,000 | 36,093 at REORDER_DEPTH 12 (40,971 at 16, 50,262 at 24) | `make synth`, runs p10 and r8; depths 16 and 24 with the parameter changed (`doc/model.rst`, Section 2.3) |
| Setup, core_clk 9.434 ns, slow, 5% OCV | WNS >= 0 | +0.222 ns (head select to blend stage 1); +0.171 ns in run r7 | `signoff`, run r8 |
| Hold, every mode and corner | >= 0 | +0.050 ns worst (fast) | `signoff`, run r8 |
| Macro clock lead over the registers | about 0.5 ns | 0.20 to 0.92 ns slow (mean 0.50) after the tree | clock report, run r8 |
| Register clock skew, core_clk | as low as practical | 1.438 ns slow (sign-off); 1.368 ns on placement estimates after the tree | `signoff` and clock reports, run r8 |
| Router markers, antennas | 0, 0 | 0 and 0 after each ECO round; the stricter antenna deck was run by hand on runs r4 and r7 only (3 gates at 200.2 to 209.0, under 220) | `signoff` routing and antenna, run r8; `runs/eco_r5.rst` |
| DRC (kit deck) | 0 | 0 (4 NW.b1 markers in runs r4 to r7) | `signoff`, run r8 |
| LVS | clean | pass | `signoff`, run r8 |
| Max transition | 1.2 ns base | 47 pins over at the slow corner (worst 1.438 ns); typical and fast corners pass (run r7: 573, 108 and 48) | `signoff`, run r8 |
| Clock slew | 150 ps (typical) | pass | `signoff`, run r8 |
| Static IR drop | <= 3% a rail | 0.05% (pass) | `signoff`, run r8 |
| Power, workload | reported | 59.75 mW (typical) | `signoff`, run r8 |
| Hold buffers | < 6% of cell area (base) | 1.61% | own check, run r8 |
| Utilization, routed | 50% +/- 2 points | 48.16% | own check, run r8 |
| Scan chains, reset X, TopMetal2 | pass | pass, pass, pass | own checks, run r8 |
| Outline | 1.5 times as tall as wide | 2,510 x 3,765 um now; 2,460 x 3,690 um at 50% from the routed areas (2,470 x 3,705 um from run r7's) | areas of run r8, derived in `doc/plan.rst`, Section 1.1.1 |
| Production ECO | hold 60 ps, slew 0.8 ns, within allowance | not started | open |

## Known limits

- The fault of review finding R4 (one clock gate a reorder slot) changes no
  port of this design, so every bench run passes with it, although late
  landings occur in every run (`doc/verification.rst`, Section 4.2).
- bist_fail = 1 is never reached, since no fault can be placed in a macro
  from the ports (`doc/verification.rst`, Section 3).
- A table read dropped by a fabric reset answers the next access after the
  release when the core_clk period is 16 ns or more with fabric_clk at
  13.333 ns (`doc/verification.rst`, Section 3.1). The requirements give the
  core clock only at 106 MHz, where this cannot happen.
- Synthesis infers no clock gates. The 151 gates are instantiated in the RTL,
  and 1,709 enable flops are fed back through multiplexers (`doc/plan.rst`,
  Section 2.1).
- The model and the depth study were committed after the first full RTL
  (`doc/model.rst`, Section 2.3).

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
                       # (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
    make own-checks    # the project's own checks on the final layout
    make model         # Murphi models (outside CI, about five minutes)
    make model-rate    # sustained rate of the reference layout at depths 12, 16, 24

`build/` holds every result and is never committed. The test command that CI
runs is `make test`. CI took 31 minutes on the landing of commit d1dc001,
against an aim of 20. Its longest part was the mutants, which ran at four
threads beside the flow through placement, so from this commit they run at
ten (`RTL_CORES`).

## Documents

- `doc/interface.rst`: the specification (ports, registers, tables, behaviour)
- `doc/microarchitecture.rst`: units, read pipeline and internal interfaces
- `doc/design_review.rst`: review findings and their cover
- `doc/verification.rst`: the test plan
- `doc/model.rst`: the reference model, rate study and Murphi models
- `doc/checks.rst`: the project's own checks
- `runs/`: the record of flow runs
