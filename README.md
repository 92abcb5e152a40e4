# eie_engine

`eie_engine` is one exponential-integrator engine of a hardware-in-the-loop simulation processor. On
each step it advances a switched RLC network by x' = Phi x + Gamma u in FP32, for up to 16 states
and 8 sources, with Phi and Gamma looked up by switch pattern in a 21-slot matrix cache. A missing
topology is recomputed on chip from the step-scaled augmented matrix (scaling, a [6/6] Pade
approximant, a Gauss-Jordan solve and repeated squaring) on the four shared FP32 multiply-add lanes,
in the cycles that the steps leave idle. The block is built on ASAP7 at 800 MHz with 22
`fakeram_256x64` macros. The design is described in `doc/specification.rst`, and its ports and
registers in `doc/interface.rst`.

![Routed eie_engine, run route-7 (release 1.1), final database](runs/signoff_7.png)

The outline is fixed at 276.21 x 184.14 um (3:2) around a 269.73 x 179.82 um core, and the pins and
macro placement are frozen as in release 1.0 (`scripts/check_frozen.tcl`).

**Release 1.1 (commit f96ff74) is signed off on both levels, and so is release 1.0 (commit
9945f00).** Release 1.1 gives every SRAM a clock gate of its own and its read data registers a gate
enabled by `read_pending` (specification, sections Power and SRAM wrapper), which reopened the RTL
for this change alone, and it rebuilds the SRAM clock network. Its clean run route-7 (commit
9212ae5) built both levels from an empty build; record and release runs followed on that build
(`runs/signoff_7.rst`). Power fell from 97.6 to 79.6 mW on the base level against the 82 mW goal.

Release 1.2 (chip-integration hardening) is not declared. Its first clean run route-8 (commit
68af938) keeps release 1.1's RTL, outline, pins and macro placement, and changes four things: the
synthesis now repeats exactly, the core grid reaches the rows against the macro rows, each register
tree clock gate gets a buffer beside it, and the clock report holds register and gate pins to 50 ps.
Both its levels give SIGNOFF PASS with `--release` (release-8 at 5bbae42, release-eco-5 at 0d54569),
but our own clock report fails the ECO level's read data hold margin at SS (-3.2 ps,
`runs/signoff_8.rst`). The second clean run route-9 (commit 802573a) steers the read data registers
with their margin at SS in view and raises that margin to +29.0 ps (base) and +21.3 ps (ECO), but
both levels fail sign-off's port skew: the directory's 16 `refill_key` registers arrive 63.5 and
65.4 ps after the mean at SS, against 62.5 ps (`runs/signoff_9.rst`). Commit 618b4ed moves late
port registers higher in the clock tree. Its base level was built through detailed routing in
port-trial-1 on route-9's placement. There the farthest port register reads 38.3 ps on the final
database (route-9: 63.5 ps) and sign-off's clocks check passes, but the routed repair left one hold
miss at SS (`fill_data[15]`, -1.25 ps in sign-off), which fails sign-off's slack check. The ECO
level of 618b4ed was not built. The next clean run builds it once that hold miss is understood.

What stays open, in `signoff/pending` and the run records:

- The port registers of `clk` on route-9, as above (`clock-report:port-registers-clk`). The fix in
  618b4ed has not been built in a clean run or signed off.
