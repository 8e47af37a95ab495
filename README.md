# PXM freeform-panel subpixel mapper

PXM is the subpixel mapper of an instrument-cluster display controller. It
takes the compositor's rectangular frame, two 10-bit RGB pixels a beat, keeps
the last eight source lines in a ring of SRAM banks, and resamples them into
the subpixel order of a 1920x720 freeform OLED with rounded corners and a
cut-out, four subpixels a beat. A row table and up to 3,072 run descriptors,
written over AHB-Lite, describe the mapping. The block is one flat level,
`pxm`, in IHP SG13G2 at 106 MHz, with twelve 1024x64 single-port SRAMs.

<img src="runs/pxm_routed_r12.png" width="240" alt="routed pxm, run r12: SRAM columns at the west and east edges with 160 um pin channels, logic in the spine and north band">

## Status

The **base revision is signed off** on the 2,460 x 3,690 um outline that
the specification's outline goals ask for: run r12, one
`make signoff-base NUM_CORES=12 SIGNOFF_FLAGS=--record` from an empty
folder on a replacement machine, gave **SIGNOFF PASS** with 29 checks
passed (`runs/signoff_r12.txt`, `runs/full_r12.rst`). Setup is +0.126 ns
(shift +1.451 ns), hold +0.018 ns, register skew 0.582 ns, and every SRAM
A_DOUT pin is held to 64 fF in both modes, the worst load being 7.36 fF
(u_bank_ring4 A_DOUT[49], slow corner). The die is 9,077,400 um2 at a
height of 1.500 times its width, with 50.33% utilization. The own checks
antenna-strict (2 gate areas, highest ratio 200.3), scan shift,
X-propagation, utilization, hold share (0.37%), TopMetal2 and the 13
internal-check runs passed, and clock-slew read 0.308 ns at worst on a
clock pin (slow), and make ended with status 0. Sign-off's lock check read not applicable
in the run's clone, which lies outside the folder of the locked limits;
`signoff lock` passes in the project's checkout.

Run r12 started at commit b02d761 and carries run k6's clock tree (each
clock gate at the centre of its registers): register skew 0.394 ns after
the tree, 0.441 ns at global route and 0.582 ns at sign-off (run r11:
0.422, 0.647 and 0.780 ns), with 0.37% hold cells (r11: 2.05%). Its slew
stage stopped with EST-0104, an insert_buffer after a resize with
extracted parasitics read, which commit a0dc6e7 handles as the production
ECO does, and the run went on from that stage; the checkout moved to
commit 3156e9b, whose constraints add the four table macros' A_DOUT pins
to the limit and change no cell, before the clock-gate stage. So run r12
is one run from an empty folder, but of three commits. Run r11 (SIGNOFF
PASS at commit 867642a, `runs/signoff_r11.txt`) held the A_DOUT pins to no
capacitance limit, since the SRAM Liberty's 64 fF is written in the wrong
unit and the constraints then set none; its databases did not survive the
change of machine.

Run r13 repeated the base revision from an empty folder on another
replacement machine, `make finish NUM_CORES=12` of commit 286726f, and
the sign-off command of commit 4134242 on it gave **SIGNOFF PASS** with 30
checks passed and run r12's figures to the last digit, the record check
included (`runs/full_r13.rst`, `runs/signoff_r13.txt`). The own checks
after that sign-off were not run; the stricter antenna deck beside it
passed (2 gate areas, highest ratio 200.3).

