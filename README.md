# eie_engine

`eie_engine` is one exponential-integrator engine of a hardware-in-the-loop simulation processor. On
each step it advances a switched RLC network by x' = Phi x + Gamma u in FP32, for up to 16 states
and 8 sources, with Phi and Gamma looked up by switch pattern in a 21-slot matrix cache. A missing
topology is recomputed on chip from the step-scaled augmented matrix (scaling, a [6/6] Pade
approximant, a Gauss-Jordan solve and repeated squaring) on the four shared FP32 multiply-add lanes,
in the cycles that the steps leave idle. The block is built on ASAP7 at 800 MHz with 22
`fakeram_256x64` macros. The design is described in `doc/specification.rst`, and its ports and
registers in `doc/interface.rst`.

![Routed eie_engine, run route-10 (release 1.2), final database](runs/signoff_10.png)

The outline is fixed at 276.21 x 184.14 um (3:2) around a 269.73 x 179.82 um core, and the pins and
macro placement are frozen as in release 1.0 (`scripts/check_frozen.tcl`).

**Release 1.2 (commit d405326) is signed off on both levels, and so are release 1.1 (commit
f96ff74) and release 1.0 (commit 9945f00).** Release 1.2 (chip-integration hardening) keeps release
1.1's RTL, outline, pins and macro placement, and changes the flow:

- the synthesis repeats exactly: the canonical design is sorted before the main synthesis
  (`runs/synth_repeat.rst`);
- the core grid reaches the rows against the macro rows, and the worst VDD drop falls from 2.58%
  to 1.56% (`runs/power_grid_rows.rst`);
- each register tree clock gate more than 15 um from its driver gets a buffer beside it, and the
  clock report holds register and gate clock pins to 50 ps at TT: `u_directory.gate.gate/CLK`
  reads 7.2 ps (base) and 7.3 ps (ECO) against 57.3 and 59.994 ps on release 1.1;
- the read-gate delay buffers are steered with the read data margin at SS in view, and port
  registers of `clk` that arrive more than 40 ps after the mean at SS are moved higher in the
  clock tree (specification, section SRAM clock advance);
- the routed repair runs a further pass while the extraction of the last one reads hold under 5 ps
  (Clock tree, routing and hand-off, section Routed repair).

Its clean run route-10 (commit 1e381ba) built both levels from an empty build in 3 h 59 min, and
its record and release runs followed on that build (`runs/signoff_10.rst`). The earlier candidates
route-8 (68af938) and route-9 (802573a) are in `runs/signoff_8.rst` and `runs/signoff_9.rst`:
route-8's ECO level missed our own read data hold margin at SS (-3.2 ps), and route-9 failed
sign-off's port skew on both levels (63.5 and 65.4 ps against 62.5 ps).

### Release 1.3, in progress

Release 1.3 (ECO readiness) is being built on `main` and is not signed off. It adds three things
(specification, section ECO readiness):

- bits 7:0 of `ID` are the layout revision, on eight fixed TIEHI and TIELO pairs that a metal
  change can swap, from the RTL module `eie_revision`, which synthesis keeps as its own
  hierarchy;
- a pool of 24 spare modules (2 flops, a clock gate, NAND, NOR, XOR, AO22, OA22, inverters and
  buffers each, 52.8 um2 in all) on a 6 x 4 grid, every register within 31.4 um of one;
- a third level, `eie_engine_metal` (`make metal-eco`, `signoff/eie_engine_metal.toml`), which
  starts from the kit-update ECO level's final database and moves the revision byte to `0x02` in
  metal alone.

