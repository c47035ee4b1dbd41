Third routed pass
=================

The third pass was built from commit 6d30ff9 (RTL of commit 21b694b) through
detailed route, and its ECO stage, fill and GDS from commit 9e27090, whose
flow inputs up to the routed database are those of 6d30ff9. It carries every
fix that the second pass's sign-off run justified:

- a local copy of ``init_done`` in the tracker, so the table start no longer
  crosses the block from the free stack (setup -12.5 ps at SS before);
- register arrays mapped to flops before synthesis, so the rtl check can pair
  them (``rtl-trace.rst``);
- clock leaves within 20 um, one halo between the abutted 64x28 macros, and a
  ``BUFx4`` ahead of the ranking's clock gate (the gated branch was 16.9 ps
  early on the placed database, and 7.4 ps late after the stage);
- the M8 and M9 mesh centred on the bump sites and own M5 and M7 straps over
  the register files (candidate C2 of ``ir-grid.rst``; C11, which passes the
  drop check on a rebuilt grid, came too late for this pass);
- the router on jemalloc (``route-memory.rst``) and the ECO stage on
  extracted parasitics as part of the build.

The RTL change to the ranking network (``rank-registers.rst``) and grid C11
came after this pass and are not in it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result (SS, 5% derates)
   * - Synthesis
     - 11 min
     - 5.1 GB
     - 116,645 logic cells, 16,029 flops
   * - Floorplan
     - 3 min
     - 2.4 GB
     - die 296.136 x 212.760 um (63,006 um2)
   * - Placement
     - 11 min
     - 4.5 GB
     - WNS -4.7 ps, TNS -31.8 ps (placement parasitics)
   * - Clock tree
     - 12 min
     - 5.0 GB
     - WNS -0.5 ps, hold +9.8 ps; 1,852 hold buffers
   * - Global route
     - 35 min
     - 4.3 GB
     - 0 overflow (26.3% of the M2 to M7 tracks); WNS -13.8 ps, TNS -27.3 ps,
       hold +14.4 ps
   * - Detailed route
     - 1 h 27 min on 10 threads
     - 42.7 GB (router's own figure)
     - 0 markers after 48,453 in the first iteration
   * - ECO stage (commit 9e27090)
     - 12 min, stopped
     - 38.5 GB at 20% of its detailed route
     - repair on extracted parasitics: 35 buffers for 26 slew and 3
       capacitance misses, 11 setup endpoints (5 resizes), 6 hold buffers;
       96 nets to route again; the detailed route stopped with
       ``[ERROR DRT-1231] Pin retire_port.pointer\[1\]\[1\]$_SDFFCE_PN0P_/SE does not have access point``
   * - Fill and GDS (``make ECO=0``, ``flow/final.tcl`` of commit 20a66bb)
     - 4 min
     - 
     - from the routed database

Before the split ECO stage, the same repair in one session under jemalloc
stopped with signal 11 in ``dbBlock::designIsRouted`` right after
``repair_design``. The split stage routes in a session of its own, where the
router took every net's guides again (track assignment over 678,898 vertical
wires) and its memory rose as in a whole route, so the split does not serve
either. The next attempt should keep the repair and the route in one session
under the C library's allocator, as the ECO of the second pass did, and
destroy the wires of the nets whose pins lose access.

The clock gate's delay stage and its net shared one name
(``clock_gate_delay_0_125100``). The extraction wrote the net, the SPEF
reader took its nodes for the instance's pins (STA-1652), and the final
netlist declared the name twice, so Icarus stopped the four-state reset
simulation (``'clock_gate_delay_0_125100' has already been declared``).
Commit 7c51e2a names the net apart, and the final stage of commit 20a66bb
renames any such net, which this pass's fill used.

Results
-------

Own checks on the final database (``make ECO=0`` target by target):

.. list-table::
   :header-rows: 1

   * - Check
     - Second pass (3fc9497)
     - Third pass (6d30ff9)
   * - Outline and utilization
     - 292.6 x 209.0 um core, 51.2%
     - 291.8 x 208.4 um core (1.400:1), 51.1%; die 63,006 um2
   * - Hold buffers
     - 4,125 cells, 2.24%
     - 4,028 cells, 2.22%
   * - SLVT
     - 0.61%
     - 0.69%
   * - Clock skew, SS (extracted)
     - 89.2 ps
     - 86.0 ps (miss), insertion 215.8 to 301.8 ps
   * - Clock skew, FF (extracted)
     - 80.8 ps
     - 75.7 ps
   * - Scan flush, 16 chains
     - pass
     - pass
   * - Four-state reset, final netlist
     - pass
     - pass (after the renaming)
   * - Detailed-route markers
     - 1 (M4, abutted 64x28 macros)
     - 0

The latest flops arrive 11 ps earlier than in the second pass (301.8 against
313.0 ps at SS), so the 20 um leaves removed the two-group leaves. The
earliest arrival fell from 223.8 to 215.8 ps, so skew improved by only 3.2 ps
at SS. Which sinks are now the earliest was not traced in this session. The
64x28 macros now arrive 28 ps after the flops' mean (7 ps before), since the
halo between them moved their clock buffers.

Sign-off's layout, timing, electrical, clock, power and drop checks were
started on the final database (``signoff run --only`` with its own output
folder). The grid check passed, and so did placement in a first start of
the run on the same layout before the renaming, and the figures of the rest
are below where the run finished before this record was written. No whole
sign-off run, and no ``rtl``, ``equiv``, ``gatesim``, ``drc`` or ``lvs``
run, was made on this pass.
