# Backing-PMM

Backing-PMM is the parameter memory manager and tile scheduler of a
tile-based deferred-rendering GPU. It hands parameter-buffer pages to two
tiling engines, counts the tiles that reference each page, returns a page to
its scene's free list when the eight raster cores have retired it, starts
partial renders when a free list runs low, and dispatches tile IDs to the
raster cores. It is one flat block, `pmm`, in ASAP7 at 800 MHz with 22 SRAM
macros.

The current release is **1.0.2**, commit d99cf68. Its release run ended
in SIGNOFF PASS under `signoff`'s `--release` bars, so the block is signed
off. The run is recorded in `runs/release-1.0.2.rst` (commit 0c42567).

![Routed layout](runs/images/routed.png)

The picture shows the final layout that every release so far carries, the
fifth pass with the ECO stage (commit a8ae531, `runs/eco-fifth.rst`), whose
final database the release run of 1.0 rebuilt byte for byte. `make image`
draws the standard cells in grey, the macros, the block pins and the
translucent M8 and M9 supply mesh (grid C11, 2 um straps at 6 um per
rail), and leaves out signal wires and the lower supply straps. The
free-stack macros are placed at the north edge, the record banks across
the middle, the register files along the south edge and the tracker's two
64x28 macros in the north-west corner.

## Releases

| Release | Commit | What changed | Verdict | Record |
|---|---|---|---|---|
| 1.0 | ea71b58 | First release, the signed-off fifth pass with the ECO stage built again from an empty build folder | SIGNOFF PASS under `--release`, 29 checks | `runs/release-1.0.rst`, commit 90b7979 |
| 1.0.1 | cebde1a | Hand-off views with a late and an early timing model per corner and mode, fitted to the block's own port timing | SIGNOFF PASS under `--release`, 29 checks | `runs/release-1.0.1.rst`, commit a46611e |
| 1.0.2 | d99cf68 | Hand-off views that bound the block over the transitions, loads and derates that a parent can present, and extraction redone on a change of content rather than date | SIGNOFF PASS under `--release`, 29 checks | `runs/release-1.0.2.rst`, commit 0c42567 |

No input of a flow stage changed after 1.0, so every release has the same
databases and sign-off figures. `runs/releases.rst` describes how each
release was made and what it fixed.

## Targets and results

