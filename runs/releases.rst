Releases
========

Releases 1.0 to 1.0.2 carry one layout, the fifth pass with the ECO stage
(`ECO stage on the fifth pass <eco-fifth.rst>`_). That is the fifth pass's
routed database (`Fifth pass <route-fifth.rst>`_, RTL of commit 8be1e9e)
taken through the ECO stage, which commit a8ae531 made part of the default
build. Releases 1.0.1 and 1.0.2 change the hand-off views and the rules
that build them, and no input of a flow stage, so those three releases
have the same databases and the same sign-off figures. Release 1.1 has a
layout of its own, built again from synthesis with the tiler port's repair
and the spare cells (`Layout with the end-of-scene pop repair
<pop-repair-layout.rst>`_).

The release run
---------------

A release is one build of its commit from a clean checkout, ending in::

    make signoff SIGNOFF_ARGS="--release -j 12"

The sign-off run then applies the release bars, under which nothing may be
open, and its ``record`` check compares the run's figures with
``runs/signoff.csv``. ``signoff`` refuses ``--release`` together with
``--record``, because a release compares its figures with the record, so
every release run is made with ``--release`` alone. The record that it
compares with is the one that the ``--record`` runs at a8ae531 and ea71b58
wrote for releases 1.0 to 1.0.2, and the one that the ``--record`` run at
f37e17d wrote on release 1.1's layout. The project's own checks and the hand-off views run beside the
sign-off run.

Release 1.0
-----------

Release 1.0 is commit ea71b58. Its record is `Release 1.0
<release-1.0.rst>`_, committed in 90b7979.

Before the release, ``make signoff`` at ea71b58 ended in SIGNOFF PASS for
``pmm`` with 28 checks passed (frozen, antenna, rebuilt, levels, faults and
record not applicable), and every project check and the hand-off views
passed beside it. Its sign-off run took 18:59 to 21:22 on 2026-12-25 with
``signoff/pending`` empty, and wrote the same figures to
``runs/signoff.csv`` as the run at a8ae531. Between a8ae531 and ea71b58
only documents, ``runs/`` and ``signoff/pending`` changed, so every stage's
inputs from synthesis to the GDS are the same at both commits. The build
folder kept every stage by its content hashes, and the run at ea71b58
judged the same database as the run at a8ae531.

That build folder had been filled over several sessions, so the release
run built ea71b58 again from a clean checkout into an empty build folder.
The whole run takes about 8.5 hours, longer than a working session, so it
was made in three ``make`` steps in that folder. The stages to the GDS
took about 5 h 40 min:

=============================  ============
Stage                          Time
=============================  ============
Synthesis                      19 min
Floorplan                      4.5 min
Placement                      14 min
Clock tree                     19 min
Global route                   71 min
Detailed route                 2 h 1 min
ECO stage                      1 h 28 min
Final stage and GDS            1.4 min
=============================  ============

The sign-off run under the release bars took 2 h 34 min more at ``-j 12``.
It passed on 2026-12-26, from 02:14 to 04:49, with 29 checks passed, and
every own check and view passed beside it.

Each database from synthesis to the final stage, the netlists and the
views' abstract, models and constraints are byte for byte those of the
signed-off build (SHA-256). The GDS and SPEF files differ from them only in
their dates, so the signed-off figures hold for the release. Note that the
documents at ea71b58 predate the sign-off verdicts that later commits
record.

Release 1.0.1
-------------

Release 1.0.1 is commit cebde1a. Its record is `Release 1.0.1
<release-1.0.1.rst>`_, committed in a46611e. It changes the hand-off views
and nothing in the layout, and every flow stage keeps release 1.0's
inputs.

Release 1.0's timing models read some ports better at a top than the
block's own timing, by up to 34.7 ps of output hold and 266.9 ps of reset
setup at SS. Release 1.0.1 hands over a late and an early model for each
corner and mode, fitted to the block's own port timing, so that a top
reads every port 0.1 ps worse than the block. ``make views`` fails if any
port reads more than 1 ps better at that context. The views' record as it
stood at commit a46611e (`Hand-off views <views.rst>`_) gives the reading.

The release run was one ``make signoff SIGNOFF_ARGS="--release -j 12"``
from a clean checkout of cebde1a, in the build folder that release 1.0
filled. Every stage was kept by its hash, and release 1.0's views were
moved out first. The run took 12:06 to 14:32 on 2026-12-26 and ended in
SIGNOFF PASS with 29 checks passed and the same figures as release 1.0.
Every own check passed beside it, the views' comparison passed on all 888
timed ports at three corners and two modes, and the block's port timing
was equal to the sign-off run's.

