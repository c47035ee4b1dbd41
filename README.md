# Backing-PMM

Backing-PMM is the parameter memory manager and tile scheduler of a
tile-based deferred-rendering GPU. It hands parameter-buffer pages to two
tiling engines, counts the tiles that reference each page, returns a page to
its scene's free list when the eight raster cores have retired it, starts
partial renders when a free list runs low, and dispatches tile IDs to the
raster cores. It is one flat block, `pmm`, in ASAP7 at 800 MHz with 22 SRAM
macros.

![Routed layout](runs/images/routed.png)

The picture shows the final layout of the fourth pass (commit f6807c0,
`runs/route-fourth.rst`), drawn by `make image` with the standard cells in
grey, the macros, the block pins and the translucent M8 and M9 supply mesh
(grid C11, 2 um straps at 6 um per rail), and without signal wires or the
lower supply straps: the free-stack macros at the north edge, the record
banks across the middle, the register files along the south edge and the
tracker's two 64x28 macros in the north-west corner.

The design is **not signed off**. The fourth pass (`runs/route-fourth.rst`)
was built from an empty build folder from commit f6807c0, RTL of commit
8be1e9e, with the ranking registers of that commit, supply grid C11, the
clock-leaf fix and without the ECO stage (`ECO=0`, now the default).
It routed with 0 markers, and
its project checks pass (outline and utilization, hold-buffer and SLVT
shares, scan chains and scan flush, four-state reset on the final netlist)
except the clock report, whose skew at SS is 84.3 ps against 80 ps.
Sign-off's structure, placement, equivalence, grid and rtl checks pass on
its final database (`signoff run --only`), so the final netlist now
matches the RTL; its timing, drop and routing checks had not finished when
this was written (`signoff/pending`).
The last whole sign-off run is that of the second pass (commit 3fc9497,
`runs/route-second.rst`); no whole run has been made on the fourth pass.

## Targets and results