Testbench figures are from commit 83ef62e (Verilator, twelve runs), and
the sign-off runs of the fifth pass with the ECO stage repeated them on
commits a8ae531 and ea71b58, whose RTL is that of 8be1e9e. Figures marked
fifth pass with ECO are from the `--record` sign-off run at ea71b58
(SIGNOFF PASS) and from the project's own checks beside it. The run at
a8ae531 and the release runs of 1.0, 1.0.1 and 1.0.2 gave the same figures
on the same database. Timing is at SS with the locked uncertainties and 5%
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
| Cells | about 50,000 (estimate) | 117,098 logic cells and 16,029 flops at `MACROTILES` 32, 2.3 times the estimate (by unit below) | fourth pass's synthesis, which the fifth pass kept by its content hash |
| Final netlist against RTL | match | passes: 50,165 of 51,056 compare points by proof, 891 (the `err_tiles` counts among them) over 20,000 random cycles, with `scan_en` at 0 | fifth pass with ECO, sign-off `rtl` |
| Gate simulation | every run | 24 of 24 (synthesized and final netlists) | fifth pass with ECO, sign-off `gatesim` |
| Setup | 0 | met: +5.2 ps at SS in `func` (from `g_bank[3].bank.s2_forward[3]`, the fourth pass's worst path at -13.5 ps); +230.5 ps at TT, +299.0 ps at FF; `shift` +886.8 ps at SS | fifth pass with ECO, sign-off `slack` |
| Hold, 8 ps uncertainty | 0 | met at SS, FF and TT in both modes; worst +4.6 ps at FF, into a 64x28 macro's pin | fifth pass with ECO, sign-off `slack` |
| Slew and capacitance | 0.32 ns, Liberty capacitance | met: worst 0.284 ns at SS | fifth pass with ECO, sign-off `electrical` |
| Clock-pin slew | 60 ps at TT | met | fifth pass with ECO, sign-off `clocks` |
| Clock insertion delay | at most 350 ps to every sink | 315.6 ps at SS and 235.0 ps at FF, flops; macros at most 309.9 ps at SS (fourth pass 326.3 ps) | fifth pass with ECO, `runs/clock-report.txt` |
| Clock skew | at most 80 ps | 75.7 ps at SS, 71.9 ps at FF (fourth pass: 84.3 ps at SS, a miss) | fifth pass with ECO, `runs/clock-report.txt` |
| Hold buffers | under 10% of cell area | 4,541 cells, 2.45% | fifth pass with ECO, `make check-cells` |
| SLVT cells | at most 32% | 0.70% | fifth pass with ECO, `make check-cells` |
| Outline and utilization | 1.4:1 at 52%, die at most 64,000 um2 | 292.57 x 208.98 um core (1.400:1), 51.3%, die 63,327 um2 | fifth pass with ECO, `make check-outline` |
| Global-route overflow | 0 | 0 (27.05% of the M2 to M7 tracks) | fifth pass |
| Routing | no marker | 0 router markers after the ECO stage's route; sign-off's routing check passes (0 violations, 0 opens of 141,201 signal nets, 0 shorts) | fifth pass with ECO, sign-off `routing` |
| DRC and LVS | no error beyond a stock block's | both pass | fifth pass with ECO, sign-off `drc`, `lvs` |
| Antennas | no violation | not applicable: the kit's LEFs carry no antenna rules, so the flow runs no antenna repair and sign-off's antenna check has nothing to judge | fifth pass with ECO, sign-off `antenna` |
| Power | measured on the workload | 121.9 mW at TT on the workload (the power check passes): 99.7 mW from the instances' Liberty views, 67.5 mW of it in the macros, plus the 22.2 mW that the limits add for the 22 macros; an estimate, since the fakeram views are typical only | fifth pass with ECO, sign-off `power` |
| Static IR drop | at most 3% per rail | 1.72% on VDD, 2.87% on VSS (grid C11) | fifth pass with ECO, sign-off `ir` |
| Scan chains | 16 | 16, with 1,063 or 1,064 `clk` registers on chains 0 to 14 and 62 `cfg_clk` registers on chain 15 | fifth pass with ECO, `make check-cells` |
| Four-state reset | no unknown control output after reset | none on the synthesized and final netlists (430 `clk` and 51 `cfg_clk` cycles); scan flush of the 16 chains (16,021 registers, 1,368 cycles) passes | fifth pass with ECO, `make reset-sim`, `make reset-sim-final`, `make scan-flush` |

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
modes, the flow to the GDS with the ECO stage, and on the fifth pass with
the ECO stage SIGNOFF PASS at commit ea71b58 (every sign-off check,
among them the final netlist's match with the RTL, setup, hold, slew and
capacitance, clock-pin slew, power, static IR drop, routing, DRC and LVS),
with `signoff/pending` empty, and the project's own checks (scan
flush, four-state reset simulation, outline and utilization, clock report
per sink class, hold-buffer and SLVT shares, scan chains). The release
runs of 1.0, 1.0.1 and 1.0.2 each ended in SIGNOFF PASS under `--release`.
Each own check is seen to fail on its bad input from `tests/cases/` (`make
checks-bad`, last run in full at commit d99cf68 after the release run of
1.0.2). The hand-off models of 1.0.2 read no port more than 0.45 ps better
at a top than the block's own timing, at the budget context and at six
held-out contexts, at every corner and mode, and the block's timing equals
the sign-off run's (`runs/views.rst`).

