Release 1.0.1
=============

Release 1.0.1 changes the hand-off views and their notes, and nothing in
the layout: every flow stage from synthesis to the GDS keeps release 1.0's
inputs, so a build folder that release 1.0 filled keeps each stage by its
content hash. The views now hold a late and an early timing model for each
corner and mode, fitted to the block's own port timing, with a comparison
that fails on any port that reads better at a top than in the block
(`Hand-off views of release 1.0.1 <views.rst>`_).

The release commit is the commit that adds this file. Its release run is
one ``make signoff SIGNOFF_ARGS="--release -j 12"`` from a clean checkout
of that commit, with the build folder that release 1.0's run filled and
its views removed, so that the views, their comparison and the sign-off
run are all made in this run.

**Status: not yet run.** This record gives the verdict once the run ends.
