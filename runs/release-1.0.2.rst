Release 1.0.2
=============

Release 1.0.2 changes the hand-off views and their notes, the rule of the
routed database's extraction and the ``signoff`` recipe, and nothing in
the layout. The timing models now bound the block over the transitions,
loads and derates that a parent can present, which the specification
states under "Timing model range", and the views' comparison reads the
top against the block at the budget context and at six contexts from
which no model value was built (`Hand-off views of release 1.0.2
<views.rst>`_).

The release commit is **d99cf68**. Against release 1.0.1 (commit cebde1a)
it changes the views' scripts and rules (``flow/views*``,
``flow/port_slacks.py``, ``scripts/compare_views.py``), the bad inputs of
the views (``tests/cases/fit_release_1_0_1.py``,
``tests/cases/model_defects.py``), the CI's unit tests of the views and
their cases, the ``Makefile`` (the extraction rule, the ``signoff``
recipe's sub-makes and ``VIEW_JOBS``), the specification's timing model
range, and documents. No input of a flow stage changed.

**Status: ended in SIGNOFF PASS.** ``make signoff SIGNOFF_ARGS="--release
-j 12"`` ran once, from 17:45:34 to 20:21:03 on 2026-12-26, and exited
with status 0. The sign-off run ended at 19:58:41 with SIGNOFF PASS for
``pmm`` under the release bars (29 checks passed, among them ``record``,
which compares this run's figures with ``runs/signoff.csv``; frozen,
antenna, rebuilt, levels and faults not applicable). Every own check, the
views and their comparison passed beside it, and the block's port timing
matched the sign-off run's after it. ``make checks-bad`` passed in full
afterwards in the same worktree. Release 1.0.2 is commit d99cf68.

How the run was made
--------------------

The run was made in a new worktree of commit d99cf68 with ``git status``
clean and every file at the date of its checkout (17:45 on 2026-12-26, no
date set by hand), ``build`` linked to the build folder that the release
runs of 1.0 and 1.0.1 used (`Release 1.0.1 <release-1.0.1.rst>`_). Release
1.0.1's views and their check folder were moved out of the build folder
first, so that every view of 1.0.2 is made in this run.

Before the start, each stage's hash was computed again from the checkout
with the ``Makefile``'s own commands (the stage hash lines that ``make -n
build/pmm/6_final.gds`` prints) and compared with the folder's: all eight,
synthesis to final, were equal. The new extraction hash
(``build/pmm/5_extract.hash``) was not yet in the folder, so the run
extracted the routed database once (17:45 to 17:47). The new file differed
from the old one only in its date line, so the rule kept the old file, as
it must::

    build/pmm/5_route.spef is unchanged apart from its date: kept

The ECO stage's hash, which covers that file, held (SHA-256 of
``5_route.spef`` ``ac88f00c...`` before and after, ``5_eco.hash`` not
rewritten), and the run rebuilt no stage: its log holds no command of a
flow stage.

``make -n signoff`` in an empty build folder, made before the commit,
printed the whole flow and the sign-off line and created nothing: no build
folder, no ``signoff`` process.

The tool's closing lines
------------------------