These models were compared at the budget context alone. Release 1.0.2's
comparison reads models fitted as release 1.0.1 fitted them up to 66.3 ps
better at a held-out context (``reg_wdata[2]`` setup at SS).

Release 1.0.2
-------------

Release 1.0.2 is commit d99cf68. Its record is
`Release 1.0.2 <release-1.0.2.rst>`_, committed in 0c42567.

Release 1.0.2 makes the timing models bound the block over the drivers,
loads and derates that a parent can present. The specification states
that range under "Timing model range":

- a transition of 2 to 320 ps at the data pins
- a transition of 2 to 100 ps at ``clk`` and ``cfg_clk``
- a load of 0 to 40 fF on the outputs
- a derate on the block's instance of 0.95 to 1.0 early and 1.0 to 1.05
  late

The setup and hold values become tables over the transitions at the pin
and at its clock, and the clock-to-output delays become tables over the
clock's transition and the load. Each point is fitted to the block's own
timing at a grid of 27 contexts. ``make views`` compares the top with the
block at the budget context and at six contexts from which no model value
was built, each with a derate of 1.0 and of 5%, and fails if a port reads
more than 1 ps better (`Hand-off views <views.rst>`_). The routed
database's extraction is now redone on a change of its inputs' content,
not their dates, and ``make -n signoff`` lists the commands without
starting a check. No input of a flow stage changed.

The release run was one ``make signoff SIGNOFF_ARGS="--release -j 12"``
from a clean checkout of d99cf68 with the checkout's own file dates, in
the build folder that releases 1.0 and 1.0.1 used. Every stage was kept by
its hash. The routed database was extracted once, and its old SPEF was
kept because the new one differed only in its date. The run took 17:45 to
20:21 on 2026-12-26 and ended in SIGNOFF PASS with 29 checks passed and
the same figures as release 1.0. Every own check passed beside it. The
views were built on release 1.0's final database, and their comparison
passed on all 888 timed ports at six corners and modes, seven contexts
and two derates, with no port more than 0.45 ps better at the top. The
block's port timing was equal to the sign-off run's.
``make checks-bad`` then passed in full at d99cf68 on the same database,
and each of its 20 bad inputs failed as it must.

The contexts that this comparison leaves out, and the models' pessimism
away from the budget context, remain open. `Hand-off views <views.rst>`_
gives both.

Release 1.1
-----------

Release 1.1 is commit e139421, the current release. Its record is
`Release 1.1 <release-1.1.rst>`_.

Release 1.1 mends the end-of-scene pop defect of release 1.0.2. A pop
accepted at or before the edge that accepts an engine's op 3 is served
from the slot that the op 3 ends, and release 1.0.2 refused the engine's
return of that page in the next scene with error ``owner``, after which
the slot could never become idle and the block stopped switching scenes.
Commit 5769966 lets the engine return such a page with link and seal of
increment 0, and the block frees it into its own slot (interface, section
"Link channel"). The testbench's ``end_pops`` test fails on release
1.0.2's tiler port and passes on the new one. Release 1.1 also carries 160
spare clusters, 2,560 cells or 1.79% of the standard cells, in the base
layers for a later fix in the metal layers alone (specification, section
"Spare cells"), with their own check and map.

Both changes reach the netlist and the placement, so the layout was built
again from synthesis on this machine, in an empty build folder, from the
committed files of commit 5769966 (`Layout with the end-of-scene pop
repair <pop-repair-layout.rst>`_). The stages to the GDS took about
4 h 25 min:

=============================  ============
Stage                          Time
=============================  ============
Synthesis                      12 min
Floorplan                      3 min
Placement with spares          12 min
Clock tree                     13 min
Global route                   49 min
Detailed route                 1 h 25 min
Extraction                     4 min
ECO stage                      1 h 16 min
Final stage and GDS            1 min
=============================  ============

The ECO stage's time includes a first route attempt that stopped on a pin
without an access point and the script's second attempt. The ``--record``
sign-off run at f37e17d ended in SIGNOFF PASS with 29 checks and wrote
``runs/signoff.csv``. The release run at e139421, from a clean checkout in
the same build folder, kept every stage by its hash, ended in SIGNOFF PASS
under the release bars with 30 checks passed and the same figures, and
every own check, the views and their comparison passed beside it. The
views were made again in the run and equal the ``--record`` run's but for
the SPEF files' dates. Their comparison read no port more than 0.44 ps
better at the top, at the budget context and eight held-out contexts, each
at two derates. ``make checks-bad`` then passed in full, and each of its 29
bad inputs failed as it must. Setup (+9.4 ps), hold (+6.4 ps), skew
(61.6 ps) and insertion (at most 297.4 ps) are all better than in release
1.0.2.
