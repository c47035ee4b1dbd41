# Backing-PMM

Backing-PMM is the parameter memory manager and tile scheduler of a
tile-based deferred-rendering GPU. It hands parameter-buffer pages to two
tiling engines, counts the tiles that reference each page, returns a page to
its scene's free list when the eight raster cores have retired it, starts
partial renders when a free list runs low, and dispatches tile IDs to the
raster cores. It is one flat block, `pmm`, in ASAP7 at 800 MHz with 22 SRAM
macros.

![Routed layout](runs/images/routed.png)

The picture shows the routed block of the second pass recorded in
`runs/route-second.rst`: the free-stack macros at the north edge, the record
banks across the middle, the register files along the south edge and the
signal wires over them (M5 and M6 in blue and pink).

The design is **not signed off**. `make signoff` from a clean checkout of
commit 3fc9497 (RTL of commit d623895) reached the GDS and ran the first
whole `signoff run` of both modes, with the project's own checks and the
hand-off views beside it. Its verdict was SIGNOFF FAIL: 19 checks passed;
four (equiv, gatesim, power, record) failed only on pending rows under
which nothing failed any more, and those rows are removed; `rtl` failed;
slack, electrical, clocks, ir and routing stayed open on their pending rows
(`runs/route-second.rst`). Commits after 3fc9497 (the macro gap and the
20 um clock leaves) have not been routed.

## Targets and results

