Backing-PMM interface
=====================

Backing-PMM hands parameter-buffer pages to two tiling engines, counts the
tiles that reference each page, and returns a page to its scene's free list
when the raster cores have retired it. It also dispatches tile IDs to eight
raster cores. This document gives everything that can be seen at the block's
ports and registers. You can write a testbench from it alone.

Every port except ``cfg_clk``, ``cfg_rst_n`` and the ``reg_`` group is
synchronous to the rising edge of ``clk``. The ``reg_`` group is synchronous
to ``cfg_clk``. In this document an *edge* is a rising edge of ``clk``, and
edge ``t+n`` is the n-th edge after edge ``t``. A signal is high *at* an edge
when the receiver samples it high there, and a transfer is *accepted* at the
edge at which valid and ready are both sampled high.

Ports
-----

Bus ports carry one field per engine or core. Engine ``e`` uses bits
``[13e+12:13e]`` of ``tiler_page_id`` and ``[24e+23:24e]`` of
``tiler_link_data``. Core ``c`` uses bits ``[32c+31:32c]`` of
``raster_retire_data`` and ``[46c+45:46c]`` of ``raster_dispatch_data``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Configuration reset, active low
   * - ``tiler_pop_valid``
     - in
     - 2
     - clk
     - Pop request, one bit per engine
   * - ``tiler_pop_ready``
     - out
     - 2
     - clk
     - Pop request accepted when valid and ready are both high
   * - ``tiler_page_valid``
     - out
     - 2
     - clk
     - Page response valid
   * - ``tiler_page_ready``
     - in
     - 2
     - clk
     - Page response taken when valid and ready are both high
   * - ``tiler_page_id``
     - out
     - 26
     - clk
     - Popped page ID, 13 bits per engine
   * - ``tiler_link_valid``
     - in
     - 2
     - clk
     - Link channel valid
   * - ``tiler_link_ready``
     - out
     - 2
     - clk
     - Link channel ready
   * - ``tiler_link_data``
     - in
     - 48
     - clk
     - Link word, 24 bits per engine
   * - ``raster_retire_valid``
     - in
     - 8
     - clk
     - Retire channel valid, one bit per core
   * - ``raster_retire_ready``
     - out
     - 8
     - clk
     - Retire channel ready
   * - ``raster_retire_data``
     - in
     - 256
     - clk
     - Retire word, 32 bits per core
   * - ``raster_dispatch_valid``
     - out
     - 8
     - clk
     - One tile dispatched to the core in this cycle
   * - ``raster_dispatch_data``
     - out
     - 368
     - clk
     - Dispatch word, 46 bits per core
   * - ``raster_dispatch_credit``
     - in
     - 8
     - clk
     - One credit returned by the core in this cycle
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - Register request level
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 12
     - cfg_clk
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - Acknowledge level
   * - ``reg_error``
     - out
     - 1
     - cfg_clk
     - Access failed, valid while ``reg_ack`` is high
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``fe_partial_valid``
     - out
     - 1
     - clk
     - Partial-render event, one cycle per event
   * - ``fe_partial_slot``
     - out
     - 1
     - clk
     - Scene slot of the partial render
   * - ``fe_partial_count``
     - out
     - 3
     - clk
     - Number of macrotiles picked, 1 to 4
   * - ``fe_partial_macrotiles``
     - out
     - 24
     - clk
     - Picked macrotiles, 6 bits each, first pick in bits 5 to 0, zero
       above the count
   * - ``fe_overflow_valid``
     - out
     - 1
     - clk
     - Overflow event, one cycle per event
   * - ``fe_overflow_slot``
     - out
     - 1
     - clk
     - Scene slot that ran out of pages
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable, low in functional use
   * - ``scan_in``
     - in
     - 16
     - clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - Scan chain outputs, low in the RTL

Every output is driven from a register. No path runs from an input port to
an output port. Outputs whose fields are marked unused are driven low.

