Fourth routed pass
==================

The fourth pass was built from an empty build folder from commit f6807c0
(RTL of commit 8be1e9e). Its flow inputs up to the global-route database are
those of commit 151dc9f; commits d55a262 and f6807c0 change only the
router's allocator setting and thread count. It carries every fix that was
justified after the third pass:

- the ranking network built only for the macrotiles that exist, with only
  the key bits that vary registered (``rank-registers.rst``), after which
  the rtl check passes on the synthesized netlist;
- grid C11 of ``ir-grid.rst``: M8 and M9 straps 2 um wide at 6 um per rail,
  centred on the bump sites (``VDD`` 48 stripes from x = 6.0 um, ``VSS`` 49
  from x = 3.0 um, each at a pitch of 6 um), and own M5 and M6 straps over
  the register files and the 64x28 macros;
- registers that the tree builder left on inner clock branches hung on the
  nearest leaf below (commit 421db4d): the third pass's earliest sink, one
  ranking register at 216.1 ps, made its skew alone;
- the clock gate's delay stage named apart from its net (commit 7c51e2a);
- the router with jemalloc's page decay at 0 on 10 threads
  (``route-memory.rst``).

The ECO stage is left out (``ECO=0``, now the default): its detailed route
sweeps the whole block (``eco-route.rst``).

Flow
----

The machine of this pass ran slower than that of the third: the global
route's single-threaded repair took 67 min here against 39 min for the same
database, in a first start of this pass on the machine before, so stage times
are not comparable with the third pass's. Synthesis and placement shared the
machine with a continuous-integration run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result (SS, 5% derates)
   * - Synthesis
     - 00:06 (21 min, 5.1 GB)
     - 117,098 logic cells, 16,029 flops
   * - Floorplan
     - 00:11
     - die 296.892 x 213.300 um (63,327 um2)
   * - Placement
     - 00:30
     - WNS -0.2 ps, TNS -0.4 ps, hold -7.7 ps (ideal clocks); 50% utilization
   * - Clock tree
     - 00:53
     - WNS +2.8 ps, hold +9.7 ps; 2,228 hold buffers; 4 registers moved from
       inner branches to leaves (up to 30.6 um)
   * - Global route
     - 02:01
     - 0 overflow; after repair WNS +5.7 ps, TNS 0, hold +11.7 ps (13
       buffers for setup, 13 for hold); 51% utilization, SLVT 0.7%
   * - Detailed route (10 threads, jemalloc, decay 0)
     - 04:29 (2 h 13 min, of which pin access 13 min)
     - 0 markers after 9 iterations (48,788, 8,919, 7,401, 405, 65, 29,
       6, 6, 0); router's peak 46.05 GB (``route-memory.rst``); 1.188 m of
       wire, 1,635,050 vias
   * - Fill and final database (``make final``, ECO left out)
     - 04:32
     - 893,515 fillers

Results
-------

Own checks on the final database (run target by target, since no whole
``make signoff`` was run on this pass):

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass (6d30ff9)
     - Fourth pass (f6807c0)
   * - Outline and utilization
     - 291.8 x 208.4 um core (1.400:1), 51.1%; die 63,006 um2
     - 292.57 x 208.98 um core (1.400:1), 51.2%; die 296.89 x 213.30 um
       (63,327 um2)
   * - Hold buffers
     - 4,028 cells, 2.22%
     - 4,637 cells, 2.52%
   * - SLVT
     - 0.69%
     - 0.69% (957 of 138,763 cells)
   * - Scan chains
     - 16 chains
     - 16 chains, 16,021 registers, 1,063 or 1,064 on each ``clk`` chain
       and 62 on the ``cfg_clk`` chain
   * - Clock skew, SS (extracted)
     - 86.0 ps (miss), flops 215.8 to 301.8 ps
     - **84.3 ps (miss)**, flops 242.0 to 326.3 ps, macros up to 309.2 ps
   * - Clock skew, FF (extracted)
     - 75.7 ps
     - 75.8 ps, flops 169.9 to 245.6 ps
   * - Detailed-route markers
     - 0
     - 0

The earliest register moved up by 26 ps, as the leaf fix meant, but the
latest moved up by 24.5 ps too (301.8 to 326.3 ps at SS), so the spread
fell only from 86.0 to 84.3 ps. Every sink class stays under the 350 ps
insertion limit. The 64x28 macros arrive 34.5 ps after the flops' mean and
the 256x128 macros 27.7 ps after. The latest registers are traced at the
end of this record, and ``runs/clock-report-fourth.txt`` holds the report at SS
and FF.

