Fifth pass: inner clock nets above the macros, slew repaired last
==================================================================

The fifth pass is built from commit 029a59b. Its synthesis, floorplan,
placement and clock tree are those of the fourth pass: the build folder
started from copies of the fourth pass's databases up to ``4_cts.odb``, and
their content hashes match, so ``make`` reran only the global route and
the stages after it. Only ``flow/grt.tcl`` changed, for two causes that
the fourth pass's final database showed (`Fourth routed pass
<route-fourth.rst>`_, the end of its sign-off section).

Causes and changes
------------------

The clock skew of 84.3 ps at SS came from one inner net. ``clknet_6_52``
drives six leaves on the far side of the 256x128 macro
``stack1.g_bank[0]``, and the global route took it under the macro's south
edge on M4, since the macros obstruct M1 to M4 and the clock layers began
at M4. Inner clock nets now route on M5 to M7, so that their horizontal
wires run on M6 over the macros. The global router gives leaf nets the
signal layers in either case.

The 23 slew misses lay on nets that the incremental global route, after
the repairs, left longer than ``repair_design`` had seen them. The repair
now runs a second time on the final global route, inside a second
incremental session, and both repairs keep a slew margin of 30% instead of
20%, since extraction read up to 1.32 times the global route's slew on the
same pins.

Global route
------------

Started at 07:28 and finished at 08:34 (66 min, against 67 min for the
fourth pass on this machine). The tool's figures against the fourth
pass's:

.. list-table::
   :header-rows: 1

   * - Global route
     - Fourth pass (f6807c0)
     - Fifth pass (029a59b)
   * - Overflow, usage of M2 to M7
     - 0, 27.10%
     - 0, 27.05%
   * - First slew repair
     - 267 slew and 26 capacitance misses, 560 buffers in 263 nets
       (margin 20%)
     - 648 slew and 24 capacitance misses, 1,304 buffers in 590 nets
       (margin 30%)
   * - Setup repair, WNS at its end
     - +20.5 ps
     - +21.2 ps
   * - Hold buffers
     - 13
     - 6
   * - Second slew repair
     - none
     - 41 misses, 61 buffers in 32 nets
   * - Slew and capacitance misses on the saved route
     - 2 pins over 320 ps among 15 read afterwards
     - none (``report_check_types -violators``)
   * - Setup WNS, TNS after repair
     - +5.7 ps, 0.0 ps
     - **-4.8 ps, -18.1 ps**
   * - Hold WNS after repair
     - +11.7 ps
     - +9.1 ps
   * - Cell area, utilization, SLVT
     - 31,300 um2, 51%, 0.7%
     - 31,385 um2, 51%, 0.7%

The clock report on global-route parasitics (``scripts/clock_report.tcl``
with ``estimate_parasitics -global_routing`` in a scratch copy, at SS),
against the same estimate of the fourth pass's global route:

.. list-table::
   :header-rows: 1

   * - Clock, SS, global-route estimate
     - Fourth pass
     - Fifth pass
   * - Flops, min to max
     - 258.8 to 338.7 ps
     - 255.4 to 326.6 ps
   * - Skew over all ``clk`` sinks
     - 79.9 ps (84.3 ps extracted after routing)
     - 71.1 ps
   * - 256x128 macros less the flops' mean
     - +24.9 ps
     - +26.5 ps

The skew fell by 8.8 ps on the estimate. On this estimate, the fourth
pass's ``clknet_6_52`` already showed 50.8 ps from its driver to its
latest leaf, as extraction later did, so the estimate sees detours of this
kind.

Setup got worse by 10.5 ps. The worst paths run from ``retire_data[161]``
into the address of the 256x64 macro of record bank 1, 1,452.7 ps of
arrival against 1,447.9 ps required, with the launch clock at 307.0 ps
behind a leaf of ``clknet_6_32`` and the macro's clock at 264.9 ps. The
second repair runs after the setup repair, and no setup repair follows
it.

Detailed route
--------------

The detailed route started at 08:57 from this global route, with nothing
else running on the machine. Its results follow when it ends.
