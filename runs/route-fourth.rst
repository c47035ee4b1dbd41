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
the 256x128 macros 27.7 ps after. Which registers are now the latest was
not traced before this record was written; ``runs/clock-report.txt`` holds
the report at SS and FF.

Sign-off checks
---------------

Sign-off was started on the final database with ``signoff run --only
placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,rtl,equiv,structure
-j 11`` in an output folder of its own, beside the project's checks, at
04:32. By the time this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - pass (7 of 7 items, 95 s)
   * - placement
     - pass (4 of 4 items, 196 s)
   * - equiv
     - pass (6 of 6 items, 223 s; compared with ``scan_en`` at 0)
   * - grid
     - pass (7 of 7 items, 939 s)
   * - rtl
     - the check's own items pass (7 of 8); the eighth failed only because
       ``signoff/pending`` still held a row for it (``nothing fails under
       the pending row pmm:rtl: remove the row``), and the row is removed.
       891 of 51,056 compare points (the ``err_tiles`` counts among them)
       rest on 20,000 random cycles rather than a proof; ``scan_en`` held
       at 0; 2,039 s
   * - timing, ``shift`` at SS (reports read before the check ended)
     - setup +915.5 ps, hold +37.2 ps; 20 pins over the 0.32 ns slew
       limit, worst ``_129965_/A1`` at 0.353 ns; capacitance met
   * - the others
     - not finished

The worst slews lie on net ``_068798_``, which a ``BUFx2`` drives to 9
loads over 78 x 12 um; the global route's repair did not buffer it on its
estimates, and the ECO stage, which repairs on extracted parasitics, is
left out of this pass. The ``func`` mode had not been timed, so this pass
gives no setup or hold figure at sign-off in that mode.
