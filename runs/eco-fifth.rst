ECO stage on the fifth pass
===========================

The fifth pass (`Fifth pass <route-fifth.rst>`_, commit 029a59b) routed
with 0 router markers, and a timing session on its extracted parasitics
read setup -6.4 ps at SS on four endpoints. This run takes that routed
database through the ECO stage (``flow/eco.tcl``, ``flow/eco_route.sh``,
``flow/eco_route.tcl``), which repairs on parasitics extracted from the
routed wires and routes the nets that the repair changed. It ran in a
scratch build folder that started from copies of the fifth pass's
databases up to ``5_route.odb``, whose content hashes match, so no earlier
stage ran again. The ECO stage had never run to its end before (`ECO route
on the third pass's repaired database <eco-route.rst>`_).

Changes to the stage
--------------------

- **Changed nets are estimated, not left without wires.** The repair times
  on the extracted SPEF, but it estimates a net that it changes from the
  parasitics source that ``estimate_parasitics`` set last, and with none
  set it does not update a changed net at all (read in a public copy of
  OpenROAD's resizer source, which may differ from the installed build). The stage now makes placement estimates
  first and reads the SPEF over them, so unchanged nets keep their
  extracted parasitics and a changed net gets a Steiner estimate. Before
  the repair, ``report_parasitic_annotation`` found 267 drivers without
  extracted parasitics; these keep the placement estimate. In the final
  database each of them drives nothing: 128 unused read-data bits of the
  free stacks' 256x128 macros (their nets hold only the driver), 120 of
  the clock tree's dummy loads (``clkload*/Y``, no net) and the 19 unread
  inputs ``reg_wdata[13]`` to ``reg_wdata[31]`` (no load, no wire), read by
  ``report_parasitic_annotation -report_unannotated`` and the database's
  nets on the SS parasitics of the views.
- **Setup margin 10 ps** (was 5), since the changed nets are routed after
  the repair and the estimate of a rerouted net can be short.
- **Clock nets on M5 to M7**, as in the global route stage.
- **Scan enable nets routed again.** The first route attempt stopped 30
  minutes into iteration 0 with ``[ERROR DRT-1231] Pin
  g_bank\[5\].bank.buffer_data\[2\]\[52\]$_DFFE_PP_/SE does not have access
  point``, on a flop that the repair did not touch. Both DRT-1231 stops on
  the third pass were also on scan enable pins, and no other pin has
  stopped the router. ``flow/eco_route.tcl`` now takes the wires off every
  net on a scan flop's ``SE`` pin (781 nets), so that the router routes
  them again from their guides; the retry on a listed pin stays.

Repair
------

On the extracted parasitics of the fifth pass, in ``func`` (13:03 to
13:17, 14 min, 5 GB):

.. list-table::
   :header-rows: 1

   * - Step
     - Found
     - Changed
   * - Before the repair
     - setup -6.4 ps at SS, TNS -20.4 ps; hold +3.8 ps at FF
     -
   * - ``repair_design``, 10% margins
     - 3 slew and 2 capacitance misses
     - 6 buffers in 5 nets
   * - ``repair_timing -setup``, 10 ps margin
     - 9 endpoints under the margin
     - 3 cells resized (1 upsized, 2 to a faster threshold voltage)
   * - ``repair_timing -hold``, func, 5 ps margin
     - 1 endpoint under the margin
     - none
   * - ``repair_timing -hold``, shift, 5 ps margin
     - 2 endpoints (worst -1.4 ps at ``raster_dispatch_data[322]``'s
       ``SI``)
     - 2 hold buffers
   * - After the repair and ``detailed_placement`` (11 cells, largest move
       5 um)
     - setup +10.4 ps at SS, TNS 0; hold +6.0 ps
     - 28 nets to route again

Route
-----

Both attempts ran with jemalloc on 8 threads, with nothing else on the
machine.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets taken off before routing
     - Outcome
   * - 1 (13:17 to 14:10)
     - the 28 changed nets
     - pin access 17 min 53 s; stopped about 30 minutes into iteration 0
       on DRT-1231 at ``g_bank\[5\].bank.buffer_data\[2\]\[52\]$_DFFE_PP_/SE``;
       the retry that ``flow/eco_route.sh`` had begun was stopped, and
       the stage was changed as above
   * - 2 (14:11 to 15:30, 79 min)
     - the 28 changed nets and 781 scan enable nets
     - pin access 13 min 27 s; iterations 0 to 3 read 7,278, 854, 320 and
       0 violations in 29 min 20 s, 28 min 52 s, 4 min 10 s and 2 min 6 s;
       the router's own peak 45.5 GB

Iteration 0's 7,278 violations were the usual kinds of a first route
(recheck, shorts, end-of-line keep-out and spacing, mostly on M2 and M3),
where the rerouted scan enable nets meet the wires that stayed. Wire
length went from 1,188,385 um to 1,188,199 um, and vias from 1,635,488 to
1,634,604. The peak memory equals the whole route's first iterations
(`Detailed route memory <route-memory.rst>`_): in a fresh session the
router sweeps the whole block, so the stage needs the machine to itself.

Result
------

The final stage filled the ECO's database and wrote the GDS, and ``make
signoff`` ran on it at commit a8ae531 from 15:47. The project's own checks
all passed: scan flush (16 chains, 16,021 registers, 1,368 cycles), the
four-state reset simulation of the synthesized and final netlists, outline
(1.400:1, 51.3%), clock report (``runs/clock-report.txt``), and cells
(4,541 hold buffers, 2.45% of the standard-cell area; SLVT 0.70%; 16
chains).

Sign-off's timing, from its own extraction, against the fifth pass before
the ECO stage (a timing session on extracted parasitics that reproduced
the fourth pass's sign-off figures) and the fourth pass's sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass, sign-off
     - Fifth pass, before the ECO stage
     - Fifth pass with the ECO stage, sign-off
   * - Setup at SS, func
     - -13.5 ps, TNS -174.5 ps
     - -6.4 ps, TNS -20.4 ps
     - +5.2 ps
   * - Worst setup path
     - ``g_bank[3].bank.s2_forward[3]`` to ``buffer_data[3][9]``
     - ``g_bank[3].bank.s2_forward[3]`` to ``buffer_data[3][58]``
     - ``g_bank[3].bank.s2_forward[3]`` to ``buffer_data[3][58]``
   * - Hold, worst corner
     - +2.8 ps at FF
     - +3.8 ps (ECO stage's own timing)
     - +4.6 ps at FF, into ``tracker.merge.slot[0].counts.ram``
   * - Slew at SS
     - 23 pins over 0.32 ns, worst 0.353 ns
     - no pin over
     - worst 0.284 ns
   * - Clock skew at SS and FF
     - 84.3 ps, 75.8 ps
     - 75.6 ps, 72.0 ps
     - 75.7 ps, 71.9 ps

The ECO's own timing read +10.4 ps where sign-off reads +5.2 ps on the
same kind of path, so 5.2 ps of the 10 ps margin went between the
estimate of the changed nets and their routed wires.

Sign-off's ``slack`` and ``electrical`` failed only on their pending rows
(``nothing fails under the pending row``), which are removed. Also
passed: lock, design, size, bench, structure, coverage, equiv, mutants,
gatesim (24 of 24), lvs, grid, drc, rtl (7 of 7), crossings, placement,
parasitics, macros and corners.

The routing check ran two tilings. Its first (tile 17, six strips)
reported 294 markers (45, 45, 84, 25, 16 and 79), mostly end-of-line
keep-out and spacing on M2 and M3, that the router did not report, 166 of
them on the horizontal lines y = 55.0 um and y = 97.96 um across the die,
where the fourth pass's check also put most of its markers. Its second
(tile 21.3, six strips) reported 83 (9, 31, 10, 5, 17 and 11), none on
those lines. The check then passed apart from its pending row, so no marker
stood.

The run ended at 18:12::

    FAIL  routing      6 of 7 items passed, 8946 s
            fail pending/*: nothing fails under the pending row pmm:routing: remove the row
    SIGNOFF FAIL pmm (not signed off): 25 passed; failed: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the three failed checks failed only on its own pending row. The
rows are removed, which leaves ``signoff/pending`` empty, and the run's
figures are in ``runs/signoff.csv`` (``--record``). The power check's own
figure there is 121.9 mW: the instances' own power of 99.7 mW (87.0 mW
internal, 9.6 mW switching, 3.1 mW leakage) and the 22.2 mW that the
limits' ``power.macro_mw`` adds for the 22 macros (4 x 2.0, 8 x 1.2,
8 x 0.5 and 2 x 0.3 mW); the check's ``macro_power_mw`` of 89.7 mW is the
67.5 mW of their Liberty views plus those 22.2 mW.

One marker was looked at in the final database. The metal spacing marker
on net ``_064473_`` at (54.095, 97.956) to (54.103, 97.974) um on M2 is the
8 nm gap between the M2 enclosure of a ``VIA12`` (x = 54.067 to 54.095 um)
and that of a ``VIA23`` (x = 54.103 to 54.131 um), and one M2 wire of the
same net (x = 54.072 to 54.126 um, on the track at the top of row
``ROW_354``) covers the gap. The net's metal is continuous there. A marker
of net ``_120462_`` on the other line (y = 55.0 um) has the same
``VIA12``-``VIA23`` stack on a short M2 wire. What sets these two lines
apart from the rest of the die was not found.

Sign-off run with the empty pending list
----------------------------------------

``make signoff SIGNOFF_ARGS="--record -j 12"`` at commit ea71b58, in the
same build folder. Between commits a8ae531 and ea71b58 only documents,
``runs/`` and ``signoff/pending`` changed, so every stage was kept by its
content hash, and make went straight to the supply sources, the sign-off
run and the project's own checks. The sign-off run took 18:59 to 21:22 on
2026-12-25 (the routing check 8,546 s of it), beside the own checks and a
build from an empty folder that ran at lower priority; the lowest free
memory, sampled every 30 s, was 11.9 GB. It ended::

    PASS  routing      6 of 6 items passed, 8546 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pmm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure it wrote to ``runs/signoff.csv`` equals the run at a8ae531
(the file did not change): setup +5.2 ps, hold +4.6 ps, 121.9 mW,
1,188,199 um of wire. The routing check found 0 violations, 0 opens of
141,201 signal nets and 0 shorts. The project's own checks beside it all
passed (scan flush of 16 chains and 16,021 registers in 1,368 cycles,
reset simulation of the synthesized and final netlists, outline 1.400:1 at
51.3%, clock report, cell shares) and the hand-off views were up to date.
This is the block's first SIGNOFF PASS.

``make checks-bad`` then ran on the same database at commit ea71b58 (23:30
to 23:50): the floorplan check on a rotated macro and on wrong settings,
the scan flush on two broken chains, the reset simulation with a register
cut from reset, the outline check on a square outline and on low
utilization, the clock report with slow 64x28 clock drivers and on the
unrouted clock-tree database, and the cell check on too many SLVT cells,
too many hold buffers, a broken chain, a chain across clock domains and a
synchronizer's first stage made a scan register at the head of chain 15. Each of the 13 failed, as
it must, and the target exited 0.
