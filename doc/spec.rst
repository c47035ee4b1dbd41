Backing-PMM specification
=========================

Backing-PMM is the parameter memory manager and tile scheduler of a
tile-based deferred-rendering GPU. It hands parameter-buffer pages to two
tiling engines, counts the tiles that reference each page, returns a page to
its scene's free list when the raster cores have retired it, tracks pages and
pending tiles per macrotile, starts partial renders when a free list runs low,
and dispatches tile IDs to eight raster cores. It is one flat block, ``pmm``,
in ASAP7 at 800 MHz, with 22 SRAM macros.

What the block does at its ports and registers is given in the interface
document, which is the reference for verification. This document gives the
structure behind it: units, pipelines, sizes, floorplan, clocks, power and
test. The unit pages (record path, free stacks, scheduling, register port)
give each unit's pipeline in detail.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Tiler port
     - ``pmm_tiler_port``
     - Pop and page-response channels, link input queues, slot and range
       checks, end-of-binning notices, overflow event
   * - Free stacks
     - ``pmm_free_stack`` (x2)
     - Per slot two 256x128 banks, a top-of-stack cache in flops, the free
       count and the initial fill
   * - Retire admission
     - ``pmm_retire_port``
     - Eight retire input registers under the south pins, bank decode,
       read-slot reservation and ``raster_retire_ready``
   * - Update crossbar
     - ``pmm_update_xbar``
     - Admitted retires and the two link streams to the eight record banks by
       ``page[2:0]``, with each bank's arbiter
   * - Record banks
     - ``pmm_record_bank`` (x8)
     - One 256x64 bank each, the coalescing queue, the read-modify-write
       pipeline, the write-back buffer with full-word forwarding, the
       pending-push and tracker-update queues
   * - Macrotile tracker
     - ``pmm_tracker``
     - Scene and slot control, binning counters in flops, two 64x28 macros,
       low-water trigger
   * - Ranking
     - ``pmm_rank``
     - Pipelined compare-exchange network that picks the top four
       macrotiles by live pages
   * - Tile dispatcher
     - ``pmm_dispatcher``
     - Eight two-port 32x46 queues, credit counters, dispatch registers
   * - Register port
     - ``pmm_reg_bridge``, ``pmm_regs``
     - Four-phase handshake into the ``clk`` domain, registers and counters
   * - Wrappers
     - ``pmm_sram_256x128``, ``pmm_sram_256x64``, ``pmm_sram_64x28``,
       ``pmm_rf_32x46``, ``pmm_clock_gate``, ``pmm_sync``,
       ``pmm_reset_sync``
     - Kit macros, the clock-gate cell and synchronizers

The signals between units are listed on the unit connections page.

Page path
---------

A record is 16 bits: a 9-bit count, the 6-bit owning macrotile and the sealed
flag. The bank of page ``p`` is ``p[2:0]``, its word ``p[12:5]`` and its
record within the word ``p[4:3]``, so consecutive pages fall in different
banks and pages 8 apart within an aligned block of 32 share a word. The fakeram macros have no write mask,
so every record write replaces the four records of its word. Updates are
therefore merged and forwarded by word address, never by page alone.

A bank has one port, so an update that misses the write-back buffer takes a
read slot and later a write slot. Eight banks give four such updates per cycle
against the three that the block must sustain, a margin of a third. Pops hand
out pages in ascending order after reset, so an engine's links meet the banks
in rotation and each word again every eighth page, and most links hit a word
that is still in flight or buffered and need no read.

The retire pipeline sets the retire-to-push limit:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - t
     - Retire accepted, already in its input register under the south pins
   * - t+1
     - Read address at the bank, through that bank's arbiter
   * - t+2
     - Read data registered beside the macro
   * - t+3
     - Count update, zero detect, forwarding and record merge written to the
       macro or the write-back buffer, push registered beside the bank
   * - t+4
     - Push in the slot stack's input register
   * - t+5
     - Page in the stack cache and the free count
   * - t+7
     - Limit

