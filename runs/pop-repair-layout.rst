Layout with the end-of-scene pop repair
=======================================

Release 1.1 carries a repair of the tiler port besides the spare cells. A
pop accepted at or before the edge that accepts an engine's op 3 is served
from the slot that the op 3 ends, and its page can reach the engine after
the op 3. In release 1.0.2 the engine's return of such a page in the next
scene was refused with error ``owner``, the page never came back, and the
slot could never become idle, so the block stopped switching scenes.
Commit 5769966 keeps a list of up to four such pages per engine and frees
their returns into their own slot (interface, section "Link channel";
tiler port page, section "Op 3 and scene switch"). The testbench run
``end_pops`` (commit 3ee3f3b, run as ``+test=errors,end_pops`` since the
bench holds twelve runs at most) fails on the old port with
``ERRORS_B`` at 0x00000100, ``FREE_COUNT`` at 0x10000FFF and scene 2 never
starting, and passes on the new one.

The RTL change needs a new layout. The build folder was empty (a new
machine), so every stage ran from synthesis, from the committed files of
commit 5769966 (the flow inputs of later commits in this record are
equal). The earlier layout of release 1.1 with spares alone
(`Spare cells from placement <spares-layout.rst>`_) was never finished and
is not reused.

Bench, coverage and mutants
---------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the working
tree of commit 3ee3f3b with the two tests folded into one run passed on
6 cores in 13 min: 12 runs passing in 12.1 s of simulation, 99.4% of
lines and 98.8% of branches, 28 of 30 mutants and 18 of 20 in control
logic killed, with the workload figures unchanged (2.000 pops and 4.158
updates per cycle, pop latency 2, retire-to-push 6). The four survivors
are constant bits of two loop indices in the record bank, the register
file clock at one dispatcher queue and one stuck-at on the tracker's
``table_up``, all outside the tiler port.

Stages to global route
----------------------

Built on 2026-12-27 with 8 threads (``THREADS`` 8).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Output, SHA-256
   * - Synthesis
     - 12:12 to 12:24 (12 min)
     - ``1_synth.v``, ``72a5a0ee13eca713...``
   * - Floorplan
     - 12:24 to 12:27 (3 min)
     - ``2_floorplan.odb``, ``198287277eae0e90...``
   * - Placement with spares
     - 12:27 to 12:39 (12 min)
     - ``3_place.odb``, ``b366655a7d190e4c...``, plan ``b41fc35f2220d824...``
   * - Clock tree
     - 12:39 to 12:52 (13 min)
     - ``4_cts.odb``
   * - Global route
     - 12:52 to 13:41 (49 min, 74 in the first layout of 1.1)
     - ``5_1_grt.odb``, ``1dc4a78cb4196e1f...``

The carried-page lists add 112 flops and their comparators. Scan now
chains 16,079 ``clk`` and 62 ``cfg_clk`` registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout of 1.1 (spares only)
     - This layout
   * - Spare clusters, cells, share
     - 158, 2,528, 1.88%
     - 160 (153 by density, 7 for reach), 2,560, 1.79%
   * - Worst reach to a whole cluster (limit 30 um)
     - 27.00 um after the clock tree
     - 26.89 um on the global-route database
   * - Placement setup WNS, TNS (SS, estimated wires)
     - -3.1 ps, -7.2 ps
     - -3.8 ps, -8.5 ps
   * - Clock tree setup WNS, hold WNS
     - +0.6 ps, +9.9 ps
     - -9.4 ps (TNS -15.8 ps), +10.0 ps
   * - Clock-tree hold buffers
     - 1,971
     - 2,336
   * - Global-route overflow, usage of M2 to M7
     - 0, 27.13%
     - 0, 27.36%
   * - First slew repair at global route
     - 1,399 buffers in 616 nets
     - 1,361 buffers in 612 nets
   * - Setup repair at global route, WNS at its end
     - +20.6 ps
     - +22.5 ps
   * - Hold buffers at global route
     - 4
     - 5
   * - Second slew repair
     - 72 buffers in 36 nets
     - 94 buffers in 45 nets
   * - Setup WNS, TNS on the saved route (SS)
     - +16.1 ps, 0.0 ps
     - +14.3 ps, 0.0 ps
   * - Hold WNS on the saved route (FF)
     - -0.4 ps
     - +4.0 ps
   * - Cell area, utilization
     - 31,727 um2, 52%
     - 31,808 um2, 52%