The **production revision is signed off** on this outline: run x12 made
it by `make production` at commit 3a4c63e on run r13's base final
database and `make signoff-production NUM_CORES=14 SIGNOFF_FLAGS=--record`
gave **SIGNOFF PASS** with 29 checks passed, the own checks after it
passed too (`runs/production_x12.rst`, `runs/signoff_x12.txt`, picture
`runs/pxm_production_x12.png`). Setup is +0.172 ns (slow, func; shift
+1.589 ns), hold +0.014 ns at the production uncertainty of 60 ps, no pin
over its slew limit, 0.38% of the base cells moved, 1.18% of cell area
added, 0.53% hold cells, 0.05% static IR drop and 58.19 mW. The ECO now
repairs setup on each round's extraction and stops only with setup and
hold met there (`eco/production.tcl`): round 2's extraction read setup
-0.074 ns at two u_blend endpoints, the paths from u_queue.head_q that
failed commit 286726f's production sign-off by 0.049 ns, and its setup
repair resized 3 cells; four rounds took 3 h 22 min at eight threads. The run wrote the
production figures of this outline to `runs/signoff.csv`, and run x12b,
`make signoff-production NUM_CORES=14` at commit 04c1630 on the same
database, gave **SIGNOFF PASS** with 31 checks passed, the lock and
record checks among them, and the own checks passed
(`runs/signoff_x12b.txt`). The production hand-off views have not been written
for this outline. Four attempts at an incremental reroute of the
production ECO's first round on run r11's base did not converge (runs x7
to x10, `runs/production_x7.rst`), so the first round routes every signal
net again. The base takes
about 4 h 25 min to GDS at twelve threads (run r13) and the production
ECO 3 h 22 min at eight (run x12), so release 1.0, one `make signoff` from an empty folder that
signs off both revisions and writes both hand-off folders, does not fit
one working session of this machine and has not been run. The RTL is
frozen at commit 2794177 (`doc/plan.rst`, Section 6).

Runs r11 and r12 carry these changes since run r9, the first three judged
at global route before run r11:

- The register tree is planned before it is balanced: a trunk of its own
  from the clock port to the centre of the clock pins, clock nets between
  buffers on Metal4 and Metal5 with an estimate on those layers, and no
  repeaters after the tree (runs k1 and k2, `runs/cts_k.rst`).
- Slew is repaired before routing against the wire capacitance that the
  extraction gives, and on nets whose global routes detour (runs q1 to q3,
  `runs/grt_q.rst`).
- A diode stands beside each SRAM input driven by logic (904). The
  stricter antenna deck read 202.1 at most on run r11, against run r9's
  248.9.
- After the slew stage, a buffer drives each clock-gate output that reads
  over 0.704 ns, since the production ECO may not change the clock tree,
  and a last stage repairs hold on the extraction.
- Run r12 only: each clock gate moves to the centre of its registers
  before the tree is built (run k6, `runs/cts_k.rst`, Section 3.1).

Run r11 was stopped and continued from its content stamps at several
commits, each time for a fault that the run had shown, so it is not one
run of one commit. Its stage times at twelve threads were 69 minutes for
detailed routing, 62 for the first ECO round (aim 30) and 45 for the slew
stage (aim 20); run r12 took 89 and 70 for the first two. The ECO rounds
spend most of their time in single-threaded router iterations at the east
mouth of ring pair A, whose spine end holds 63% cell area.

`make signoff` builds the level from RTL through clock trees, global and
detailed route, three ECO rounds that repair on sign-off's parasitics, a
slew stage, the clock-gate drivers and a hold stage on the extraction,
fill and GDS. It then runs the base revision's `signoff` and own checks
beside the production ECO, and last the production revision's `signoff`
and own checks, and writes the hand-off folders when both pass. CI stops
the flow at the stitched database, before the repair in detailed placement.