The two spare edges cover a reserved read slot that waits behind one or two
earlier updates. Admission at the port enforces this: a retire is accepted
only once its bank has reserved that slot and a push slot for it. The
forwarding, count update, zero detect and record merge lie between the read
data register and the macro's write port in one period, and this is the
first path to read in every timing report.

The pop pipeline takes the page from the top-of-stack cache in the cycle
after acceptance, so a pop returns its ID in 2 cycles, or 3 when a response
waits behind an earlier one, against the limit of 4.

Scenes and scheduling
---------------------

Each slot is binning, rendering or idle. When both engines have sent scene
fully binned and their links have drained, the binning counters are saved
into the slot's 64x28 macro in index order over 64 cycles, and the slot
renders. The next scene bins in the other slot once that slot is idle. A
rendering slot is idle again only when every macrotile has been dispatched,
every tile sent, every pending-tile count is zero and its free list is full,
so a scene that links no page still dispatches every tile before its slot is
reused.

The partial-render trigger is a level, not an edge. While the free count is
at or below the mark, a new ranking starts whenever the previous picks have
been dispatched and some macrotile qualifies, so binning can always make
progress when a fully binned macrotile holds pages, and the ranking's clock
stays gated while none does.

The ranking follows the compare-exchange style of "Bitonic Sorter in Verilog:
Sorting Network with Code" (section "Stage and comparator count"). Groups of
eight are sorted, and a merge tree keeps the top four. It reads all
``MACROTILES`` counters at once, is registered every two compare stages and
is clock-gated while idle.

Size
----

``MACROTILES`` is 32 to 64. It was planned at 64 and was set after the
first synthesis to the value whose cell count comes nearest the estimate of
50,000 cells. Synthesis gave 145,498 logic cells at 64, 133,526 at 48 and
113,183 at 32, so ``MACROTILES`` is 32. The planned size is corrected to the
measured one: in release 1.1 (the tiler port of commit 5769966) the flat
synthesis gives 118,277 logic cells and 16,149 flip-flops, 2.4 times the
estimate, with the function unchanged.
The macrotile fields stay 6 bits wide whatever its value.

The flow synthesizes ``pmm`` flat, so its netlist does not tell the units
apart. ``make unit-size`` synthesizes the same RTL with the flow's settings
but keeps each unit as its own module, and writes ``reports/unit_size.txt``
in the build folder. Logic cells leave out buffers, ties and macros, as the
size check counts them. The figures below are from the synthesis of
release 1.1.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Logic cells
     - Share
     - Flip-flops
     - Macros
   * - Record banks
     - ``pmm_record_bank``
     - 8
     - 50,126
     - 41.6%
     - 8,119
     - 8
   * - Macrotile tracker
     - ``pmm_tracker``
     - 1
     - 33,046
     - 27.4%
     - 3,837
     - 2
   * - Ranking
     - ``pmm_rank``
     - 1
     - 15,189
     - 12.6%
     - 1,424
     - 0
   * - Free stacks
     - ``pmm_free_stack``
     - 2
     - 9,823
     - 8.1%
     - 1,120
     - 4
   * - Tile dispatcher
     - ``pmm_dispatcher``
     - 1
     - 3,002
     - 2.5%
     - 548
     - 8
   * - Retire admission
     - ``pmm_retire_port``
     - 1
     - 2,833
     - 2.3%
     - 312
     - 0
   * - Tiler port
     - ``pmm_tiler_port``
     - 1
     - 2,433
     - 2.0%
     - 465
     - 0
   * - Update crossbar
     - ``pmm_update_xbar``
     - 1
     - 2,232
     - 1.9%
     - 118
     - 0
   * - Register port
     - ``pmm_regs``, ``pmm_reg_bridge``
     - 1 each
     - 1,892
     - 1.6%
     - 377
     - 0
   * - Top level (reset synchronizers)
     - ``pmm``
     - 1
     - 22
     - 0.0%
     - 6
     - 0
   * - Sum of the units
     -
     -
     - 120,598
     - 100%
     - 16,326
     - 22
   * - Flat synthesis (``make synth``)
     -
     -
     - 118,277
     -
     - 16,149
     - 22