Sign-off checks
---------------

A first ``signoff run --only`` in an output folder of its own was stopped
when the session ended, with structure, placement, equivalence, grid and
rtl passed. The whole run was then made by ``make signoff
SIGNOFF_ARGS="--record -j 12"`` on the same final database (at commit
608f8d2, whose flow inputs equal f6807c0's, so no stage was rebuilt),
from 06:22. It was stopped at 08:52, while the routing check was still
running, to free the memory that the fifth pass's detailed route needs, so
it wrote no verdict, no ``report.json`` and no row in ``runs/signoff.csv``.
These are the lines it had printed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 946 s
   PASS  lvs          7 of 7 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 1972 s
   PASS  rtl          7 of 7 items passed, 2815 s
   OPEN  electrical   11 of 13 items passed, 5204 s
           fail slew/func/SS: 23 pins over; worst _129965_/A1 0.3526 ns (at most 0.32)
           fail slew/shift/SS: 23 pins over; worst _129965_/A1 0.3526 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 5213 s
           fail setup/func/SS: -0.013508 ns (at least 0), g_bank[3].bank.s2_forward[3]$_SDFF_PP0_/QN
           to g_bank[3].bank.buffer_data[3][9]$_DFFE_PP_/D; 25 of 33565 endpoints miss, by 0.1745 ns in all
   PASS  grid         7 of 7 items passed, 6421 s
   FAIL  clocks       16 of 17 items passed, 7293 s
           fail pending/*: nothing fails under the pending row pmm:clocks: remove the row
   PASS  power        4 of 4 items passed, 7685 s
   FAIL  ir           2 of 3 items passed, 8677 s
           fail pending/*: nothing fails under the pending row pmm:ir: remove the row
   PASS  macros       19 of 19 items passed, 8678 s

Lock, design, size, bench, structure, coverage, equivalence, mutants,
parasitics, placement, corners, crossings, exceptions, constrained and sdc
passed as well. The clocks and ir checks failed only on their stale
pending rows, which are removed: the clock-pin slew at TT, which missed
on the second pass, now passes, and the static drop on grid C11 is 1.72%
on VDD and 2.87% on VSS (``ir/VDD.log``, ``ir/VSS.log``) against 3%.
The power check passed, and its instance table sums to 99.7 mW at TT, the
macros' Liberty power included. The own checks that ran beside it
(scan flush, both reset simulations, outline, cells) passed, the clock
report failed as before, and ``make views`` built the hand-off views.

The setup misses all start at one register. The forward select
``s2_forward[3]`` of record bank 3 reaches the 64 bits of the merge word
through four ``BUFx2`` stages of ten loads each (263 ps), and its clock
arrives at 280.0 ps while the capturing ``buffer_data`` registers get
theirs at 238.1 ps, on another branch of the tree.

Every pin over 300 ps of slew lies on one of 15 nets of 86 to 190 um,
driven by ``BUFx2``, x1 gates and flops. Six are ``BUFx2`` nets near the
south edge, and on the saved global route they already read 277 to 345
ps (net ``_068798_``: 345.0 ps on the global route, 349.7 ps extracted),
although the repair at global route had ended with no slew miss. The
incremental route that follows the repairs left them longer than the
repair had seen them. The other pins read 228 to 273 ps on the global
route and up to 1.32 times that when extracted (``_202280_/B``, 227.8 ps
against 301.8 ps).

The routing check reads the layout in strips with two tile settings. With
the setting of 17 its six strips reported 279 markers, and with 21.3 its
first two strips 8 and 31, when it was stopped. They are end-of-line
keep-out (207), metal spacing (50), end-of-line spacing (23), corner
spacing (19) and minimum width (19), 194 of them on M2 and 84 on M3. The
detailed router had ended with none, and whether the check keeps any of
them was not seen. The routing row stays open.

The latest clock sinks were traced on parasitics extracted from the final
database. The six latest leaves, 315.6 to 325.3 ps on average, all hang
on ``clknet_6_52``, whose driver stands east of the 256x128 macro
``stack1.g_bank[0]`` while the six leaves stand west of it. The global
route took the net down the channel, under the macro's south edge on M4
and up again, 138 um of wire where a tree straight across the macro
needs about 70, and the leaves' inputs arrive 45 to 51 ps after the driver's output
against 14 ps on the estimate. The macros obstruct M1 to M4 only. The next
sinks are the macros' own clock pins and the leaves near the north edge,
up to 309.2 ps. Without the six leaves the skew would be 67 ps.