- Port-trial-1's hold miss at SS on `fill_data[15]` to `u_sequencer.u_fill.beat_data[15]`
  (-1.25 ps in sign-off; the flow's own final report read -3.4 ps at SS and -0.8 ps at FF), not
  analysed.
- The read data margin at SS is +21.3 ps on route-9's ECO level, which lost 28.2 ps of it between
  the clock-tree stage and the final database (20.5 ps on the base level).
- Route-9's ECO level fails sign-off's frozen placement on four cells that its ECO resized and
  legalization moved; the ECO configuration excepts route-8's two such cells, and its list follows
  each build.
- Mutant 109 survives the locked bench and is caught by the unit bench `tests/unit/eie_sram_tb.sv`;
  the mutants check passes with 27 of 30 and 18 of 20.
- Every SRAM timing figure rests on the macro's typical-only view and is an estimate.

Closed since release 1.1, on route-8 or in trials on release 1.1's files:

- The clock-gate pin `u_directory.gate.gate/CLK` (57.3 ps base, 59.994 ps ECO on release 1.1)
  reads 7.2 and 7.3 ps. Every register tree gate reads at most 8.0 ps and every SRAM-side gate
  18.5 ps on either level.
- The chip-level LEF trial routes all 1,436 reserved M7 tracks of the 90 bands at once with no
  marker, on the LEF of both levels (lef-trial-4 in `runs/lef_trial.rst`). Band 32's earlier miss
  came from the trial's wide guides, not from the LEF.
- The worst VDD drop falls from 2.58% to 1.56% on the base level (`runs/power_grid_rows.rst`).
- Synthesis repeats exactly, 78,143 cells in four fresh builds (`runs/synth_repeat.rst`, and
  route-9).
- The read data hold margin at SS: +29.0 ps (base) and +21.3 ps (ECO) on route-9, from +2.7 and
  -3.2 ps on route-8 (`runs/signoff_9.rst`).

### Thinnest margins

The five thinnest margins of each level on route-8 (record runs record-8 and record-eco-5, and the
clock report of the clean run), with release 1.1's figures beside them (release runs release-7 and
release-eco-4, and the clock report on their databases), and route-9's (the clean run's own
sign-off runs signoff-9 and signoff-eco-6, and its clock report). The last row of each level is
the clock pin bar, release 1.1's thinnest margin. The port register figure is also sign-off's
`port_skew` check.

| Level | Margin | Bar | Release 1.1 | Route-8 | Route-9 |
|---|---|---|---|---|---|
| base | read data hold margin at SS (own) | above 0 | +31.7 ps | +2.7 ps | +29.0 ps |
| base | utilization at placement | at most 55% | 54.79% | 54.92% | 54.92% |
| base | port registers of `clk` from the mean, SS (own) | at most 5% of the period | 2.0% | 4.6% (57.5 ps) | 5.1% (63.5 ps), fails |
| base | worst hold, all modes and corners | above 0 | +10.3 ps (FF) | +5.7 ps (SS) | +9.1 ps (FF) |
| base | worst setup, all modes and corners | above 0 | +14.0 ps (`func` SS) | +14.3 ps (`func` SS) | +11.5 ps (`func` SS) |
| base | register and gate clock pins at TT (own) | 60 ps (release 1.1), 50 ps (route-8) | 57.3 ps | 29.1 ps | 30.7 ps |
| ECO | read data hold margin at SS (own) | above 0 | +27.0 ps | -3.2 ps, fails | +21.3 ps |
| ECO | utilization at placement | at most 55% | 54.79% | 54.92% | 54.92% |
| ECO | port registers of `clk` from the mean, SS (own) | at most 5% of the period | 2.0% | 4.6% (57.1 ps) | 5.2% (65.4 ps), fails |
| ECO | worst hold, all modes and corners | above 0 | +10.2 ps (FF) | +10.0 ps (TT) | +9.7 ps (TT) |
| ECO | worst setup, all modes and corners | above 0 | +13.0 ps (`func` SS) | +15.0 ps (`func` SS) | +13.6 ps (`func` SS) |
| ECO | register and gate clock pins at TT (own) | 60 ps (release 1.1), 50 ps (route-8) | 59.994 ps | 30.1 ps | 31.7 ps |

Release 1.1's thinnest margin was the gate pin (0.006 ps on the ECO level), route-8's is the read
data margin, and route-9's the port registers. Power comes next, 79.6 and 79.9 mW on release 1.1,
79.8 and 80.0 mW on route-8 and on route-9, against the 82 mW goal.

## Targets and results