The record banks (their coalescing queues, write-back buffers and
link-effect queues), the tracker's per-macrotile update logic and the
ranking network hold 82% of the logic cells and of the flip-flops. One
record bank comes to about 6,270 logic cells and 1,015 flip-flops. The sum
of the units is 2.0% above the flat netlist in logic cells and 1.1% in
flip-flops, because constants and unused outputs are not propagated across a
kept unit boundary. Read the table for the split between units and the flat
netlist for the size of the block.

Floorplan
---------

Utilization is measured on the final layout, so the core is sized from the
expected final standard-cell area, not from the first netlist. Scan flops,
the clock tree, hold cells and repair add 15 to 25% to the synthesized area,
and the flow takes 22%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 4 x fakeram_256x128 (16.72 x 84 um)
     - 5,618
   * - 8 x fakeram_256x64 (16.72 x 42 um)
     - 5,618
   * - 8 x fakeregfile_32x46 (6.08 x 16.8 um)
     - 817
   * - 2 x fakeram7_64x28 (14.63 x 6 um)
     - 176
   * - Macros
     - 12,229
   * - Standard cells, synthesized at ``MACROTILES`` 32
     - 15,207
   * - Standard cells, final (synthesized plus 22%)
     - 18,553
   * - Core at 52% utilization
     - 59,190

A core 1.4 times as wide as tall then measures 288 x 206 um. The plan had
assumed 11,000 um2 of final cells and a core of 250 x 179 um, but the first
netlist came out near twice that estimate. The figure is derived again from
the first routed run.

Every fakeram has its pins on its left edge on M4 and its supply on M4
stripes, so macros are placed as R0 (pins west) or MY (pins east) and never
rotated. They stand in pairs with their pin edges facing a shared channel of
about 20 um that holds their logic.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North band, centre
     - Slot 0 and slot 1 stacks side by side, each a facing pair of 256x128
       macros flush with the north edge, with the tiler port between the
       pairs under its pins
   * - North band, west
     - Tracker counters, ranking network and the two 64x28 macros, next to
       the event pins
   * - Middle band
     - Eight 256x64 macros in four facing pairs across the width, each
       pair's arbiters, queues and read-modify-write logic in its channel
   * - South band
     - Retire input registers and admission under the south pins, the
       dispatcher, eight 32x46 register files along the south edge, each
       below its core's pins
   * - West edge
     - Register port, bridge and event outputs

Links run straight down from the tiler port to the bank channels, retires
straight up from the south registers, and pushes up to the stacks in the
centre, so no path crosses the die twice. The farthest push runs about 130
um, and it has a cycle of its own.

Raster-core pins are grouped per core, core 0 at the west end. ``clk`` and
``rst_n`` enter at the centre of the north edge, the register port and
``cfg_clk`` on the west edge and the scan ports on the east edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Sinks
   * - Core
     - ``clk``
     - 1.25 ns
     - 10 ns
     - Every unit but the register port's configuration side, and 30 macro
       clock pins
   * - Configuration
     - ``cfg_clk``
     - 10 ns
     - 10 ns
     - Configuration side of the register port

The two clocks are asynchronous. The crossings are the register-port
request and done levels, each through a two-flop synchronizer, the fields
that they qualify, and the two reset pins. A configuration reset holds the
request level low, which the core side sees as the end of an access. A core
reset leaves a core-side flag that marks an issued access, so an access is
never replayed, and an issued access that the reset interrupts is answered
with ``reg_error``. No in-reset state crosses, because the configuration side
would learn of a core reset up to 37 ns late and would then answer a request
with an error where the interface requires it to wait. Every crossing has ``set_max_delay`` of 1.25 ns with
``-ignore_clock_latency`` and ``set_false_path -hold``, and there are no clock
groups.

