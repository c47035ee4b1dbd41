# Backing-PMM

Backing-PMM is the parameter memory manager and tile scheduler of a
tile-based deferred-rendering GPU. It hands parameter-buffer pages to two
tiling engines, counts the tiles that reference each page, returns a page to
its scene's free list when the eight raster cores have retired it, starts
partial renders when a free list runs low, and dispatches tile IDs to the
raster cores. It is one flat block, `pmm`, in ASAP7 at 800 MHz with 22 SRAM
macros.

The current release is **1.1**, commit e139421. Its release run ended in
SIGNOFF PASS under `signoff`'s `--release` bars (30 checks passed;
antenna, rebuilt, levels and faults not applicable), with every own
check, the hand-off views and their comparison passing beside it and
`make checks-bad` passing in full after it, so the block is signed off.
The run is recorded in `runs/release-1.1.rst`. Release 1.1 mends the
end-of-scene pop defect of release 1.0.2 (an engine's return of a page
popped at or before its op 3 was refused with error `owner`, and the block
then stopped switching scenes) and carries spare cells in the base layers.
Its layout was built again from synthesis on the RTL of commit 5769966
(`runs/pop-repair-layout.rst`).

![Routed layout of release 1.1](runs/images/routed-1.1.png)

The picture shows release 1.1's final layout, drawn by `make image` with
the standard cells in grey, the 160 spare clusters in green, the macros,
the block pins and the translucent M8 and M9 supply mesh (grid C11, 2 um
straps at 6 um per rail), and without signal wires or the lower supply
straps. The free-stack macros are placed at the north edge, the record
banks across the middle, the register files along the south edge and the
tracker's two 64x28 macros in the north-west corner, as in every release.
Releases 1.0 to 1.0.2 carry the layout drawn in `runs/images/routed.png`.

## Releases

| Release | Commit | What changed | Verdict | Record |
|---|---|---|---|---|
| 1.0 | ea71b58 | First release, the signed-off fifth pass with the ECO stage built again from an empty build folder | SIGNOFF PASS under `--release`, 29 checks | `runs/release-1.0.rst`, commit 90b7979 |
| 1.0.1 | cebde1a | Hand-off views with a late and an early timing model per corner and mode, fitted to the block's own port timing | SIGNOFF PASS under `--release`, 29 checks | `runs/release-1.0.1.rst`, commit a46611e |
| 1.0.2 | d99cf68 | Hand-off views that bound the block over the transitions, loads and derates that a parent can present, and extraction redone on a change of content rather than date | SIGNOFF PASS under `--release`, 29 checks | `runs/release-1.0.2.rst`, commit 0c42567 |
| 1.1 | e139421 | The tiler port's repair of pops at an engine's op 3 (commit 5769966), spare cells in the base layers, and a layout built again from synthesis | SIGNOFF PASS under `--release`, 30 checks | `runs/release-1.1.rst`, committed after e139421 |

No input of a flow stage changed from 1.0 to 1.0.2, so those releases have
the same databases and sign-off figures. Release 1.1 changes the RTL and
the placement stage, and has a layout of its own. `runs/releases.rst`
describes how each release was made and what it fixed.

## Targets and results