Each figure names the run that made it. The runs are listed in `runs/README.rst`. signoff-4 is
release 1.0's base level on route-4 (commit eee2713), and signoff-7 release 1.1's base level on
route-7, the clean run of commit 9212ae5 (`runs/signoff_7.rst`); its record and release runs on the
same build gave the same figures.

| Target | Limit | Release 1.0, signoff-4 | Release 1.1, signoff-7 |
|---|---|---|---|
| Setup in `func` and `shift` at SS, TT and FF, extracted, 5% OCV | met | +15.7 ps worst (`func` at SS); +156.1 TT, +228.9 FF; `shift` +801.7 ps or more; TNS 0 | +14.0 ps worst (`func` at SS); +159.0 TT, +234.1 FF; `shift` +815.0 ps or more; TNS 0 |
| Hold at SS, TT and FF in both modes | met | +8.8 ps worst (FF), +11.8 TT, +9.8 SS | +10.3 ps worst (FF), +14.3 TT, +17.3 SS |
| Power at TT, workload run | at most 82 mW (release 1.1) | 97.6 mW | 79.6 mW |
| Data slew | at most 0.32 ns | 0 pins over, worst 0.306 ns | 0 pins over |
| Clock-pin slew at typical | at most 60 ps | 58.9 ps, 0 of 10,775 pins over | 30.8 ps, 0 of 10,775 over |
| Routing rules | none broken | 0 | 0 |
| DRC, LVS | no class of error beyond a stock block's | both pass (ASAP7 has no device-level LVS deck) | both pass |
| Static IR drop | at most 3% per rail | 2.14% VDD, 1.50% VSS | 2.58% VDD, 1.30% VSS |
| Step period, sustained workload | at most 200 cycles | 200 | 200 |
| Step latency, acceptance to last beat | at most 116 cycles | 106 | 106 |
| Recompute, last fill beat to first hit | at most 40,000 cycles | 35,034 | 35,034 |
| SLVT share of cells | at most 28% | 10.74% (9,284 of 86,474) | 11.89% (10,179 of 85,630) |
| Utilization at placement, 3:2 outline | 54 +- 1% | 54.88% | 54.79% |
| SRAM clock advance at FF | at least 70 ps | 92.6 ps (189.1 ps at SS) | 80.9 ps (169.1 ps at SS) |
| SRAM clock pins at TT (own bar, release 1.1) | at most 60 ps | 76 to 178 ps | 20.5 to 44.3 ps |
| Register and clock-gate clock pins at TT (own bar) | at most 60 ps | 58.9 ps | 57.3 ps (a clock gate) |
| Read data hold margin on `rd_out` (own bar, release 1.1) | above 0 | -89.7 ps at SS | +31.7 ps at SS, +83.9 ps at FF |
| M7 tracks reserved for top-level routes | one third, evenly spread | 33.27% | 33.27% |
| Scan chains | at most 600 flops, one clock each | 32 chains, 103 to 345 flops, all shift | the same |
| Line and branch coverage | at least 90% | 99.68% and 99.58% | 99.68% and 99.44% |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 27 of 30, 18 of 20 |

The bench figures come from the bench as run by sign-off. Every figure that uses the SRAM timing
rests on the macro's typical-only view and is an estimate. The verification is described in
`doc/verification.rst`, and the own checks in `doc/own_checks.rst`.

### Kit-update ECO level

The kit-update ECO level (`make kit-eco`, `signoff/eie_engine_eco.toml`) is built from the base
level's final database. Release 1.0's (signoff-eco-2, built on signoff-4) and release 1.1's
(signoff-eco-4, built on route-7) are signed off. Release 1.1's start added no clock buffer, since
no read data register lay more than 40 um from its leaf, and neither of its repair passes moved a
cell. No banned cell occurs before or after (78 banned cells).

