Integration notes
=================

Backing-PMM is delivered as one flat hard block, ``pmm``, for the GPU's
ASAP7 floorplan. It is 296.892 um wide and 213.3 um tall, takes signals on
M4 and M5 at its edges and its supply on M9 over its whole area, and runs
on two asynchronous clocks. This page tells you what the block needs from
the chip around it and how to use its views.

Figures on this page are those of release 1.1's final database, the
layout of the run record "Layout with the end-of-scene pop repair". It was
built again from synthesis on the RTL of commit 5769966, which repairs the
tiler port for pops accepted at or before an engine's op 3, and it carries
160 spare clusters in its base layers. The figures are taken from the
sign-off run on that database, a ``--record`` run at commit f37e17d, from
the block's clock report and its own checks beside that run, and from the
views that it built. Each section names which of these it uses. A figure
that release 1.1's run did not give is release 1.0.2's, and it is labelled
so. Releases 1.0 to 1.0.2 have an older layout, the final database of the
fifth pass with the ECO stage (run records "Fifth pass: inner clock nets
above the macros, slew repaired last" and "ECO stage on the fifth pass").

Release 1.1 is signed off on this database. ``make signoff`` with
``--record`` at commit f37e17d ended on 2026-12-27 in SIGNOFF PASS for
``pmm``, with 29 checks passed and antenna, rebuilt, levels, faults and
record not applicable, and the project's own checks and the views'
comparison passed beside it. Release 1.1 is commit e139421. Its release
run, from a clean checkout under the release bars, under which nothing may
be open, ended in SIGNOFF PASS with 30 checks passed and the same figures,
and every own check, the views and their comparison passed beside it (run
record "Release 1.1"). Releases 1.0, 1.0.1 and 1.0.2 each ended in SIGNOFF
PASS under those bars too (run records "Release 1.0", "Release 1.0.1" and
"Release 1.0.2"). Release 1.0.2 refuses an engine's return of a page popped at or
before that engine's op 3 and then stops switching scenes, which release
1.1 repairs. Release 1.1's views are built as release 1.0.2's are, with
models that bound the block over the drivers, loads and derates that a
parent can present. The figures of release 1.1's passing run are these:

- Setup is met with +9.4 ps at SS in ``func``, and hold with +6.4 ps at
  FF. Shift mode meets both.
- The worst slew is 0.276 ns at SS, against the 0.32 ns limit.
- The project's own clock report gives 61.6 ps of clock skew at SS and
  58.1 ps at FF, against the 80 ps limit.
- The static drop is 1.72% on ``VDD`` and 2.83% on ``VSS``, against 3%.

The routing check passes with 0 violations, 0 opens and 0 shorts. The
fakeram macros have typical timing views only, so every figure that
depends on a macro's timing or power is an estimate, and it is marked so
below.

Hand-off views
--------------

``make views`` writes the views into ``build/pmm/views/`` from the final
database. Each timing session holds one corner and one mode alone. The
comparison of release 1.1's views with the block's own timing is recorded
in the run record "Layout with the end-of-scene pop repair" (section
"Sign-off run with --record"), and the way the models are built and read
at the top in the run record "Hand-off views of release 1.0.2, read back
at the top". The 890 signal ports agree in name and direction between the
netlist, the abstract and the twelve models, and the abstract and the
models carry ``VDD`` and ``VSS`` as supply pins.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Use
   * - ``pmm.gds``
     - Final layout with fill, as sign-off read it. The kit's cells are
       merged in, and the fakeram macros are empty cells, since the kit
       has no layout for them.
     - Stream-in at the top, DRC and LVS
   * - ``pmm.lef``
     - Outline, signal pins, ``VDD`` and ``VSS`` on M9, and one
       obstruction over the whole outline on M1 to M8 and the
       threshold-voltage layers
     - Floorplan and routing of the top
   * - ``pmm_C_M_late.lib`` for each corner C (``ss``, ``ff``, ``tt``) and
       mode M (``func``, ``shift``)
     - Late timing model: the setup and hold tables of every input and
       the clock-to-output tables of the latest paths, over the
       transitions at the pins and the load, with the block's clock tree
       in every arc
     - Late paths and setup checks at the top: ``read_liberty -corner C
       -max``
   * - ``pmm_C_M_early.lib``
     - Early timing model: the same setup and hold tables, and the
       clock-to-output tables of the earliest paths
     - Early paths and hold checks at the top: ``read_liberty -corner C
       -min``
   * - ``pmm.v``
     - Final netlist with scan, clock tree, hold and spare cells, without
       fill and tap cells
     - Simulation, equivalence and flat timing
   * - ``pmm_ss.spef``, ``pmm_ff.spef``, ``pmm_tt.spef``
     - Parasitics extracted from the final layout, one file per corner.
       The kit has one set of extraction rules, so the three files are the
       same.
     - Flat timing, read with ``read_spef -path`` and the block's instance
   * - ``pmm_func.sdc``, ``pmm_shift.sdc``
     - The block's constraints for the top, one file per mode, with the
       port budgets and the written reason of every exception
     - Clocks, budgets and exceptions at the top, with the models of the
       same mode
   * - ``pmm_spares.tsv``
     - Spare-cell map: every spare with its cluster, kind, cell, origin,
       orientation, tie net and, for a flop, its clock net. Written by
       ``scripts/check_spares.py`` from the final database, and only when
       the spare check passes on it.
     - Planning a metal-only fix (see Spare cells below)

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

Sign-off checks setup at SS and hold at SS and FF. TT serves power and
clock slew. On this database setup and hold are met at every corner in
both modes. The worst setup path (+9.4 ps at SS) ends at an address pin of
a 256x64 macro, so its figure is an estimate. The worst hold path (+6.4 ps
at FF) runs from the input ``raster_retire_data[251]`` to its input
register.

Using the timing models
-----------------------

Read both models of a corner into that corner, the late one for late
paths and setup and the early one for early paths and hold, with the
constraints of the same mode, and propagate your clocks through the
block's ``clk`` and ``cfg_clk`` pins. Set a derate of 1.0 on the block's
instance, since the models carry the block's own 5% derates. For
functional timing at SS, with the block as instance ``u_pmm``::

    read_liberty -corner ss -max pmm_ss_func_late.lib
    read_liberty -corner ss -min pmm_ss_func_early.lib
    set ::pmm_corner ss
    set ::clock_tree_built 1
    read_sdc pmm_func.sdc
    set_timing_derate -cell_delay -early 1.0 [get_cells u_pmm]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_pmm]

