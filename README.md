# eie_engine

`eie_engine` is one exponential-integrator engine of a hardware-in-the-loop simulation processor. On
each step it advances a switched RLC network by x' = Phi x + Gamma u in FP32, for up to 16 states
and 8 sources, with Phi and Gamma looked up by switch pattern in a 21-slot matrix cache. A missing
topology is recomputed on chip from the step-scaled augmented matrix (scaling, a [6/6] Pade
approximant, a Gauss-Jordan solve and repeated squaring) on the four shared FP32 multiply-add lanes,
in the cycles that the steps leave idle. The block is built on ASAP7 at 800 MHz with 22
`fakeram_256x64` macros. The design is described in `doc/specification.rst`, and its ports and
registers in `doc/interface.rst`.

![Routed eie_engine, run route-11 (release 1.3), base level's final database](runs/signoff_11.png)

The outline is fixed at 276.21 x 184.14 um (3:2) around a 269.73 x 179.82 um core, and the pins and
macro placement are frozen as in release 1.0 (`scripts/check_frozen.tcl`).

**Release 1.3 (commit 39014cb) is signed off on both levels, and so are release 1.2 (commit
d405326), release 1.1 (commit f96ff74) and release 1.0 (commit 9945f00).** Its clean run route-11
started from an empty build folder at commit f9393f0 (`make -j2 signoff`). Its routed repair
stopped on a router error, and after the flow fix 3759a1e the run went on from that stage in the
same build. Its record and release runs passed with nothing open (`runs/signoff_11.rst`). The chip
takes release 1.3's kit-update ECO level.

Release 1.3 mends the fill intake and lays the block out again with spare cells:

- A fill whose header matched the REFILL key in the one or two cycles between the recompute's
  outcome and the entry leaving REFILL was kept, and its recompute wrote another slot's matrix.
  The recompute now reads busy (`STATUS.RECOMPUTE_BUSY`) until the entry has left REFILL, and the
  fill intake keeps a fill only while it is not busy (interface document, sections Fill link and
  Register map). This RTL change after freeze is made for the unit bench
  `tests/unit/eie_refill_tb.sv`, which sweeps a second fill around every kind of outcome: 917
  checks pass, and 112 fail on the RTL before the mend (`runs/signoff_11.rst`).
- Bits 7:0 of `ID` are the layout revision (`0x01`), on eight fixed TIEHI and TIELO pairs that a
  metal change can swap, from the RTL module `eie_revision`, which synthesis keeps as its own
  hierarchy (specification, section ECO readiness).
- A pool of 24 spare modules (2 flops, a clock gate, NAND, NOR, XOR, AO22, OA22, inverters and
  buffers each, 52.8 um2 in all) stands on a 6 x 4 grid, every register within 31.6 um of one.
  The placement repair no longer takes `BUFx12f`, `BUFx16f` and `BUFx24`, so utilization at
  placement is 54.59% with the pool against release 1.2's 54.92% without it
  (`runs/eco_ready.rst`).
- The routed repair's global route takes clocks up to M7, where the far SRAM clock nets have
  their upright legs, and moves to M5 any other M7 guide that lies between two track bands.

![Spare modules (magenta) and revision ties (white) on route-11's base level](runs/signoff_11_spares.png)

The metal-only ECO that moves the revision byte to `0x02` (`flow/metal_eco.mk`,
`flow/metal_eco.tcl`, `flow/metal_compare.tcl`, `flow/config_metal.mk`,
`scripts/metal_design.py`, `eco/` and `signoff/eie_engine_metal.toml`) stays in the tree outside
the build and CI. It ran at commit 659d179 on a trial layout (metal-trial-1 in
`runs/README.rst`), and it has not been signed off. The chip takes the kit-update ECO level's
views.

What stays open, in `signoff/pending` and the run records:

- Mutant 111 survives the locked bench and is caught by the unit bench
  `tests/unit/eie_sram_tb.sv`; the mutants check passes with 27 of 30 and 18 of 20.
- Every SRAM timing figure rests on the macro's typical-only view and is an estimate.
- The ECO level's frozen placement excepts the cells that its repair resized and legalization
  moved; the list follows each build (five cells on route-11).
- Sign-off's DRC deck judges 107 of the die's 532 windows in a run; the others were not judged.
- Route-11 was not repeated from an empty build folder after 3759a1e. The stages before the routed
  repair kept the databases that f9393f0's inputs made, which 3759a1e does not change.

### Thinnest margins

The thinnest margins of each level on release 1.3 (route-11: its release runs release-11b and
release-eco-8, and the own checks and clock report of the clean run), with release 1.2's figures
beside them (route-10: release runs release-10 and release-eco-7). The port register figure is
also sign-off's `port_skew` check, which reads the same values.

| Level | Margin | Bar | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| base | utilization at placement | 54 +- 1% | 54.92% | 54.59% |
| base | worst hold, all modes and corners | above 0 | +10.0 ps (FF) | +10.0 ps (FF) |
| base | worst setup, all modes and corners | above 0 | +14.9 ps (`func` SS) | +16.4 ps (`func` SS) |
| base | power at TT, workload run | at most 82 mW | 79.8 mW | 79.6 mW |
| base | port registers of `clk` from the mean, SS | at most 5% of the period (62.5 ps) | 3.1% (38.2 ps) | 1.8% (22.6 ps) |
| base | read data hold margin at SS (own) | above 0 | +34.8 ps | +33.1 ps |
| base | register and gate clock pins at TT (own) | at most 50 ps | 28.8 ps | 28.8 ps |
| base | farthest register from a spare module (own) | at most 40 um | | 31.6 um |
| ECO | worst setup, all modes and corners | above 0 | +15.1 ps (`func` SS) | +4.7 ps (`func` SS) |
| ECO | worst hold, all modes and corners | above 0 | +10.1 ps (FF) | +10.3 ps (FF) |
| ECO | power at TT | at most 82 mW | 80.0 mW | 79.8 mW |
| ECO | read data hold margin at SS (own) | above 0 | +29.0 ps | +28.0 ps |
| ECO | port registers of `clk` from the mean, SS | at most 5% of the period (62.5 ps) | 3.1% (39.2 ps) | 1.8% (22.8 ps) |
| ECO | register and gate clock pins at TT (own) | at most 50 ps | 30.0 ps | 29.5 ps |

The ECO level's setup margin is the thinnest of the release: +4.7 ps at SS on the input path from
`step_valid` to `u_regfile.sources[2]`. The flow's own extraction after the repair's last pass
read +4.3 ps as its worst. Release
1.1's figures are in its run record and in `runs/signoff_7.rst`.

## Targets and results

Each figure names the run that made it. The runs are listed in `runs/README.rst`. signoff-7 is
release 1.1's base level on route-7, the clean run of commit 9212ae5 (`runs/signoff_7.rst`), and
release-10 the release run of release 1.2's base level on route-10 (`runs/signoff_10.rst`).
Release 1.3's column is signoff-11, the sign-off run of route-11's base level in its clean run
(`runs/signoff_11.rst`), and its own figures come from that run's checks and clock report.
Release 1.0's figures are in `runs/signoff_4.rst`.

| Target | Limit | Release 1.1, signoff-7 | Release 1.2, release-10 | Release 1.3, signoff-11 |
|---|---|---|---|---|
| Setup in `func` and `shift` at SS, TT and FF, extracted, 5% OCV | met | +14.0 ps worst (`func` at SS); +159.0 TT, +234.1 FF; `shift` +815.0 ps or more; TNS 0 | +14.9 ps worst (`func` at SS); +162.0 TT, +239.6 FF; `shift` +753.6 ps or more; TNS 0 | +16.4 ps worst (`func` at SS); +157.6 TT, +230.5 FF; `shift` +708.3 ps or more; TNS 0 |
| Hold at SS, TT and FF in both modes | met | +10.3 ps worst (FF), +14.3 TT, +17.3 SS | +10.0 ps worst (FF), +11.3 TT, +12.6 SS | +10.0 ps worst (FF), +15.1 TT, +13.9 SS |
| Power at TT, workload run | at most 82 mW (release 1.1) | 79.6 mW | 79.8 mW | 79.6 mW |
| Data slew | at most 0.32 ns | 0 pins over | 0 pins over, worst 0.204 ns | 0 pins over, worst 0.302 ns |
| Clock-pin slew at typical | at most 60 ps | 30.8 ps, 0 of 10,775 over | 28.8 ps, 0 of 10,775 over | 28.8 ps, 0 of 10,775 over |
| Routing rules | none broken | 0 | 0 | 0 |
| DRC, LVS | no class of error beyond a stock block's | both pass | both pass | both pass |
| Static IR drop | at most 3% per rail | 2.58% VDD, 1.30% VSS | 1.56% VDD, 1.30% VSS | 1.56% VDD, 1.30% VSS |
| Step period, sustained workload | at most 200 cycles | 200 | 200 | 200 |
| Step latency, acceptance to last beat | at most 116 cycles | 106 | 106 | 106 |
| Recompute, last fill beat to first hit | at most 40,000 cycles | 35,034 | 35,034 | 35,034 |
| SLVT share of cells | at most 28% | 11.89% (10,179 of 85,630) | 11.46% (9,779 of 85,336) | 11.73% (10,028 of 85,462) |
| Utilization at placement, 3:2 outline | 54 +- 1% | 54.79% | 54.92% | 54.59% |
| SRAM clock advance at FF | at least 70 ps | 80.9 ps (169.1 ps at SS) | 80.6 ps (170.0 ps at SS) | 90.5 ps (179.2 ps at SS) |
| SRAM clock pins at TT (own bar, release 1.1) | at most 60 ps | 20.5 to 44.3 ps | 20.5 to 44.2 ps | at most 44.5 ps |
| Register and clock-gate clock pins at TT (own bar) | at most 60 ps | 57.3 ps (a clock gate) | 28.8 ps (a register; gates at most 18.3 ps) | 28.8 ps (a register) |
| Read data hold margin on `rd_out` (own bar, release 1.1) | above 0 | +31.7 ps at SS, +83.9 ps at FF | +34.8 ps at SS, +88.5 ps at FF | +33.1 ps at SS, +87.9 ps at FF |
| M7 tracks reserved for top-level routes | one third, evenly spread | 33.27% | 33.27% | 33.27% |
| Scan chains | at most 600 flops, one clock each | 32 chains, 103 to 345 flops, all shift | the same | the same |
| Line and branch coverage | at least 90% | 99.68% and 99.44% | 99.68% and 99.44% | 99.68% and 99.44% |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |

The bench figures come from the bench as run by sign-off. Every figure that uses the SRAM timing
rests on the macro's typical-only view and is an estimate. The verification is described in
`doc/verification.rst`, and the own checks in `doc/own_checks.rst`.

### Kit-update ECO level

The kit-update ECO level (`make kit-eco`, `signoff/eie_engine_eco.toml`) is built from the base
level's final database. Release 1.1's (release-eco-4, built on route-7), release 1.2's
(release-eco-7, built on route-10) and release 1.3's (release-eco-8, built on route-11) are signed
off, and release 1.0's figures are in `runs/signoff_4.rst`. Release 1.3's repair resized five
cells that legalization then moved, and the level's frozen placement excepts them. No banned cell
occurs before or after (78 banned cells), and the spare pool and revision ties are unmoved.

| Target | Limit | Release 1.1, signoff-eco-4 | Release 1.2, release-eco-7 | Release 1.3, release-eco-8 |
|---|---|---|---|---|
| Setup, all modes and corners | met | +13.0 ps worst (`func` at SS); +154.6 TT, +230.9 FF | +15.1 ps worst (`func` at SS); +159.4 TT, +232.7 FF | +4.7 ps worst (`func` at SS); +144.2 TT, +216.0 FF; `shift` +700.8 ps or more |
| Hold, all modes and corners | met | +10.2 ps worst (FF) | +10.1 ps worst (FF) | +10.3 ps worst (FF), +15.8 TT, +14.8 SS |
| Power at TT | at most 82 mW (release 1.1) | 79.9 mW | 80.0 mW | 79.8 mW |
| Clock-pin slew at typical | at most 60 ps | 32.0 ps, 0 of 10,775 over | 30.0 ps, 0 of 10,775 over | 29.5 ps, 0 of 10,775 over |
| Register and clock-gate clock pins at TT (own bar) | at most 60 ps | 59.994 ps (`u_directory.gate.gate/CLK`) | 30.0 ps (a register; gates at most 18.5 ps) | 29.5 ps (a register) |
| SRAM clock pins at TT (own bar) | at most 60 ps | up to 44.6 ps | up to 44.5 ps | up to 44.8 ps |
| Data slew | at most 0.32 ns | 0 pins over | 0 pins over | 0 pins over, worst 0.305 ns |
| Routing rules | none broken | 0 | 0 | 0 |
| Static IR drop | at most 3% per rail | 2.60% VDD, 1.30% VSS | 1.56% VDD, 1.30% VSS | 1.56% VDD, 1.30% VSS |
| SLVT share | at most 28% | 12.12% | 11.60% | 11.99% |
| Frozen pins, order, outline, logic, placement | unchanged | unchanged, no cell excepted | one resized cell excepted (`_082797_`) | five resized cells excepted (`fanout2406`, `_112313_`, `fanout1521`, `fanout1523`, `fanout1762`) |
| ECO changes | | 4 start buffers; 152 Vt swaps, 1 resized, 22 added; 700 nets routed again | no start buffer; 118 Vt swaps, 1 resized, 14 added over two passes; 450 nets routed again | no start buffer; 217 Vt swaps, 5 resized, 7 added over two passes; 593 nets routed again |

### Releases

A release is named by its commit. The repository carries branch `main` only, so no tag is needed to
find one, and each release builds from its commit with `make signoff`.

| Release | Commit | Content | Verdict |
|---|---|---|---|
| 1.0 | 9945f00 | first signed-off block, both levels | SIGNOFF PASS with `--release` on both levels (base at 5c48948, ECO level at c12c3c6) |
| 1.1 | f96ff74 | per-macro SRAM clock gating and the rebuilt SRAM clock network | SIGNOFF PASS with `--release` on both levels at f96ff74, on the clean run route-7 of 9212ae5 (`runs/signoff_7.rst`); earlier candidates route-5 (34d2a3c) and route-6 (f2995a1) are in `runs/signoff_5.rst` |
| 1.2 | d405326 | chip-integration hardening: repeatable synthesis, the grid at the macro rows, clock gates fed from a buffer beside them, read steering and port registers at SS, the routed repair in passes | SIGNOFF PASS with `--release` on both levels at d405326, on the clean run route-10 of 1e381ba (`runs/signoff_10.rst`); earlier candidates route-8 (68af938) and route-9 (802573a) are in `runs/signoff_8.rst` and `runs/signoff_9.rst` |
| 1.3 | 39014cb | the fill intake mend, the layout revision byte on tie pairs, the spare pool, large buffers barred at placement, M7 guides in the routed repair | SIGNOFF PASS with `--release` on both levels at 39014cb (release-11b, release-eco-8), on the clean run route-11 of f9393f0, taken on at 3759a1e from the routed repair (`runs/signoff_11.rst`) |

Release 1.0 needed no input change between 5c48948 and c12c3c6 on the base level. Its later
commits touch only documents and `runs/signoff.csv`. Release 1.1's commits after 9212ae5 touch
only `signoff/`, `runs/`, `scripts/` and documents, none of them an input of a flow stage, and
release 1.2's commits after 1e381ba only `signoff/`, `runs/` and documents. Release 1.3's
commits after 3759a1e touch only `signoff/`, `runs/` and documents.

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
with its views, runs the whole `signoff run` of each level (`signoff/eie_engine.toml` and
`eie_engine_eco.toml`) and every own check on its final database, and gathers the hand-off
reports into `build/reports/base` and `eco` (`make reports`), among them the timing excerpts of
`scripts/timing_excerpts.py`. It stays out of CI. Route-11, release 1.3's clean run (8 threads a stage), took 2 h 32 min until its
routed repair stopped and 2 h 34 min more from that stage to the end of both levels (`runs/signoff_11.rst`);
route-10 took 3 h 59 min in one go. A route session of the routed repair
took about 15 GB beside its 4 GB parent on route-11 (16 GB on route-8), and a sign-off run about
11.5 GB, so on this 48 GB machine at most one more large job may run beside `make -j2 signoff`,
which builds the kit-update ECO while the base level is signed off. The kernel stopped a repair
that ran beside two sign-off runs (`runs/signoff_4.rst`), and one of three sign-off runs side by
side (`runs/signoff_8.rst`). Route-10's build folder held 27 GB with its own, record and release
sign-off runs (about 3 GB each).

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
