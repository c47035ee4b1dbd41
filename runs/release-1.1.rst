Release 1.1
===========

Release 1.1 mends the end-of-scene pop defect of release 1.0.2 and puts
spare cells into the base layers. An engine can now return the page of a
pop accepted at or before its op 3 with link and seal of increment 0, and
the block frees it into its own slot without an error (interface, section
"Link channel"; RTL of commit 5769966). The block carries 160 spare
clusters of 16 cells for a later fix in the metal layers alone
(specification, section "Spare cells"). Both change the netlist and the
placement, so the layout was built again from synthesis (`Layout with the
end-of-scene pop repair <pop-repair-layout.rst>`_).

The release commit is **e139421**. Against release 1.0.2 (commit d99cf68)
it changes the tiler port's RTL (``rtl/pmm_tiler_port.sv``), the
testbench (``end_pops``), the reference model and its tests, the placement
stage (``flow/spares.tcl``) and the spare check
(``scripts/check_spares.py``), the clock-tree stage (spare clock gates left
out of the gate step), the scan and floorplan checks (tied spare flops off
the chains), the sign-off configuration (the ``frozen`` check against a
start file of release 1.0.2's outline and pins, written by
``scripts/write_start_def.py``), the views (the spare map, the output
tables' two corner contexts and the fit's handling of a row that can't be
fitted), the extraction's hash, the ``Makefile``, ``runs/signoff.csv``
(written by the ``--record`` run at commit f37e17d on this layout) and the
documents.

**Status: ended in SIGNOFF PASS.** ``make signoff SIGNOFF_ARGS="--release
-j 12"`` ran once, from 19:00:20 to 20:17:26 on 2026-12-27, and exited with
status 0. The sign-off run ended at 20:02:55 with SIGNOFF PASS for ``pmm``
under the release bars (30 checks passed, among them ``record``, which
compares this run's figures with ``runs/signoff.csv``, and ``frozen``,
which compares the outline, pins and pin order with release 1.0.2's;
antenna, rebuilt, levels and faults not applicable). Every own check, the
views and their comparison passed beside it, and the block's port timing
matched the sign-off run's after it. ``make checks-bad`` passed in full
afterwards in the same worktree. Release 1.1 is commit e139421.

How the run was made
--------------------

The run was made in a new worktree of commit e139421 with ``git status``
clean and every file at the date of its checkout (19:00 on 2026-12-27, no
date set by hand), ``build`` linked to the build folder that made the
signed-off database. That folder was filled from empty on this machine on
2026-12-27, from synthesis to the GDS, from the committed files of commit
5769966, whose flow inputs equal those of e139421 (`Layout with the
end-of-scene pop repair <pop-repair-layout.rst>`_ gives each stage's time
and the SHA-256 of the placed and globally routed databases). The views
and their check folder of the ``--record`` run were moved out of the
build folder first, so that every view of 1.1 is made in this run.

Before the start, each stage's hash was computed again from the checkout
with the ``Makefile``'s own commands (the nine stage hash lines that ``make
-n build/pmm/6_final.gds`` prints, extraction included) and compared with
the folder's: all nine, synthesis to final, were equal, and so was
``design.synth``. The run rebuilt no stage: its log holds no command of a
flow stage.

The tool's closing lines
------------------------