Pages, slots and records
------------------------

There are two scene slots. A page ID has 13 bits and bit 12 is its slot, so
slot 0 owns pages 0 to 4095 and slot 1 owns pages 4096 to 8191. At any time at
most one slot is *binning*. Pops and links go to the binning slot. The other
slot is *rendering* or *idle*.

Each page has a record with a reference count (9 bits, 0 to 511), an owning
macrotile (6 bits) and a sealed flag. A page is *owned* while its count is
above zero or it is sealed. The record is not readable, but its effect is
seen in errors, in frees and in the macrotile counts.

A page is *freed* when it is sealed and its count is zero, whichever of the
two happens last. Freeing clears the record and returns the page to its
slot's free list.

Macrotiles are numbered 0 to ``MACROTILES``-1. ``MACROTILES`` is a parameter
of the top from 32 to 64, the block is built at 32 (specification, size), and
register ``ID`` reports it. Each macrotile holds 64 tiles, numbered 0 to 63 in
raster order.

Link channel
------------

A tiling engine sends links, seals and end-of-binning notices on its link
channel, one word per transfer. It holds ``tiler_link_valid`` and its word
stable until the link is accepted.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``op``
     - 0 link, 1 link and seal, 2 macrotile fully binned, 3 scene fully binned
   * - 14:2
     - ``page``
     - Page ID (ops 0 and 1)
   * - 20:15
     - ``macrotile``
     - Macrotile (ops 0, 1 and 2)
   * - 21
     - ``first``
     - First link of a tile (ops 0 and 1)
   * - 23:22
     - ``increment``
     - References added to the count, 0 to 3 (ops 0 and 1)

Fields that an op does not use are ignored.

A link (op 0 or 1) is applied to the page's record as follows. The checks are
made in this order, and the first that fails counts its error and leaves the
record, the free lists and the macrotile counts unchanged.

#. The page belongs to the binning slot and ``macrotile`` is below
   ``MACROTILES``. Otherwise error ``owner``.
#. The page is not sealed. Otherwise error ``sealed``.
#. If the page is owned, its owner equals ``macrotile``. Otherwise error
   ``owner``.
#. The new count, count plus ``increment``, is at most 511. Otherwise error
   ``overflow``.

The link then adds ``increment`` to the count and sets the owner to
``macrotile``. Op 1 also sets the sealed flag. If ``first`` is set, the
macrotile's pending-tile count rises by 1. If the page was not owned before
and is owned after, the macrotile's live-page count rises by 1. A link and
seal that leaves the count at zero frees the page at once, and the live-page
count is unchanged.

Op 2 marks ``macrotile`` as fully binned by the sending engine. A macrotile is
*fully binned* when both engines have marked it. A ``macrotile`` at or above
``MACROTILES`` counts error ``owner``. Op 3 marks the scene fully binned by
the sending engine, and with it every macrotile, so that a partial render
can still free pages for the other engine.

An engine sets ``first`` on exactly one link per tile that its list
contains. It seals every page of a macrotile before it sends op 2 for that
macrotile, and holds no unsealed page when it sends op 3. A page that an
engine popped but does not need is returned with a link and seal of
increment 0, which frees it at once.

Ops 2 and 3 take effect only after every earlier link of the same engine has
been applied, so a macrotile is never scheduled while one of its links is
still queued. After an engine's op 3 has been accepted, its
``tiler_link_ready`` and ``tiler_pop_ready`` stay low until the next scene
starts binning. A pop request that is still valid then is served from the
next scene's slot.

A pop accepted at or before the edge that accepts the engine's op 3 is
served from the slot that the op 3 ends, even when its page arrives later.
Up to four such pages can reach the engine at or after that edge. The engine
returns each of them with a link and seal of increment 0, to any macrotile
below ``MACROTILES``, once its ``tiler_link_ready`` is high again and before
its next op 3. The block frees the page into its own slot's free list and
counts no error, and ignores ``first`` on such a return. Any other link of a
page that is not of the binning slot counts error ``owner``, and a return to
a macrotile at or above ``MACROTILES`` leaves the page with the engine.

