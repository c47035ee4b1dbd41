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

The detailed route started at 08:57 from this global route on 10 threads,
with nothing else running, and the GDS was written at 11:48. The router
ended with 0 markers after ten iterations (48,114, 9,004, 7,045, 440,
105, 25, 4, 1, 1 and 0), in 2 h 32 min of routing against 2 h 13 min for
the fourth pass, and peaked at 46.04 GB (46.05 GB in the fourth pass). It
laid 1,188,385 um of wire and 1,635,488 vias.

The project's checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Fifth pass
   * - Outline and utilization
     - 1.400:1, 51.2%
     - 1.400:1, 51.3% (31,385 um2 of 61,142 um2)
   * - Hold buffers
     - 4,637 cells, 2.52%
     - 4,539 cells, 2.45%
   * - SLVT cells
     - 0.69%
     - 0.70%
   * - Scan chains
     - 16, 16,021 registers
     - 16, 16,021 registers, 1,063 or 1,064 on each ``clk`` chain and 62
       on the ``cfg_clk`` chain
   * - Clock skew, SS (extracted)
     - 84.3 ps (miss), flops 242.0 to 326.3 ps
     - **75.6 ps**, flops 239.6 to 315.2 ps, macros up to 309.2 ps
   * - Clock skew, FF (extracted)
     - 75.8 ps
     - 72.0 ps, flops 162.6 to 234.6 ps
   * - Detailed-route markers
     - 0
     - 0

The clock report (``runs/clock-report.txt``, written by ``scripts/clock_report.tcl`` for each corner) now passes at both corners, and every sink class stays
under the 350 ps insertion limit. The latest flops arrive 11.1 ps earlier
than in the fourth pass. The 256x128 macros still arrive 27.8 ps after
the flops' mean.

Timing preview
--------------

No sign-off run has been made on this pass. A scratch OpenROAD session
(not part of the flow) read the committed functional constraints at SS
with the kit's SS views and parasitics extracted from the final database
by the kit's RC rules, as sign-off does. On the fourth pass's final
database the same session gave exactly sign-off's figures (-13.5 ps,
-174.5 ps). On this pass it reads:

.. list-table::
   :header-rows: 1

   * - SS, ``func``, extracted
     - Fourth pass (sign-off)
     - Fifth pass (preview)
   * - Setup WNS, TNS
     - -13.5 ps, -174.5 ps
     - -6.4 ps, -20.4 ps
   * - Pins over the 0.32 ns slew limit
     - 23
     - 0

Four endpoints miss setup: three ``buffer_data`` bits of record bank 3
from ``s2_forward[3]`` (-6.4 to -3.9 ps), as in the fourth pass, and the
address of the 256x64 macro of record bank 1 from ``retire_data[161]``
(-5.6 ps), the path that the global route showed. Hold at FF, the shift
mode, the scan flush, the reset simulation and the other checks were not
run on this pass.

What is left
------------

Setup is the one sign-off miss that this pass is expected to keep. Its
paths lost 15 to 26 ps between the setup repair at global route and the
saved global route in the fourth and fifth passes, and 2 to 19 ps more
from the global route to extraction.
The next change, not yet made, is a setup and hold repair after the second
slew repair at global route, or the ECO stage on this routed database.
The whole sign-off run of this pass, its routing check among it, is still
to be made.