The table below gives each target of the requirements against its measured
value and the run that produced it. Figures of run r9 are of the
first outline.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, reference layout | >= 3.0 subpixels/cycle | 3.664 (bench workload, rows 0 to 71 of one frame); row 0 of a following frame 3.673 from its first group that reads line 0, after a frame turnaround of 969 cycles against the specified bound of 976 (bench run turnaround); 3.671 (model, rows 1 to 719), row 0 3.678 | `signoff` bench, runs r11 and r12; model: `make model-rate` |
| Uncontended read to reorder slot | <= 5 cycles | 5, asserted in RTL on every grant | every bench run of `signoff`, run r12 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 99.3% lines, 98.3% branches; mutants 96.7% and 90.0%; the three survivors fail the RTL runs with internal assertions, which sign-off's flattened mutant runs cannot hold (`doc/verification.rst`, Section 3.1) | `signoff`, run r12; `make internal-checks`, run ci15 |
| Cell count (synthesis, no ABC buffers) | about 31,000 | 36,091 at REORDER_DEPTH 12 (40,971 at 16, 50,262 at 24) | `signoff` size, run r12; depths 16 and 24 with the parameter changed (`doc/model.rst`, Section 2.3) |
| Setup, core_clk 9.434 ns, slow, 5% OCV | WNS >= 0 | +0.126 ns; shift mode +1.451 ns | `signoff`, run r12 |
| Hold, every mode and corner | >= 0 | +0.018 ns worst (fast, func and shift) | `signoff`, run r12 |
| Macro clock lead over the registers | about 0.5 ns | mean 0.681 ns slow (0.505 to 0.819 ns over the twelve macros), 0.274 ns fast, on the flow extraction of the final database; run r11 0.518 ns | clock report of the final database, run r12 |
| Register clock skew, core_clk | within 0.5 ns slow (aim) | 0.582 ns, so the aim is missed; 0.394 ns after the tree, 0.441 ns at global route; run r11 (before the k6 tree) 0.780 ns; first outline 1.435 ns | `signoff`, run r12; clock reports, runs r12 and k6 (`runs/cts_k.rst`) |
| Router markers, antennas | 0, 0 | 0 and 0; the stricter antenna deck marks 2 gate areas, highest ratio 200.3, none over the 220 that may stand (run r11: 12, 202.1; run r9: 248.9) | `signoff` routing and antenna, run r12; own check antenna-strict on run r12's GDS |
| DRC (kit deck) | 0 | 0 | `signoff`, run r12 |
| LVS | clean | pass | `signoff`, run r12 |
| Max transition | 1.2 ns base | 0 pins over at every corner | `signoff` electrical, run r12 |
| SRAM A_DOUT load | 64 fF a pin, both modes | 7.36 fF worst (u_bank_ring4 A_DOUT[49], slow; 6.73 fF fast), both modes; run r11 held these pins to no limit | `signoff` electrical, run r12 |
| Clock slew | 150 ps (typical) | 102 ps | `signoff` clocks, run r12 |
| Static IR drop | <= 3% a rail | 0.05% | `signoff`, run r12 |
| Power, workload | reported | 57.91 mW (typical), 18.8 mW of it in the clock network | `signoff`, run r12 |
| Hold buffers | < 6% of cell area (base) | 0.37% | own check hold-share, run r12 |
| Utilization, routed | 50% +/- 1 point | 50.33% | `signoff` and own check utilization, run r12 |
| Scan chains, reset X, TopMetal2 | pass | pass, pass, pass | own checks, run r12 |
| Outline | die area <= 9,078,000 um2, height / width 1.49 to 1.51 | 2,460 x 3,690 um, 9,077,400 um2, 1.500 | `signoff` goals, run r12; derived in `doc/plan.rst`, Section 1.1.1 |
| Production revision | hold 60 ps, slew 0.8 ns, hold cells < 8%, 2% cells moved, 3% area added, setup >= 0 | SIGNOFF PASS: setup +0.172 ns (slow, func), hold +0.014 ns at 60 ps, no pin over its slew limit, hold cells 0.53%, 0.38% of cells moved, 1.18% of area added; at commit 286726f, before the setup repair on the extraction, setup -0.049 ns | `signoff`, runs x12 and x12b (`runs/production_x12.rst`); `make signoff` of commit 286726f on two other machines |

## Known limits