The ``clk`` tree is built for an insertion delay of at most 300 ps at SS,
against the limit of 350 ps to every sink, and a skew of at most 60 ps,
against the limit of 80 ps. The 30 macro clock pins load 25 fF each, so they
are taken off the net before the tree is built and driven from their own
leaf buffers on the register tree afterwards, balanced to the flops' mean
arrival. An early macro clock would cost the record write path, so macro
inputs get their 50 ps of hold from delay cells (``HB3xp67``, ``HB4xp67``)
instead. Clock trunks take a non-default rule of double spacing.

The tree is built from SLVT buffers (``BUFx16f`` at the root down to
``BUFx4``) over clusters of up to 30 flops within 20 um, and its root
buffers stand beside the ``clk`` pin, so the port's driver sees a short wire
and the root buffer drives the trunk to the core's centre. An LVT tree with
the tool's own clusters had nine stages and 435 ps of insertion at SS.

The ranking network's clock gate drives its 1,424 registers through a branch
that the tree builder balances on its own, and that branch came out 10 ps
early on average. After the tree, the flow compares the mean arrival of the
gated registers with that of the free ones at SS and puts a ``BUFx4`` ahead
of the gate while the gated branch is more than 5 ps early.

Each reset is synchronized into its own domain by ``pmm_reset_sync`` in
assertion and release, and every register has a synchronous reset because
ASAP7 scan flops have no asynchronous reset. Ready and acknowledge registers
are cleared from the synchronizer stage one cycle ahead of the logic, so no
port accepts a transfer at the edge where the logic behind it enters reset.
Every clock gate is enabled while its domain is in reset.

Timing model range
------------------

The block's timing models are built and compared over the context below,
at SS, FF and TT and in both modes. The parent must keep every pin of the
block within it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Reason
   * - Transition at every input but ``clk`` and ``cfg_clk``
     - 2 ps to 320 ps
     - The fastest output transition in any table of the kit's Liberty is
       4.9 ps at SS, 3.1 ps at FF and 3.8 ps at TT, and 320 ps is the slew
       limit.
   * - Transition at ``clk`` and ``cfg_clk``
     - 2 ps to 100 ps
     - The parent must deliver both clocks within 100 ps at every corner.
       Its tree is held to the 60 ps clock-pin limit at TT that the
       block's own tree meets, and the kit's clock buffers turn that into
       about 82 ps at SS (the SLVT ``BUFx16f`` switches 1.33 to 1.37
       times slower there).
   * - Load on every output
     - 0 fF to 40 fF
     - Twice the largest budget load (20 fF on the ``raster_`` outputs)
   * - Derate on the block's instance
     - early 0.95 to 1.0, late 1.0 to 1.05
     - The models carry the block's own 5% derates, so a parent sets
       1.0. The constraints for the top keep 5% on every cell, which then
       reaches the block's clock-to-output delays as pessimism.

The transitions are those at the block's pins, with the clock's arrival
at the pin as the origin of the budgets of the constraints for the top.

Power
-----

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps
that also cross every macro's M4 supply stripes, and an M8 and M9 mesh that
carries the block's supply pins on M9. The supply is fed at the GPU's bump
sites, a 50 um grid per rail. Measured from the block's lower-left corner,
the VDD bumps stand at x = 25 + 50i um and y = 25 + 50j um, and the VSS bumps
at x = 50 + 50i um and y = 50 + 50j um, so the two rails alternate on the
diagonal. Each bump feeds the nearest M9 strap of its rail at the bump's
height, one point per bump, which is the pessimistic case for a bump pad
that covers several straps. Static IR drop is held to 3% per rail with the
macros at their stated power.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each (mW)
     - Total (mW)
   * - fakeram_256x128
     - 4
     - 2.0
     - 8.0
   * - fakeram_256x64
     - 8
     - 1.2
     - 9.6
   * - fakeregfile_32x46
     - 8
     - 0.5
     - 4.0
   * - fakeram7_64x28
     - 2
     - 0.3
     - 0.6