For scan shift, read ``pmm_C_shift_late.lib``, ``pmm_C_shift_early.lib``
and ``pmm_shift.sdc`` the same way. The functional models do not stand for
shift, and the shift models do not stand for functional mode: each is
fitted to the block's timing under its own mode's constraints. Under ideal
clocks the timer takes the block's own tree out of the models' arcs, and
port slack then reads off by about the tree's delay (given under Clocks
below).

The models bound the block over the range that the specification gives
under "Timing model range": a transition of 2 to 320 ps at every data pin
and of 2 to 100 ps at ``clk`` and ``cfg_clk``, 0 to 40 fF on every
output, and a derate on the block's instance of 0.95 to 1.0 early and 1.0
to 1.05 late. Keep every pin within it. ``report_checks -fields {slew
cap}`` on the paths into and out of the block shows the transition at each
pin and the load on each output. ``make views`` compares every port's setup
and hold slack at the top, for each edge of its signal and the reset pins
included, with the block's own timing at the same transitions and loads,
at SS, FF and TT in both modes. It does so at the budget context (the
constraints' own drivers and loads) and at eight held-out contexts, from
which no model value was built, each with a derate of 1.0 and with the 5%
of the constraints on the instance, and fails if a port reads better by
more than 1 ps. Between them the held-out contexts reach every corner of
the range, in data and clock transition for the setup and hold tables and
in clock transition and load for the clock-to-output tables, and the
comparison refuses a set of contexts that leaves a corner out. The table
gives the contexts and, for release 1.1's views, the most that any row of
a context read better at the top than in the block, at SS, FF and TT in
both modes. Each context and derate holds 20,700 timed rows, and a
positive figure means that the top reads better.

.. list-table::
   :header-rows: 1

   * - Context
     - Data pins (ps)
     - Clock pins (ps)
     - Outputs (fF)
     - Derate 1.0 (ps)
     - Derate 0.95 and 1.05 (ps)
   * - ``budget``
     - constraints' driver
     - constraints' driver
     - constraints' loads
     - -0.10
     - -0.10
   * - ``fast``
     - 2
     - 2
     - 0
     - +0.03
     - +0.03
   * - ``slow``
     - 320
     - 100
     - 40
     - +0.44
     - +0.06
   * - ``inner``
     - 90
     - 30
     - 15
     - +0.14
     - +0.14
   * - ``middle``
     - 60
     - 90
     - 40
     - +0.44
     - +0.16
   * - ``fast_data``
     - 2
     - 100
     - 40
     - +0.44
     - +0.04
   * - ``slow_data``
     - 320
     - 2
     - 0
     - +0.03
     - +0.03
   * - ``fast_clock_load``
     - 2
     - 2
     - 40
     - +0.44
     - +0.03
   * - ``slow_clock_bare``
     - 320
     - 100
     - 0
     - +0.06
     - +0.06

The highest reading, +0.44 ps, is the setup check of
``raster_dispatch_data[356]`` (falling) at FF in ``func``, under the 1 ps
bar. ``fast_clock_load`` and ``slow_clock_bare`` are the clock-to-output
tables' corners at 2 ps with 40 fF and at 100 ps with 0 fF. Release
1.0.2's comparison read the other six held-out contexts only, and release
1.1's is the first to read all eight.

Each input's setup and hold values are tables over the transition at the
pin and at its clock pin, and each output's clock-to-output delays are
tables over the transition at the clock pin and the load. The tables' points
are the block's own timing at a grid of contexts: nine data transitions
from 0 to 360 ps, three clock transitions (0, 50 and 130 ps) and seven
loads from 0 to 56 fF. Between the points the timer interpolates. Each
arc's table is then moved as a whole by what the top still read better at
the budget context. There the constraints' ``BUFx4_ASAP7_75t_R`` drives
``clk`` and ``cfg_clk`` and delays the clock at the pin, by 10 to 11 ps at
SS in release 1.0.2's reading. The block's budgets count from its own
registers, which that delay moves with the rest, while the top's budgets
count from virtual clocks at a fixed latency, so the top read input setup
and output hold that much better there. In release 1.1's models the move
reaches 14.5 ps of input setup and 10.8 ps of output hold at SS, and it
leaves about that much pessimism at every other context. At a derate of
1.0 the comparison reads up to 14.6 ps of input setup and 11.0 ps of
output hold worse at the top than in the block at SS, in both modes.

The 5% derates of ``pmm_func.sdc`` and ``pmm_shift.sdc`` reach the
block's clock-to-output delays if you leave them on the instance. In
release 1.1's comparison that costs up to 34.1 ps of output setup and
32.3 ps of output hold at SS on ``raster_retire_ready[1]``, whose
clock-to-output delay is about 680 ps at 40 fF, and up to 21.1 ps at FF on
``scan_out[7]`` and 25.4 ps at TT on ``raster_retire_ready[1]``, on top of
the block's own derates. It costs nothing on the inputs, whose setup and
hold values take no derate.

Keep these limits of the models in mind:

- Each context puts one transition on every data pin and one on both
  clocks. The timer takes the slowest transition where paths from two
  pins meet, so a pin read next to slower ones can read a little worse
  in the block than its table gives. Mixed transitions were not compared.
- The clock's arrival at the block's pin is the origin of the budgets in
  the constraints for the top. A parent whose clock reaches the pin later
  than its own registers' clock must add that delay to the virtual
  clocks' latency.
- The output transition tables and the clock tree arcs
  (``min_clock_tree_path``, ``max_clock_tree_path``) are
  ``write_timing_model``'s own, over load alone and as scalars.
- Arcs through macros, and the macros' clock arrivals, rest on typical
  fakeram views derated by 10%, so they are estimates.
- The abstract carries no antenna figures, since the kit has no antenna
  rules.

Spare cells
-----------

From release 1.1 the block carries spare cells in its base layers for a
fix in the metal layers alone. The specification (Spare cells) gives the
mix of a cluster, the reasons for it and the rules that a fix must follow.
Each cluster is three rows about 2.75 um wide and holds two NAND2x1, two
NOR2x1, two INVx1, a BUFx2, an AO21x1, an AOI21x1, an OAI21x1, an AO22x1, an
XOR2x2, two SDFHx1, an ICGx2 and the TIELOx1 that ties the rest, all LVT.
Release 1.1 has 160 clusters, 2,560 spare cells in all, which are 1.79% of
its 142,990 standard cells (fill, taps and decaps aside). Every
standard cell of the block has a complete cluster within 30 um, and none
is farther than 26.89 um from one (``make check-spares``).

``pmm_spares.tsv`` lists every spare, one line each (2,560 lines), after a
comment line that names its generator and database and a header line that
names the columns. Columns are separated by tabs. Instances are named
``spare_cNNN_KIND_I`` (cluster ``NNN``, the ``I``-th cell of its kind), and
each cluster's tie net is ``spare_cNNN_tie``. The origin is the
instance's lower-left corner in um from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``cluster``
     - Cluster number, without the leading zeros of the instance name
   * - ``instance``
     - Instance name
   * - ``kind``
     - ``nand2``, ``nor2``, ``inv``, ``buf``, ``ao21``, ``aoi21``,
       ``oai21``, ``ao22``, ``xor2``, ``sdfh``, ``icg`` or ``tielo``
   * - ``cell``
     - Library cell
   * - ``x_um``, ``y_um``, ``orient``
     - Origin and orientation
   * - ``tie_net``
     - The cluster's tie net, which holds every input of the cell but a
       flop's clock
   * - ``clock_net``
     - For a flop, the leaf of the ``clk`` tree that clocks it, and ``-``
       for every other cell

To use a spare, pick the nearest cluster to the logic that you change
(sort the map by distance from the cells that the fix touches), take the
input that you need off the tie net, and connect it and the cell's output
in metal. Every spare is fixed and ``dont_touch`` in the database, so lift
``dont_touch`` on the cells and nets that the fix edits, and keep the rest.
A spare flop is clocked already and is not on a scan chain. When you use
one, give it its reset through a gate on D and stitch it into a ``clk``
chain as the specification describes, so that it is tested. The spare
clock gate is not clocked, and its clock pin must be connected to a
``clk`` leaf first. After the fix, compare the final database with this
release's in the layers that you were not allowed to change, with
sign-off's ``frozen`` check and ``base_layers``.

Pins
----

Every signal pin is a 0.024 x 0.192 um shape on the edge, on a 0.048 um
grid. North and south pins are on M5, west and east pins on M4. Spans are
measured along the edge from the lower-left corner. The spans below were
read back from release 1.1's abstract. Sign-off's ``frozen`` check finds
the outline, the pins and their order unchanged from release 1.0.2. The
north edge holds 88 pins, the south edge 656, the west edge 113 and the
east edge 33.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - North
     - M5
     - Engine 0: ``tiler_`` fields of engine 0
     - 118.764 to 147.132
   * - North
     - M5
     - ``clk`` at 148.188, ``rst_n`` at 148.716
     - centre of the edge
   * - North
     - M5
     - Engine 1: ``tiler_`` fields of engine 1
     - 149.772 to 178.092
   * - South
     - M5
     - Raster core c: its ``raster_retire_valid``, ``raster_retire_ready``,
       ``raster_retire_data``, ``raster_dispatch_credit``,
       ``raster_dispatch_valid`` and ``raster_dispatch_data`` bits
     - within 37.1c to 37.1(c+1), core 0 at the west end
   * - West
     - M4
     - ``fe_partial_*``, ``fe_overflow_*``
     - 107.868 to 180.108
   * - West
     - M4
     - ``cfg_clk`` at 32.412, ``cfg_rst_n`` at 33.276, then ``reg_``
     - 32.412 to 101.964
   * - East
     - M4
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 65.292 to 147.996

Engine ``e`` uses bits ``[13e+12:13e]`` of ``tiler_page_id`` and
``[24e+23:24e]`` of ``tiler_link_data``, and core ``c`` uses bits
``[32c+31:32c]`` of ``raster_retire_data`` and ``[46c+45:46c]`` of
``raster_dispatch_data``. Place the tiling engines north, the raster cores
south along the width in core order, and the GPU front end and the
register host west, so that the port budgets below hold.

Route nothing over the block on M1 to M8. M9 is free between the supply
stripes.

Power
-----

The supply pins are stripes on M9 over the whole height of the core, from
y = 2.151 to 211.149 um, each 2.0 um wide, ``VDD`` and ``VSS`` alternating
3 um apart, as this database's abstract gives them.

.. list-table::
   :header-rows: 1

   * - Pin
     - Stripes
     - First and last x (um, left edge)
     - Pitch (um)
   * - ``VDD``
     - 48
     - 6.0, 288.0
     - 6.0
   * - ``VSS``
     - 49
     - 3.0, 291.0
     - 6.0

The IR analysis assumes the GPU's bump sites on a 50 um grid per rail.
Measured from the block's lower-left corner, the ``VDD`` bumps stand at
x = 25 + 50i um and y = 25 + 50j um, and the ``VSS`` bumps at
x = 50 + 50i um and y = 50 + 50j um. Each bump feeds the nearest M9 stripe
of its rail at the bump's height, one point per bump, which gives
24 ``VDD`` and 20 ``VSS`` points on this database's stripes. The drop
analysis takes every instance's power on the workload below and adds to
each macro the figure that the limits give its shape, 123 mW in all. For
example, in release 1.0.2's power table a 32x46 register file drew 4.4 mW
from its Liberty view, and it gets 0.5 mW more. On this database sign-off
measured a worst drop of 12.0 mV (1.72%) on ``VDD``, at a 32x46 register
file of the dispatcher, and 19.8 mV (2.83%) on ``VSS``, against 3%
(release 1.0.2: 1.72% and 2.87%). These figures are estimates, since the
macros' share of the power rests on their typical views and the limits'
figures. The drop budget and the grid that follows from it are in the
specification (Supply drop budget). Your chip's own drop adds to the
block's, so the block's share must be counted against the chip's total.

On the testbench's sustained workload (6,898 ns at TT, 800 MHz) the block
draws 100.8 mW from its instances' Liberty views. This is the sum of what
the sign-off power check reports on this database (87.9 mW internal,
9.9 mW switching, 3.1 mW leakage). The check's own total, 123.0 mW, adds
the 22.2 mW that the limits give the 22 macros on top of their views
(4 x 2.0, 8 x 1.2, 8 x 0.5 and 2 x 0.3 mW), so plan the supply for that
total. Release 1.0.2 drew 99.7 mW, or 121.9 mW with the macros' share. The
figure is an estimate because the macros' power comes from their typical
fakeram views. In release 1.0.2 the eight 32x46 register files alone drew
35.5 mW of it. The table below gives the power check's own groups, less
the limits' 22.2 mW for the macros. Release 1.0.2's column grouped its
instance table by instance names instead (the clock network as the tree's
buffers and loads, the clock gate and its delay stage), which can put a
few cells in another group than the timer does.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Release 1.0.2 (mW)
   * - Macros (estimate)
     - 67.5
     - 67.5
   * - Sequential cells
     - 15.6
     - 15.1
   * - Clock network
     - 12.0
     - 11.3
   * - Combinational cells
     - 5.8
     - 5.8
   * - Total (of which leakage)
     - 100.8 (3.1)
     - 99.7 (3.1)

Clocks
------

``clk`` runs at 800 MHz and ``cfg_clk`` at 100 MHz. They are
asynchronous to each other, and no port path runs between them. The
block's tree places every sink, flops and macro clock pins alike, within
the 350 ps insertion limit. The block's clock report on this database
measures from the ``clk`` pin, with the budgeted port driver and without
derates. It gives the flops 235.8 to 297.0 ps at SS and 159.8 to 217.9 ps
at FF, and the macros' clock pins at most 297.4 ps at SS and 216.0 ps at
FF (estimates). The flops include the 320 spare flops, which are clocked
from leaves of the tree. The spread over all ``clk`` sinks is 61.6 ps at
SS and 58.1 ps at FF, within the 80 ps limit. ``cfg_clk`` reaches its 66
flops at 56.1 to 64.1 ps at SS and 35.7 to 42.1 ps at FF, a spread of
8.0 ps and 6.3 ps.

.. list-table::
   :header-rows: 1

   * - Sink class, ``clk``
     - Sinks
     - SS, min to max (ps)
     - FF, min to max (ps)
   * - Flops
     - 16,403
     - 235.8 to 297.0
     - 159.8 to 217.9
   * - 256x128 macros (estimate)
     - 4
     - 260.0 to 279.4
     - 182.4 to 196.0
   * - 256x64 macros (estimate)
     - 8
     - 262.6 to 296.6
     - 184.1 to 216.0
   * - 32x46 register files (estimate)
     - 16
     - 256.1 to 297.4
     - 180.0 to 212.8
   * - 64x28 macros (estimate)
     - 2
     - 262.6 to 278.5
     - 186.0 to 196.6

The models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``cfg_clk``, without derates and
without a port driver, the same in both modes. The table gives them for a
rising edge, which the clock report also measures. The ``clk`` tree
therefore reads 13.7 to 17.2 ps below the clock report at SS and 6.7 to
7.8 ps below it at FF, and the ``cfg_clk`` tree 13.7 to 15.0 ps below it
at SS. The falling-edge arcs are longer (238.7 to 303.0 ps on ``clk`` at
SS). The budget reference is the register nearest the mean arrival, with
the block's derates. The table gives both from this database's models and
constraints for the top, and the shift models measure the same reference
arrivals as the functional ones.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree (ps)
     - ``clk`` reference, early and late (ps)
     - ``cfg_clk`` tree (ps)
     - ``cfg_clk`` reference (ps)
   * - SS
     - 222.1 to 280.2
     - 230.7, 268.4
     - 42.4 to 49.1
     - 41.5, 50.0
   * - FF
     - 153.1 to 210.1
     - 165.7, 191.6
     - 29.8 to 35.8
     - 30.1, 35.5
   * - TT
     - 176.6 to 233.1
     - 187.7, 217.3
     - 34.0 to 40.1
     - 34.0, 40.5

The GPU balances its blocks to 350 ps. The port budgets count from the
block's mean register arrival, so balance ``clk`` so that this arrival
(249.6 ps after the pin at SS, the midpoint of the reference's early and
late arrival without a port driver) lines up with the registers across
each interface, not the latest sink. With the budgeted port driver, as
sign-off times it, the block's port registers get their clock at 264.9 ps
at SS on average. A tree builder that balances to the model's
``max_clock_tree_path`` (280.2 ps at SS), as OpenROAD's does, puts the
block's mean arrival about 30 ps ahead of the registers that it balances
it with. Allow for that in the top's tree. ``cfg_clk`` needs no balancing
against ``clk``.

Port budgets
------------

The budgets are those of release 1.1's ``pmm_func.sdc`` and
``pmm_shift.sdc``. Every input and output delay counts from the clock
arrival at the register nearest the block's mean, and its minimum is 0.
The uncertainty is 30 ps for setup and 8 ps for hold. Every input is
driven by a ``BUFx4_ASAP7_75t_R``. Every output comes from a register,
and no path runs from an input to an output.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input and output delay
     - Load
   * - North
     - ``tiler_``
     - ``clk``
     - 500 ps
     - 5 fF
   * - South
     - ``raster_``
     - ``clk``
     - 680 ps
     - 20 fF
   * - West
     - ``reg_``
     - ``cfg_clk``
     - 560 ps
     - 10 fF
   * - West
     - ``fe_`` (outputs)
     - ``clk``
     - 560 ps
     - 10 fF
   * - East
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 250 ps in ``func``, 2 ns in ``shift``
     - 10 fF
   * - East
     - ``scan_in[15]``, ``scan_out[15]``
     - ``cfg_clk``
     - 2 ns
     - 10 fF

In ``shift`` the ``tiler_`` outputs take 10 fF, and every other load is as
in ``func``.

``rst_n`` and ``cfg_rst_n`` are asynchronous. Each enters only its own
domain's two-flop synchronizer, so each has a bound of 1.25 ns with
``set_max_delay -ignore_clock_latency`` and no hold check. The crossings
between ``clk`` and ``cfg_clk`` inside the block (the register port's
request and done levels through two-flop synchronizers, and the fields
that they qualify) have the same bound in both directions and no hold
check. If you time the block flat, keep these bounds. Do not declare the
two clocks as clock groups or as false paths between each other, since
that removes the bound.

``pmm_func.sdc`` and ``pmm_shift.sdc`` give the budgets against virtual
clocks ``clk_registers`` and ``cfg_clk_registers``, whose latency is the
reference's early and late arrival at the corner that you name. Set the
Tcl variable ``pmm_corner`` to ``ss``, ``ff`` or ``tt`` before you read
them (``ss`` if you do not), and read them again when you change corner.
Output budgets read that way are stricter than at sign-off. The virtual
clock captures a setup check at the reference's early arrival without a
port driver (230.7 ps at SS), where sign-off's port registers get their
clock at 264.9 ps on average. In release 1.1's comparison at the budget
context, with a derate of 1.0 on the instance, output setup slack at SS
read 10.5 to 12.1 ps lower at the top than in the block's own timing,
which equals sign-off's, on the ``clk`` outputs and the scan outputs, and
10.3 to 10.5 ps lower on the ``reg_`` outputs (5.2 to 6.5 ps and 5.1 to
5.2 ps at FF). That is about the delay of the budgeted clock driver at the
block's pins, which the virtual clocks do not see (run record "Hand-off
views of release 1.0.2, read back at the top", section "Where the
pessimism lies").

Modes and scan
--------------

The block has two modes. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1, ``rst_n`` and ``cfg_rst_n`` are held at 1 and both
clocks run at 10 ns. Clock gates take ``scan_en`` as their test enable, so
every register shifts.

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, with 16,141
registers in all. No chain crosses a clock domain, and the eight
synchronizer stages (both flops of each ``pmm_sync`` and the first two
stages of each ``pmm_reset_sync``) are on no chain. From release 1.1 the
spare flops (two in each spare cluster, 320 in all) are on no chain
either, and hold 0. The table gives the chains of this database's final
netlist, as ``make scan-flush`` traced and measured them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Output
   * - 0
     - ``clk``
     - 1,071
     - inverted
   * - 1 to 14
     - ``clk``
     - 1,072 each
     - as shifted in
   * - 15
     - ``cfg_clk``
     - 62
     - as shifted in

To shift, hold ``scan_en`` high and both resets high, run both clocks at
10 ns or slower, and present each chain's bits on ``scan_in[k]`` before
the rising edge. A bit appears on ``scan_out[k]`` after as many edges as
its chain has registers. Every stage is an ``SDFHx1``, which has only
``QN``, so the chain's own inverters decide its polarity, as given in the
table. ``make scan-flush`` shifts a pattern through every chain of the
final netlist and checks it. On this database it passes on all 16 chains
in 1,397 cycles, and ``make check-cells`` finds the same chains in the
routed database, with 0 of the 16,141 scan registers missing and none on
two chains.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized into its own domain in assertion and in release. Hold each
low for at least 40 ns with both clocks running. The interface document
(Backing-PMM interface, section "Resets") specifies what each reset does,
and the table below follows it. On this database's final netlist the
four-state reset simulation finds no unknown control output after reset
(430 ``clk`` and 51 ``cfg_clk`` cycles).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears in the block
     - After release
   * - ``rst_n``
     - Every ``clk`` register: both free lists, every record, the
       tracker, the dispatcher's queues and credits, ``LOW_WATER`` (to
       512) and the error and event counters. Within 3 edges of the fall
       every ready and valid output is low.
     - The block fills both free lists and clears every record in 256
       cycles, then raises its ready outputs, with slot 0 binning scene 0
       and every credit count at 4
   * - ``cfg_rst_n``
     - The configuration side of the register port. ``reg_ack`` falls
       within 3 ``cfg_clk`` cycles. The core keeps running and its
       registers keep their values.
     - Nothing to wait for
   * - Both together, at power-up among other times
     - As each alone
     - As for ``rst_n``. Release ``rst_n`` at least 50 ns after
       ``cfg_rst_n`` has fallen (Backing-PMM interface, section "Resets"),
       or a register request from before the resets, at power-up one that
       no host made, can take effect after them.