The pool's area was recovered at placement: the placement repair no longer takes the kit's
largest buffers, and utilization at placement is 54.71% with the pool against release 1.2's
54.92% without it (`runs/eco_ready.rst`). The first routed trial, spare-trial-1, did not end:
its routed repair read setup -17.2 ps at SS after its second pass, and the third pass aborted in
the global router, whose clock layers stopped below the SRAM clock nets' M7 legs. With clocks up to
M7 (b6567fb), that pass ran on and the base level's sign-off passed on its result (trial-2: setup
+14.1 ps, hold +9.8 ps, 79.86 mW, record 18 of 18), a trial finished by hand and not a release
candidate. The metal-only ECO on spare-trial-1's layout rerouted the two revision nets alone, and
the patched bench read `0x45494502` on its netlist. The kit-update ECO and metal levels have not
yet been built by a clean run. Until
release 1.3 is signed off, the chip takes release
1.2's kit-update ECO level. Once it is, the chip takes the metal-only level's views, which hold the
ECO level's layout with the revision byte at `0x02`.

What stays open, in `signoff/pending` and the run records:

- Mutant 109 survives the locked bench and is caught by the unit bench `tests/unit/eie_sram_tb.sv`;
  the mutants check passes with 27 of 30 and 18 of 20.
- Every SRAM timing figure rests on the macro's typical-only view and is an estimate.
- The ECO level's frozen placement excepts the cells that its repair resized and legalization
  moved; the list follows each build (`_082797_` alone on route-10).
- Sign-off's DRC deck judges 107 of the die's 532 windows in a run; the others were not judged.

Closed in release 1.2:

- The clock-gate pin `u_directory.gate.gate/CLK`, as above. Every register tree gate reads at most
  8.4 ps and every SRAM-side gate 18.5 ps at TT on either level of route-10.
- The chip-level LEF trial routes all 1,436 reserved M7 tracks of the 90 bands at once with no
  marker, on the LEF of both levels (lef-trial-4 in `runs/lef_trial.rst`). Band 32's earlier miss
  came from the trial's wide guides, not from the LEF.
- The worst VDD drop, 1.56% on both levels of route-10 (release 1.1: 2.58% and 2.60%).
- Synthesis repeats exactly, 78,143 cells in four fresh builds and in route-9 and route-10.
- The read data hold margin at SS: +34.8 ps (base) and +29.0 ps (ECO) on route-10 (route-8: +2.7
  and -3.2 ps).
- The port registers of `clk`: 38.2 ps (base) and 39.2 ps (ECO) from the mean at SS on route-10
  (route-9: 63.5 and 65.4 ps).
- The hold miss that port-trial-1's routed repair left at SS on `fill_data[15]` (-1.25 ps in
  sign-off): the repair's second pass routed that input's net again without judging it, and the
  third pass that route-10's base level took mended it (`runs/signoff_10.rst`).

### Thinnest margins

The thinnest margins of each level on release 1.2 (route-10: its release runs release-10 and
release-eco-7, and the own clock report of the clean run), with release 1.1's figures beside them
(release runs release-7 and release-eco-4, and the clock report on their databases). The last row
of each level is the clock pin bar, release 1.1's thinnest margin. The port register figure is
also sign-off's `port_skew` check, which reads the same values.

| Level | Margin | Bar | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| base | utilization at placement | at most 55% | 54.79% | 54.92% |
| base | worst hold, all modes and corners | above 0 | +10.3 ps (FF) | +10.0 ps (FF) |
| base | worst setup, all modes and corners | above 0 | +14.0 ps (`func` SS) | +14.9 ps (`func` SS) |
| base | power at TT, workload run | at most 82 mW | 79.6 mW | 79.8 mW |
| base | port registers of `clk` from the mean, SS | at most 5% of the period (62.5 ps) | 2.0% | 3.1% (38.2 ps) |
| base | read data hold margin at SS (own) | above 0 | +31.7 ps | +34.8 ps |
| base | register and gate clock pins at TT (own) | 60 ps (release 1.1), 50 ps (release 1.2) | 57.3 ps | 28.8 ps |
| ECO | utilization at placement | at most 55% | 54.79% | 54.92% |
| ECO | worst hold, all modes and corners | above 0 | +10.2 ps (FF) | +10.1 ps (FF) |
| ECO | worst setup, all modes and corners | above 0 | +13.0 ps (`func` SS) | +15.1 ps (`func` SS) |
| ECO | power at TT | at most 82 mW | 79.9 mW | 80.0 mW |
| ECO | read data hold margin at SS (own) | above 0 | +27.0 ps | +29.0 ps |
| ECO | port registers of `clk` from the mean, SS | at most 5% of the period (62.5 ps) | 2.0% | 3.1% (39.2 ps) |
| ECO | register and gate clock pins at TT (own) | 60 ps (release 1.1), 50 ps (release 1.2) | 59.994 ps | 30.0 ps |

