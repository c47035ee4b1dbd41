Release 1.0.1
=============

Release 1.0.1 changes the hand-off views and their notes, and nothing in
the layout: every flow stage from synthesis to the GDS keeps release 1.0's
inputs, so the build folder that release 1.0's run filled kept each stage
by its content hash. The views now hold a late and an early timing model
for each corner and mode, fitted to the block's own port timing, with a
comparison that fails on any port that reads better at a top than in the
block (`Hand-off views of release 1.0.1 <views.rst>`_).

The release commit is **cebde1a**. Against release 1.0 (commit ea71b58)
it changes the views' scripts and rules (``flow/views*``,
``flow/port_slacks.py``, ``constraints/views.sdc``,
``scripts/compare_views.py``, ``scripts/check_block_timing.py``,
``scripts/read_views.tcl``), the ``signoff`` and ``checks-bad`` targets
of the ``Makefile``, the CI's unit tests of the views, their test cases,
and documents. No input of a flow stage changed.

**Status: ended in SIGNOFF PASS.** ``make signoff SIGNOFF_ARGS="--release
-j 12"`` ran once, from 12:06:22 to 14:32:21 on 2026-12-26, and exited
with status 0. The sign-off run ended at 14:31:05 with SIGNOFF PASS for
``pmm`` under the release bars (29 checks passed, among them ``record``,
which compares this run's figures with ``runs/signoff.csv``; frozen,
antenna, rebuilt, levels and faults not applicable). Every own check, the
views and their comparison passed beside it, and the block's port timing
matched the sign-off run's after it. Release 1.0.1 is commit cebde1a.

How the run was made
--------------------

The run was made in a new worktree of commit cebde1a with ``git status``
clean, ``build`` linked to the build folder that release 1.0's run filled
(`Release 1.0 <release-1.0.rst>`_). Two things were done to that folder
and checkout before the run:

- Release 1.0's views folder was moved out of the build folder, so that
  every view of 1.0.1 is made in this run and no model of 1.0 is left
  beside them.
- Each checked-out file's date was set to the date of the last commit that
  changed it. The stages are kept by their content hashes, but the rule
  of the routed database's extraction (``build/pmm/5_route.spef``, the
  ECO stage's input) still follows the date of ``flow/views_spef.tcl``;
  with the checkout's own dates it would have extracted again, and the
  SPEF's new date line would have changed the ECO stage's input hash and
  run the ECO stage again (about 1.5 hours). ``flow/views_spef.tcl`` last
  changed at commit f600b4a (2026-12-24), before the extraction of
  2026-12-25.

Before the start, each stage's hash was computed again from the checkout
with the ``Makefile``'s own commands and compared with the folder's: all
eight (synthesis to final) were equal, and the run rebuilt no stage.

A dry run, ``make -n signoff``, made at 11:35 to list the commands,
started a sign-off run: ``make -n`` still runs a recipe line that holds
``$(MAKE)``, and the ``signoff`` recipe's loop is one such line. The
sub-makes only printed their commands, so no stage, check or view ran, but
the ``signoff run --release`` in that line ran for 30 minutes before it was
stopped at 12:05. The release run's own sign-off run emptied its folder
first, so nothing of that partial run is in the results below.

The tool's closing lines
------------------------