After either reset has ended, you may raise ``reg_req`` in the first
``cfg_clk`` cycle.

``rst_n`` forgets every page and record that the block held. You must
therefore drive the same ``rst_n`` into the logic outside that holds
them: the raster cores' tile work, dispatch receivers and retire senders,
and the tiling engines' pop, link and page state. A core that keeps
tiles, or an engine that keeps a page or a pending link across the reset,
would later retire or link a page that the block has handed out again.

A register access that ``rst_n`` interrupts is either answered with
``reg_error`` and zero data after the reset, if the core had taken it, or
completed normally after the reset. It is never performed twice. A write
that ``cfg_rst_n`` interrupts may or may not take effect, and it can take
effect twice if ``reg_req`` is still high when the reset ends.

Register port
-------------

The register port is a four-phase handshake on levels in the ``cfg_clk``
domain, with a 12-bit byte address and 32-bit data, as the RTL of commit
5769966 implements it. You raise ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable, the block raises ``reg_ack`` with
``reg_error`` and ``reg_rdata``, you lower ``reg_req``, and the block
lowers ``reg_ack``. An access takes about 8 ``cfg_clk`` cycles. A host
that registers ``reg_req`` from ``reg_ack`` completes one every 7
``cfg_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x504D, version 1 and ``MACROTILES`` (32)
   * - 0x004
     - ``STATUS``
     - RO
     - Fill done, slot states, save and partial render in progress, scene
       number of the binning slot
   * - 0x008
     - ``LOW_WATER``
     - RW
     - Low-water mark, 13 bits, reset value 512
   * - 0x00C
     - ``FREE_COUNT``
     - RO
     - Free pages of each slot
   * - 0x010, 0x014
     - ``ERRORS_A``, ``ERRORS_B``
     - RO, a write clears
     - Four saturating error counters each
   * - 0x018
     - ``EVENTS``
     - RO
     - Partial-render and overflow event counts
   * - 0x100 + 4m
     - ``MACROTILE[m]``
     - RO
     - Live pages, pending tiles and flags of macrotile m, for m below 32

An address outside the table, an address that is not a multiple of 4, or a
write to a read-only register is answered with ``reg_error`` and has no
effect. The fields of each register are given in the interface document
(Backing-PMM interface, section "Register port"), and the timing of an
access in the register port page (Register port and resets, section
"Normal access").