Pops
----

An engine requests a page with ``tiler_pop_valid``, and may lower it again
before the pop is accepted. A pop accepted at edge
``t`` returns its page ID with ``tiler_page_valid`` high at edge ``t+2`` or
``t+3``, provided that the engine's earlier responses have been taken. The
pop latency is therefore at most 3 cycles, against the limit of 4. Responses of one engine come in the order of its pops, and each
engine has room for 4 responses that it has not taken. ``tiler_pop_ready`` is
low while that room is used up.

A pop returns the page from the binning slot's free list that the block
chooses. Pages are handed out once. A page freed by a retire that is accepted
at edge ``t`` enters the free list at edge ``t+7`` at the latest. This is the
retire-to-push limit of 7 cycles. Because ``tiler_pop_ready`` is registered
from the free list, a pop can take the page two edges after it has entered.
So from edge ``t+9`` on, until the page has been handed out, at every edge
at least one engine finds ``tiler_pop_ready`` high among the engines with
room for a response whose request already waited at the edge before. A
request that has just been raised can wait one edge while the last page is
offered to the other engine. The free count (register
``FREE_COUNT``) includes the page from the edge at which it enters.

When the binning slot has no page left, ``tiler_pop_ready`` is low for both
engines. When exactly one page is left, at most one engine is ready. Which
engine gets the last page is free. When an engine's pop request waits while
the binning slot has no page, the block sends one overflow event
(``fe_overflow_valid`` for one cycle with ``fe_overflow_slot``) and counts
error ``empty``. It sends the next overflow event only after a page has been
handed out again.

While no slot is binning (after reset until the initial fill ends, and during
a scene switch), ``tiler_pop_ready`` and ``tiler_link_ready`` are low.

Retire channel
--------------

A raster core returns references with a retire word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - ``page``
     - Page ID
   * - 21:13
     - ``release``
     - References released, 0 to 511
   * - 23:22
     - ``done``
     - Tile done, one bit per engine whose list for the tile is complete
   * - 29:24
     - ``macrotile``
     - Owning macrotile, as dispatched
   * - 31:30
     - ``reserved``
     - Must be zero

The checks are made in this order, and the first that fails counts its error
and has no other effect.

#. ``reserved`` is zero. Otherwise error ``format``.
#. The page is owned and its owner equals ``macrotile``. Otherwise error
   ``underflow`` if the page is not owned, and error ``owner`` if it has
   another owner.
#. ``release`` is at most the count. Otherwise error ``underflow``.

The retire then subtracts ``release`` from the count. The macrotile's
pending-tile count falls by the number of bits set in ``done``. A pending
count that would fall below zero stays at zero and counts error ``tiles``.
When several retires of one macrotile together take its pending count below
zero, the number of ``tiles`` errors counted lies between one and the number
of those retires. Retires count as together when they are accepted within
one cycle of each other while their slot is binning, or within 200 cycles of
each other once its binning has ended. If the count reaches zero, the
live-page count falls by 1, and a sealed page is freed.

A core holds ``raster_retire_valid`` and its data stable until
``raster_retire_ready`` is high. ``raster_retire_ready`` is never high in two
consecutive cycles of one channel, so each channel accepts at most one retire
every second cycle. The block raises ``raster_retire_ready`` only when the
retire can meet the retire-to-push limit. Once the initial fill has ended, a
retire is accepted within 40 cycles of being presented.

Order of updates to one page
----------------------------

Updates to one record are applied one at a time, each to the record as the
previous one left it. Updates of one page from one channel are applied in
the order in which they were accepted. Retires of one page are applied in
the order in which they were accepted, whatever their channels. A retire is
applied within 4 cycles of its acceptance, and a link within 300 cycles of
its acceptance. Between a link and a retire of one page, or between links of
the two engines to one page, the order is free unless the later one is
accepted after that time has passed for the earlier one, or the sender has
seen the earlier one take effect. Updates to different records of one word
(pages that differ only in bits 4 and 3) never affect each other.