The RTL is frozen at commit f600b4a. A later RTL change gives its reason
(a report, a review finding or a failing test) in its commit message; commit
d623895 is the first, and 21b694b (the tracker's local init_done),
8be1e9e (the ranking registers) and 5769966 follow. Commit 5769966 lets an
engine return the pages of pops accepted at or before its op 3 (interface,
section "Link channel"). Release 1.0.2 refuses those returns with error
`owner` and then stops switching scenes, which the testbench's `end_pops`
test shows.

Open:

- Detailed routing peaks at about 46 GB on this die whatever the thread
  count or the allocator's page decay: the router keeps each batch of
  workers until the batch ends (`runs/route-memory.rst`). It fits the
  machine's 48 GiB with nothing else running, but not the 40 GB target.
- The hand-off models are compared with the block at one transition on
  every data pin and one on both clocks per context. Mixed transitions, a
  clock that reaches the block's pins later than the parent's own
  registers, the output tables' corners at 2 ps with 40 fF and at 100 ps
  with 0 fF, and transitions at the kit's own table points (5 to 320 ps)
  were not compared (`runs/views.rst`). From commit e01f512 `make views`
  also compares the output tables' corners at 2 ps with 40 fF and at
  100 ps with 0 fF, which no views run has read yet.
- The models carry up to 14.2 ps of input-setup and 10.6 ps of
  output-hold pessimism at SS away from the budget context, since that
  context's clock driver moves the top's clock but not the block's budgets.
- Release 1.1 is being built. It carries the spare cells in the base
  layers (specification, section "Spare cells"; `make check-spares`) and
  the tiler port's repair of commit 5769966. The layout was built again
  from synthesis on the repaired RTL (`runs/pop-repair-layout.rst`). At
  global route it had 160 spare clusters (2,560 cells, 1.79% of the
  standard cells, every cell within 26.9 um of a whole cluster), no
  overflow, setup +14.3 ps at SS and hold +4.0 ps at FF on estimates.
  Detailed routing ended with 0 violations in 1 h 25 min, with the router
  at 46,963 MB and 0.85 GB of the machine's memory left at worst. The ECO
  stage repaired to +11.1 ps setup and +6.6 ps hold on its own timing,
  routed again to 0 violations, and the final stage wrote the GDS. The
  own checks on the final database pass (outline 1.400:1 at 52.0%, `clk`
  skew 61.6 ps at SS and insertion at most 297.4 ps, hold buffers 2.22%,
  SLVT 0.79%, 16 chains, spares 16 of 16), and the picture is
  `runs/images/routed-1.1.png`. The sign-off record and the release run
  of 1.1 are still to come, so every figure
  above is still release 1.0.2's, and release 1.0.2 still has the pop
  defect. The spares-only layout of 1.1 (`runs/spares-layout.rst`) was
  never finished.
- The specification now asks that `rst_n` rise at least 50 ns after
  `cfg_rst_n` has fallen when both resets are applied together
  (interface, section "Resets"). The rule is derived from the register
  port's logic and not simulated, and the runs that apply both resets
  together release `rst_n` 40 ns after the fall
  (verification plan, section "Readings of the specification").
- `make model` takes 130 s and about 255 s for its two models, close to the
  five-minute limit on a busy machine.

The block is flat, so no flat-timing script across levels is needed.

## Building and testing

You need the tools installed on the ASAP7 machine (Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout), the Debian package
`libjemalloc2` for detailed routing, and the `signoff` command, which is the
project's sign-off and must be on the `PATH`. Detailed routing runs on 10
threads, takes over two hours and peaks at about 46 GB, so run nothing else
beside it on a 48 GiB machine (`runs/route-memory.rst`). The ECO stage's
route needs the same memory. From an empty build folder, the stages to the
GDS took about 5 h 40 min in the release run of 1.0, and its sign-off run
2 h 34 min more at `-j 12` (`runs/releases.rst` gives each stage's time).

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: specification, design, testbench, coverage and mutant checks by `signoff`, the flow through placement, the early sign-off of the placed database, the floorplan check and the spare check on the placed database and on bad inputs, the reference model's tests, and the tests of the models' fit and the views comparison on small cases (about 25 minutes, mostly synthesis and placement) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | Flow stages into `build/pmm/`, each redone when its inputs' content changes; the final stage fills the routed database |
| `make eco` | The ECO stage, part of the default build: it repairs slew, setup and hold on parasitics extracted from the routed database and routes the changed nets and the scan enable nets again (about 1 h 40 min and 45.5 GB on this die); `make ECO=0 gds` finishes from the routed database without it |
| `make signoff` | Every stage to the GDS, then `signoff run signoff/pmm.toml` beside the project's own checks and the hand-off views (three at a time, `VIEW_JOBS`), and last the block's port timing against the sign-off run's (`views-block-signoff`); exits non-zero if any of them fails; `make -n signoff` lists the commands and runs none |
| `make signoff SIGNOFF_ARGS="--release -j 12"` | The release run: the same, with the release bars, under which nothing may be open and the figures are compared with `runs/signoff.csv` (`--record`, which writes that file, is a run of its own) |
| `make scan-flush`, `reset-sim`, `reset-sim-final`, `check-outline`, `check-clock`, `check-cells`, `check-spares` | The project's own checks, each on the final netlist or database |
| `make checks-bad` | Each own check on its bad input from `tests/cases/`, where it must fail, the views comparison on bad models and the block-timing check on a moved figure included (the latter needs the sign-off run's timing) |
| `make views` | The hand-off views in `build/pmm/views/` (LEF, late and early Liberty models at SS, FF and TT for `func` and `shift`, netlist, SPEF, SDC, GDS, spare-cell map), and the comparison of every port's slack at a top with the block's own at the budget context and eight held-out contexts (`build/pmm/views-check/compare.txt`), which fails on a port read more than 1 ps better |
| `make views-block-signoff` | The block's port timing, from which the models are fitted, against the sign-off run's timing in `build/signoff/pmm/timing` |
| `make image` | The picture of the final layout |
| `make unit-size` | Cells and flip-flops by unit, synthesized with each unit kept, against the flat netlist |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make model` | The Murphi models (outside CI; needs `rumur`) |

The documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), the unit pages, the verification plan, the models, the
review table and the integration notes. `runs/` keeps the table of runs, a
record of each run that decided something and the account of the releases.
