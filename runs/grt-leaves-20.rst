Global route with 20 um clock leaves and the macro gap, and the ECO repair
==========================================================================

Two experiments after the second routed pass (`route-second.rst
<route-second.rst>`_), neither routed in detail.

Clock leaves within 20 um, macro gap
------------------------------------

Commits 9871445 (one macro halo between the two 64x28 macros) and 6a0f9ef
(clock leaves within 20 um) were built from synthesis to global route in a
separate build folder, 8 threads to the clock tree and 14 in global route.
The flow stages were run by ``make grt``; the global-route stage was then
run once more by hand with a second setup repair after hold repair, which
changed nothing and was not kept.

- Clock tree: 521 leaf clusters on the ungated tree and 52 behind the
  ranking's clock gate (491 and 49 at 35 um), 635 and 57 buffers. The
  widest leaf spans 35.4 um in half-perimeter (48.2 um at 35 um), and 5
  leaves span over 30 um (62 over 35 um at 35 um).
- The clock report on placement parasitics reads about the same at both
  settings: 293.9 ps insertion and 57.5 ps skew at SS, against 296.5 ps and
  59.7 ps for the routed pass's clock-tree database. That estimate read
  59.7 ps where extraction of the routed pass read 89.2 ps, so the effect
  of the narrower leaves shows only after routing.
- Setup after the clock tree +1.3 ps, hold +10.0 ps (placement parasitics).
- Global route: no overflow; setup -100.3 ps before repair, +20.0 ps after
  the setup repair, and -33.4 ps on the final global route after hold
  repair and the incremental reroute, from ``tracker.pending[0][195]``
  into ``err_tiles[3]`` (+19.7 ps in the routed pass). A second setup
  repair after hold repair found no violation, so the loss comes with the
  reroute of the repaired nets. Hold +11.4 ps, 2,002 hold buffers at global
  route.

ECO repair on the routed pass
-----------------------------

``flow/eco.tcl`` was run by hand on a copy of the routed database of the
second pass, with its SPEF extracted by ``flow/views_spef.tcl``. On those
parasitics it read setup -12.470 ps and hold -0.943 ps, the same as the
sign-off run. Its repairs: 34 buffers on 28 nets for 26 slew and 2
capacitance misses, 2 resized cells for 15 setup endpoints (to +5.7 ps),
and 2 hold buffers (to +5.2 ps). The script then stopped on its own error
(a Tcl variable that was not an array), which is fixed; the run with the
fix was stopped before its detailed route, to free the machine, so the ECO
stage has still not reached a routed database.