- The production revision's hand-off views have not been written for
  this outline (the last were run x6's, on the first outline). The hand-off folder of run r11's base revision was written by
  `make handoff` and did not survive the change of machine.
- The register skew aim of 0.5 ns at the slow corner is missed: 0.582 ns
  on sign-off extraction (run r12), from 0.394 ns after the tree and
  0.441 ns at global route. Moving each clock gate to its registers (run
  k6) took run r11's 0.780 ns down to that; which branches set the two
  ends after routing was not traced (`runs/cts_k.rst`, Section 3.1;
  `runs/full_r12.rst`, Section 3). Run r12's base hand-off folder has not
  been written.
- The first ECO round took 62 minutes against an aim of 30 and the slew
  stage 45 against 20 (run r11); in run r12 the first round took 70. Both spend most of their time in
  single-threaded router iterations at the east mouth of ring pair A,
  whose spine end holds 63% cell area against 19% at the east mouth of
  the table pair.
- The production ECO's reroute is not incremental. Routed around the kept
  wires, the first round's changed nets did not converge at the channel
  mouths in runs x1 and x2 (run r9's base) nor in runs x7 to x10 (run r11's
  base: keep-outs over the mouths and buffered registers, freed channel
  windows, layer adjustments); the best, run x7, left 1,526 markers after
  five iterations of its 1,807 nets, 1,498 of them in the first rows of
  three channels. The first round therefore routes every signal net again;
  on run r13's base that round took 2 h 05 min at eight threads, its
  route reaching no marker in 62 minutes before three antenna passes (run
  x12, `runs/production_x12.rst`). With it, `make signoff` of both
  revisions takes longer than one working session of this machine, so
  release 1.0 has not been run.
- bist_fail = 1 is never reached, since no fault can be placed in a macro
  from the ports (`doc/verification.rst`, Section 3).
- The three surviving mutants of sign-off's draw, and the fault of review
  finding R4, now fail the RTL runs with internal assertions
  (`tb/internal_checks.sh`, `make internal-checks`). Sign-off's mutants
  group simulates each mutant as a flattened netlist, where the assertions
  cannot bind, so it still counts the three as survivors
  (`doc/verification.rst`, Section 3.1).
- A table read dropped by a fabric reset can answer the next access after
  the release when the core_clk period is 0.8 fabric_clk periods or more
  (10.67 ns with fabric_clk at 13.333 ns). The read sweep of the crossing
  test passed at periods of 11 to 15 ns and failed at 16 ns
  (`doc/verification.rst`, Section 3.1). The specification therefore lets
  either clock run slower only while the core_clk period stays below 0.8
  fabric_clk periods (interface specification, Section 2.1). At the
  nominal 106 MHz (9.434 ns) the ratio is 0.71.
- Row 0 of a frame is counted from its first group that reads a source
  line, not from its own first group: its 48 blank corner groups go out 15
  cycles after the previous frame ends, before line 0 is written, and
  counted from them the row would read about 2.33. The wait for line 0 is
  bounded instead by the frame turnaround, whose bound depends on the
  lines, groups, descriptor indices and rows ahead of the first group that
  reads a line and is 976 cycles for the reference layout (interface specification,
  Section 10.2).
- The frame turnaround bound's fetch term (G + 2D + 4R + 27 + V) was
  derived from the RTL and checked against the port measurements of seven
  kinds of table; its terms for descriptor indices, rows ahead and lines above 7
  have not been measured at the ports.
- The models document states that the four-cycle bound of the grant loop
  relies on the writer never taking one bank in two consecutive cycles.
  By reasoning on the RTL, a line of N beats with N = 2 (mod 8) breaks
  that once at the line end; no run has shown a late grant, and the RTL
  asserts the five-cycle read latency on every grant
  (`doc/model.rst`, Section 3.1).
- The scan-shift run of the internal checks (test=scan_shift) runs only
  in `tb/internal_checks.sh` (`make internal-checks`, `make test`):
  sign-off's bench allows twelve runs and design.json lists twelve. The
  RTL has no scan chains before insertion, so in that run a shift only
  opens the clock gates; of the four checkers only the response-load
  checker was seen to fire during a shift before the fix.
- Synthesis infers no clock gates. The 151 gates are instantiated in the RTL,
  and 1,709 enable flops are fed back through multiplexers (`doc/plan.rst`,
  Section 2.1). A trial with Yosys inference (run cg1, `runs/clock_gate_cg1.rst`)
  gated 1,686 flops with 47 gates and cut workload power by about 10%, but
  read -1.815 ns setup after global route against -0.147 ns, so it is not
  part of the frozen netlist. Runs cg3 and cg4 fed each late inferred gate
  from higher up the tree, and run cg4 reached -0.080 ns at global route on
  9% fewer cells. Neither has been routed in detail or signed off
  (`runs/clock_gate_cg1.rst`, Section 5).
- The model and the depth study were committed after the first full RTL
  (`doc/model.rst`, Section 2.3).
- The floorplan and scan check first failed on the new outline (run ciS4)
  because it held the core's south and north insets to 24.96 um, while the
  rows start on the row grid at 26.46 um and end 27.18 um below the die's
  north edge. The check now allows the inset up to the next row edge, and
  passes on run ciS4's stitched database.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3. The Murphi models need the
Debian package `rumur`.

## Use

    make test          # the CI checks: route-count and antenna-report tests, signoff lock, design, bench,
                       # coverage, mutants; flow through global placement and scan stitching with its
                       # checks, signoff --early on the stitched database
    make synth         # ORFS synthesis, cell count
    make stitched      # floorplan, macros, pins, scan, grid, global placement, scan chains
    make place         # the same, then repair and detailed placement
    make finish        # clock trees, global and detailed route, repair on extracted parasitics, fill, GDS
    make signoff-base  # the base revision from RTL to GDS, every signoff check, then the own checks
                       # (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
    make production    # the production revision by ECO on the base database, with its GDS
    make signoff-production  # its sign-off and own checks
    make signoff       # both revisions: the base sign-off beside the production ECO
                       # (PRODUCTION_CORES threads, 8 by default), then the production sign-off
    make handoff       # hand-off folder of the base revision: ODB, DEF, GDS, LEF, netlist, SPEF and
                       # Liberty of each corner, SDC of each mode, sign-off report, own-check logs, SHA256SUMS
    make handoff-production  # the same for the production revision, with the ECO scripts
    make own-checks    # the project's own checks on the final layout (the production
                       # revision's add the frozen macros and grid, REVISION=production)
    make model         # Murphi models (outside CI, about five minutes)
    make model-rate    # sustained rate of the reference layout at depths 12, 16, 24

`build/` holds every result and is never committed. Each stage's content
stamp names its inputs relative to the build folder and the checkout, so a
build folder copied to another checkout reruns only the stages whose inputs
changed. The test command that CI runs is `make test`. The landing CI took
1,445 s on commit dd693ac (mutants at ten threads beside the flow at four)
and 1,710 s on commit 4d6b05c (flow at eight threads, mutants at six),
against an aim of 20 minutes, most of it the repair in detailed placement
(12.9 minutes at eight threads). CI now stops at the stitched database
(`3_3_scan.odb`), ahead of that repair. On this machine the flow through
scan stitching with its checks and the early run took 6.5 minutes at four
threads (run ciS4), and the RTL groups with mutants 5 minutes at six (run
ciT6). On the stitched database the placed-design checks leave out legal
placement and the cells' rail contacts, which only a legal placement can
show. Split into the two stages, detailed placement still writes run r9's
`3_4_placed.odb` byte for byte (run s1). The whole of `make test`
passed in 813 s at two threads for each part on a loaded machine, from an
empty folder and an empty HOME (run ci12), and in 634 s at six threads for
the flow and five for the RTL groups on commit 522ecc9 (run ci13, *Runs
ciF, ciF8, ciT6, s1, ciS4 and ci12* and *Whole CI at six threads* in
`runs/ci_times.rst`).

`make signoff-base` and `make signoff-production` start the stricter
antenna deck (about 30 minutes on one core) beside the signoff command,
which gets the other NUM_CORES, and run the other own checks after it.
The production revision's own checks also compare every macro and every
VDD and VSS special wire with the base database (*Own Checks*, Sections
8 and 9).

## Documents

- `doc/interface.rst`: the specification (ports, registers, tables, behaviour)
- `doc/microarchitecture.rst`: units, read pipeline and internal interfaces
- `doc/design_review.rst`: review findings and their cover
- `doc/verification.rst`: the test plan
- `doc/model.rst`: the reference model, rate study and Murphi models
- `doc/checks.rst`: the project's own checks
- `runs/`: the record of flow runs
