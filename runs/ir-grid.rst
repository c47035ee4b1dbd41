Static IR drop of the supply grid
=================================

Starting point
--------------

The sign-off run of the second routed pass (commit 3fc9497,
``6_final.odb``) failed the drop check on both rails:

.. code-block:: text

   fail drop/VDD: 7.9639 % (at most 3), 55.7 mV at dispatcher.core[3].queue.regfile (130.156, 10.704)
   fail drop/VSS: 9.4769 % (at most 3), 66.3 mV at dispatcher.core[0].queue.regfile (20.428, 9.936)
   Average IR drop  : 1.93e-02 V        (VDD; VSS 2.05e-02 V)

The drop at each worst pin was split by level from the run's current file and
the grid's resistors (``write_pg_spice`` with the sign-off's sheet and cut
resistances): the shortest path from the feed points, weighted by current
times resistance, is a path along which the voltage only falls, so its length
is the pin's drop, and the steps on it give the share of each level.

.. list-table::
   :header-rows: 1

   * - Level (mV)
     - VDD, core[3] register file
     - VSS, core[0] register file
   * - M9 feed and spreading
     - 22.6
     - 24.5
   * - M9 to M8 cuts, M8
     - 3.5
     - 2.1
   * - M8 to M7 cuts, M7
     - 8.3
     - 8.2
   * - M7 to M6 cuts, M6
     - 6.4
     - 6.6
   * - M6 to M5 cuts, M5
     - 6.6
     - 13.8
   * - M5 to M4 cuts, M4 stripes
     - 8.4
     - 7.6
   * - rails
     - 0.0
     - 3.4
   * - Total
     - 55.7
     - 66.3

Read at the nodes straight above the pin, the mesh alone (bump to the M8
strap over the pin) took 35.0 mV on VDD and 42.6 mV on VSS.

Cause
-----

Two causes add. The mesh was 1.6 um straps at 12.5 um pitch per rail, so each
layer had 3.1 ohm per square per rail, and a bump between two M8 straps fed
one M9 strap that carried the whole bump current (9.2 mA) for up to 7 um.
Then each register file draws 7 mA at sign-off (4.4 mW from its Liberty and
the 0.5 mW that the limits add) through eleven 0.096 um M4 stripes, each
joined to a single M5 strap by a two-cut via, and that strap to four M6 straps
by two-cut vias.

Fix
---

M8 and M9 became 2.0 um straps (the kit's maximum) at 1.0 um spacing, VDD and
VSS alternating at a 6 um pitch per rail, with a VDD strap centred on x and
y = 25 um. Small macros got their own grids: M5 straps at 0.96 um pitch over
the register files and the 64x28 macros, M7 straps at 3.04 um pitch over the
register files and 0.544 um M6 straps at 2.0 um pitch over the 64x28 macros.
The budget is in the specification's power section.

Candidates
----------

Each candidate was built by removing the grid of a copy of the routed
database, running the candidate grid script on it, regenerating the feed
points with ``scripts/power_sources.py`` (unchanged) and running
``signoff run --only ir`` on a scratch configuration.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
   * - release
     - 1.6 um mesh at 12.5 um
     - 7.96 % (55.7 mV, core[3] register file)
     - 9.48 % (66.3 mV, core[0] register file)
   * - C1
     - 2.0 um mesh at 10 um, each rail's straps centred on its bumps; own M5
       over the register files
     - 3.46 % (24.2 mV, slot[0] 64x28)
     - 3.97 % (27.8 mV, core[0] register file)
   * - C2
     - C1, own M7 over the register files
     - 3.46 % (24.2 mV, slot[0] 64x28)
     - 3.73 % (26.1 mV, core[0] register file)
   * - C3
     - C2, the 64x28 macros in the same grid
     - 11.74 % (82.2 mV, slot[0] 64x28)
     - 3.73 % (26.1 mV, core[0] register file)
   * - C4
     - C3 with the 2.0 um mesh at 6 um, alternating
     - 1.99 % (14.0 mV, slot[0] 64x28)
     - 2.85 % (20.0 mV, cell by core[7])
   * - C5
     - C4, own M5 straps 0.312 um wide
     - 1.85 % (13.0 mV)
     - 2.85 % (20.0 mV)
   * - C6
     - C4, no halo on the register files' grid
     - 1.99 % (14.0 mV)
     - 2.85 % (19.9 mV)
   * - C7
     - C6, a VSS strap centred on the first VSS bump
     - 2.34 % (16.4 mV)
     - 10.56 % (73.9 mV, slot[0] 64x28)
   * - C9
     - C6, own M5 only over the 64x28 macros
     - 2.49 % (17.5 mV, slot[0] 64x28)
     - 2.85 % (19.9 mV, cell by core[7])
   * - C10
     - C7, own M5 only over the 64x28 macros
     - 2.78 % (19.4 mV)
     - 2.90 % (20.3 mV)
   * - C11
     - C9, own wide M6 over the 64x28 macros
     - 1.80 % (12.6 mV, slot[0] 64x28)
     - 2.85 % (19.9 mV, cell by core[7])

C2 is the grid of commit 6d30ff9, which the third routed pass was built
with. C11 is the grid of the commit that follows this record, not yet built.
C11's averages are 3.4 mV on VDD and 6.2 mV on VSS.

C3 and C7 failed because pdngen left out the own M7 straps over one of the two
abutting 64x28 macros and had already cleared the core's M7 there, so their
current ran 15 um along M6. C4 escaped only through the positions of its M8
straps, so the 64x28 macros now keep the core's M7 and get wide M6 straps
instead. C5 was dropped because 0.312 um straps block almost every M5 track
over the register files. C10 shows that centring VSS on its bumps costs VDD
more than it gives VSS.

pdngen leaves out, without a message, a second stripe of the same net on M8
or M9 placed by another ``add_pdn_stripe`` less than about 1.5 um from its
neighbour, so two straps per rail at 10 um pitch could not be built. One
``add_pdn_stripe`` for both rails with ``-spacing 1.0`` builds the 6 um
pattern.

Not checked
-----------

- DRC and LVS of the new grid: the rebuilt databases have no GDS, and their
  signal wires were routed around the old grid. The M8 and M9 spacing of
  1.0 um and the 2.0 um width sit exactly at the deck's limits (M8.S.8,
  M9.S.8, M8.W.5, M9.W.5).
- Routing over the register files with the own M5 and M7 straps, which takes
  a whole build.
- The power figures come from the workload on the second pass's netlist; a
  rebuilt placement moves them.