``make check-spares`` on the global-route database passed all 16 of its
lines, with the 320 spare flops on tree leaves at depth 9 and every placed
cell within 26.89 um of a whole cluster (``input107``, cluster 107). The
setup miss after the clock tree is repaired at global route, as in every
earlier pass. With no overflow and setup and hold met on the saved route,
detailed routing started at 13:43.

Detailed route
--------------

13:43 to 15:08 (1 h 25 min, of which the router's own time is 1 h 16 min;
the first layout of 1.1 took 2 h 9 min). The violations fell to none in
ten iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Violations
     - 49,402
     - 9,078
     - 7,597
     - 367
     - 120
     - 61
     - 30
     - 1
     - 1
     - 0

The router peaked at 46,962.77 MB in iteration 1 (first layout of 1.1:
46,830 MB). Sampled every 10 s, the machine's available memory was lowest
at 0.85 GB, at 14:33 in iteration 1 (first layout of 1.1: 1.2 GB). Nothing
else ran beside the router, and there is no more room on this machine.

ECO stage
---------

Extraction 15:14 to 15:18. The repair on the extracted parasitics (15:18
to 15:27) read setup -16.5 ps at SS, on ``err_tiles[7]``, and hold +9.1 ps
before it, and left them at +11.1 ps and +6.6 ps on its own timing with 8
slew buffers in 6 nets (5 slew and 2 capacitance misses), 9 cells resized,
1 pin swap and 4 hold buffers. Legalization moved 21 cells, 10.3 um at
most, and 57 nets were routed again::

    worst slack max 11.1
    worst slack min 6.6
    tns max 0.0
    Design area 31810 um^2 52% utilization.
    ECO: 57 nets to route again

The ECO route's first attempt (15:27 to 15:48) stopped on a pin without
an access point::

    [ERROR DRT-1231] Pin g_bank\[1\].bank.queue_link\[2\]\[26\]$_SDFFCE_PP0P_/SI does not have access point

``flow/eco_route.sh`` routed that pin's net again from its guides, and the
second attempt (15:48 to 16:34, router 38 min) ended with 0 violations
after five iterations (7,607, 783, 355, 4, 0), at a router peak of
46,498 MB and 1.7 GB of available memory at worst. The final stage and the
GDS followed by 16:35.

Own checks on the final database
--------------------------------

Run with ``make check-outline check-clock check-cells check-spares`` after
the GDS (the first try of these four beside ``make image`` stopped before
any check ran, since both makes rewrote ``design.synth`` at once; they
were run again alone).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.2
     - This layout
   * - Outline, utilization
     - 1.400:1, 51.3%
     - 1.400:1, 52.0% (31,810 um2 of 61,142 um2)
   * - Hold buffers, share of standard-cell area
     - 4,541 cells, 2.45%
     - 4,197 cells, 2.22%
   * - SLVT cells
     - 0.70%
     - 1,131 of 142,990, 0.79%
   * - Scan chains
     - 16, 1,063 or 1,064 ``clk`` registers
     - 16, 1,071 or 1,072 ``clk`` registers, 62 ``cfg_clk``, 16,141 in all
   * - Spares
     - none
     - 16 of 16 lines pass, 2,560 of 142,990 cells (1.79%), worst reach
       26.89 um
   * - ``clk`` insertion, flops and macros, SS (limit 350 ps)
     - at most 315.6 ps
     - 235.8 to 297.4 ps over 16,433 sinks (16,403 flops, 320 spares
       among them, and 30 macro pins)
   * - ``clk`` skew, SS and FF (limit 80 ps)
     - 75.7 ps, 71.9 ps
     - 61.6 ps, 58.1 ps
   * - ``cfg_clk`` skew, SS
     - not recorded here
     - 8.0 ps over 66 flops

Every own check passed (make exited 0). The clock report notes the SS
skew as 1.6 ps over the design's own target of 60 ps, under the limit of
80 ps. The whole clock report, at SS and FF, as the
``--record`` run's ``make check-clock`` wrote it, is kept in
``runs/clock-report-1.1.txt``.

The picture of this layout, drawn by ``make image`` with the spare
clusters in green:

.. image:: images/routed-1.1.png

Sign-off run with ``--record``
------------------------------