Cells are LVT, with SLVT only in the clock tree and where timing needs it,
at most 32% of cells.

Supply drop budget
~~~~~~~~~~~~~~~~~~

The supply enters at the bump sites given above, one point on an M9 strap per
bump, and reaches a cell or a macro pin through the levels in the table. Their
drops add, so the limit of 3% of 0.7 V, 21 mV per rail, is shared between
them. The same shares hold for VDD and VSS. A cell ends on the M1 and M2
rails, and a macro ends on its own M4 stripes, so each load uses only one of
the last two rows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share (mV)
     - Grid that meets it
   * - Bump feed and spreading in M9 and M8, to the M8 strap over the load
     - 15.5
     - M9 (vertical) and M8 (horizontal) straps 2.0 um wide, VDD and VSS
       alternating at 1.0 um spacing, 6 um pitch per rail, a VDD strap
       centred on the first VDD bump row and column; 17 x 18 cuts at
       0.114 um pitch at each crossing
   * - M8 to M7
     - 0.5
     - M7 straps 0.544 um wide at 10.8 um pitch per rail; 18 x 5 cuts at
       0.114 um pitch under each M8 strap
   * - M7 to M6
     - 1.5
     - M6 straps 0.288 um wide at 5.4 um pitch per rail; 4 x 7 cuts at
       0.078 um pitch at each M7 crossing
   * - M6 to M5
     - 1.0
     - M5 straps 0.12 um wide at 5.4 um pitch per rail; 2 cuts at each M6
       crossing
   * - M5 to the M1 and M2 rails (cells)
     - 2.5
     - Rails 0.018 um wide every 0.54 um; a V2 to V4 stack at every M5
       crossing
   * - M5 to the M4 stripes (macros)
     - 2.5
     - Own M5 straps (0.12 um, 0.96 um pitch per rail) over each
       ``fakeregfile_32x46`` and ``fakeram7_64x28``, own M7 straps
       (0.544 um, 3.04 um pitch) over each register file and own M6 straps
       (0.544 um, 2.0 um pitch) over the 64x28 macros; the large SRAMs use
       the core's M5 straps

The mesh takes most of the limit because M9 and M8 are thin (0.4 ohm per
square at sign-off) and a whole bump's current enters at one point. A 2.0 um
strap is the widest that the kit allows, and 1.0 um is the smallest spacing
between such straps, so M8 and M9 cannot carry more metal for either rail.
The mesh share is set by the rows at the south edge, which lie 50 um below
the first VSS bump row. Away from that edge the mesh takes 7 to 9 mV, and
the levels below may then take more than their row shows, as long as the
part below M8 stays within 5.5 mV.

M8 and M9 carry no signals, so the mesh costs no routing, and the core's M5,
M6 and M7 straps are the same as before. The macros' own straps do cost
tracks. Over each register file the M5 straps block about 70 of its 126 M5
tracks and the M7 straps about 40 of its 95 M7 tracks, which the south-edge
pins routed over the register files must share (the busiest used 45 M5 and
18 M7 tracks in the second routed pass). Over the 64x28 macros the M6 straps
block about two thirds of the M6 tracks.

The figures below are those of the worst pins in the sign-off drop check of
this grid, rebuilt on the database of the second routed pass (commit 3fc9497).
Each level is read at the nearest grid node of each layer above the pin.