Route-8's and route-9's figures are in their run records.

## Targets and results

Each figure names the run that made it. The runs are listed in `runs/README.rst`. signoff-4 is
release 1.0's base level on route-4 (commit eee2713), and signoff-7 release 1.1's base level on
route-7, the clean run of commit 9212ae5 (`runs/signoff_7.rst`); its record and release runs on the
same build gave the same figures. Release 1.2's column is release-10, the release run of
route-10's base level (`runs/signoff_10.rst`); the clean run's own sign-off run gave the same
figures, and the own figures come from the clean run's checks and clock report.

| Target | Limit | Release 1.0, signoff-4 | Release 1.1, signoff-7 | Release 1.2, release-10 |
|---|---|---|---|---|
| Setup in `func` and `shift` at SS, TT and FF, extracted, 5% OCV | met | +15.7 ps worst (`func` at SS); +156.1 TT, +228.9 FF; `shift` +801.7 ps or more; TNS 0 | +14.0 ps worst (`func` at SS); +159.0 TT, +234.1 FF; `shift` +815.0 ps or more; TNS 0 | +14.9 ps worst (`func` at SS); +162.0 TT, +239.6 FF; `shift` +753.6 ps or more; TNS 0 |
| Hold at SS, TT and FF in both modes | met | +8.8 ps worst (FF), +11.8 TT, +9.8 SS | +10.3 ps worst (FF), +14.3 TT, +17.3 SS | +10.0 ps worst (FF), +11.3 TT, +12.6 SS |
| Power at TT, workload run | at most 82 mW (release 1.1) | 97.6 mW | 79.6 mW | 79.8 mW |
| Data slew | at most 0.32 ns | 0 pins over, worst 0.306 ns | 0 pins over | 0 pins over, worst 0.204 ns |
| Clock-pin slew at typical | at most 60 ps | 58.9 ps, 0 of 10,775 pins over | 30.8 ps, 0 of 10,775 over | 28.8 ps, 0 of 10,775 over |
| Routing rules | none broken | 0 | 0 | 0 |
| DRC, LVS | no class of error beyond a stock block's | both pass (ASAP7 has no device-level LVS deck) | both pass | both pass |
| Static IR drop | at most 3% per rail | 2.14% VDD, 1.50% VSS | 2.58% VDD, 1.30% VSS | 1.56% VDD, 1.30% VSS |
| Step period, sustained workload | at most 200 cycles | 200 | 200 | 200 |
| Step latency, acceptance to last beat | at most 116 cycles | 106 | 106 | 106 |
| Recompute, last fill beat to first hit | at most 40,000 cycles | 35,034 | 35,034 | 35,034 |
| SLVT share of cells | at most 28% | 10.74% (9,284 of 86,474) | 11.89% (10,179 of 85,630) | 11.46% (9,779 of 85,336) |
| Utilization at placement, 3:2 outline | 54 +- 1% | 54.88% | 54.79% | 54.92% |
| SRAM clock advance at FF | at least 70 ps | 92.6 ps (189.1 ps at SS) | 80.9 ps (169.1 ps at SS) | 80.6 ps (170.0 ps at SS) |
| SRAM clock pins at TT (own bar, release 1.1) | at most 60 ps | 76 to 178 ps | 20.5 to 44.3 ps | 20.5 to 44.2 ps |
| Register and clock-gate clock pins at TT (own bar) | at most 60 ps | 58.9 ps | 57.3 ps (a clock gate) | 28.8 ps (a register; gates at most 18.3 ps) |
| Read data hold margin on `rd_out` (own bar, release 1.1) | above 0 | -89.7 ps at SS | +31.7 ps at SS, +83.9 ps at FF | +34.8 ps at SS, +88.5 ps at FF |
| M7 tracks reserved for top-level routes | one third, evenly spread | 33.27% | 33.27% | 33.27% |
| Scan chains | at most 600 flops, one clock each | 32 chains, 103 to 345 flops, all shift | the same | the same |
| Line and branch coverage | at least 90% | 99.68% and 99.58% | 99.68% and 99.44% | 99.68% and 99.44% |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |

