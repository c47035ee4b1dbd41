Integration notes
=================

Backing-PMM is delivered as one flat hard block, ``pmm``, for the GPU's
ASAP7 floorplan. It is 296.892 um wide and 213.3 um tall, takes signals on
M4 and M5 at its edges and its supply on M9 over its whole area, and runs
on two asynchronous clocks. This page tells you what the block needs from
the chip around it and how to use its views.

Figures on this page come from the final database of the second routed
pass (commit 3fc9497) and from the sign-off run on it, as recorded in the
run records "Second routed pass and the first whole sign-off run" and
"Hand-off views of the second routed pass, read back at the top". That
database is not signed off (setup -12.5 ps at SS, hold -0.9 ps at FF,
clock skew and IR drop are open, as the project overview lists under
"Closed and open"), and the views will be built again from the released
database. The fakeram
macros have typical timing views only, so every figure that depends on a
macro's timing or power is an estimate, and it is marked so below.

Hand-off views
--------------

``make views`` writes the views into ``build/pmm/views/`` from the final
database, each model in an OpenROAD session that holds its own corner
alone.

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
   * - ``pmm_ss.lib``, ``pmm_ff.lib``, ``pmm_tt.lib``
     - Timing model at one corner, functional mode, with the block's clock
       tree in every arc
     - Timing of the top
   * - ``pmm.v``
     - Final netlist with scan, clock tree and hold cells, without fill
       and tap cells
     - Simulation, equivalence and flat timing
   * - ``pmm_ss.spef``, ``pmm_ff.spef``, ``pmm_tt.spef``
     - Parasitics extracted from the final layout, one file per corner.
       The kit has one set of extraction rules, so the three files are the
       same.
     - Flat timing, read with ``read_spef -path`` and the block's instance
   * - ``pmm_func.sdc``, ``pmm_shift.sdc``
     - The block's constraints for the top, one file per mode, with the
       port budgets and the written reason of every exception
     - Clocks, budgets and exceptions at the top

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
clock slew.

Using the timing models
-----------------------

Propagate your clocks through the block's ``clk`` and ``cfg_clk`` pins.
Under ideal clocks the timer takes the block's own tree out of the
models' arcs, and port slack then reads about 300 ps off.

The models' setup and hold values carry the block's own derates (5% on
cells and nets, 10% on the macros) and no common-path credit. Their
clock-to-output arcs are written without derates, so derate the block's
instance at the top as you derate any cell. ``pmm_func.sdc`` keeps the
5% early and late derates for that reason.

Each model was written from constraints without a port driver, since the
tool counts the clock port's driver into every arc. Your own clock net
then drives the pin as in the chip.

Keep these limits of the models in mind:

- A model has one clock-to-output table per output edge, taken from the
  latest path. The earliest path to an output is then that table with the
  early derate, so hold at the top can read up to 25 ps (SS) and 11.5 ps
  (FF) more slack on an output than the block's own timing gives.
- The setup and hold values are scalars, taken with an ideal input slew.
  A slow driver at the top costs about 5 ps more than they show.
- Each output carries a pin capacitance (up to 8.4 fF) that the timer adds
  to your load, so output arcs read up to about 10 ps slow.
- Scan shift is not modelled. Time it flat, or take its budgets from
  ``pmm_shift.sdc``.
- Arcs through macros, and the macros' clock arrivals, rest on typical
  fakeram views derated by 10%, so they are estimates.
- The abstract carries no antenna figures, since the kit has no antenna
  rules.

Pins
----

Every signal pin is a 0.024 x 0.192 um shape on the edge, on a 0.048 um
grid. North and south pins are on M5, west and east pins on M4. Spans are
measured along the edge from the lower-left corner.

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
3 um apart.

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
x = 50 + 50i um and y = 50 + 50j um. Each bump feeds the nearest M9
stripe of its rail at the bump's height, one point per bump: 24 ``VDD``
and 20 ``VSS`` points. The drop analysis draws each macro's power from
its Liberty view (the 32x46 register files at 4.4 mW each, for example)
and adds the limits' 0.5 mW a macro. The drop budget and the grid that
follows from it are in the specification (Supply drop budget);
the grid above was measured at 1.80% on ``VDD`` and 2.85% on ``VSS``
against 3%, rebuilt on the second pass's routed database. Your chip's own
drop adds to the block's, so the block's share must be counted against the
chip's total.

