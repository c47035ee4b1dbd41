# Backing-PMM

Backing-PMM is the parameter memory manager and tile scheduler of a
tile-based deferred-rendering GPU. It hands parameter-buffer pages to two
tiling engines, counts the tiles that reference each page, returns a page to
its scene's free list when the eight raster cores have retired it, starts
partial renders when a free list runs low, and dispatches tile IDs to the
raster cores. It is one flat block, `pmm`, in ASAP7 at 800 MHz with 22 SRAM
macros.

![Routed layout](runs/images/routed.png)

The picture shows the routed block of the third pass (commit 6d30ff9,
`runs/route-third.rst`), drawn by `make image` with the standard cells in
grey, the macros, the block pins and the translucent M8 and M9 supply mesh,
and without signal wires or the lower supply straps: the free-stack macros
at the north edge, the record banks across the middle, the register files
along the south edge and the tracker's two 64x28 macros in the north-west
corner.

The design is **not signed off**. The third pass was built from commit
6d30ff9 through detailed route with 0 markers. Its ECO stage stopped in the
detailed route (DRT-1231 on a pin that the repair had not touched), so fill
and GDS were made without it (`make ECO=0`), with the final stage's net
renaming of commit 20a66bb. No whole sign-off run was made on this pass:
sign-off's layout, timing, electrical, clock, power and drop checks ran on
its final database (`signoff run --only`), beside the project's own checks.
The last whole run is that of the second pass (commit 3fc9497,
`runs/route-second.rst`). Commits after 6d30ff9 change the RTL of the
ranking network (`runs/rank-registers.rst`, which passes the rtl check on
the synthesized netlist), the supply grid (`runs/ir-grid.rst`, which passes
the drop check on a rebuilt grid) and the ECO stage, and have not been built.

## Targets and results

Testbench figures are from commit 83ef62e (Verilator, twelve runs); the
whole sign-off run repeated them on commit 3fc9497, and commits 21b694b and
8be1e9e repeated them with their RTL changes. Flow figures marked third pass
are from commit 6d30ff9 (`runs/route-third.rst`); sign-off figures are from
the second routed pass (commit 3fc9497, `runs/route-second.rst`), since the
third pass's sign-off checks had not finished. Timing is at SS with the
locked uncertainties and 5% derates. Figures from the fakeram views, which are typical only, are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Page pops per cycle | at least 2.0 | 2.000 | testbench `test=workload` |
| Count updates per cycle | at least 3.0 | 4.158 | testbench `test=workload` |
| Pop latency | at most 4 cycles | 2 | testbench `test=workload` |
| Retire to free-list push | at most 7 cycles | 6 | testbench `test=workload` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Cells | about 50,000 (estimate) | 116,645 logic cells and 16,029 flops at `MACROTILES` 32, 2.3 times the estimate (by unit in the specification, Size) | third pass, `make unit-size` |
| Final netlist against RTL | match | **miss** on the second pass (2,358 of 15,125 registers, 4 outputs, 151 macro inputs differ); on the synthesized netlist of commit 8be1e9e the check passes, not yet laid out | `runs/rtl-trace.rst`, `runs/rank-registers.rst` |
| Gate simulation | every run | 24 of 24 (synthesized and final netlists) | whole sign-off run |
| Setup | 0 | **miss**: -12.5 ps at SS in `func`, 11 endpoints, 78.8 ps in all (`init_done` into the tracker's per-entry update registers) | `runs/route-second.rst` |
| Hold, 8 ps uncertainty | 0 | **miss**: -0.9 ps at FF on one 64x28 macro write enable | `runs/route-second.rst` |
| Slew and capacitance | 0.32 ns, Liberty capacitance | **miss**: 14 pins over 0.32 ns at SS (worst 0.345 ns); capacitance passes | `runs/route-second.rst` |
| Clock-pin slew | 60 ps at TT | **miss**: 128.5 ps on 17 of 16,032 register clock pins | `runs/route-second.rst` |
| Clock insertion delay | at most 350 ps to every sink | 301.8 ps at SS and 224.4 ps at FF, flops; macros at most 301.5 ps at SS | third pass, `runs/clock-report.txt` |
| Clock skew | at most 80 ps | **miss**: 86.0 ps at SS; 75.7 ps at FF | third pass, `runs/clock-report.txt` |
| Hold buffers | under 10% of cell area | 4,028 cells, 2.22% | third pass, `make check-cells` |
| SLVT cells | at most 32% | 0.69% | third pass, `make check-cells` |
| Outline and utilization | 1.4:1 at 52%, die at most 64,000 um2 | 291.8 x 208.4 um core (1.400:1), 51.1%, die 63,006 um2 | third pass, `make check-outline` |
| Global-route overflow | 0 | 0 (26.3% of the M2 to M7 tracks) | third pass |
| Routing | no marker | 0 router markers on the third pass (one M4 marker on the second); sign-off's routing check not yet run on it | third pass |
| DRC and LVS | no error beyond a stock block's | both pass | whole sign-off run |
| Antennas | no violation | not applicable: the kit's LEFs carry no antenna rules, so the flow runs no antenna repair and sign-off's antenna check has nothing to judge | whole sign-off run |
| Power | measured on the workload | 121.3 mW at TT | whole sign-off run |
| Static IR drop | at most 3% per rail | **miss** on the second pass (7.96% on VDD, 9.48% on VSS); the grid of commit 355b021 reads 1.80% and 2.85% rebuilt on that database, not yet built | `runs/ir-grid.rst` |
| Scan chains | 16 | 16, with 1,064 or 1,065 `clk` registers on chains 0 to 14 and 62 `cfg_clk` registers on chain 15 | `make check-cells`, `make scan-flush` |
| Four-state reset | no unknown control output after reset | none on the synthesized and final netlists (third pass final netlist too) | `make reset-sim`, `make reset-sim-final` |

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

- A whole `make signoff` of the current commit. The third pass ran only part
  of sign-off, and the RTL of the ranking network and the supply grid have
  changed since.
- `rtl`: passes on the synthesized netlist of commit 8be1e9e, not yet on a
  layout.
- IR drop: the grid of commit 355b021 passes on a rebuilt grid, not yet
  built, and its DRC is not yet checked.
- Setup, hold and slew: the ECO stage stopped in its detailed route on the
  third pass (DRT-1231), so no post-route repair has reached a final
  database. Global route of the third pass read -13.8 ps.
- Clock skew: 86.0 ps at SS on the third pass; the earliest sinks (215.8 ps)
  are not yet traced.
- Detailed routing peaked at 42.7 GB on 10 threads with jemalloc
  (`runs/route-memory.rst`), below the 47.6 GB before but not under 40 GB.
- `make model` takes 130 s and about 255 s for its two models, close to the
  five-minute limit on a busy machine.

The block is flat, so no flat-timing script across levels is needed.

## Building and testing

You need the tools installed on the ASAP7 machine (Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout), the Debian package
`libjemalloc2` for detailed routing, and the `signoff` command, which is the
project's sign-off and must be on the `PATH`. Detailed routing runs on 10
threads and peaks at about 43 GB (`runs/route-memory.rst`).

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