The bench figures come from the bench as run by sign-off. Every figure that uses the SRAM timing
rests on the macro's typical-only view and is an estimate. The verification is described in
`doc/verification.rst`, and the own checks in `doc/own_checks.rst`.

### Kit-update ECO level

The kit-update ECO level (`make kit-eco`, `signoff/eie_engine_eco.toml`) is built from the base
level's final database. Release 1.0's (signoff-eco-2, built on signoff-4), release 1.1's
(signoff-eco-4, built on route-7) and release 1.2's (release-eco-7, built on route-10) are signed
off. Release 1.1's start added no clock buffer, since
no read data register lay more than 40 um from its leaf, and neither of its repair passes moved a
cell. No banned cell occurs before or after (78 banned cells).

| Target | Limit | Release 1.0, signoff-eco-2 | Release 1.1, signoff-eco-4 | Release 1.2, release-eco-7 |
|---|---|---|---|---|
| Setup, all modes and corners | met | +10.8 ps worst (`func` at SS); +150.7 TT, +224.8 FF | +13.0 ps worst (`func` at SS); +154.6 TT, +230.9 FF | +15.1 ps worst (`func` at SS); +159.4 TT, +232.7 FF |
| Hold, all modes and corners | met | +4.3 ps worst (TT) | +10.2 ps worst (FF) | +10.1 ps worst (FF) |
| Power at TT | at most 82 mW (release 1.1) | 97.9 mW | 79.9 mW | 80.0 mW |
| Clock-pin slew at typical | at most 60 ps | 32.2 ps | 32.0 ps, 0 of 10,775 over | 30.0 ps, 0 of 10,775 over |
| Register and clock-gate clock pins at TT (own bar) | at most 60 ps | 53.2 ps | 59.994 ps (`u_directory.gate.gate/CLK`) | 30.0 ps (a register; gates at most 18.5 ps) |
| SRAM clock pins at TT (own bar) | at most 60 ps | up to 179.3 ps | up to 44.6 ps | up to 44.5 ps |
| Data slew | at most 0.32 ns | 0 over | 0 pins over | 0 pins over |
| Routing rules | none broken | 0 | 0 | 0 |
| Static IR drop | at most 3% per rail | 2.18% VDD, 1.50% VSS | 2.60% VDD, 1.30% VSS | 1.56% VDD, 1.30% VSS |
| SLVT share | at most 28% | 10.91% | 12.12% | 11.60% |
| Frozen pins, order, outline, logic, placement | unchanged | one resized cell excepted | unchanged, no cell excepted | one resized cell excepted (`_082797_`) |
| ECO changes | | 4 start buffers; 152 Vt swaps, 1 resized, 22 added; 700 nets routed again | no start buffer; 200 Vt swaps, 0 resized, 15 added; 414 nets routed again | no start buffer; 118 Vt swaps, 1 resized, 14 added over two passes; 450 nets routed again |

### Releases

A release is named by its commit. The repository carries branch `main` only, so no tag is needed to
find one, and each release builds from its commit with `make signoff`.