The verdict line of each check, the figures and the verdict, from
``build/pmm/reports/signoff_run.log`` (the notes under each check are left
out here; the same run's ``build/signoff/pmm/report.json`` holds them with
each item, and gives ``"verdict": "PASS"`` and ``"release": true``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  bench        16 of 16 items passed, 88 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  gatesim      24 of 24 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 827 s
    PASS  lvs          7 of 7 items passed, 877 s
    PASS  crossings    8 of 8 items passed, 946 s
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  placement    4 of 4 items passed, 1523 s
    PASS  rtl          7 of 7 items passed, 2010 s
    PASS  power        4 of 4 items passed, 3704 s
    PASS  grid         7 of 7 items passed, 3816 s
    PASS  electrical   13 of 13 items passed, 4447 s
    PASS  parasitics   3 of 3 items passed, 4450 s
    PASS  slack        36 of 36 items passed, 4456 s
    PASS  corners      11 of 11 items passed, 4456 s
    PASS  ir           2 of 2 items passed, 5724 s
    PASS  exceptions   3 of 3 items passed, 6766 s
    PASS  constrained  19 of 19 items passed, 6766 s
    PASS  clocks       16 of 16 items passed, 6767 s
    PASS  sdc          23 of 23 items passed, 6768 s
    PASS  macros       19 of 19 items passed, 7030 s
    PASS  routing      6 of 6 items passed, 7837 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_pops_per_cycle=2 bench_updates_per_cycle=4.158 bench_pop_latency_cycles=2 bench_retire_push_latency_cycles=6 synth_cells=1.2847e+05 die_area_um2=63327 core_area_um2=61142 cell_area_um2=18856 wire_length_um=1.1882e+06 power_mw=121.9 period_ns=1.25 setup_slack_ns=0.005226 hold_slack_ns=0.00463 timed_endpoints=68114 exceptions=14 excepted_endpoints=248 max_delays_ns=1.25
    SIGNOFF PASS pmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off run ended at 19:58:41. The 19 recorded figures equal those of
``runs/signoff.csv``, which this run did not write, and those of the
release runs of 1.0 and 1.0.1: setup +5.2 ps at SS and hold +4.6 ps at FF
in ``func``, the worst IR drop 2.87%, the power 121.9 mW.

Own checks, views and their comparison
--------------------------------------

From the ``make signoff`` log, beside the sign-off run:

- ``scan-flush``, ``reset-sim``, ``reset-sim-final``, ``check-outline``,
  ``check-clock`` and ``check-cells``: pass (17:48 to 18:12).
- ``views``: pass (18:12 to 20:21, three sessions at a time with one
  thread each). The block sessions took about 35 minutes each: 2 minutes
  to load, 8 to 12 for the path search of the budget context, then 33
  contexts at about 30 s and nine reduced reads of the parasitics. The
  port slack of each session matched its path search within 0.003 ps.
  The comparison's last lines::

    289800 rows of port, check and edge compared on 888 ports in 84 readings (corner and mode, context, derate), tolerance 1.0 ps; report build/pmm/views-check/compare.txt.tmp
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
       - -11.86
       - -0.10
       - -44.78
     * - ``fast``
       - +0.03
       - -14.26
       - +0.03
       - -40.66
     * - ``slow``
       - +0.45
       - -14.38
       - +0.13
       - -43.41
     * - ``inner``
       - +0.17
       - -14.20
       - +0.17
       - -41.77
     * - ``middle``
       - +0.45
       - -14.29
       - +0.04
       - -43.41
     * - ``fast_data``
       - +0.45
       - -14.23
       - +0.04
       - -43.41
     * - ``slow_data``
       - +0.10
       - -14.41
       - +0.10
       - -40.66

  The worst ports and the reading by interface are in `Hand-off views of
  release 1.0.2 <views.rst>`_ and ``runs/views-compare-1.0.2.txt``.
- ``views-block-signoff``, after the sign-off run::

    ss_func: 986 output checks equal, 598 input ports whose worst path sign-off lists equal, 604 input ports bounded by sign-off's paths; largest difference 0.001 ps
    ss_shift: 986 output checks equal, 596 input ports whose worst path sign-off lists equal, 602 input ports bounded by sign-off's paths; largest difference 0.001 ps
    ff_func: 986 output checks equal, 616 input ports whose worst path sign-off lists equal, 631 input ports bounded by sign-off's paths; largest difference 0.001 ps
    ff_shift: 986 output checks equal, 614 input ports whose worst path sign-off lists equal, 629 input ports bounded by sign-off's paths; largest difference 0.006 ps
    tt_func: 986 output checks equal, 608 input ports whose worst path sign-off lists equal, 619 input ports bounded by sign-off's paths; largest difference 0.001 ps
    tt_shift: 986 output checks equal, 606 input ports whose worst path sign-off lists equal, 617 input ports bounded by sign-off's paths; largest difference 0.001 ps
    block timing against sign-off: pass, tolerance 0.1 ps

``make checks-bad``
-------------------

``make -j 6 checks-bad`` ran in full in the same worktree and build folder
after the release run, from 20:23:49 to 20:32:41, and exited with status
0. Each of its 20 bad inputs failed as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``check_floorplan``
     - a macro rotated to R90; settings off target
     - failed on both
   * - ``scan_flush``
     - two broken chains
     - failed on both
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
     - defects break, domain, hold, slvt, synchronizer
     - failed on all five
   * - views comparison
     - the raw models
     - failed, 120,052 failures
   * - views comparison
     - models fitted as release 1.0.1 fitted them, all six corners and
       modes
     - failed, 166,944 failures, up to 66.3 ps better (``reg_wdata[2]``
       setup at ``slow``, SS ``func``)
   * - views comparison
     - the early model at SS with ``reg_rdata[22]`` 5 ps slower
     - failed, 2 failures (+4.9 ps at the budget context)
   * - views comparison
     - the models at SS with ``raster_retire_data[19]`` hold 5 ps lower
     - failed, 24 failures (+5.0 ps)
   * - views comparison
     - a top reading without the ``slow`` context
     - failed, 1 failure
   * - views comparison
     - a corner without the top's reading
     - failed, 1 failure
   * - block timing against sign-off
     - ``reg_ack`` setup moved by 1 ps
     - failed, 1 failure

The models that ``tests/cases/fit_release_1_0_1.py`` wrote for the case
of release 1.0.1 are, at every corner and mode, the shipped models of
release 1.0.1 apart from their header comment (``diff`` of each pair, 12
files).

What the views are
------------------

Compared with ``cmp``: the abstract, the netlist, both constraint files
and the GDS of this run are byte for byte those of release 1.0.1, the
SPEF files differ only in their date line, and the block's budget-context
port tables are those of release 1.0.1's run. The ten models of SS
``func`` and of FF and TT in both modes, and their contexts' port tables,
are byte for byte those of the first run of the scripts (`Hand-off views
of release 1.0.2 <views.rst>`_), which read the parasitics again in full
where this run reads them reduced.

Time and memory
---------------

``/usr/bin/time -v`` of the ``make``: 2 h 35 min 29 s, largest process
24,503,316 kB (the sign-off run's), exit status 0. The lowest free memory
that the machine's sampler saw during the run was 8.2 GB, at 19:45, while
three views sessions ran beside the sign-off run. The sign-off run took
7,837 s to its last check (routing).