.. list-table::
   :header-rows: 1

   * - Pin
     - Mesh
     - M8 to M5
     - M5 to load
     - Total (mV)
   * - VSS, cell ``macro_clock_buffer_15`` by ``dispatcher.core[7]``
     - 13.4
     - 0.9
     - 5.4
     - 19.7
   * - VSS, ``dispatcher.core[0].queue.regfile``
     - 15.3
     - 3.0
     - 0.7
     - 19.0
   * - VDD, ``tracker.merge.slot[0].counts.ram``
     - 8.1
     - 2.9
     - 1.5
     - 12.5
   * - VDD, ``dispatcher.core[2].queue.regfile``
     - 7.1
     - 3.6
     - 1.3
     - 11.9

Note that the clock buffer by ``dispatcher.core[7]`` takes 5.4 mV in its
rails, over their share, because its row ends at the register file's halo
4.3 um past the last M5 strap that reaches the row. The total still holds.

Test
----

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, both
resets are held inactive and both clocks run at 10 ns. There are 16 scan
chains. Chains 0 to 14 hold the ``clk`` registers, balanced in length, and
chain 15 holds the ``cfg_clk`` registers, so no chain crosses a clock domain
and no lockup latch is needed. Synchronizer stages are not scanned. Clock
gates take ``scan_en`` as their test enable.

Spare cells
-----------

A functional fix after tape-out is made in the metal layers alone, on gates
and flops that were placed in the base layers from the start. The block
carries them in clusters. Each cluster is a block of three adjacent rows
about 2.75 um wide, placed and fixed in the placement stage, and every
standard cell of the block has a complete cluster within 30 um (Manhattan,
centre to centre). A typical fix, such as a changed condition, a missing
gate term or a register added to a pipeline, fits in one or two clusters.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - ``nand2``
     - NAND2x1_ASAP7_75t_L
     - 2
     - Conditions, and AND with an inverter
   * - ``nor2``
     - NOR2x1_ASAP7_75t_L
     - 2
     - Conditions, and OR with an inverter
   * - ``inv``
     - INVx1_ASAP7_75t_L
     - 2
     - Polarity, and the select of a multiplexer
   * - ``buf``
     - BUFx2_ASAP7_75t_L
     - 1
     - Drive for a long new wire
   * - ``ao21``
     - AO21x1_ASAP7_75t_L
     - 1
     - A gate term added to a condition
   * - ``aoi21``
     - AOI21x1_ASAP7_75t_L
     - 1
     - Inverting condition
   * - ``oai21``
     - OAI21x1_ASAP7_75t_L
     - 1
     - Inverting condition
   * - ``ao22``
     - AO22x1_ASAP7_75t_L
     - 1
     - Two-input multiplexer, with an inverter on the select
   * - ``xor2``
     - XOR2x2_ASAP7_75t_L
     - 1
     - Compare and parity bits, and XNOR with an inverter
   * - ``sdfh``
     - SDFHx1_ASAP7_75t_L
     - 2
     - Registers, clocked by the tree
   * - ``icg``
     - ICGx2_ASAP7_75t_L
     - 1
     - Clock gate for a new group of registers
   * - ``tielo``
     - TIELOx1_ASAP7_75t_L
     - 1
     - Holds every other input of the cluster

The mix is taken from the cells that the design's own netlist uses most.
In the final netlist of release 1.0.2, SDFHx1 (16,021), AO21x1 (11,242),
BUFx2 (11,007), NAND2x1 (8,647), INVx1 (8,597) and NOR2x1 (5,872) lead the
list, followed by AOI21x1, OAI21x1, XOR2x2 and AO22x1. The kit has no
two-input multiplexer, so a multiplexer is built from the AO22x1 with the
cluster's inverter on the select.
The clock gate is the design's own ICGx2.

Every spare is LVT, the flavour of more than 99% of the design's standard
cells and of all its flops. SLVT spares would be faster, but they leak
more and count against the 32% SLVT share, and a fix on a path with little
slack can take the cluster's BUFx2 for drive. Each gate has the drive that
the netlist uses most for its function (x1, and x2 for the buffer and the
XOR), so that a spare sees the loads and slews that the logic around it
sees. A metal-only fix can change neither flavour nor drive.