| Release | Commit | Content | Verdict |
|---|---|---|---|
| 1.0 | 9945f00 | first signed-off block, both levels | SIGNOFF PASS with `--release` on both levels (base at 5c48948, ECO level at c12c3c6) |
| 1.1 | f96ff74 | per-macro SRAM clock gating and the rebuilt SRAM clock network | SIGNOFF PASS with `--release` on both levels at f96ff74, on the clean run route-7 of 9212ae5 (`runs/signoff_7.rst`); earlier candidates route-5 (34d2a3c) and route-6 (f2995a1) are in `runs/signoff_5.rst` |
| 1.2 | d405326 | chip-integration hardening: repeatable synthesis, the grid at the macro rows, clock gates fed from a buffer beside them, read steering and port registers at SS, the routed repair in passes | SIGNOFF PASS with `--release` on both levels at d405326, on the clean run route-10 of 1e381ba (`runs/signoff_10.rst`); earlier candidates route-8 (68af938) and route-9 (802573a) are in `runs/signoff_8.rst` and `runs/signoff_9.rst` |

Release 1.0 needed no input change between 5c48948 and c12c3c6 on the base level. Its later
commits touch only documents and `runs/signoff.csv`. Release 1.1's commits after 9212ae5 touch
only `signoff/`, `runs/`, `scripts/` and documents, none of them an input of a flow stage, and
release 1.2's commits after 1e381ba only `signoff/`, `runs/` and documents.

## Running

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, a four-state reset simulation in Icarus, the sign-off
function checks (`signoff run signoff/eie_engine.toml --only lock,design,bench,coverage,mutants`), the flow
through placement, the floorplan and scan check and the spare pool check on the placed database,
and `signoff run --early` on it. `make test` runs the unit benches and the bench's own runner,
`make model` the Murphi models of the directory protocol (outside CI), and the flow targets are
listed in `flow/README.rst`.

`make signoff` builds the block from the sources to GDS and views, then the kit-update ECO level
and the metal-only ECO level with theirs, runs the whole `signoff run` of each level
(`signoff/eie_engine.toml`, `eie_engine_eco.toml`, `eie_engine_metal.toml`) and every own check on
its final database, and gathers the hand-off reports into `build/reports/base`, `eco` and `metal`
(`make reports`), among them the timing excerpts of
`scripts/timing_excerpts.py`. Release 1.1's clean run (route-7, 8 threads a stage,
`make -j2 signoff`) took 3 h 03 min for both levels, sign-off and own checks included, and
route-8 3 h 01 min, route-9 3 h 23 min, and release 1.2's clean run route-10 3 h 59 min (three
repair passes on the base level). It stays out of CI. A route session of the routed repair takes about 15 GB beside its 16 GB parent, so on this 48 GB
machine nothing else large may run beside it. The kernel stopped one that ran beside two sign-off
runs (`runs/signoff_4.rst`). `make -j2 signoff` builds the kit-update ECO while the base level is signed off.
A sign-off run itself reached 11.5 GB on route-8, and one of three sign-off runs side by side was
stopped the same way (`runs/signoff_8.rst`). Route-10's build folder held 27 GB with its own,
record and release sign-off runs (about 3 GB each), and two release runs stopped when the disk
filled up (`runs/signoff_10.rst`).

## Tools

The project needs the installed `signoff` command, which is its sign-off, with OpenROAD, Yosys
(with `read_slang`), OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and rumur (Debian package) for
`make model`. The ASAP7 cell models that the simulations need are read from `$FLOW_HOME` at run
time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `eie_engine` |
| `tb/` | self-checking top-level testbench and the macro model for our own simulations |
| `tests/` | unit benches, four-state reset test, generated vectors in `tests/cases/` |
| `model/` | Python reference model, bit exact to the RTL, with its tests |
| `formal/` | Murphi models of the directory protocol |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `scripts/` | own checks beside sign-off |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
