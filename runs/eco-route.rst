ECO route on the third pass's repaired database
===============================================

The third routed pass (``route-third.rst``) left its ECO stage stopped on
``[ERROR DRT-1231] Pin retire_port.pointer\[1\]\[1\]$_SDFFCE_PN0P_/SE does
not have access point``. This run tried the route of commit 151dc9f
(``flow/eco_route.sh`` with ``flow/eco_route.tcl``) on that pass's repaired
database (``5_eco_repair.odb``: 35 buffers for slew and capacitance, 5
resizes for setup, 6 hold buffers, 96 nets without wires), in a scratch
build folder, with jemalloc, on 8 threads, beside the fourth pass's
placement and global route.

Cause
-----

The flop and its scan-enable net were the same in the routed and the
repaired databases: same master, place and orientation, the same 22 pins
on ``net3032``, and no neighbour within 3 um moved. So the repair did not
touch the pin. In the router's source (``FlexDRWorker::initNet_term``, read
in a public copy of OpenROAD that may differ from the installed build),
DRT-1231 is raised when none of a pin's access points lies inside the
window of the worker that holds it. A pin at a window's edge on a net that
keeps its routing (``RipUpMode::INCR``) can meet that; this was read, not
traced in the router.

Fix
---

``flow/eco_route.sh`` runs the route, reads the pin from the router's error
line, lists it in ``5_eco_access.txt``, and runs the route again with that
pin's net taken off its wires, so that the router routes it again from its
guides. It stops if the same pin comes back, or after eight attempts.

Result
------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets taken off for DRT-1231
     - Pin access
     - Outcome
   * - 1
     - none
     - 5 min 36 s
     - DRT-1231 on ``retire_port.pointer\[1\]\[1\]$_SDFFCE_PN0P_/SE`` at 20%
       of iteration 0
   * - 2
     - ``net3032``
     - 5 min 8 s
     - the first pin passed; DRT-1231 on
       ``tracker.merge.accumulator\[1\]\[119\]$_DFFE_PP_/SE`` at 50% of
       iteration 0
   * - 3
     - ``net3032``, ``net3363``
     - 6 min 17 s
     - iteration 0 finished (18 min 36 s) with 827 violations, peak
       43.4 GB; iteration 1 stood at 576 violations at 50% after 10 min,
       and the run was stopped there to free memory for the fourth pass's
       detailed route

The retry works: each listed net routed, and the third attempt went
through the whole of iteration 0. But in a fresh session the router sweeps
the whole block in every iteration, as in a whole route: iteration 0 took
as long as the whole route's first iteration (about 20 minutes) and its
peak memory was as high (43.4 GB on 8 threads). The 827 violations come
where new and moved cells meet wires of nets that were not rerouted. With
several iterations to go, the ECO stage would take an hour or more at this
size, and it needs the machine to itself for memory.

The fourth pass was therefore finished without the ECO stage (``make
ECO=0``). Open: run the ECO stage alone on a routed database, with no other
large job on the machine, and compare its slack on extracted parasitics
with that of the database without it.