The verdict line of each check, the figures and the verdict, from
``build/pmm/reports/signoff_run.log`` (the notes under each check are left
out here; the same run's ``build/signoff/pmm/report.json`` holds them with
each item, and gives ``"verdict": "PASS"`` and ``"release": true``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  frozen       4 of 4 items passed, 132 s
    PASS  gatesim      24 of 24 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 437 s
    PASS  crossings    8 of 8 items passed, 438 s
    PASS  rtl          7 of 7 items passed, 1144 s
    PASS  lvs          7 of 7 items passed, 1463 s
    PASS  drc          3 of 3 items passed, 1547 s
    PASS  grid         7 of 7 items passed, 1659 s
    PASS  electrical   13 of 13 items passed, 1854 s
    PASS  parasitics   3 of 3 items passed, 1856 s
    PASS  slack        36 of 36 items passed, 1857 s
    PASS  corners      11 of 11 items passed, 1857 s
    PASS  power        4 of 4 items passed, 2115 s
    PASS  constrained  19 of 19 items passed, 3018 s
    PASS  clocks       16 of 16 items passed, 3018 s
    PASS  exceptions   3 of 3 items passed, 3018 s
    PASS  sdc          23 of 23 items passed, 3019 s
    PASS  macros       19 of 19 items passed, 3206 s
    PASS  ir           2 of 2 items passed, 3387 s
    PASS  routing      6 of 6 items passed, 3745 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_pops_per_cycle=2 bench_updates_per_cycle=4.158 bench_pop_latency_cycles=2 bench_retire_push_latency_cycles=6 synth_cells=1.2954e+05 die_area_um2=63327 core_area_um2=61142 cell_area_um2=19280 wire_length_um=1.2017e+06 power_mw=123.04 period_ns=1.25 setup_slack_ns=0.009363 hold_slack_ns=0.006351 timed_endpoints=68594 exceptions=14 excepted_endpoints=248 max_delays_ns=1.25
    SIGNOFF PASS pmm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off run ended at 20:02:55. The 19 recorded figures equal those
of ``runs/signoff.csv``, which the ``--record`` run at f37e17d wrote on
the same database and this run did not write: setup +9.4 ps at SS and
hold +6.4 ps at FF in ``func``, power 123.0 mW, cell area 19,280 um2. The
``--record`` run had 29 checks passed, ``record`` not applicable; this run
adds ``record``, so 30 passed.

Own checks, views and their comparison
--------------------------------------

From the ``make signoff`` log, beside the sign-off run:

- ``scan-flush`` (16 chains, 16,141 registers and 320 unused spares,
  1,397 cycles), ``reset-sim``, ``reset-sim-final``, ``check-outline``
  (1.400:1, 52.0%), ``check-clock`` (``clk`` skew 61.6 ps at SS and 58.1 ps
  at FF, insertion 235.8 to 297.4 ps at SS), ``check-cells`` (hold buffers
  2.22%, SLVT 0.79%, 16 chains) and ``check-spares``: pass (19:00 to
  19:11). The reports of the outline, clock, cell and spare checks are
  byte for byte those of the ``--record`` run.
- ``views``: pass (19:11 to 20:17, three sessions at a time with one
  thread each). The comparison's last lines::

    372600 rows of port, check and edge compared on 888 ports in 108 readings (corner and mode, context, derate), tolerance 1.0 ps; report build/pmm/views-check/compare.txt.tmp
    views comparison: pass

  By context, over every corner, mode and port (top less block, ps):

  .. list-table::
     :header-rows: 1

     * - Context
       - Derate 1.0, highest
       - Derate 1.0, lowest
       - 0.95 and 1.05, highest
       - 0.95 and 1.05, lowest
     * - budget
       - -0.10
       - -12.05
       - -0.10
       - -44.18
     * - ``fast``
       - +0.03
       - -14.62
       - +0.03
       - -40.06
     * - ``slow``
       - +0.44
       - -14.55
       - +0.06
       - -42.77
     * - ``inner``
       - +0.14
       - -14.51
       - +0.14
       - -41.18
     * - ``middle``
       - +0.44
       - -14.54
       - +0.16
       - -42.77
     * - ``fast_data``
       - +0.44
       - -14.59
       - +0.04
       - -42.77
     * - ``slow_data``
       - +0.03
       - -14.58
       - +0.03
       - -40.06
     * - ``fast_clock_load``
       - +0.44
       - -14.62
       - +0.03
       - -42.77
     * - ``slow_clock_bare``
       - +0.06
       - -14.55
       - +0.06
       - -40.06

  No port reads more than 0.44 ps better at the top (FF ``func``,
  ``raster_dispatch_data[356]`` setup, falling), under the 1 ps bar. The
  contexts ``fast_clock_load`` and ``slow_clock_bare`` are the output
  tables' corners at 2 ps with 40 fF and at 100 ps with 0 fF, which no
  earlier release compared. The summaries by context and by interface at
  the budget context and at ``slow`` are kept in
  ``runs/views-compare-1.1.txt``. The report
  (``build/pmm/views-check/compare.txt``) is byte for byte that of the
  ``--record`` run's views.
- ``views-block-signoff``, after the sign-off run::

    ss_func: 986 output checks equal, 626 input ports whose worst path sign-off lists equal, 635 input ports bounded by sign-off's paths; largest difference 0.001 ps
    ss_shift: 986 output checks equal, 624 input ports whose worst path sign-off lists equal, 635 input ports bounded by sign-off's paths; largest difference 0.007 ps
    ff_func: 986 output checks equal, 627 input ports whose worst path sign-off lists equal, 640 input ports bounded by sign-off's paths; largest difference 0.001 ps
    ff_shift: 986 output checks equal, 625 input ports whose worst path sign-off lists equal, 638 input ports bounded by sign-off's paths; largest difference 0.006 ps
    tt_func: 986 output checks equal, 627 input ports whose worst path sign-off lists equal, 641 input ports bounded by sign-off's paths; largest difference 0.005 ps
    tt_shift: 986 output checks equal, 625 input ports whose worst path sign-off lists equal, 639 input ports bounded by sign-off's paths; largest difference 0.005 ps
    block timing against sign-off: pass, tolerance 0.1 ps

The spare check's report
------------------------

``make check-spares`` on the final database, beside the sign-off run (the
160 cluster lines are left out here)::

    pass  plan: 2560 rows read, 0 lines in error
    pass  mix: 160 of 160 planned clusters hold exactly 16 cells (nand2 2, nor2 2, inv 2, buf 1, ao21 1, aoi21 1, oai21 1, ao22 1, xor2 1, sdfh 2, icg 1, tielo 1)
    pass  names: 0 planned spares off the spare_cNNN_KIND_I convention
    pass  presence: 2560 of 2560 planned spares in the database
    pass  status: 2560 of 2560 spares present FIXED
    pass  cell: 2560 of 2560 spares of their planned cell
    pass  location: 2560 of 2560 spares at their planned origin and orientation
    pass  strays: 0 spare-named instances and 0 tie nets outside the plan
    pass  floating: 0 of 5600 tied spare inputs without a driven net
    pass  tie: 5600 of 5600 tied spare inputs on their cluster's tie net
    pass  tie nets: 160 of 160 driven by their cluster's TIELO alone and loading only the cluster's spare inputs
    pass  clock: 320 of 320 spare register clocks on the clk tree, ungated
    pass  outputs: 2400 of 2400 spare outputs open
    pass  dont_touch: 0 faults on spare cells and tie nets (logic and tie cells with it, registers with it after the tree)
    pass  spread: 140430 of 140430 placed cells with a whole cluster within 30 um (Manhattan, centre to every member's centre), worst 26.89 um at input107 (cluster 107)
    pass  share: 2560 spares of 142990 standard cells (1.79%, spares included, fill, tap and decap excluded), within 1% to 3%

The views' spare map (``pmm_spares.tsv``, 2,560 rows) is written by the
same script from the final database.

``make checks-bad``
-------------------

``make -j 6 checks-bad`` ran in full in the same worktree and build folder
after the release run, from 20:21:00 to 20:25:06, and exited with status
0. Each of its 29 bad inputs failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check_floorplan``
     - a macro rotated to R90; settings off target; a spare flop's D on a
       logic net
     - failed on all three
   * - ``scan_flush``
     - two broken chains; a spare flop's QN on a gate; a spare flop's D on
       a logic net
     - failed on all three
   * - ``reset_sim``
     - a register cut from reset
     - failed
   * - ``check_outline``
     - utilization too low; a square outline
     - failed on both
   * - ``clock_report``
     - two slow 64x28 clock drivers; the unrouted tree database with
       extraction demanded
     - failed on both
   * - ``check_cells``
     - defects break, domain, hold, slvt, synchronizer, spare_output
     - failed on all six
   * - ``check_spares``
     - a cluster removed, an input floating, an input driven by logic, a
       spare resized, a hole in the spread
     - failed on all five (2,544 of 2,560 present; 1 of 5,600 inputs
       floating; 5,599 of 5,600 on their tie net; 2,559 of 2,560 of their
       cell; worst reach 36.67 um)
   * - views comparison
     - the raw models
     - failed, 148,735 failures
   * - views comparison
     - models fitted as release 1.0.1 fitted them, all six corners and
       modes
     - failed, 218,772 failures, up to 65.6 ps better (``reg_write``
       setup at ``slow_clock_bare``, SS ``shift``)
   * - views comparison
     - the early model at SS with ``reg_rdata[22]`` 5 ps slower
     - failed, 2 failures (+4.9 ps at the budget context)
   * - views comparison
     - the models at SS with ``raster_retire_data[19]`` hold 5 ps lower
     - failed, 32 failures (+5.0 ps)
   * - views comparison
     - a top reading without the ``slow`` context
     - failed, 1 failure
   * - views comparison
     - a corner without the top's reading
     - failed, 1 failure
   * - block timing against sign-off
     - ``reg_ack`` setup moved by 1 ps
     - failed, 1 failure

What the views are
------------------

Compared with ``cmp`` against the views of the ``--record`` run at
f37e17d: the abstract, the netlist, the twelve models, both constraint
files, the spare map and the GDS are byte for byte the same, and the three
SPEF files differ only in their date line.

Time and memory
---------------

``/usr/bin/time -v`` of the ``make``: 1 h 17 min 6 s, largest process
23,624,732 kB, exit status 0. The lowest free memory
that the machine's sampler saw during the run was 10.3 GB, at 20:01,
while the views sessions ran beside the sign-off run. The sign-off run
took 3,745 s to its last check (routing). The ``--record`` run at f37e17d
took 1 h 32 min with the same steps, 4,000 s of it in the sign-off run.

Margins against release 1.0.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.2
     - Release 1.1
   * - Setup, SS ``func``
     - +5.2 ps
     - +9.4 ps
   * - Hold, FF ``func``
     - +4.6 ps
     - +6.4 ps
   * - ``clk`` skew, SS
     - 75.7 ps
     - 61.6 ps
   * - ``clk`` insertion, SS, at most
     - 315.6 ps
     - 297.4 ps
   * - Worst slew, SS
     - 0.284 ns
     - 0.276 ns
   * - Static IR drop, VDD and VSS
     - 1.72%, 2.87%
     - 1.72%, 2.83%
   * - Power, TT, workload
     - 121.9 mW
     - 123.0 mW
   * - Utilization
     - 51.3%
     - 52.0%, spares included

Every margin is better than release 1.0.2's, so no loss needed tracing.
The power is 1.1 mW higher, which was not traced to its parts.

What was not run
----------------

The stages were not built again in an empty build folder from the release
commit itself. The folder that the release run used was filled from
empty on this machine from commit 5769966, whose flow inputs equal
e139421's, and every stage hash was equal before the run. The power-up
order of the two resets (``rst_n`` at least 50 ns after ``cfg_rst_n`` has
fallen) is derived, not simulated, and the page-ownership Murphi model has
no carried pages. ``make model`` and the reference model's tests were not
run in this release run; CI runs the reference model's tests.