Dispatch channel
----------------

The block dispatches every tile of a macrotile to the raster cores, tile
``i`` going to core ``i mod 8``, in the order of ``i``. A core receives at
most one tile per cycle, with ``raster_dispatch_valid`` high for one cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``tile``
     - Tile within the macrotile, raster order
   * - 11:6
     - ``macrotile``
     - Macrotile
   * - 12
     - ``slot``
     - Scene slot
   * - 13
     - ``partial``
     - Tile of a partial render
   * - 14
     - ``first``
     - First tile of the macrotile (tile 0)
   * - 15
     - ``last``
     - Last tile of the macrotile (tile 63)
   * - 31:16
     - ``scene``
     - Scene number of the slot
   * - 45:32
     - ``sequence``
     - Count of earlier tiles sent to this core since reset, modulo 16384

Each core has a receive buffer of 4 tiles. The block holds 4 credits per core
after reset, spends one with each tile, and sends only while it holds one. A
core returns a credit by raising ``raster_dispatch_credit`` for one cycle per
freed entry. A credit that would raise the count above 4 is ignored.

Scenes
------

After reset, slot 0 is binning scene 0 and slot 1 is idle. The scene number
counts scenes from reset, modulo 65536.

When both engines have sent op 3, the binning slot stops binning. Its
macrotile counts are saved, which takes 64 cycles, and the slot is then
rendering. The next scene starts binning in the other slot when that slot is
idle and the save has ended. Its scene number is one more than the last.

A rendering slot dispatches, in macrotile order, every macrotile that was not
dispatched by a partial render. Its render has finished when every such
macrotile has been dispatched, every one of its tiles has been sent to its
core, every pending-tile count of the slot is zero, and all of the slot's
4,096 pages are in its free list. The slot is then idle.

Partial render
--------------

The low-water mark is register ``LOW_WATER``. While the binning slot's free
page count is at or below the mark, and no earlier partial render of the slot
is still being dispatched, the block ranks the macrotiles that are fully
binned, not yet dispatched and hold at least one live page. It takes the four
with the most live pages, the lower number first among equal counts, or all of
them if there are fewer. It sends a partial-render event with them in rank
order, marks them dispatched and dispatches their tiles in rank order with
``partial`` set. When the last tile of that partial render has been sent and
the count is still at or below the mark, it ranks again. Up to six macrotiles
of a rendering slot that the block has already taken (four queued, one being
written and one waiting for the dispatcher) can begin to reach the cores after
the event, ahead of the picks.

A macrotile's counts are taken while links and retires go on, so a pick may
differ from the counts that you compute at the same edge by the updates
accepted in the last 32 cycles.

Register port
-------------

The register port is a four-phase handshake on levels in the ``cfg_clk``
domain. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. The block raises ``reg_ack`` with ``reg_error`` and, for
a read, ``reg_rdata``. You then lower ``reg_req``, and the block lowers
``reg_ack``. Hold the request fields stable until ``reg_ack`` is high, and
raise ``reg_req`` again only after ``reg_ack`` is low. An access takes about 8
``cfg_clk`` cycles.

