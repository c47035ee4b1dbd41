Runs
====

Each row is one run of the flow on the full design, newest last. Slack is
at the SS corner with 5% derates and the locked uncertainties. Before the
clock tree the clocks are ideal, so hold figures there are not final.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `Synthesis size <synthesis-size.rst>`_, MACROTILES 64, 48, 32
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 15,207 at 32
   * - `Placement with the placer's repairs <placement-rebuffer.rst>`_
     - placement, no database
     - -164.3
     - -246,751
     - -11.9
     - not routed
     - not routed
     - 29,271
   * - `First placed database <placement-first.rst>`_
     - placement
     - -191.6
     - -274,562
     - -9.0
     - not finished
     - not routed
     - 29,013
   * - `Placement with scan_en buffered <placement-scan-enable.rst>`_
     - placement, global route
     - -92.2 (-189.9 on global route)
     - -1,712.5 (-103,543 on global route)
     - -9.3
     - 0
     - not routed
     - 29,255
   * - `Placement after the pipeline changes <placement-pipelined.rst>`_
     - placement
     - -5.1
     - -23.4
     - -10.9
     - see record
     - not routed
     - 29,915
   * - `Clock tree and global route, first pass <clock-tree-first.rst>`_
     - global route (detailed route stopped on an option error)
     - -43.0 on global route after repair
     - -148.2
     - +5.0
     - 0
     - not routed
     - not recorded
   * - `First routed pass <route-first.rst>`_
     - GDS and every sign-off group
     - -98.5 at sign-off (-37.2 on global route after repair)
     - -340.2 on global route
     - -5.8 at FF at sign-off
     - 0
     - 1 router marker; DRC passes
     - 30,915
   * - `Global route with the table gate in the decode registers <grt-tracker-gate.rst>`_
     - global route
     - +0.3 on global route after repair
     - 0.0
     - +5.3
     - 0
     - not routed
     - 30,871
   * - `Second routed pass, first whole sign-off run <route-second.rst>`_
     - GDS and a whole sign-off run of both modes
     - -12.5 at sign-off (+19.7 on global route after repair, margin 20)
     - -78.8 at sign-off
     - -0.9 at FF at sign-off
     - 0
     - 1 router marker; DRC passes
     - 31,295
   * - `Global route with 20 um clock leaves and the macro gap <grt-leaves-20.rst>`_
     - global route
     - -33.4 on global route after repair
     - -33.4
     - +11.4
     - 0
     - not routed
     - 31,290
   * - `Detailed-route memory with jemalloc <route-memory.rst>`_
     - first iteration of detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 47,127 after iteration 0
     - not recorded
   * - `Third routed pass <route-third.rst>`_
     - GDS without the ECO stage; part of sign-off
     - -13.8 on global route after repair; see record
     - -27.3 on global route
     - +14.4 on global route
     - 0
     - 0 router markers
     - 31,089
   * - `ECO route on the third pass's repaired database <eco-route.rst>`_
     - ECO detailed route, stopped in iteration 1
     - not timed
     - not timed
     - not timed
     - 0
     - 827 after iteration 0
     - not recorded
   * - `Fourth routed pass <route-fourth.rst>`_
     - GDS without the ECO stage; whole sign-off run, stopped in the
       routing check
     - -13.5 at sign-off (+5.7 on global route after repair)
     - -174.5 at sign-off
     - met at every corner at sign-off (+11.7 on global route)
     - 0
     - 0 router markers; DRC passes; routing check unfinished
     - 31,300
   * - `Fifth pass <route-fifth.rst>`_
     - GDS without the ECO stage; project checks, no sign-off run
     - -4.8 on global route after repair; see record
     - -18.1 on global route
     - +9.1 on global route
     - 0
     - 0 router markers
     - 31,385
   * - `ECO stage on the fifth pass <eco-fifth.rst>`_
     - GDS with the ECO stage; whole sign-off runs: SIGNOFF FAIL at
       a8ae531 on three stale pending rows only, then SIGNOFF PASS at
       ea71b58 with the empty pending list
     - +5.2 at sign-off (-6.4 before the ECO stage)
     - 0 at sign-off
     - +4.6 at FF at sign-off
     - 0
     - 0 router markers; DRC and routing check pass
     - 31,386
   * - `Release 1.0 <release-1.0.rst>`_, commit ea71b58 from an empty
       build folder
     - GDS with the ECO stage, byte for byte the signed-off build's
       databases; whole sign-off run with the release bars: SIGNOFF PASS
     - +5.2 at sign-off
     - 0 at sign-off
     - +4.6 at FF at sign-off
     - 0
     - 0 router markers; DRC and routing check pass
     - 31,386
   * - `Release 1.0.1 <release-1.0.1.rst>`_, commit cebde1a in release
       1.0's build folder
     - Views only: bounding models and their comparison; whole sign-off
       run with the release bars: SIGNOFF PASS
     - +5.2 at sign-off
     - 0 at sign-off
     - +4.6 at FF at sign-off
     - 0
     - 0 router markers; DRC and routing check pass
     - 31,386
   * - `Release 1.0.2 <release-1.0.2.rst>`_, commit d99cf68 in the build
       folder of 1.0 and 1.0.1
     - Views only: models that bound the block over a range of contexts,
       compared at six held-out contexts; whole sign-off run with the
       release bars: SIGNOFF PASS
     - +5.2 at sign-off
     - 0 at sign-off
     - +4.6 at FF at sign-off
     - 0
     - 0 router markers; DRC and routing check pass
     - 31,386
   * - `Spare cells from placement <spares-layout.rst>`_, commits d9a79a9
       and 07ab1b8, release 1.1's layout
     - detailed route and the ECO stage's repair
     - +10.7 after the ECO repair (+16.1 on global route)
     - 0.0
     - +5.9 after the ECO repair (-0.4 at FF on global route)
     - 0
     - 0 router violations
     - 31,727
   * - `Layout with the end-of-scene pop repair <pop-repair-layout.rst>`_,
       commit 5769966, release 1.1's layout from synthesis
     - sign-off with ``--record`` at commit f37e17d: SIGNOFF PASS, own
       checks and views pass
     - +9.4 at sign-off (+11.1 after the ECO repair, +14.3 on global route)
     - 0.0
     - +6.4 at FF at sign-off (+6.6 after the ECO repair, +4.0 on global
       route)
     - 0
     - 0 router markers; DRC and routing check pass
     - 31,810
   * - `Release 1.1 <release-1.1.rst>`_, commit e139421 in the build
       folder of its layout
     - release bars: SIGNOFF PASS
     - +9.4 at sign-off
     - 0
     - +6.4 at FF at sign-off
     - 0
     - 0 router markers; DRC and routing check pass
     - 31,810

Cell area includes the 12,229 um2 of macros.

`Releases <releases.rst>`_ describes how each release was made, what it
changed and how its release run ended.