On the testbench's sustained workload (6,898 ns at TT, 800 MHz) the block
drew 121.3 mW, an estimate because the macros' power comes from their
typical fakeram views.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Macros
     - 89.7
   * - Sequential cells
     - 15.1
   * - Clock network
     - 10.7
   * - Combinational cells
     - 5.7
   * - Total (of which leakage)
     - 121.3 (3.1)

Clocks
------

``clk`` runs at 800 MHz and ``cfg_clk`` at 100 MHz. They are
asynchronous to each other, and no port path runs between them. The
block's tree places every sink, flops and macro clock pins alike, within
the 350 ps insertion limit: 313.0 ps at most at SS and 235.5 ps at FF from
the ``clk`` pin, with the budgeted port driver and without derates.

The models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``cfg_clk``, without derates and
without a port driver. The budget reference is the register nearest the
mean arrival, with the block's derates.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree (ps)
     - ``clk`` reference, early and late (ps)
     - ``cfg_clk`` tree (ps)
     - ``cfg_clk`` reference (ps)
   * - SS
     - 210.1 to 296.2
     - 226.0, 262.5
     - 41.8 to 49.5
     - 41.6, 49.8
   * - FF
     - 148.0 to 227.7
     - 162.8, 189.2
     - 29.7 to 35.8
     - 30.2, 36.0
   * - TT
     - 168.8 to 249.9
     - 183.9, 213.6
     - 33.7 to 40.3
     - 33.9, 40.6

The GPU balances its blocks to 350 ps. The port budgets count from the
block's mean register arrival, so balance ``clk`` so that this arrival
(about 244 ps after the pin at SS without a port driver) lines up with the
registers across each interface, not the latest sink. A tree builder
that balances to the model's ``max_clock_tree_path`` (296.2 ps at SS), as
OpenROAD's does, puts the block's mean arrival about 50 ps ahead of the
registers that it balances it with. Allow for that in the top's tree.
``cfg_clk`` needs no balancing against ``clk``.

Port budgets
------------

Every input and output delay counts from the clock arrival at the register
nearest the block's mean, and its minimum is 0. The uncertainty is 30 ps
for setup and 8 ps for hold. Every input is driven by a
``BUFx4_ASAP7_75t_R``. Every output comes from a register, and no path
runs from an input to an output.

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
Output budgets read that way are up to 36.5 ps (SS) stricter than at
sign-off, which captures at the reference's late arrival.

Modes and scan
--------------

The block has two modes. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1, ``rst_n`` and ``cfg_rst_n`` are held at 1 and both
clocks run at 10 ns. Clock gates take ``scan_en`` as their test enable, so
every register shifts.

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. No chain
crosses a clock domain, and the eight synchronizer stages (both flops of
each ``pmm_sync`` and the first two stages of each ``pmm_reset_sync``) are
on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Output
   * - 0 to 6, 8 to 13
     - ``clk``
     - 1,064 each
     - as shifted in
   * - 7, 14
     - ``clk``
     - 1,065 each
     - inverted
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
final netlist and checks it.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized into its own domain in assertion and in release. Hold each
low for at least 40 ns with both clocks running.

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
that ``cfg_rst_n`` interrupts may or may not take effect.

Register port
-------------

The register port is a four-phase handshake on levels in the ``cfg_clk``
domain, with a 12-bit byte address and 32-bit data. You raise ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` with ``reg_error`` and ``reg_rdata``, you lower
``reg_req``, and the block lowers ``reg_ack``. An access takes about 8
``cfg_clk`` cycles. A host that registers ``reg_req`` from ``reg_ack``
completes one every 7 ``cfg_clk`` cycles.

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