Each cluster's inputs are held by one TIELOx1 on a net of its own, named
after the cluster. One tie cell for each input would add 34 cells to
a cluster and gain nothing, since a fix cuts only the input that it needs
from the tie net, in metal, and the tie cell keeps holding the rest. Every
input is tied low, so a spare's output stays at a fixed level and draws
only leakage. Outputs are left open.

Spare flops are clocked by the tree from the ungated ``clk`` and are sinks
of their nearest leaf, so they count in the clock report's skew and
insertion like any register. A flop that a fix clocked later through a new
wire from a leaf would add load and skew that the tree was not balanced
for, and a metal-only fix cannot add a clock buffer. Spare flops are not
stitched into the scan chains, so that the chains, their lengths and the
scan flush stay those of the design, and their outputs stay open. Their D,
SE and SI are tied low, so a spare flop holds 0 after its first clock edge.
A fix that uses a spare flop must do the following.

- Connect D and QN. SDFHx1 has only QN, so the function is built on the
  inverted output.
- Give the register its reset through a gate on D. Every register of the
  design has a synchronous reset from its domain's reset synchronizer, and
  SDFHx1 has no reset pin.
- Stitch the flop into a ``clk`` chain next to it, by cutting one link
  (the previous register's QN to the spare's SI, the spare's QN to the
  next register's SI) and moving SE from the tie net to ``scan_en``.
  Otherwise the register is neither loaded nor observed in test. The chain
  then inverts once more after the spare, and the scan flush follows the
  new length and polarity.
- Move the clock pin in metal to a leaf of the ``cfg_clk`` tree or behind
  a clock gate only if the function needs it, and check skew and hold on
  that leaf again.

The spare clock gate is not clocked. Its CLK, ENA and SE are tied low. A
fix that uses it connects CLK to a nearby ``clk`` leaf, ENA to the enable
and SE to ``scan_en``, and drives the gated registers from GCLK.

The flow keeps its hands off the spares. They are placed with a fixed
status, so detailed placement, the tree's legalization and the ECO stage
move cells around them but never move them. Every spare gate, tie cell and
tie net is ``dont_touch`` from its creation, and the spare flops from the
end of the clock-tree stage (a ``dont_touch`` flop stops the tree
builder), so that neither repair nor the ECO resizes, buffers, removes or
reuses a spare. Fill goes only into empty sites. Because ``global_connect``
skips ``dont_touch`` cells, the spare step connects their supplies before
it marks them.

The spares are placed by cell density and then checked for reach. After
global placement the core is cut into 24 um bins, and each bin gets one
cluster for every 1,500 standard cells placed in it, rounded up, spread
over the bin, so that denser logic gets more clusters. A fix's new logic
belongs where the logic that it changes lies, and dense areas have the
least room to route a long wire to a distant spare. Each cluster takes the
free place nearest its target in three adjacent rows, clear of macros,
their halos and the taps. Points every 2 um on every eighth row, over every
row that can hold a cell, the channels between macros included, are then
checked, and clusters are added until each point has a whole cluster
within 27 um. The 3 um kept in hand covers the spacing of the points.
Because the reach is checked over the rows and not over the cells, a cell
that the tree, repair or the ECO places later is within reach too.

With 1,500 cells a cluster, the placement stage of release 1.1 makes 160
clusters, 153 by density and 7 for reach, which is 2,560 spare cells or
1.79% of the standard cells of the final database, inside the 1% to 3%
that the block keeps for fixes. The run record "Layout with the
end-of-scene pop repair" gives the figures of each stage.

RTL freeze
----------

The RTL is frozen at commit f600b4a, whose tracker decodes each table
entry's update fields into registers of its own. A later change to
``rtl/`` must give its reason in the commit message: a timing or layout
report, a review finding or a failing test. The first such change, commit
d623895, gates the tracker's per-entry update registers with the next
cycle's copied flag, for a setup miss in the global-route report.
