Release 1.0
===========

The release run is one build of the block from a clean checkout of the
release commit into an empty build folder, ending in ``make signoff`` with
the sign-off run's release bars (``--release``, under which nothing may be
open) and ``--record``. The release commit is **ea71b58**. Its flow inputs
(RTL, constraints, flow scripts, settings and the sign-off configuration)
are those of commit a8ae531, and ``signoff/pending`` is empty there. Its
documents predate the sign-off verdicts that later commits record.

**Status: not ended.** There is no release verdict yet. Steps 1 and 2
below ran, to the detailed route and its extraction; the ECO stage, the
final stage and ``make signoff`` (step 3) have not run.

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
3. ``make signoff SIGNOFF_ARGS="--release --record -j 12"``: the ECO stage,
   the final stage and GDS, then the sign-off run beside the project's own
   checks and the hand-off views.

Each stage is redone when the content of its inputs changes, not their
dates or the folder's name, so a later step finds the earlier stages done
and does not run them again. Steps 1 and 2 were started on 2026-12-25 in
the worktree of commit ea71b58, with ``build`` linked to a new, empty
folder.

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
   * - ECO stage, final stage, sign-off run
     - not run
     -
     -

The same build, byte for byte
-----------------------------

Runs repeat exactly at a fixed thread count (``THREADS`` 8 in
``flow/config.mk``; detailed routing pins 10 and the ECO stage's route
8 in their scripts). Each database of the
release build so far was compared by SHA-256 with the build folder that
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

The extracted ``5_route.spef`` differs only in its ``*DATE`` line; from
its twelfth line on the two files are equal (``cmp``). The detailed route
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

Not yet recorded for the whole run. A sampler of the largest OpenROAD
process and of the machine's free memory ran every 30 s from 19:00.

- Step 1 (19:01 to 21:09): the sign-off run of the other folder shared
  the machine, so the samples do not separate the two. The largest OpenROAD
  process sampled held 12.1 GB, and the lowest free memory was 11.9 GB of
  47 GB.
- Detailed route (nothing else running): the router reported a peak of
  46,081.6 MB; the largest sample was 43.5 GB, and the lowest free memory
  sampled was 2.3 GB.