| Target | Limit | Release 1.0, signoff-eco-2 | Release 1.1, signoff-eco-4 |
|---|---|---|---|
| Setup, all modes and corners | met | +10.8 ps worst (`func` at SS); +150.7 TT, +224.8 FF | +13.0 ps worst (`func` at SS); +154.6 TT, +230.9 FF |
| Hold, all modes and corners | met | +4.3 ps worst (TT) | +10.2 ps worst (FF) |
| Power at TT | at most 82 mW (release 1.1) | 97.9 mW | 79.9 mW |
| Clock-pin slew at typical | at most 60 ps | 32.2 ps | 32.0 ps, 0 of 10,775 over |
| Register and clock-gate clock pins at TT (own bar) | at most 60 ps | 53.2 ps | 59.994 ps (`u_directory.gate.gate/CLK`) |
| SRAM clock pins at TT (own bar) | at most 60 ps | up to 179.3 ps | up to 44.6 ps |
| Data slew | at most 0.32 ns | 0 over | 0 pins over |
| Routing rules | none broken | 0 | 0 |
| Static IR drop | at most 3% per rail | 2.18% VDD, 1.50% VSS | 2.60% VDD, 1.30% VSS |
| SLVT share | at most 28% | 10.91% | 12.12% |
| Frozen pins, order, outline, logic, placement | unchanged | one resized cell excepted | unchanged, no cell excepted |
| ECO changes | | 4 start buffers; 152 Vt swaps, 1 resized, 22 added; 700 nets routed again | no start buffer; 200 Vt swaps, 0 resized, 15 added; 414 nets routed again |

### Releases

A release is named by its commit. The repository carries branch `main` only, so no tag is needed to
find one, and each release builds from its commit with `make signoff`.

| Release | Commit | Content | Verdict |
|---|---|---|---|
| 1.0 | 9945f00 | first signed-off block, both levels | SIGNOFF PASS with `--release` on both levels (base at 5c48948, ECO level at c12c3c6) |
| 1.1 | f96ff74 | per-macro SRAM clock gating and the rebuilt SRAM clock network | SIGNOFF PASS with `--release` on both levels at f96ff74, on the clean run route-7 of 9212ae5 (`runs/signoff_7.rst`); earlier candidates route-5 (34d2a3c) and route-6 (f2995a1) are in `runs/signoff_5.rst` |

Release 1.2 is not declared. Its clean run route-8 (commit 68af938) gives SIGNOFF PASS with
`--release` on both levels, but its ECO level misses our own read data hold margin at SS; its clean
run route-9 (commit 802573a) fails sign-off's port skew on both levels (above).

Release 1.0 needed no input change between 5c48948 and c12c3c6 on the base level. Its later
commits touch only documents and `runs/signoff.csv`. Release 1.1's commits after 9212ae5 touch
only `signoff/`, `runs/`, `scripts/` and documents, none of them an input of a flow stage.

## Running

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, a four-state reset simulation in Icarus, the sign-off
function checks (`signoff run signoff/eie_engine.toml --only lock,design,bench,coverage,mutants`), the flow
through placement, the floorplan and scan check on the placed database, and
`signoff run --early` on it. `make test` runs the unit benches and the bench's own runner,
`make model` the Murphi models of the directory protocol (outside CI), and the flow targets are
listed in `flow/README.rst`.

`make signoff` builds the block from the sources to GDS and views, then runs the whole
`signoff run signoff/eie_engine.toml` and every own check on the final database, and gathers the
hand-off reports into `build/reports/base` (`make reports`), among them the timing excerpts of
`scripts/timing_excerpts.py`. Release 1.1's clean run (route-7, 8 threads a stage,
`make -j2 signoff`) took 3 h 03 min for both levels, sign-off and own checks included, and
route-8 3 h 01 min, route-9 3 h 23 min. It stays out of CI. A route session of the routed repair takes about 15 GB beside its 16 GB parent, so on this 48 GB
machine nothing else large may run beside it. The kernel stopped one that ran beside two sign-off
runs (`runs/signoff_4.rst`). `make -j2 signoff` builds the kit-update ECO while the base level is signed off.
A sign-off run itself reached 11.5 GB on route-8, and one of three sign-off runs side by side was
stopped the same way (`runs/signoff_8.rst`).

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