``make signoff SIGNOFF_ARGS="--record -j 12"`` ran once on the working
tree of commit f37e17d (clean but for ``runs/signoff.csv``, which the run
writes), in this build folder, from 17:24 to 18:56 on 2026-12-27, and
exited with status 0. Every stage hash held, so the run rebuilt no stage:
its log holds no command of a flow stage. The sign-off run's last check
(``routing``) ended after 4,000 s, and its closing lines were::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_pops_per_cycle=2 bench_updates_per_cycle=4.158 bench_pop_latency_cycles=2 bench_retire_push_latency_cycles=6 synth_cells=1.2954e+05 die_area_um2=63327 core_area_um2=61142 cell_area_um2=19280 wire_length_um=1.2017e+06 power_mw=123.04 period_ns=1.25 setup_slack_ns=0.009363 hold_slack_ns=0.006351 timed_endpoints=68594 exceptions=14 excepted_endpoints=248 max_delays_ns=1.25
    SIGNOFF PASS pmm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Beside it, ``scan-flush``, ``reset-sim``, ``reset-sim-final``,
``check-outline``, ``check-clock``, ``check-cells``, ``check-spares`` and
``views`` passed, and after it ``views-block-signoff`` passed. The
machine's sampler saw 7.5 GB of memory available at the lowest, at 17:59.

.. list-table:: Sign-off figures against release 1.0.2's
   :header-rows: 1

   * - Figure
     - Release 1.0.2
     - This layout
   * - Setup, SS ``func``
     - +5.2 ps
     - +9.4 ps, ``retire_data[162]`` to
       ``g_bank[1].bank.u_sram.ram/addr_in[1]``
   * - Setup, TT and FF ``func``; SS ``shift``
     - +230.5, +299.0; +886.8 ps
     - +237.0, +304.8; +985.9 ps
   * - Hold, worst corner
     - +4.6 ps at FF, into a 64x28 macro's pin
     - +6.4 ps at FF, ``raster_retire_data[251]`` to its input register;
       +11.9 ps at SS and +10.1 ps at TT, both ``scan_in[12]`` into a
       chain's first register
   * - Worst slew, SS
     - 0.284 ns
     - 0.276 ns (limit 0.32 ns), 0 pins over; worst capacitance 20.49 fF
       of 23.04 fF
   * - Clock-pin slew, TT
     - met
     - 40.2 ps of 60 ps over 16,469 pins; port skew of ``clk`` 22.5 ps at
       SS over 1,148 port registers (limit 62.5 ps)
   * - Static IR drop, VDD and VSS
     - 1.72%, 2.87%
     - 1.72%, 2.83%
   * - Power, TT, workload
     - 121.9 mW
     - 123.0 mW (87.9 internal, 9.9 switching, 3.1 leakage, 22.2 for the
       macros)
   * - Routing
     - 0 violations, 0 opens of 141,201 nets
     - 0 violations, 0 opens of 142,285 signal nets, 0 shorts, no net
       above M7
   * - DRC, LVS
     - pass
     - pass (0 violations in 258 rules on 132 of 660 windows; 0 opens of
       142,287 nets, 0 shorts)
   * - Final netlist against RTL
     - 50,165 of 51,056 compare points by proof
     - 50,534 of 51,416 by proof, 882 over 64 random runs of 20,000
       cycles, 0 differences
   * - Outline, pins, pin order (``frozen``, against release 1.0.2's
       start file)
     - not judged
     - 0 changes in each, and 0 in placement of macros and taps
   * - Cell area, wire length
     - 18,856 um2, 1,188,200 um
     - 19,280 um2, 1,201,714 um

Every margin that release 1.1 names is at least as good as release
1.0.2's: setup +9.4 ps (from +5.2), hold +6.4 ps (from +4.6), skew
61.6 ps (from 75.7) and insertion at most 297.4 ps (from 315.6). No
margin was lost, so none needed tracing; the gain in skew was not traced
to a cause.

The views' comparison (``build/pmm/views-check/compare.txt``) read
20,700 rows for each context and derate, at the budget context and the
eight held-out contexts (``fast``, ``slow``, ``inner``, ``middle``,
``fast_data``, ``slow_data``, ``fast_clock_load`` and
``slow_clock_bare``), each at derate 1.0 and 5%. The top read at most
0.44 ps better than the block (``slow``, ``middle``, ``fast_data`` and
``fast_clock_load`` at derate 1.0, FF ``func``
``raster_dispatch_data[356]`` setup fall), under the 1 ps bar. At derate
1.0 the models' pessimism at SS reached 14.6 ps of input setup and 11.0 ps
of output hold.

``runs/signoff.csv`` was written by this run and is committed with this
record. The release run of 1.1, from a clean checkout of the release
commit e139421, ended in SIGNOFF PASS with the same figures (`Release 1.1
<release-1.1.rst>`_).