An access to an address that is not in the table, not a multiple of 4, or a
write to a read-only register, is acknowledged with ``reg_error`` high and has
no effect. A write to ``ERRORS_A`` or ``ERRORS_B`` is acknowledged without
``reg_error``. ``reg_rdata`` is zero with ``reg_error`` and after a write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x504D, [15:8] version 1, [7:0] ``MACROTILES``
   * - 0x004
     - ``STATUS``
     - RO
     - [0] initial fill done, [1] a slot is binning, [2] binning slot,
       [3] slot 0 rendering, [4] slot 1 rendering, [5] counts being saved,
       [6] a ranking is running or tiles of a partial render are still to
       be sent, [31:16] scene number of the binning slot. While no slot is
       binning, [2] and [31:16] give the slot that binned last and its scene
       (slot 0 and scene 0 after reset).
   * - 0x008
     - ``LOW_WATER``
     - RW
     - [12:0] low-water mark, reset value 512
   * - 0x00C
     - ``FREE_COUNT``
     - RO
     - [12:0] free pages of slot 0, [28:16] free pages of slot 1
   * - 0x010
     - ``ERRORS_A``
     - RO, write clears
     - [7:0] ``empty``, [15:8] ``full``, [23:16] ``underflow``,
       [31:24] ``overflow``
   * - 0x014
     - ``ERRORS_B``
     - RO, write clears
     - [7:0] ``sealed``, [15:8] ``owner``, [23:16] ``format``,
       [31:24] ``tiles``
   * - 0x018
     - ``EVENTS``
     - RO
     - [15:0] partial-render events, [31:16] overflow events, both wrapping
   * - 0x100 + 4m
     - ``MACROTILE[m]``
     - RO
     - Binning slot, macrotile m: [12:0] live pages, [25:13] pending
       tiles, [26] marked by engine 0, [27] marked by engine 1,
       [28] dispatched

Bits that the table does not name read as zero. Error counters saturate at
255. A write of any value to ``ERRORS_A`` or ``ERRORS_B`` clears the four
counters of that register. Errors are counted when the update is applied, so a
count can lag the accepting edge by a few cycles, or for a link by up to the
time given in section "Order of updates to one page". Error ``full`` counts a
page freed into a slot whose free list already holds 4,096 pages, which only a
duplicated page can cause. An engine returns only pages that it popped. A page
freed while it is in its list is dropped and counted only when the list is
full, and is otherwise handed out twice. ``MACROTILE[m]`` exists for m below
``MACROTILES``. While no slot is binning, and during a save, its values are
undefined.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized into its own domain in assertion and in release. The raster
cores' dispatch receivers and retire senders, and the tiling engines' pop,
link and page state, are reset by the same ``rst_n``. Hold ``rst_n`` low for
at least 40 ns and ``cfg_rst_n`` low for at least 40 ns (4 ``cfg_clk``
cycles), with both clocks running. When you apply both resets together, at
power-up among other times, ``rst_n`` must also rise at least 50 ns after
``cfg_rst_n`` has fallen. Otherwise a register request from before the resets
can still reach the core when its reset ends and take effect, and at
power-up that can be a request that no host made.

``rst_n`` alone returns every ``clk`` register to its reset value. Within 3
edges of ``rst_n`` falling, every ready and valid output is low, and no
transfer completes at or after the edge at which the logic enters reset. Pages
and records held before the reset are forgotten. After ``rst_n`` rises the
block fills both free lists and clears every record, which takes 256 cycles,
and then raises its ready outputs, with slot 0 binning scene 0, every credit
count at 4 and every counter and register at its reset value.

A register access that ``rst_n`` interrupts ends in one of two ways. If the
core had already taken it, it is acknowledged with ``reg_error`` high and
zero read data after the reset has ended. Otherwise it waits and completes
normally after the reset, and a write then takes effect. The core has taken
every request raised 20 ns or more before ``rst_n`` falls, and none raised
after ``rst_n`` falls. Between the two either outcome can occur. ``rst_n``
never makes an access take effect twice.

``cfg_rst_n`` alone clears the configuration side of the register port.
``reg_ack`` falls within 3 ``cfg_clk`` cycles. A write that ``cfg_rst_n``
interrupts may or may not take effect. A request that is still high when
``cfg_rst_n`` ends is taken as a new access, so an interrupted write can take
effect twice. The core keeps running and its registers keep their values.

After either reset has ended, you may raise ``reg_req`` in the first
``cfg_clk`` cycle, and the access completes normally.
