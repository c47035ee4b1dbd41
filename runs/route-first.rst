First routed pass
=================

This run built commit 38f8e03 from a clean build folder: synthesis,
placement, the clock tree, global routing with repair, detailed routing,
the post-route ECO, fill, the GDS, and then ``make signoff``. Its RTL is
that of commit f600b4a, with the tracker's per-entry update registers.

Stages
------

Synthesis gave 118,505 logic cells (130,249 in all, 16,032 flops), up
1,933 cells and 1,256 flops from the per-entry update registers.

Placement missed setup by 73.1 ps on placement parasitics (TNS -164.4 ps),
on the core reset's distribution: the resizer buffered the reset net of
about 16,000 synchronous-reset flops as a chain of long-wire repeaters,
1.2 ns from the reset register to the farthest flop. Rebuilding that net
with a fan-out limit of 24 was tried on a copy of the database and was
worse (-171 ps after 50 repair passes), so the flow was left as it is. The
clock-tree stage repaired it with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placement, placement parasitics, ideal clocks
     - -73.1
     - -164.4
     - -13.0
     - 30,461 um2, 50%, SLVT 0.6%
   * - Clock tree, placement parasitics
     - 0.0
     - 0.0
     - +10.0
     - 1,896 hold buffers, 30,895 um2, SLVT 1.1%
   * - Global route, before repair
     - -211.5
     - -101,722
     -
     - no overflow, 25.3% of the M2 to M7 tracks
   * - Global route, after repair
     - -37.2
     - -340.2
     - +5.1
     - 48 more hold buffers, 30,915 um2, SLVT 1.3%

Clock tree at SS on placement parasitics, by the project's clock report:

::

    Clock    Sink class          Sinks  Min (ps) Mean (ps)  Max (ps)    Spread
    clk      flops               15966     242.5     276.3     297.6      55.1
    clk      fakeram_256x128         4     269.3     286.8     289.3      20.0
    clk      fakeram_256x64          8     251.5     277.7     285.2      33.7
    clk      fakeregfile_32x46      16     260.1     283.6     295.8      35.7
    clk      fakeram7_64x28          2     276.3     292.4     292.5      16.3
    cfg_clk  flops                  66      65.8      71.6      72.6       6.8

The clock port now sees 12.7 ps into the root buffer beside it, against
61.9 ps when the root stood in the core's centre.

After the global-route repair the misses are in two groups: the tracker's
``err_tiles`` flags, whose sums wait on the ``saving`` register's fan-out to
all 32 entries (about 370 ps of buffering), and the retire input register
``retire_data[194]`` into bank 0's ``wait_retire`` (-16 ps).

Detailed routing on 14 threads was stopped by the kernel at 47 GB, 80% into
its first pass. It was restarted from the saved global route on 10 threads
with 40 GB of swap on the build machine.

Detailed route, fill and GDS
----------------------------

Detailed routing took 2 hours on 10 threads and peaked at 45.6 GB. Its first
pass left 62,943 markers, most on M2 (22,218 end-of-line keep-out, 8,367
recheck, 5,859 shorts). They fell to 11,891 after the second pass, 647 after
the fifth and 93 after the ninth, and one stayed after the 64th:

::

    violation type: Metal Spacing
        srcs: inst:tracker.merge.slot\[1\].counts.ram net:tracker.merge.slot\[0\].counts.rdata\[0\]
        bbox = (16.7540, 205.6800) - (16.7900, 205.7280) on Layer M4

Signal wire length is 1,187,788 um with 1,678,623 vias. The final stage
first stopped on DPL-0050, because the LVT fillers cannot stand beside SLVT
cells, and the stream-out refused a ``.gds.tmp`` name; both are fixed
(commit f21d8f4). The ECO stage did not run in this pass.

Sign-off
--------

The sign-off command ran on the final database of this pass as parallel
``--only`` runs, one for each group (``logic``, ``layout``, ``timing``,
``decks``, ``bench,project`` and ``gatesim``), each with its own
``--out``, so that every check had a result within the session. A single
whole run has not yet been made. Coverage and mutants come from the runs on
the same RTL recorded in the README.

