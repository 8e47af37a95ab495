# PXM freeform-panel subpixel mapper

PXM is the subpixel mapper of an instrument-cluster display controller. It
takes the compositor's rectangular frame, two 10-bit RGB pixels a beat, keeps
the last eight source lines in a ring of SRAM banks, and resamples them into
the subpixel order of a 1920x720 freeform OLED with rounded corners and a
cut-out, four subpixels a beat. A row table and up to 3,072 run descriptors,
written over AHB-Lite, describe the mapping. The block is one flat level,
`pxm`, in IHP SG13G2 at 106 MHz, with twelve 1024x64 single-port SRAMs.

<img src="runs/pxm_routed_r7.png" width="240" alt="routed pxm, run r7: SRAM columns at the west and east edges, logic in the spine and north band">

## Status

The block is **not signed off**. The RTL is frozen at commit 2794177
(`doc/plan.rst`, Section 6). `make signoff` builds the level from RTL
through clock trees, global and detailed route, three ECO rounds that repair
on sign-off's parasitics, fill and GDS, then runs every `signoff` check and
the project's own checks.

The run of record is run r7 (`runs/eco_r5.rst`): `make signoff` of commit
e79842c, in a copy of the build folder of run r6, which in turn began as a
copy of run r4's (`runs/full_r4.rst`, the first `make signoff` from an empty
folder). Every stage up to the first ECO round is run r4's, taken over by
its content stamp; run r6 added the second ECO round and run r7 the third,
fill, GDS and sign-off. Verdict: **SIGNOFF OPEN**, 28 checks passed, open
(every miss on `signoff/pending`): drc and electrical; the record was
written to `runs/signoff.csv`. Setup passes at every corner and mode
(+0.171 ns worst at the slow corner), and hold passes everywhere (+0.050 ns
worst). LVS, routing, antenna, static IR drop, power, equivalence,
crossings, gate-level simulation, bench, coverage and mutants pass. Runs
r4 and r6 ran at eight threads and run r7 at six.

The flow has changed since run r7 (commits 5f27996 and 0b7cb55): the pin
channels are 160 um in place of 100 um, the channel rows that faced an
SRAM's pin-edge NWell are cut in the macro stage, the Metal5 straps stay off
the channels, the clock trunk and long clock nets get repeaters, and
test_mode gets a buffer tree (`doc/plan.rst`, Sections 1.2, 2.1 and 3).
These changes address the open slew, capacitance and NW.b1 items. Run r8,
a `make signoff` of commit 0b7cb55 from an empty build folder at twelve
threads (the flow's default thread count from commit 5f27996, since the
router's result depends on it), is the pass that judges them. Through
global route it found no overflow, 298 slew pins and no capacitance pin
before repair, against 738 and 47 in run r4, and it entered detailed
routing at -0.147 ns. Detailed routing ended clean, and on sign-off's
parasitics the routed database read -0.324 ns setup, -0.135 ns hold,
1,150 slew pins on nets that now run a median 1.1 times their pin span
(run r7: up to 7.3 times), and no capacitance pin. The first ECO round
ended clean after 171 minutes, and its own extraction read -0.128 ns setup
at 5 endpoints, +0.049 ns hold, 45 slew pins and no capacitance pin (run
r4 after the same round: -0.403 ns, 573 and 5). After the second and third
rounds the flow's extraction reads +0.222 ns setup and +0.050 ns hold, with
47 slew pins. Fill, GDS and sign-off were still running at this commit
(`runs/full_r8.rst`). The figures below are run r7's.

The open items are 573 slew pins on long nets at the slow corner, 48 SRAM
inputs over their fast-corner slew limit, 5 capture-register outputs over
300 fF, and 4 NW.b1 markers. The slew and capacitance misses are nets that
the router takes around the macro columns at full channel mouths;
repairing them in the second ECO round (run r5) rerouted 326 nets, and the
router did not converge at the mouth of the descriptor channel. The NW.b1
markers are the four channel rows whose NWell faces the continuous NWell
strip that the SRAM draws just outside its pin edge. A macro-stage cut of
those rows was placed (run p11, commit 3fe183f) but is not in the flow of
the run of record, since it needs a full pass. Setup closed once the second
ECO round replaced a 0.65 ns hold cell at the head register's output, which
no hold check needed on the routed design, and the third repaired the last
endpoint to a 0.3 ns margin (run r6 read -0.093 ns at one endpoint).

The table below gives each target of the requirements against its measured
value and the run that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, reference layout | >= 3.0 subpixels/cycle | 3.664 (bench, every row 0 to 71, row 7 slowest); 3.745 over rows 24 to 71 in run r7; 3.671 (model, all rows) | `signoff run --only lock,design,bench` at commit e4ce4d8; model: `make model-rate` |
| Uncontended read to reorder slot | <= 5 cycles | 5, asserted in RTL on every grant | every bench run of `signoff`, run r7 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% lines, 98.3% branches; mutants 96.7% and 90.0%, three survivors argued equivalent (`doc/verification.rst` 3.1) | `signoff`, run r7; the same with the bench of commit e4ce4d8 (`signoff run --only lock,design,bench,coverage,mutants`) |
| Cell count (synthesis, no ABC buffers) | about 31,000 | 36,093 at REORDER_DEPTH 12 (40,971 at 16, 50,262 at 24) | `make synth`, runs p10 and r8; depths 16 and 24 with the parameter changed (`doc/model.rst`, Section 2.3) |
| Setup, core_clk 9.434 ns, slow, 5% OCV | WNS >= 0 | +0.171 ns (head select to blend stage 1); -0.093 ns in run r6, -0.403 ns in run r4 | `signoff`, run r7 |
| Hold, every mode and corner | >= 0 | +0.050 ns worst (fast) | `signoff`, run r7 |
| Macro clock lead over the registers | about 0.5 ns | 0.37 to 0.94 ns slow (mean 0.64), final database | clock report, run r4 |
| Register clock skew, core_clk | as low as practical | 0.974 ns slow (sign-off, run r7); 1.85 ns on global-route parasitics (run r4) | `signoff` and clock reports |
| Router markers, antennas | 0, 0 | 0 and 0 after each ECO round; stricter antenna deck run by hand on the GDS: 3 gates at 200.2 to 209.0, under 220 | `signoff` routing and antenna, run r7; `runs/eco_r5.rst` |
| DRC (kit deck) | 0 | 4 NW.b1 markers (132 in runs r3 to e3) | `signoff`, run r7 |
| LVS | clean | pass | `signoff`, run r7 |
| Max transition | 1.2 ns base | 573 pins over at the slow corner; 48 SRAM inputs over 0.38 ns at the fast corner | `signoff`, run r7 |
| Clock slew | 150 ps (typical) | pass | `signoff`, run r7 |
| Static IR drop | <= 3% a rail | 0.06% (pass) | `signoff`, run r7 |
| Power, workload | reported | 59.8 mW (typical) | `signoff`, run r7 |
| Hold buffers | < 6% of cell area (base) | 2.23% | own check, run r7 |
| Utilization, routed | 50% +/- 2 points | 48.48% | own check, run r7 |
| Scan chains, reset X, TopMetal2 | pass | pass, pass, pass | own checks, run r7 |
| Outline | 1.5 times as tall as wide | 2,510 x 3,765 um now; 2,470 x 3,705 um at 50% from the routed areas | areas of run r7, derived in `doc/plan.rst`, Section 1.1.1 |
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