Testbench figures are from commit 83ef62e (Verilator, twelve runs); the
whole sign-off run repeated them on commit 3fc9497, and commits 21b694b and
8be1e9e repeated them with their RTL changes, and the CI run of commit
d55a262 passed the bench, coverage and mutant checks again. Figures marked
fourth pass are from commit f6807c0 (`runs/route-fourth.rst`), from the
project's own checks and from `signoff run --only` on its final database
(no whole run); figures marked whole run are from the second routed pass
(commit 3fc9497, `runs/route-second.rst`). Timing is at SS with the locked
uncertainties and 5% derates. Figures from the fakeram views, which are
typical only, are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Page pops per cycle | at least 2.0 | 2.000 | testbench `test=workload` |
| Count updates per cycle | at least 3.0 | 4.158 | testbench `test=workload` |
| Pop latency | at most 4 cycles | 2 | testbench `test=workload` |
| Retire to free-list push | at most 7 cycles | 6 | testbench `test=workload` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Cells | about 50,000 (estimate) | 117,098 logic cells and 16,029 flops at `MACROTILES` 32, 2.3 times the estimate (by unit below) | fourth pass, synthesis |
| Final netlist against RTL | match | passes on the fourth pass's final netlist (its only failed item was the pending row, now removed): 50,165 of 51,056 compare points by proof, 891 (the `err_tiles` counts among them) over 20,000 random cycles, with `scan_en` at 0; it missed on the second pass | fourth pass, `signoff run --only rtl` |
| Gate simulation | every run | 24 of 24 (synthesized and final netlists) | whole sign-off run |
| Setup | 0 | **miss** at the last whole run: -12.5 ps at SS in `func`, 11 endpoints (`init_done` into the tracker's update registers, since replaced by a local copy); fourth pass +5.7 ps on global route after repair, `func` not yet timed by sign-off; `shift` at SS +915.5 ps | `runs/route-second.rst`, fourth pass |
| Hold, 8 ps uncertainty | 0 | **miss** at the last whole run: -0.9 ps at FF on one 64x28 macro write enable; fourth pass +11.7 ps on global route, `shift` at SS +37.2 ps at sign-off | `runs/route-second.rst`, fourth pass |
| Slew and capacitance | 0.32 ns, Liberty capacitance | **miss**: fourth pass, `shift` at SS, 20 pins over 0.32 ns (worst 0.353 ns, a BUFx2 driving 9 loads over 78 um); capacitance passes | fourth pass, sign-off timing |
| Clock-pin slew | 60 ps at TT | **miss**: 128.5 ps on 17 of 16,032 register clock pins | `runs/route-second.rst` |
| Clock insertion delay | at most 350 ps to every sink | 326.3 ps at SS and 245.6 ps at FF, flops; macros at most 309.2 ps at SS | fourth pass, `runs/clock-report.txt` |
| Clock skew | at most 80 ps | **miss**: 84.3 ps at SS; 75.8 ps at FF | fourth pass, `runs/clock-report.txt` |
| Hold buffers | under 10% of cell area | 4,637 cells, 2.52% | fourth pass, `make check-cells` |
| SLVT cells | at most 32% | 0.69% | fourth pass, `make check-cells` |
| Outline and utilization | 1.4:1 at 52%, die at most 64,000 um2 | 292.57 x 208.98 um core (1.400:1), 51.2%, die 63,327 um2 | fourth pass, `make check-outline` |
| Global-route overflow | 0 | 0 (27.1% of the M2 to M7 tracks) | fourth pass |
| Routing | no marker | 0 router markers on the fourth pass (one M4 marker on the second); sign-off's routing check not finished on it | fourth pass |
| DRC and LVS | no error beyond a stock block's | both pass | whole sign-off run |
| Antennas | no violation | not applicable: the kit's LEFs carry no antenna rules, so the flow runs no antenna repair and sign-off's antenna check has nothing to judge | whole sign-off run |
| Power | measured on the workload | 121.3 mW at TT | whole sign-off run |
| Static IR drop | at most 3% per rail | **miss** on the second pass (7.96% on VDD, 9.48% on VSS); grid C11 (commit 355b021) read 1.80% and 2.85% rebuilt on that database; built in the fourth pass, whose drop check had not finished | `runs/ir-grid.rst` |
| Scan chains | 16 | 16, with 1,063 or 1,064 `clk` registers on chains 0 to 14 and 62 `cfg_clk` registers on chain 15 | fourth pass, `make check-cells` |
| Four-state reset | no unknown control output after reset | none on the fourth pass's final netlist (430 `clk` and 51 `cfg_clk` cycles); scan flush of its 16 chains passes | fourth pass, `make reset-sim-final`, `make scan-flush` |

## Size by unit

From `make unit-size` on the fourth pass's synthesis (each unit kept as its
own module; logic cells leave out buffers, ties and macros). The flat netlist
has 117,098 logic cells and 16,029 flip-flops; the units sum 1.7% and 1.1%
above it, since constants do not cross a kept boundary. The specification
(Size) gives the whole table.

| Unit | Instances | Logic cells | Share | Flip-flops | Macros |
|---|---|---|---|---|---|
| Record banks | 8 | 49,851 | 41.9% | 8,119 | 8 |
| Macrotile tracker | 1 | 32,512 | 27.3% | 3,837 | 2 |
| Ranking | 1 | 15,189 | 12.8% | 1,424 | 0 |
| Free stacks | 2 | 9,823 | 8.3% | 1,120 | 4 |
| Tile dispatcher | 1 | 3,002 | 2.5% | 548 | 8 |
| Retire admission | 1 | 2,833 | 2.4% | 312 | 0 |
| Update crossbar | 1 | 2,236 | 1.9% | 118 | 0 |
| Register port and bridge | 1 each | 1,892 | 1.6% | 377 | 0 |
| Tiler port | 1 | 1,672 | 1.4% | 345 | 0 |
| Top level | 1 | 22 | 0.0% | 6 | 0 |

## Closed and open