The equivalence check found the clock pins of the SRAMs of banks 0 to 2 on
a leaf buffer of the ranking's gated clock, where the clock stage had hung
them on the nearest leaf of any tree:

::

    FAIL  equiv        5 of 6 items passed, 172 s
        fail macros: 3 of 2078 macro inputs differ from the synthesised netlist:
        g_bank[2].bank.u_sram.ram/clk, g_bank[1].bank.u_sram.ram/clk, g_bank[0].bank.u_sram.ram/clk

The ``logic`` group run also failed the ``rtl`` check (final netlist
against the RTL: 4 of 481 outputs, 2,279 of 15,276 registers' next states
and 159 of 2,078 macro inputs differ), which this record first left out;
it is taken up in `route-second.rst <route-second.rst>`_.

That breaks the final netlist's function, so gate simulation of the final
netlist fails eleven of twelve runs from every start, and power and IR drop
cannot run, since their workload fails on the final netlist. The hook-up
now takes only leaves whose source is the macro's own clock net (commit
0609a0d). Gate simulation of the synthesized netlist passes every run once
the testbench waits for the configuration reset before it judges the
register response (same commit).

The project's own checks on the final database and netlist of this pass:

::

    pass  utilization 50.3% (30915 um2 over 61458 um2) against 52%, within 4 points
    pass  core aspect 1.400:1 (width over height) against 1.4:1, within 1%
    pass  hold buffers 1944 cells, 198.4 um2, 1.08% of standard-cell area, under 10%
    pass  SLVT 1729 of 136517 standard cells (1.27%), at most 32%
    pass  16024 registers on chains, 0 of 16024 scan registers missing, 0 on two chains
    Clock report at SS: every class within the limits (307.7 ps, skew 73.4 ps)
    Clock report at FF: every class within the limits (227.4 ps, skew 63.9 ps)
    pass  reset simulation of build/pmm/6_final.v (63 s)
    pass  scan flush of build/pmm/6_final.v: 16 chains, 16024 registers, 1368 cycles, 312 s

The clock report in full is in `clock-report-first.txt <clock-report-first.txt>`_. The
300 ps insertion and 60 ps skew design targets are missed at SS (307.7 ps
and 73.4 ps), inside the 350 ps and 80 ps limits. The hand-off views were
not built from this pass.

Sign-off timing and electrical checks on this pass, from the tool's own
lines:

::

    PASS  parasitics   3 of 3 items passed
    FAIL  slack        29 of 36 items passed
        fail setup/func/SS: -0.098547 ns (at least 0), tracker.saving$_SDFFE_PP0P_/QN to
             tracker.table_sub[0][179]$_SDFF_PP0_/D; 892 of 33571 endpoints miss, by 31.14 ns in all
        fail hold/func/FF: -0.005831 ns (at least 0), scan_in[13] to stack1.pop_take[0]$_SDFF_PP0_/SI;
             2 of 33567 endpoints miss, by 0.006381 ns in all
    FAIL  electrical   1 of 13 items passed
        fail slew/func/SS: 1156 pins over; worst _195942_/A 0.6593 ns (at most 0.32)
        fail capacitance/func/SS: 16 pins over; worst _196986_/Y 30.32 fF (at most 23.04)
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 113.03 ps (at most 60), tracker.decode_hit[0][11]$_SDFF_PP0_/CLK; 31 of 16032 pins over
    PASS  sdc          23 of 23 items passed

The setup miss is the ``saving`` register's fan-out into all 1,280
per-entry update registers through ``table_open_next``, which global route
read 60 ps better than extraction does. Commit d623895 moves the copied
flag there too, so that fan-out stays, and the next pass must check it on
extracted parasitics. The worst slew is on a net where a ``BUFx2`` from
synthesis drives ten inputs, and the worst capacitance on a single
``AOI21x1`` output; the rest of those nets have not been traced.
