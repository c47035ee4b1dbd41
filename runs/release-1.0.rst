Release 1.0
===========

The release run is one build of the block from a clean checkout of the
release commit into an empty build folder, ending in ``make signoff`` with
the sign-off run's release bars (``--release``, under which nothing may be
open). The release commit is **ea71b58**. Its flow inputs
(RTL, constraints, flow scripts, settings and the sign-off configuration)
are those of commit a8ae531, and ``signoff/pending`` is empty there. Its
documents predate the sign-off verdicts that later commits record.

**Status: ended in SIGNOFF PASS.** The sign-off run of the release run
ended on 2026-12-26 at 04:48:56 with SIGNOFF PASS for ``pmm`` under the
release bars (29 checks passed, among them ``record``, which compares
this run's figures with ``runs/signoff.csv``; frozen, antenna, rebuilt,
levels and faults not applicable). Every own check and every view passed
beside it, and ``make signoff`` exited with status 0. Release 1.0 is
commit ea71b58.

The tool's closing lines
------------------------

The verdict line of each check, the figures and the verdict, from
``build/pmm/reports/signoff_run.log`` (the notes under each check are left
out here; the same run's ``build/signoff/pmm/report.json`` holds them with
each item, and gives ``"verdict": "PASS"`` and ``"release": true``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  structure    7 of 7 items passed, 118 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  gatesim      24 of 24 items passed, 805 s
    PASS  mutants      2 of 2 items passed, 902 s
    PASS  rtl          7 of 7 items passed, 2062 s
    PASS  lvs          7 of 7 items passed, 2914 s
    PASS  power        4 of 4 items passed, 3352 s
    PASS  drc          3 of 3 items passed, 3512 s
    PASS  crossings    8 of 8 items passed, 3561 s
    PASS  electrical   13 of 13 items passed, 5068 s
    PASS  parasitics   3 of 3 items passed, 5078 s
    PASS  slack        36 of 36 items passed, 5085 s
    PASS  corners      11 of 11 items passed, 5085 s
    PASS  exceptions   3 of 3 items passed, 7688 s
    PASS  constrained  19 of 19 items passed, 7690 s
    PASS  clocks       16 of 16 items passed, 7690 s
    PASS  sdc          23 of 23 items passed, 7691 s
    PASS  placement    4 of 4 items passed, 7702 s
    PASS  grid         7 of 7 items passed, 8016 s
    PASS  ir           2 of 2 items passed, 8475 s
    PASS  macros       19 of 19 items passed, 8753 s
    PASS  routing      6 of 6 items passed, 9268 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_pops_per_cycle=2 bench_updates_per_cycle=4.158 bench_pop_latency_cycles=2 bench_retire_push_latency_cycles=6 synth_cells=1.2847e+05 die_area_um2=63327 core_area_um2=61142 cell_area_um2=18856 wire_length_um=1.1882e+06 power_mw=121.9 period_ns=1.25 setup_slack_ns=0.005226 hold_slack_ns=0.00463 timed_endpoints=68114 exceptions=14 excepted_endpoints=248 max_delays_ns=1.25
    SIGNOFF PASS pmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 19 recorded figures equal those of ``runs/signoff.csv`` to the digits
that it keeps, which this run did not write and which did not change. All
100 figures of ``report.json`` equal those of the signed-off build's run
except ``rtl_simulation_s``, the RTL simulation's wall-clock time.

How the run is made
-------------------

On this machine the stages to the GDS take about 6.5 hours and the
sign-off run about 2.5 hours more, which is longer than one working
session. The run is therefore made in steps in one build folder, each step
a ``make`` of a target of the same checkout:

1. ``make grt``: synthesis, floorplan, placement, clock tree and global
   route. It ran at ``nice -n 10`` beside a sign-off run of another build
   folder, so its times are a little longer than on an idle machine.
2. ``make build/pmm/5_route.spef``: detailed route and the extraction that
   the ECO stage reads, with nothing else running (detailed routing peaks
   at about 46 GB).
3. ``make signoff SIGNOFF_ARGS="--release -j 12"``: the ECO stage, the
   final stage and GDS, then the sign-off run beside the project's own
   checks and the hand-off views.

Step 3 was first started with ``--release --record``, at 00:37:07 on
2026-12-26. The ECO stage, the final stage and the GDS ran, and then, at
02:06:43, ``signoff`` refused the pair of flags before it checked
anything, with this line alone in its log::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and cannot
also write that record. The record at commit ea71b58 is the one that the
``--record`` run at commit a8ae531 wrote, and the ``--record`` run at
commit ea71b58 on the signed-off build left it unchanged (`ECO stage on
the fifth pass <eco-fifth.rst>`_). The ``make`` was stopped 7 minutes
later, during the scan flush that runs beside the sign-off run, and
started again with ``--release -j 12``. It found the ECO and final stages
done by their hashes and began again at the power sources, so every own
check and view below is from the second start.

Each stage is redone when the content of its inputs changes, not their
dates or the folder's name, so a later step finds the earlier stages done
and does not run them again. Steps 1 and 2 ran on 2026-12-25 in the
worktree of commit ea71b58, with ``build`` linked to a new, empty folder,
and step 3 on 2026-12-26 in the same worktree and folder.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Time
   * - Synthesis
     - 19:01:31
     - 19:20:36
     - 19 min
   * - Floorplan, macros, pins, grid, scan flops
     - 19:20:36
     - 19:25:04
     - 4.5 min
   * - Placement
     - 19:25:04
     - 19:39:03
     - 14 min
   * - Clock tree
     - 19:39:03
     - 19:57:42
     - 18.6 min
   * - Global route and repair
     - 19:57:42
     - 21:08:47
     - 71 min
   * - Detailed route
     - 21:24:33
     - 23:25:38
     - 2 h 1 min (0 violations after iteration 9, the tenth)
   * - Extraction for the ECO stage
     - 23:25:38
     - 23:27:22
     - 1.7 min
   * - ECO stage: extraction's repair of slew, setup and hold
     - 00:37:10
     - 00:45:12
     - 8 min (11 cells moved, 28 nets to route again)
   * - ECO stage: route of the changed nets
     - 00:45:12
     - 02:05:06
     - 80 min (detailed route 1 h 6 min 31 s, 0 violations)
   * - Final stage and GDS
     - 02:05:09
     - 02:06:32
     - 1.4 min
   * - Sign-off run (``--release -j 12``)
     - 02:14:26
     - 04:48:56
     - 2 h 34 min (the routing check, last, at 9,268 s)
   * - Own checks and views beside the sign-off run
     - 02:14:26
     - 03:23
     - 69 min (scan flush, both reset simulations, outline, clock
       report and cell shares to 02:41, then the views)

The same build, byte for byte
-----------------------------

Runs repeat exactly at a fixed thread count (``THREADS`` 8 in
``flow/config.mk``; detailed routing pins 10 and the ECO stage's route
8 in their scripts). Each database of the
release build was compared by SHA-256 with the build folder that
ended in SIGNOFF PASS at commit ea71b58 (`ECO stage on the fifth pass
<eco-fifth.rst>`_); all are equal:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits, both builds
   * - ``1_synth.v``
     - ``1c25139d670f98c1``
   * - ``2_floorplan.odb``
     - ``88a432b76ccf9f50``
   * - ``3_place.odb``
     - ``a620de9c6cf8d326``
   * - ``4_cts.odb``
     - ``2a8ef5d1fec8186f``
   * - ``5_1_grt.odb``
     - ``071d87a31aa02a92``
   * - ``5_route.odb``
     - ``5d269e1c1dda390f``
   * - ``5_eco_repair.odb``
     - ``1cedaaac7299fbcf``
   * - ``5_eco.odb``
     - ``d583e2e667c0fb08``
   * - ``6_final.odb``
     - ``61576a3b36cc6948``
   * - ``6_final.v``
     - ``1252832a40a0d2b8``
   * - ``6_final.def``
     - ``f296d1cb56ae3ca7``
   * - Views ``pmm.lef``, ``pmm.v``
     - ``8d43d0e715106da8``, ``48a3430485e84aff``
   * - Views ``pmm_ss.lib``, ``pmm_ff.lib``, ``pmm_tt.lib``
     - ``8d2e1e2cf5939101``, ``6b4b76f55ff6660f``, ``f870806ab618e49e``
   * - Views ``pmm_func.sdc``, ``pmm_shift.sdc``
     - ``807f3db104c036dc``, ``b40f71b383694c91``

The extracted ``5_route.spef`` differs only in its ``*DATE`` line; from
its twelfth line on the two files are equal (``cmp``). So do the views'
three SPEF files (``diff`` shows the ``*DATE`` line alone). The GDS
(``6_final.gds``, and ``pmm.gds`` of the views, which is the same file)
has the same length and the same 27,898,900 records; a record-by-record
comparison (a 15-line Python reader outside the repository) found only
the library's and the 156 structures' creation dates (``BGNLIB`` and
``BGNSTR``) different. The clock report (``make check-clock``) is equal,
line for line, to ``runs/clock-report.txt``. The detailed route
reported the same violations at the end of each iteration as the fifth
pass's (33,566 after the first, 0 after the tenth).

The signed-off build folder had itself been filled over several sessions
and kept earlier stages by their hashes, so this is the first time the
stages to global route were run in one folder from nothing on this commit's
inputs. The global route log ends as that of the fifth pass did: setup
-4.8 ps and hold +9.1 ps after repair, TNS -18.1 ps, design area
31,385 um2 at 51% utilization, SLVT 982 of 138,934 cells (0.7%).

Peak memory
-----------

A sampler of the largest OpenROAD process and of the machine's free
memory ran every 30 s through each step (from 19:00 on 2026-12-25 and from
00:37 on 2026-12-26).

- Step 1 (19:01 to 21:09): the sign-off run of the other folder shared
  the machine, so the samples do not separate the two. The largest OpenROAD
  process sampled held 12.1 GB, and the lowest free memory was 11.9 GB of
  47 GB.
- Detailed route (nothing else running): the router reported a peak of
  46,081.6 MB; the largest sample was 43.5 GB, and the lowest free memory
  sampled was 2.3 GB.
- ECO stage (nothing else running): its route reported a peak of
  45,514.1 MB, and ``/usr/bin/time -v`` around the first start of step 3
  gave a largest resident set of 46,606,424 kB (the same process). The
  largest sample was 44.1 GB (01:29), and the lowest free memory sampled
  was 2.2 GB (01:51).
- Sign-off run beside the own checks and views: ``/usr/bin/time -v``
  around the second start of step 3 gave a largest resident set of
  22,755,896 kB (one process of the run, about 21.7 GiB); the lowest free
  memory sampled was 18.5 GB (03:12), while the views were written beside
  the sign-off checks. The second start took 2 h 35 min 31 s of wall-clock
  time and ended with exit status 0.
