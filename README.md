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
8be1e9e, with supply grid C11 and without the ECO stage (`ECO=0`, the
default). It routed with 0 router markers, and `make signoff` ran the whole
sign-off on its final database beside the project's checks. That run was
stopped in its last check (routing) to free memory for the next detailed
route, so it gave no verdict. Every other check passed or failed only on a
stale pending row, except setup (-13.5 ps at SS on 25 endpoints of one
record bank) and slew (23 pins at SS, worst 0.353 ns). Of the project's
checks, only the clock report misses (skew 84.3 ps at SS against 80 ps).

The fifth pass, built from commit 029a59b with the fixes for the clock and
slew misses (inner clock nets on M5 to M7, slew repaired again after the
last incremental global route), routed with 0 markers
(`runs/route-fifth.rst`). Its clock report passes (skew 75.6 ps at SS,
72.0 ps at FF), as do its outline, cell and scan-chain checks (scan flush
and the reset simulation were not run on it), and a scratch timing
session that reproduces sign-off's figures on the fourth pass reads setup
-6.4 ps at SS on four endpoints and no slew miss. It has not been through
a sign-off run.

## Targets and results

Testbench figures are from commit 83ef62e (Verilator, twelve runs); the
whole sign-off run of the fourth pass repeated them on commit 608f8d2, whose
RTL is that of 8be1e9e. Figures marked fourth pass are from that pass
(commit f6807c0, `runs/route-fourth.rst`): from the whole sign-off run on
its final database, stopped in the routing check, and from the project's
own checks. Timing is at SS with the locked uncertainties and 5% derates.
Figures from the fakeram views, which are typical only, are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Page pops per cycle | at least 2.0 | 2.000 | testbench `test=workload` |
| Count updates per cycle | at least 3.0 | 4.158 | testbench `test=workload` |
| Pop latency | at most 4 cycles | 2 | testbench `test=workload` |
| Retire to free-list push | at most 7 cycles | 6 | testbench `test=workload` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Cells | about 50,000 (estimate) | 117,098 logic cells and 16,029 flops at `MACROTILES` 32, 2.3 times the estimate (by unit below) | fourth pass, synthesis |
| Final netlist against RTL | match | passes: 50,165 of 51,056 compare points by proof, 891 (the `err_tiles` counts among them) over 20,000 random cycles, with `scan_en` at 0 | fourth pass, sign-off `rtl` |
| Gate simulation | every run | 24 of 24 (synthesized and final netlists) | fourth pass, sign-off `gatesim` |
| Setup | 0 | **miss**: -13.5 ps at SS in `func` on 25 endpoints, all from `g_bank[3].bank.s2_forward[3]` (TNS -174.5 ps); met at FF and TT and in `shift` | fourth pass, sign-off `slack` |
| Hold, 8 ps uncertainty | 0 | met at SS, FF and TT in both modes; worst +2.8 ps at FF | fourth pass, sign-off `slack` |
| Slew and capacitance | 0.32 ns, Liberty capacitance | **miss**: 23 pins over 0.32 ns at SS in both modes (worst 0.353 ns at `_129965_/A1`); capacitance met | fourth pass, sign-off `electrical` |
| Clock-pin slew | 60 ps at TT | met | fourth pass, sign-off `clocks` |
| Clock insertion delay | at most 350 ps to every sink | 315.2 ps at SS and 234.6 ps at FF, flops; macros at most 309.2 ps at SS (fourth pass 326.3 ps) | fifth pass, `runs/clock-report.txt` |
| Clock skew | at most 80 ps | 75.6 ps at SS, 72.0 ps at FF (fourth pass: 84.3 ps at SS, a miss) | fifth pass, `runs/clock-report.txt` |
| Hold buffers | under 10% of cell area | 4,637 cells, 2.52% | fourth pass, `make check-cells` |
| SLVT cells | at most 32% | 0.69% | fourth pass, `make check-cells` |
| Outline and utilization | 1.4:1 at 52%, die at most 64,000 um2 | 292.57 x 208.98 um core (1.400:1), 51.2%, die 63,327 um2 | fourth pass, `make check-outline` |
| Global-route overflow | 0 | 0 (27.1% of the M2 to M7 tracks) | fourth pass |
| Routing | no marker | 0 router markers; sign-off's routing check was stopped unfinished, with 279 markers reported in its first tiling and 39 in two strips of its second | fourth pass |
| DRC and LVS | no error beyond a stock block's | both pass | fourth pass, sign-off `drc`, `lvs` |
| Antennas | no violation | not applicable: the kit's LEFs carry no antenna rules, so the flow runs no antenna repair and sign-off's antenna check has nothing to judge | fourth pass |
| Power | measured on the workload | the power check passes; its instance table sums to 99.7 mW at TT, macros included (121.3 mW in the second pass's report) | fourth pass, sign-off `power` |
| Static IR drop | at most 3% per rail | 1.72% on VDD, 2.87% on VSS (grid C11) | fourth pass, sign-off `ir` |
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
modes, the flow to the GDS, the final netlist's match with the RTL, hold,
clock-pin slew and static IR drop (all on the fourth pass), and the
project's own checks (scan flush, four-state reset simulation, outline and
utilization, clock report per sink class, hold-buffer and SLVT shares, scan
chains), each seen to fail on its bad input from `tests/cases/` (`make
checks-bad`, last run on the routed database of the second pass). The
hand-off views were built by `make views` from the fourth pass's final
database and read back once as a top would read them (`runs/views.rst`).

The RTL is frozen at commit f600b4a. A later RTL change gives its reason
(a report, a review finding or a failing test) in its commit message; commit
d623895 is the first, and 21b694b (the tracker's local init_done) and
8be1e9e (the ranking registers) follow.

Open (each miss has its row in `signoff/pending`):

- Setup: -13.5 ps at SS on the fourth pass, from the forward select of
  record bank 3 through four `BUFx2` fan-out stages, with its launch clock
  42 ps after the capture clock; the fifth pass previews -6.4 ps on four
  endpoints. Paths lose 15 to 26 ps between the setup repair at global
  route and the saved route, and no setup repair follows the second slew
  repair. The ECO stage, which would repair on extracted parasitics, is
  left out of the default build, since its detailed route sweeps the whole
  block (`runs/eco-route.rst`).
- Slew: 23 pins at SS on the fourth pass; none on the fifth pass's
  preview, which sign-off has not yet judged.
- Routing: sign-off's routing check was stopped unfinished on the fourth
  pass, with markers reported that the detailed router did not see, and
  has not run on the fifth.
- A whole sign-off run of the fifth pass (commit 029a59b).
- No whole sign-off run has given a verdict since the second pass, and the
  last row in `runs/signoff.csv` is still that pass's.
- Detailed routing peaks at about 46 GB on this die whatever the thread
  count or the allocator's page decay: the router keeps each batch of
  workers until the batch ends (`runs/route-memory.rst`). It fits the
  machine's 48 GiB with nothing else running, but not the 40 GB target.
- The hand-off views' models read a hold miss of -3.4 ps at FF on
  `scan_in[13]` at a top, where the block's own timing reads +2.8 ps, and
  their `reg_` output hold reads up to 23.6 ps better than the block's
  (`runs/views.rst`).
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