Figures are those of release 1.1's layout (`runs/pop-repair-layout.rst`),
from the `--record` sign-off run at commit f37e17d (SIGNOFF PASS, on
2026-12-27) and from the project's own checks beside it, which the release
run at e139421 repeated with the same figures; the RTL is that
of commit 5769966, and every flow input from synthesis to the GDS is that
commit's. Testbench figures are from the same run (Verilator, twelve
runs). Timing is at SS with the locked uncertainties and 5% derates.
Figures from the fakeram views, which are typical only, are estimates.
Release 1.0.2's figures are given where they moved.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Page pops per cycle | at least 2.0 | 2.000 | testbench `test=workload` |
| Count updates per cycle | at least 3.0 | 4.158 | testbench `test=workload` |
| Pop latency | at most 4 cycles | 2 | testbench `test=workload` |
| Retire to free-list push | at most 7 cycles | 6 | testbench `test=workload` |
| Coverage | 90% of lines and branches | 99.4% of lines (1,421 of 1,430), 98.8% of branches (515 of 521) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` |
| Cells | about 50,000 (estimate) | 118,277 logic cells and 16,149 registers at `MACROTILES` 32 (129,545 cells with buffers and ties), 2.4 times the estimate (by unit below) | sign-off `size` on the synthesis of commit 5769966 |
| Final netlist against RTL | match | passes: 50,534 of 51,416 compare points by proof, 882 (the `err_tiles` counts among them) over 64 random runs of 20,000 cycles, with `scan_en` at 0 | sign-off `rtl` |
| Gate simulation | every run | 24 of 24 (synthesized and final netlists) | sign-off `gatesim` |
| Setup | 0 | met: +9.4 ps at SS in `func` (into `g_bank[1].bank.u_sram.ram/addr_in[1]`; 1.0.2: +5.2 ps); +237.0 ps at TT, +304.8 ps at FF; `shift` +985.9 ps at SS | sign-off `slack` |
| Hold, 8 ps uncertainty | 0 | met at SS, FF and TT in both modes; worst +6.4 ps at FF, `raster_retire_data[251]` into its input register (1.0.2: +4.6 ps) | sign-off `slack` |
| Slew and capacitance | 0.32 ns, Liberty capacitance | met: worst 0.276 ns at SS (1.0.2: 0.284 ns) | sign-off `electrical` |
| Clock-pin slew | 60 ps at TT | met: 40.2 ps | sign-off `clocks` |
| Clock insertion delay | at most 350 ps to every sink | 235.8 to 297.4 ps at SS over 16,433 `clk` sinks (flops at most 297.0 ps, macros at most 297.4 ps), 159.8 to 217.9 ps at FF (1.0.2: up to 315.6 ps at SS) | `make check-clock` |
| Clock skew | at most 80 ps | 61.6 ps at SS, 58.1 ps at FF (1.0.2: 75.7 and 71.9 ps); `cfg_clk` 8.0 ps | `make check-clock` |
| Hold buffers | under 10% of cell area | 4,197 cells, 2.22% | `make check-cells` |
| SLVT cells | at most 32% | 0.79% | `make check-cells` |
| Outline and utilization | 1.4:1 at 52%, die at most 64,000 um2 | 292.57 x 208.98 um core (1.400:1), 52.0% with the spares, die 63,327 um2; outline, pins and pin order unchanged from 1.0.2 | `make check-outline`, sign-off `frozen` |
| Spare cells | 1% to 3% of the standard cells, a complete cluster within 30 um of every cell | 160 clusters, 2,560 cells, 1.79% of 142,990; worst reach 26.89 um; every spare tied, unloaded and where placement put it | `make check-spares` |
| Global-route overflow | 0 | 0 (27.36% of the M2 to M7 tracks) | `runs/pop-repair-layout.rst` |
| Routing | no marker | 0 router markers after the ECO stage's route; sign-off's routing check passes (0 violations, 0 opens of 142,285 signal nets, 0 shorts) | sign-off `routing` |
| DRC and LVS | no error beyond a stock block's | both pass | sign-off `drc`, `lvs` |
| Antennas | no violation | not applicable: the kit's LEFs carry no antenna rules, so the flow runs no antenna repair and sign-off's antenna check has nothing to judge | sign-off `antenna` |
| Power | measured on the workload | 123.0 mW at TT on the workload (the power check passes; 1.0.2: 121.9 mW): 100.8 mW from the instances' Liberty views plus the 22.2 mW that the limits add for the 22 macros; an estimate, since the fakeram views are typical only | sign-off `power` |
| Static IR drop | at most 3% per rail | 1.72% on VDD, 2.83% on VSS (grid C11) | sign-off `ir` |
| Scan chains | 16 | 16, with 1,071 or 1,072 `clk` registers on chains 0 to 14 and 62 `cfg_clk` registers on chain 15; the 320 spare flops are on no chain | `make check-cells`, `make scan-flush` |
| Four-state reset | no unknown control output after reset | none on the synthesized and final netlists (430 `clk` and 51 `cfg_clk` cycles); scan flush of the 16 chains (16,141 registers, 1,397 cycles) passes | `make reset-sim`, `make reset-sim-final`, `make scan-flush` |
| Hand-off views | no port more than 1 ps better at a top | at most 0.44 ps better, at the budget context and eight held-out contexts, each at derate 1.0 and 5%, at SS, FF and TT in both modes (20,700 rows a context and derate) | `make views`, `make views-block-signoff` |

## Size by unit

From the two commands of `make unit-size` (`scripts/unit_size.tcl`, then
`scripts/unit_size.py` against the flat netlist), run outside `make` on the
RTL of commit 5769966 while the build folder was in use. Each unit is kept
as its own module, and logic cells leave out buffers, ties and macros. The
flat netlist has 118,277 logic cells and 16,149 flip-flops; the units sum
2.0% and 1.1% above it, since constants do not cross a kept boundary. The
specification (Size) gives the whole table.

| Unit | Instances | Logic cells | Share | Flip-flops | Macros |
|---|---|---|---|---|---|
| Record banks | 8 | 50,126 | 41.6% | 8,119 | 8 |
| Macrotile tracker | 1 | 33,046 | 27.4% | 3,837 | 2 |
| Ranking | 1 | 15,189 | 12.6% | 1,424 | 0 |
| Free stacks | 2 | 9,823 | 8.1% | 1,120 | 4 |
| Tile dispatcher | 1 | 3,002 | 2.5% | 548 | 8 |
| Retire admission | 1 | 2,833 | 2.3% | 312 | 0 |
| Tiler port | 1 | 2,433 | 2.0% | 465 | 0 |
| Update crossbar | 1 | 2,232 | 1.9% | 118 | 0 |
| Register port and bridge | 1 each | 1,892 | 1.6% | 377 | 0 |
| Top level | 1 | 22 | 0.0% | 6 | 0 |

## Closed and open

Closed: the specification (`doc/`), the reference model and both Murphi
models, the RTL of every unit at full size, the testbench (twelve runs, all
passing, with coverage and mutants over their bars), constraints for both
modes, the flow to the GDS with the spare cells and the ECO stage, and on
release 1.1's layout SIGNOFF PASS in the `--record` run at commit f37e17d
(every sign-off check, among them the final netlist's match with the RTL,
setup, hold, slew and capacitance, clock-pin slew, power, static IR drop,
routing, DRC and LVS, and `frozen`, which finds the outline, pins and pin
order unchanged from release 1.0.2), with `signoff/pending` empty, and the
project's own checks beside it (scan flush, four-state reset simulation,
outline and utilization, clock report per sink class, hold-buffer and SLVT
shares, scan chains, spare cells). The hand-off views of that layout read
no port more than 0.44 ps better at a top than the block's own timing, at
the budget context and eight held-out contexts, at every corner and mode,
and the block's timing equals the sign-off run's (`views-block-signoff`).
The release runs of 1.0, 1.0.1, 1.0.2 and 1.1 each ended in SIGNOFF PASS
under `--release`. Each own check is seen to fail on its bad input from
`tests/cases/` (`make checks-bad`, last run in full at commit e139421
after the release run of 1.1, 29 bad inputs).

The RTL is frozen at commit f600b4a. A later RTL change gives its reason
(a report, a review finding or a failing test) in its commit message; commit
d623895 is the first, and 21b694b (the tracker's local init_done),
8be1e9e (the ranking registers) and 5769966 follow. Commit 5769966 lets an
engine return the pages of pops accepted at or before its op 3 (interface,
section "Link channel"). Release 1.0.2 refuses those returns with error
`owner` and then stops switching scenes, which the testbench's `end_pops`
test shows.

Open:

- Detailed routing peaks at about 47 GB on this die whatever the thread
  count or the allocator's page decay: the router keeps each batch of
  workers until the batch ends (`runs/route-memory.rst`). In release
  1.1's route it peaked at 46,963 MB with 0.85 GB of the machine's memory
  left at worst. It fits the machine's 48 GiB with nothing else running,
  but not the 40 GB target.
- The hand-off models are compared with the block at one transition on
  every data pin and one on both clocks per context. Mixed transitions, a
  clock that reaches the block's pins later than the parent's own
  registers, and transitions at the kit's own table points (5 to 320 ps)
  were not compared (`runs/views.rst`).
- The models carry up to 14.6 ps of input-setup and 11.0 ps of
  output-hold pessimism at SS away from the budget context (release 1.1's
  comparison at derate 1.0, `build/pmm/views-check/compare.txt` of the
  `--record` run), since that context's clock driver moves the top's clock
  but not the block's budgets.
- The derates paragraph that `flow/views_sdc.tcl` writes into the views'
  constraint files says that the models' clock-to-output arcs are written
  without derates and take the derates below like any cell. The
  integration notes (Using the timing models) give the rule to follow: the
  models carry the block's own derates, so set 1.0 on the instance. The
  paragraph was left as it is, since changing it changes the released
  views.
- The specification asks that `rst_n` rise at least 50 ns after
  `cfg_rst_n` has fallen when both resets are applied together
  (interface, section "Resets"). The rule is derived from the register
  port's logic and not simulated, and the runs that apply both resets
  together release `rst_n` 40 ns after the fall
  (verification plan, section "Readings of the specification").
- The page-ownership Murphi model has no carried pages: its op 3 fires
  only with no pop waiting, so the repair of commit 5769966 is shown by
  the testbench and the reference model, not by the Murphi model.
- `make model` takes 130 s and about 255 s for its two models, close to the
  five-minute limit on a busy machine.

The block is flat, so no flat-timing script across levels is needed.

## Building and testing

You need the tools installed on the ASAP7 machine (Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout), the Debian package
`libjemalloc2` for detailed routing, and the `signoff` command, which is the
project's sign-off and must be on the `PATH`. Detailed routing runs on 10
threads, takes one and a half to two hours and peaks at about 47 GB, so run
nothing else beside it on a 48 GiB machine (`runs/route-memory.rst`). The
ECO stage's route needs about the same memory. From an empty build folder,
the stages to the GDS of release 1.1 took about 4 h 25 min
(`runs/pop-repair-layout.rst`), and its `--record` sign-off run 1 h 7 min
more at `-j 12`, with the own checks and views beside it taking 1 h 32 min
in all (`runs/releases.rst` gives each earlier release's stage times).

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
