Second routed pass and the first whole sign-off run
===================================================

This run built commit 3fc9497 from a clean checkout into an empty build
folder with ``make gds`` and then ``make signoff SIGNOFF_ARGS="--record -j
10"``, which found every stage current and ran the whole ``signoff run
signoff/pmm.toml`` in both modes beside the project's own checks and the
hand-off views. Its RTL is that of commit d623895 (the first change after
RTL freeze). Against the first pass (`route-first.rst <route-first.rst>`_)
it has the fixed macro clock hook-up (commit 0609a0d), global-route layer
adjustments of 0.5 on M2 and 0.35 on M3, clock leaves within 35 um, slew
and capacitance repair after the tree and at global route, and global-route
repair margins of 20 ps for setup and 15 ps for hold (commit 3fc9497).

The ECO stage did not run. Synthesis to GDS took 2 h 16 min (synthesis to
placement 15 min, clock tree 9 min, global route 25 min, detailed route
1 h 27 min, fill and GDS 1 min); the sign-off run took 1 h 23 min on 10
cores.

Stages
------

Synthesis gave 117,959 logic cells (129,992 in all, 16,032 flops).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placement, placement parasitics, ideal clocks
     - +0.4
     - 0.0
     - -11.7
     - 30,422 um2, 50%
   * - Clock tree, placement parasitics
     - +0.4
     - 0.0
     - +9.6
     - 483 slew misses repaired with 1,002 buffers; 1,965 hold buffers; 31,003 um2, SLVT 0.6%
   * - Global route, before repair
     - -112.4
     - -4,912.3 (endpoints)
     -
     - no overflow, 26.2% of the M2 to M7 tracks
   * - Global route, after repair
     - +19.7
     - 0.0
     - +13.1
     - 229 slew and 14 capacitance misses repaired with 471 buffers; 2,166 hold buffers; 31,295 um2, SLVT 0.6%
   * - Sign-off, extracted
     - -12.5
     - -78.8
     - -0.9 at FF
     - see below

Extraction read setup 32 ps worse than the repaired global route (60 ps in
the first pass). Before repair, the worst global-route paths ran from the
tracker's ``pending`` counters into ``err_tiles`` (-112 ps), through about
twenty gates of count and compare logic.

Clock tree: 491 leaf clusters on the ungated tree, 49 behind the ranking's
clock gate; the eight-level ungated tree has 606 buffers. The macro clock
pins hang on leaves of their own tree: equivalence now proves all 2,078
macro inputs.

Detailed routing on 10 threads took 1 h 21 min of routing and peaked at
47.6 GB; about 0.7 GB of swap was in use when it was sampled. Its markers fell 47,763, 8,422, 6,840,
588, 127, 105, 48, 22, 12, 12, 2 and 2 over the first twelve passes and one
stayed to the end, at the same place as in the first pass:

::

    violation type: Metal Spacing
        srcs: inst:tracker.merge.slot\[1\].counts.ram net:tracker.merge.slot\[0\].counts.rdata\[0\]
        bbox = (16.7540, 205.1040) - (16.7900, 205.1520) on Layer M4

The two 64x28 macros stood abutted, and the upper one's ``rd_out[0]`` pin
(y 205.152 to 205.176 um) lies 48 nm above the lower one's edge (205.104 um),
under the M4 spacing, whatever the router does. Commit 9871445 leaves one
macro halo (2 um) between them; its floorplan check passes, and it has not
been routed.

Signal wire length is 1,148,940 um.

Whole sign-off run
------------------

The tool's own lines, with the notes left out:

::

    signoff 1.6d: pmm (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  bench        16 of 16 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 92 s
    FAIL  equiv        6 of 7 items passed, 96 s
            fail pending/*: nothing fails under the pending row pmm:equiv: remove the row
    PASS  crossings    8 of 8 items passed, 305 s
    FAIL  gatesim      24 of 25 items passed, 447 s
            fail pending/*: nothing fails under the pending row pmm:gatesim: remove the row
    PASS  lvs          7 of 7 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 908 s
    PASS  grid         7 of 7 items passed, 1055 s
    PASS  drc          3 of 3 items passed, 1204 s
    FAIL  power        4 of 5 items passed, 1605 s
            fail pending/*: nothing fails under the pending row pmm:power: remove the row
    PASS  placement    4 of 4 items passed, 2321 s
    PASS  parasitics   3 of 3 items passed, 2748 s
    OPEN  electrical   11 of 13 items passed, 2748 s
            fail slew/func/SS: 14 pins over; worst _186838_/B 0.3447 ns (at most 0.32), _183688_/B 0.3445 ns (at most 0.32)
            fail slew/shift/SS: 14 pins over; worst _186838_/B 0.3447 ns (at most 0.32), _183688_/B 0.3445 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 2751 s
            fail setup/func/SS: -0.01247 ns (at least 0), init_done$_SDFF_PP0_/QN to tracker.table_up[10][6]$_SDFF_PP0_/D;
                 11 of 33571 endpoints miss, by 0.07877 ns in all
            fail hold/func/FF: -0.000943 ns (at least 0), tracker.merge.mem_write[0]$_SDFFCE_PP0P_/QN to
                 tracker.merge.slot[0].counts.ram/we_in; 1 of 33567 endpoints miss, by 0.000943 ns in all
            fail hold/shift/FF: (the same path)
    PASS  corners      11 of 11 items passed, 2751 s
    FAIL  rtl          3 of 6 items passed, 2852 s
            fail outputs: 4 of 481 outputs differ from the RTL: fe_partial_macrotiles[5], fe_partial_macrotiles[11],
                 fe_partial_macrotiles[17], fe_partial_macrotiles[23]
            fail registers: 2358 of 15125 registers' next states differ from the RTL: dispatcher.active,
                 dispatcher.core[0].queue.waddr[0], ... and 2353 more
            fail macros: 151 of 2078 macro inputs differ from the RTL: dispatcher.core[7].queue.regfile/wen_in, ... and 146 more
    PASS  constrained  19 of 19 items passed, 3853 s
    PASS  exceptions   3 of 3 items passed, 3854 s
    OPEN  clocks       14 of 16 items passed, 3854 s
            fail slew/func/TT: 128.46 ps (at most 60), tracker.decode_hit[1][6]$_SDFF_PP0_/CLK; 17 of 16032 pins over
            fail slew/shift/TT: (the same pins)
    PASS  sdc          23 of 23 items passed, 3854 s
    OPEN  ir           0 of 2 items passed, 3987 s
            fail drop/VDD: 7.9639 % (at most 3), 55.7 mV at dispatcher.core[3].queue.regfile (130.156, 10.704)
            fail drop/VSS: 9.4769 % (at most 3), 66.3 mV at dispatcher.core[0].queue.regfile (20.428, 9.936)
    PASS  macros       19 of 19 items passed, 3988 s
    OPEN  routing      5 of 6 items passed, 4930 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:tracker.merge.slot[1].counts.ram
                 and tracker.merge.slot[0].counts.rdata[0] at 16.772 205.128 um
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pmm:record: remove the row
    SIGNOFF FAIL pmm (not signed off): 19 passed; failed: gatesim, equiv, rtl, power, record;
        open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The run wrote its figures to `signoff.csv <signoff.csv>`_: among them 121.3
mW on the workload at TT, 129,970 cells, a cell area of 18,765 um2 and
1,148,940 um of wire.

Failing checks by class
-----------------------

Stale pending rows (gatesim, equiv, power, record): each of these checks
passed its own items, and fails only on a row of ``signoff/pending`` under
which nothing fails any more. Those four rows are removed. Gate simulation
now passes all twelve runs on the final netlist from every start, power is
measured, and the figures are recorded.

Function (rtl): the final netlist does not match the RTL. This check failed
in the first pass too (the ``logic`` group run, 2,279 registers differing),
which that pass's record left out. Equivalence proves the final netlist
equal to the synthesized one (16,032 registers, 2,078 macro inputs), and
gate simulation of both netlists passes every run, so the difference lies
between the RTL and synthesis, or in how the check pairs registers: it left
3,656 RTL registers and 2,728 netlist registers without a partner, among
them 480 of the ranking network's ``r1`` registers and 304 of the merge
accumulators, and its differing points are spread over the tracker, the
free stacks, the record banks and the dispatcher. The cause has not been
found in full. One part is read from the check's list of points
(``rtl/points.txt``): the RTL registers that it finds only in the RTL
include, in the ranking network's first register stage of group 0, bits 3
to 5 of entries 0 to 3 and bits 2 to 5 of entries 4 to 7. Those are index
bits of the sort keys that are equal for every key that can reach the
entry, so their next state is constant; the registers have no reset, and
synthesis replaced them by the constant. The check then takes them as free
state, which would let a pick's bit 5 differ, as in the four
``fe_partial_macrotiles`` outputs. The other unpaired registers (among
them 496 bits of ``tracker.table_sub``, 390 of ``tracker.pending``, 390 of
``tracker.live`` and 528 of the record banks' ``effect_entry``) have not
been traced.

Timing (slack, electrical, clocks): setup misses by 12.5 ps on 11
endpoints, all from ``init_done`` into the tracker's per-entry update
registers; hold misses by 0.9 ps at FF into a 64x28 macro's write enable;
14 pins are over the slew limit at SS by up to 25 ps; and 17 register clock
pins are over the 60 ps clock-pin slew at TT, on leaves whose 30 flops lie
in two groups about 25 um apart (``tracker.decode_hit`` at x = 116 and
x = 141 um). The project's clock report also reads skew over the 80 ps
limit at both corners (below).

Power (ir): static drop 7.96% on VDD and 9.48% on VSS against 3%, worst at
the dispatch-queue register files along the south edge, with one feed point
per bump as the specification fixes. The average VDD drop is 19.3 mV
(2.8%), so the M8 and M9 mesh itself is too resistive for the bump pitch;
the grid has not been changed yet.

Layout (routing): the M4 marker between the abutted 64x28 macros, above.

Project's own checks
--------------------

On the final database and netlist of this pass, from ``make signoff``:

::

    pass  scan flush of build/pmm/6_final.v: 16 chains, 16024 registers, 1368 cycles, 279 s
    pass  reset simulation of build/pmm/1_synth.v (37 s)
    pass  reset simulation of build/pmm/6_final.v (62 s)
    pass  core aspect 1.400:1 (width over height) against 1.4:1, within 1%
    pass  utilization 51.2% (31295 um2 over 61142 um2) against 52%, within 4 points
    pass  hold buffers 4125 cells, 421.0 um2, 2.24% of standard-cell area, under 10%
    pass  SLVT 853 of 139779 standard cells (0.61%), at most 32%
    pass  clk chains 1064 to 1065 registers long, balanced within one
    pass  16024 registers on chains, 0 of 16024 scan registers missing, 0 on two chains
    FAIL  clk skew over flops and macro pins: 89.2 ps over the limit of 80 ps      (SS)
    FAIL  clk skew over flops and macro pins: 80.8 ps over the limit of 80 ps      (FF)
    == views: pass

The clock report in full is in `clock-report.txt <clock-report.txt>`_:
insertion up to 313.0 ps at SS (235.5 ps at FF), each macro class within
13.1 ps of the flops' mean. The earliest sinks are the ranking network's
gated registers (223.8 ps early arrival at SS), the latest the
``tracker.decode_hit`` registers on the two-group leaves above (313.0 ps).
The gated and ungated sinks' means differ by only 10 ps (258.1 and 268.1
ps at SS), so the spread comes from single leaves: the slowest leaf net adds
56 ps from its buffer's input to its flops, a compact one 27 ps. On the
clock-tree database, 62 of 540 leaves span over 35 um in half-perimeter
(up to 48 um). The hand-off views were built from this routed database.

``make checks-bad`` then ran on this pass's routed database (and its
placed and clock-tree databases where a case needs them), and exited 0:
each own check failed on its bad input, as it must (the floorplan check on
a rotated macro and on settings off target, the scan flush on two broken
chains, the reset simulation on a register cut from reset, the outline
check on low utilization and a square outline, the clock report on slow
64x28 clock drivers and on an unrouted database, and the cell check on
five defects: a broken chain, a chain across domains, hold buffers over the
share, SLVT over the share and a synchronizer stage on a chain).

Record write path
-----------------

For the design review's DR-10: on this pass's extracted SS parasitics, in
an OpenSTA session with the sign-off constraints and derates (which read
the same -12.5 ps worst setup as the sign-off run), the worst path into any
``fakeram_256x64`` input has +20.3 ps of slack, into
``g_bank[6].bank.u_sram.ram/addr_in[7]``. Hold buffers are 4,125 cells,
2.24% of standard-cell area.

What changed against the first pass
-----------------------------------

- Setup at sign-off: -98.5 ps on 892 endpoints to -12.5 ps on 11.
- Slew at SS: 1,156 pins over (worst 0.66 ns) to 14 (worst 0.345 ns);
  capacitance: 16 pins over to none.
- Hold: -5.8 ps at FF to -0.9 ps; hold buffers 1,944 to 4,125 (2.24% of
  standard-cell area).
- Clock-pin slew at TT: 31 pins up to 113 ps to 17 pins up to 128.5 ps.
- Clock skew in the project's report: 73.4 ps to 89.2 ps at SS.
- Equivalence, gate simulation and power now pass; IR drop is measured for
  the first time and fails.