Closed: the specification (`doc/`), the reference model and both Murphi
models, the RTL of every unit at full size, the testbench (twelve runs, all
passing, with coverage and mutants over their bars), constraints for both
modes, the flow to the GDS, one `make signoff` from a clean checkout
through a whole sign-off run with `--record` (`runs/signoff.csv`), and the
project's own checks (scan flush, four-state reset simulation, outline and
utilization, clock report per sink class, hold-buffer and SLVT shares, scan
chains), each seen to fail on its bad input from `tests/cases/` (`make
checks-bad`, last run on the routed database of the second pass). The hand-off views (`make views`) were built from the routed
database of the second pass.

The RTL is frozen at commit f600b4a. A later RTL change gives its reason
(a report, a review finding or a failing test) in its commit message; commit
d623895 is the first, and 21b694b (the tracker's local init_done) and 8be1e9e (the ranking registers) follow.

Open (each sign-off miss has its row in `signoff/pending`):

- A whole `make signoff` of the current commit. The fourth pass ran the
  project's checks and part of sign-off; its timing, drop, routing, DRC
  and LVS checks are still to run on it.
- IR drop: grid C11 passes on a rebuilt grid and is built in the fourth
  pass; the drop check on that layout has not finished.
- Setup, hold and slew: the ECO stage is left out of the default build,
  since its detailed route sweeps the whole block (`runs/eco-route.rst`),
  so no post-route repair reaches the final database. The fourth pass reads
  20 slew misses at SS (worst 0.353 ns); its `func` timing is not yet read.
- Clock skew: 84.3 ps at SS on the fourth pass. Hanging the registers of
  inner branches on leaves raised the earliest sink by 26 ps, but the latest
  rose by 24.5 ps; the latest sinks are not yet traced.
- Detailed routing peaks at about 46 GB on this die whatever the thread
  count or the allocator's page decay: the router keeps each batch of
  workers until the batch ends (`runs/route-memory.rst`). It fits the
  machine's 48 GiB with nothing else running, but not the 40 GB target.
- The hand-off views have not been built from the fourth pass.
- `make checks-bad` was last run on the routed database of the second pass.
- `make model` takes 130 s and about 255 s for its two models, close to the
  five-minute limit on a busy machine.

The block is flat, so no flat-timing script across levels is needed.

## Building and testing

You need the tools installed on the ASAP7 machine (Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout), the Debian package
`libjemalloc2` for detailed routing, and the `signoff` command, which is the
project's sign-off and must be on the `PATH`. Detailed routing runs on 10
threads, takes over two hours and peaks at about 46 GB, so run nothing else
beside it on a 48 GiB machine (`runs/route-memory.rst`).

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: specification, design, testbench, coverage and mutant checks by `signoff`, the flow through placement, the early sign-off of the placed database, the floorplan check on the placed database and on bad inputs, and the reference model's tests (about 25 minutes, mostly synthesis and placement) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | Flow stages into `build/pmm/`, each redone when its inputs' content changes; the final stage fills the routed database |
| `make ECO=1 gds` | The same with the ECO stage, which repairs timing and slew on parasitics extracted from the routed database and routes the changed nets (over an hour and about 43 GB; not yet part of the default build) |
| `make signoff` | Every stage to the GDS, then `signoff run signoff/pmm.toml` beside the project's own checks and the hand-off views; exits non-zero if any of them fails |
| `make scan-flush`, `reset-sim`, `reset-sim-final`, `check-outline`, `check-clock`, `check-cells` | The project's own checks, each on the final netlist or database |
| `make checks-bad` | Each own check on its bad input from `tests/cases/`, where it must fail |
| `make views` | The hand-off views in `build/pmm/views/` (LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC, GDS) |
| `make image` | The picture of the final layout |
| `make unit-size` | Cells and flip-flops by unit, synthesized with each unit kept, against the flat netlist |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make model` | The Murphi models (outside CI; needs `rumur`) |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), the unit pages, the verification plan, the models, the
review table and the integration notes. `runs/` keeps the table of runs and
a record of each run that decided something.
