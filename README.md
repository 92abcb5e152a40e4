# eie_engine

`eie_engine` is one exponential-integrator engine of a hardware-in-the-loop simulation processor. On
each step it advances a switched RLC network by x' = Phi x + Gamma u in FP32, for up to 16 states
and 8 sources, with Phi and Gamma looked up by switch pattern in a 21-slot matrix cache. A missing
topology is recomputed on chip from the step-scaled augmented matrix (scaling, a [6/6] Pade
approximant, a Gauss-Jordan solve and repeated squaring) on the four shared FP32 multiply-add lanes,
in the cycles that the steps leave idle. The block is built on ASAP7 at 800 MHz with 22
`fakeram_256x64` macros. The design is described in `doc/specification.rst`, and its ports and
registers in `doc/interface.rst`.

![Routed eie_engine, run route-3 after detailed routing](runs/route_clean.png)

The block is **not signed off**, and neither is its kit-update ECO. The RTL is frozen and the
outline is fixed at 276.21 x 184.14 um (3:2) around a 269.73 x 179.82 um core. The last whole
sign-off run is route-2's, on the earlier 274.05 um die, and its figures are those in the table
below. The clean run from a fresh clone (route-3, `runs/route_clean.rst`) built the current flow
through detailed routing with 0 violations: the flow's extraction read setup -11.6 ps at SS, hold
-0.6 ps at FF and no slew pin over the limit. The routed repair has not yet ended clean: its
incremental route left 4,450 router markers (eco-r3-4), and a trial that routed every signal net of
the repaired database again ended with 0 markers but setup -14.0 ps and hold -17.7 ps in the flow's
extraction (eco-r3-full). Its sign-off, views and the ECO level were not run. Synthesis now keeps every register's name, which
proved all registers and macro inputs against the RTL on the scan-stage database
(`runs/rtl_compare.rst`). `signoff/pending` says what is open.

## Targets and results

Each figure names the run that made it. The runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup in `func` and `shift` at SS, TT and FF, extracted, 5% OCV | met | +1.2 ps worst (sign-off), +3.7 ps in the flow's final stage | route-2, `runs/route_final.rst` |
| Hold at FF and SS, extracted | met | -3.1 ps at FF on 3 `fill_data` port paths, -12.7 ps in shift on `rst_n` (open) | route-2 sign-off |
| Slew | at most 0.32 ns | 90 pins over, worst 0.393 ns on route-2; 0 over on route-3 (flow's extraction, before the routed repair) | route-2 sign-off, route-3 |
| DRC, LVS | no class of error beyond a stock block's | both pass (the deck ran on 107 of 532 windows, and ASAP7 has no device-level LVS deck) | route-2 sign-off |
| Static IR drop | at most 3% | 1.94% on VDD, 1.42% on VSS (estimate, typical-only SRAM power) | route-2 sign-off |
| Step period, sustained workload | at most 200 cycles | 200 | bench run `test=workload` |
| Step latency, acceptance to last beat | at most 116 cycles | 106 | bench run `test=workload` |
| Recompute, last fill beat to first hit, six squarings, a computed step every 200 cycles | at most 40,000 cycles | 35,034 | bench run `test=workload` |
| SLVT share of cells | at most 28% | 11.75% | route-2, `scripts/slvt_share.tcl` |
| Cells | 79,565 planned (specification), 100,000 ceiling | 79,002 synthesized | route-3 |
| Utilization, 3:2 outline | 54% | 54.88% on 269.73 x 179.82 um, die 276.21 x 184.14 um | route-3 placement, `scripts/check_floorplan.tcl` |
| SRAM clock advance at FF | at least 70 ps | 79.8 ps after the tree, placement parasitics (190.7 ps at SS); 103.7 ps routed on route-2 | route-3 `cts.odb`, `scripts/clock_report.tcl` |
| M7 tracks reserved for top-level routes | one third, evenly spread | 1,424 of 4,282, 16 in every 48, no signal on them | route-2, `scripts/m7_reservation.tcl` |
| Scan chains | at most 600 flops, one clock each | 32 chains, 105 to 341 flops, all shift | route-2, `scripts/scan_shift_sim` |
| Line and branch coverage | at least 90% | 99.68% and 99.58% | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff run --only mutants` |

The bench figures come from the bench as run by sign-off. Every figure that uses the SRAM timing
rests on the macro's typical-only view and is an estimate. The verification is described in
`doc/verification.rst`, and the own checks in `doc/own_checks.rst`.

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
hand-off reports into `build/reports/base` (`make reports`). It takes about
two hours on 8 threads and stays out of CI. `make -j2 signoff` builds the kit-update ECO while the base level is signed off.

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