The verdict line of each check, the figures and the verdict, from
``build/pmm/reports/signoff_run.log`` (the notes under each check are left
out here; the same run's ``build/signoff/pmm/report.json`` holds them with
each item, and gives ``"verdict": "PASS"`` and ``"release": true``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  structure    7 of 7 items passed, 98 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  crossings    8 of 8 items passed, 571 s
    PASS  grid         7 of 7 items passed, 682 s
    PASS  gatesim      24 of 24 items passed, 703 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  lvs          7 of 7 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1505 s
    PASS  rtl          7 of 7 items passed, 2279 s
    PASS  macros       19 of 19 items passed, 4423 s
    PASS  power        4 of 4 items passed, 4423 s
    PASS  electrical   13 of 13 items passed, 4903 s
    PASS  parasitics   3 of 3 items passed, 4908 s
    PASS  slack        36 of 36 items passed, 4913 s
    PASS  corners      11 of 11 items passed, 4913 s
    PASS  ir           2 of 2 items passed, 5778 s
    PASS  exceptions   3 of 3 items passed, 7884 s
    PASS  clocks       16 of 16 items passed, 7885 s
    PASS  constrained  19 of 19 items passed, 7885 s
    PASS  sdc          23 of 23 items passed, 7886 s
    PASS  routing      6 of 6 items passed, 8666 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_pops_per_cycle=2 bench_updates_per_cycle=4.158 bench_pop_latency_cycles=2 bench_retire_push_latency_cycles=6 synth_cells=1.2847e+05 die_area_um2=63327 core_area_um2=61142 cell_area_um2=18856 wire_length_um=1.1882e+06 power_mw=121.9 period_ns=1.25 setup_slack_ns=0.005226 hold_slack_ns=0.00463 timed_endpoints=68114 exceptions=14 excepted_endpoints=248 max_delays_ns=1.25
    SIGNOFF PASS pmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 19 recorded figures equal those of ``runs/signoff.csv``, which this
run did not write. Setup is +5.2 ps at SS and hold +4.6 ps at FF in
``func``, the worst IR drop 2.87%, the power 121.9 mW, as in release 1.0.

Own checks, views and their comparison
--------------------------------------

From the ``make signoff`` log, beside the sign-off run:

- ``scan-flush``, ``reset-sim``, ``reset-sim-final``, ``check-outline``,
  ``check-clock`` and ``check-cells``: pass (12:06 to 12:32).
- ``views``: pass (12:32:20 to 13:38:22, two sessions at a time with two
  threads each). Its last step::

    20700 rows of port, check and edge compared on 888 ports at 6 corners and modes, tolerance 1.0 ps; report build/pmm/views-check/compare.txt.tmp
    views comparison: pass

  Every timed row reads 0.10 ps worse at the top than in the block. The
  summary of the report is ``runs/views-compare-1.0.1.txt``.
- ``views-block-signoff``, after the sign-off run::

    ss_func: 986 output checks equal, 598 input ports whose worst path sign-off lists equal, 604 input ports bounded by sign-off's paths; largest difference 0.001 ps
    ss_shift: 986 output checks equal, 596 input ports whose worst path sign-off lists equal, 602 input ports bounded by sign-off's paths; largest difference 0.001 ps
    ff_func: 986 output checks equal, 616 input ports whose worst path sign-off lists equal, 631 input ports bounded by sign-off's paths; largest difference 0.001 ps
    ff_shift: 986 output checks equal, 614 input ports whose worst path sign-off lists equal, 629 input ports bounded by sign-off's paths; largest difference 0.006 ps
    tt_func: 986 output checks equal, 608 input ports whose worst path sign-off lists equal, 619 input ports bounded by sign-off's paths; largest difference 0.001 ps
    tt_shift: 986 output checks equal, 606 input ports whose worst path sign-off lists equal, 617 input ports bounded by sign-off's paths; largest difference 0.001 ps
    block timing against sign-off: pass, tolerance 0.1 ps

After the run, ``make views-compare-bad views-block-signoff-bad`` in the
same worktree and folder failed on each of its five bad inputs as it must
(the raw models: 9,701 failures; one early arc 5 ps slower: 2; one input's
hold values 5 ps lower: 2; a missing reading: 1; one output's setup moved
by 1 ps against sign-off: 1), in 17 s.

What the views are
------------------

Compared with ``cmp``: the twelve models, the two constraint files, the
abstract and the netlist of this run are byte for byte those of the first
run of the same scripts on the same database (`Hand-off views of release
1.0.1 <views.rst>`_), and so are the port timing tables, the fit's moves
and the comparison's report. Against release 1.0's views, the abstract,
the netlist, both constraint files and the GDS are byte for byte the
same, and the SPEF files differ only in their date line. The functional
raw models equal release 1.0's models apart from their library name.

Time and memory
---------------

``/usr/bin/time -v`` of the ``make``: 2 h 25 min 59 s, largest process
23,678,356 kB (the sign-off run's), exit status 0. The lowest free memory
that the machine's sampler saw during the run was 13.9 GB, at 13:30, while
the views' sessions ran beside the sign-off run. The sign-off run took
8,666 s to its last check (routing).