Testbench figures are from commit 83ef62e (Verilator, twelve runs); the
whole sign-off run repeated them on commit 3fc9497. Flow and sign-off
figures are from the second routed pass (commit 3fc9497,
`runs/route-second.rst`), at SS with the locked uncertainties and 5%
derates. Figures from the fakeram views, which are typical only, are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Page pops per cycle | at least 2.0 | 2.000 | testbench `test=workload` |
| Count updates per cycle | at least 3.0 | 4.158 | testbench `test=workload` |
| Pop latency | at most 4 cycles | 2 | testbench `test=workload` |
| Retire to free-list push | at most 7 cycles | 6 | testbench `test=workload` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Cells | about 50,000 (estimate) | 117,959 logic cells at `MACROTILES` 32 | `runs/route-second.rst` |
| Final netlist against RTL | match | **miss**: 2,358 of 15,125 registers, 4 outputs and 151 macro inputs differ (`rtl`); final netlist equals the synthesized one (`equiv`) | `runs/route-second.rst` |
| Gate simulation | every run | 24 of 24 (synthesized and final netlists) | whole sign-off run |
| Setup | 0 | **miss**: -12.5 ps at SS in `func`, 11 endpoints, 78.8 ps in all (`init_done` into the tracker's per-entry update registers) | `runs/route-second.rst` |
| Hold, 8 ps uncertainty | 0 | **miss**: -0.9 ps at FF on one 64x28 macro write enable | `runs/route-second.rst` |
| Slew and capacitance | 0.32 ns, Liberty capacitance | **miss**: 14 pins over 0.32 ns at SS (worst 0.345 ns); capacitance passes | `runs/route-second.rst` |
| Clock-pin slew | 60 ps at TT | **miss**: 128.5 ps on 17 of 16,032 register clock pins | `runs/route-second.rst` |
| Clock insertion delay | at most 350 ps to every sink | 313.0 ps at SS and 235.5 ps at FF, flops; macros at most 284.9 ps at SS | `runs/clock-report.txt` |
| Clock skew | at most 80 ps | **miss**: 89.2 ps at SS, 80.8 ps at FF over every `clk` sink | `runs/clock-report.txt` |
| Hold buffers | under 10% of cell area | 4,125 cells, 2.24% | `make check-cells` |
| SLVT cells | at most 32% | 0.61% | `make check-cells` |
| Outline and utilization | 1.4:1 at 52% | 292.6 x 209.0 um core (1.400:1), 51.2% | `make check-outline` |
| Global-route overflow | 0 | 0 (26.2% of the M2 to M7 tracks) | `runs/route-second.rst` |
| Routing | no marker | **miss**: one M4 spacing marker between the abutted 64x28 macros | `runs/route-second.rst` |
| DRC and LVS | no error beyond a stock block's | both pass | whole sign-off run |
| Antennas | no violation | not applicable: the kit's LEFs carry no antenna rules, so the flow runs no antenna repair and sign-off's antenna check has nothing to judge | whole sign-off run |
| Power | measured on the workload | 121.3 mW at TT | whole sign-off run |
| Static IR drop | at most 3% per rail | **miss**: 7.96% on VDD, 9.48% on VSS | `runs/route-second.rst` |
| Scan chains | 16 | 16, with 1,064 or 1,065 `clk` registers on chains 0 to 14 and 62 `cfg_clk` registers on chain 15 | `make check-cells`, `make scan-flush` |
| Four-state reset | no unknown control output after reset | none on the synthesized and final netlists | `make reset-sim`, `make reset-sim-final` |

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
d623895 is the first.

Open (each sign-off miss has its row in `signoff/pending`):

- `rtl`: the final netlist does not match the RTL by the check's proof and
  random runs, while it is proved equal to the synthesized netlist and
  passes gate simulation. Part of it is traced to reset-free registers of
  the ranking network whose next state is constant, which synthesis
  removes and the check then takes as free state; the rest is not traced.
  This also failed in the first pass.
- IR drop of 8 to 9.5% against 3%: the M8 and M9 mesh is too resistive for
  one feed point per bump at a 50 um pitch.
- Setup (-12.5 ps) from `init_done` into the tracker's per-entry update
  registers, hold (-0.9 ps) into a 64x28 macro, and 14 slew pins. The ECO
  stage (`make ECO=1`) repaired all three on a copy of the routed database
  (`runs/grt-leaves-20.rst`), but has not yet reached a routed database.
- Clock-pin slew at TT on leaves that hold two groups of flops, and clock
  skew of 89.2 ps in the project's report; commit 6a0f9ef clusters leaves
  within 20 um, taken through global route only (`runs/grt-leaves-20.rst`,
  where setup read -33.4 ps after repair).
- One M4 spacing marker between the abutted 64x28 macros; commit 9871445
  leaves a halo between them, not yet routed.
- Detailed routing needs about 48 GB at this size, so the build machine
  needs 48 GB of memory and some swap, and 1.5 hours on 10 threads.
- The cell count is 2.4 times the estimate of 50,000 at the smallest
  `MACROTILES` that the requirements allow. The locked `cells` figure is
  twice the estimate, so the size check passes the count, and
  `signoff/pending` lists that limit as misstated.
- `make model` takes 130 s and about 255 s for its two models, close to the
  five-minute limit on a busy machine.

The block is flat, so no flat-timing script across levels is needed.

## Building and testing

You need the tools installed on the ASAP7 machine (Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout) and the `signoff` command,
which is the project's sign-off and must be on the `PATH`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: specification, design, testbench, coverage and mutant checks by `signoff`, the flow through placement, the early sign-off of the placed database, the floorplan check on the placed database and on bad inputs, and the reference model's tests (about 25 minutes, mostly synthesis and placement) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | Flow stages into `build/pmm/`, each redone when its inputs' content changes |
| `make ECO=1 gds` | The same with the post-route repair on extracted parasitics before fill |
| `make signoff` | Every stage to the GDS, then `signoff run signoff/pmm.toml` beside the project's own checks and the hand-off views; exits non-zero if any of them fails |
| `make scan-flush`, `reset-sim`, `reset-sim-final`, `check-outline`, `check-clock`, `check-cells` | The project's own checks, each on the final netlist or database |
| `make checks-bad` | Each own check on its bad input from `tests/cases/`, where it must fail |
| `make views` | The hand-off views in `build/pmm/views/` (LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC, GDS) |
| `make image` | The picture of the final layout |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make model` | The Murphi models (outside CI; needs `rumur`) |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), the unit pages, the verification plan, the models, the
review table and the integration notes. `runs/` keeps the table of runs and
a record of each run that decided something.
