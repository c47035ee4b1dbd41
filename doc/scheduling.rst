Scheduling
==========

The tracker (``pmm_tracker``) keeps the binning slot's macrotile counts in
flops, saves them into that slot's 64x28 macro when binning ends, and keeps
the rendering slots' pending counts in their macros, behind one accumulator
per macrotile. It starts partial renders at the low-water mark through the
ranking network (``pmm_rank``) and hands macrotiles to the dispatcher
(``pmm_dispatcher``), which writes their tiles into the raster cores'
queues. ``MACROTILES`` sets the table and network size
(32 to 64). Macrotile fields stay 6 bits wide, and the save always writes all
64 words, with zero above ``MACROTILES``.

Scene and slot control
----------------------

Each slot is idle, binning, saving or rendering. After reset slot 0 is binning
scene 0 and slot 1 is idle. ``bin_open`` is high while a slot is binning and
``init_done`` is high, and ``bin_slot`` names the slot whose counts are in the
flops.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - Binning
     - Saving
     - The second engine's op 3 arrives on ``bin_op_*``
   * - Saving
     - Rendering
     - Word 63 has been read from the table
   * - Rendering
     - Idle
     - The render has finished (see below)
   * - Idle
     - Binning
     - The other slot has left saving and no slot is binning. The scene number
       is one more than the last, and ``scene_start`` is high for one cycle.

Ops 2 and 3 are taken only while the slot is binning. They reach the tracker
only after the engine's links have been applied, so an op 2 mark and the last
link's counts land at the same edge.

A rendering slot has finished when all of the following hold:

* the walk over its macrotiles has ended and its last macrotile has left the
  tracker's job register and pick list,
* ``dispatch_busy`` is low for the slot, so every tile has left the south edge,
* no macrotile of the slot has pending tiles in its macro,
* ``free_count`` of the slot is 4,096 and ``bank_busy`` is low for the slot,
* the last saved word of the slot has been written to its macro,
* no update of the slot is in the decode register or the sum register, every
  accumulator of the slot is zero and its drain holds no macrotile.

The tracker keeps a count per slot of macro words whose pending count is not
zero. The save adds one for each saved word with pending tiles, and the drain
takes one away when it writes a pending count of zero over a nonzero one.
Rendering slots receive only decrements, so once the accumulators are empty
the count is exact, and a slot can never finish with decrements still
waiting.

Tracker counters
----------------

Each macrotile of the binning slot has a 13-bit live-page count, a 13-bit
pending-tile count and one fully-binned mark per engine. A dispatched flag per
slot and macrotile is kept apart from the table, because the rendering walk
still needs it after the save has cleared the table.

Updates come from the eight record banks, up to one per bank per cycle, and
several can hit one macrotile. They take two cycles:

#. The ``trk_*`` inputs are registered with a one-hot hit per macrotile and
   bank, so the 6-to-64 decode and its fan-out sit ahead of the register.
   The binning table gets its own copy of each update's fields for every
   entry and bank (live up, live down, pending increment and decrement),
   already gated by the hit, by the slot that will be binning in the next
   cycle and by the entry's copied flag of the next cycle, so each entry's
   sum starts at flops with a fan-out of one.
#. Each macrotile adds the hits of the binning slot: live changes, pending
   increments and pending decrements. The pending count is clamped at zero. When a macrotile would
   fall below zero, every bank that subtracted from it in that cycle pulses
   its bit of ``err_tiles``.

A pick may therefore differ from the counts at the same edge by the updates
of the last 9 cycles, as the interface allows.

The binning slot's state (binning or saving) and the copied entries of a save
are also kept decoded in flops, so the table update and the read start from
flops and not from the slot multiplexer.

``mt_data`` is a registered 64:1 read of the table, one cycle after
``mt_index``. The same multiplexer and register feed the save, so ``mt_data``
is undefined while the counts are saved.

Save
----

The save copies the table into the slot's ``pmm_sram_64x28`` in index order,
one word a cycle, and clears each entry at the edge at which it is copied. It
always takes exactly 64 cycles, because the slot's drain does not run while
the slot is saving and the other slot has its own macro. Each copied word is
taken into ``mt_data`` and written to the macro pins from there in the next
cycle, so the write of word 63 falls in the first cycle of rendering. The
drain's first macro access comes at least one cycle later. The macro word is
laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - Live pages
   * - 25:13
     - Pending tiles
   * - 26
     - Fully binned (both marks)
   * - 27
     - Dispatched by a partial render

During the save an update of the old scene goes to its flop entry while that
entry has not been copied. From the edge at which the entry is copied, its
updates go to the slot's accumulator for that macrotile, where they wait
until the save has ended.

Rendering-slot counts
---------------------

Each slot has one accumulator per macrotile. It holds the pending-tile
decrements that have arrived for that macrotile and have not yet been written
into the slot's macro. An accumulator takes updates while its slot is
rendering, and while the slot is saving once its entry has been copied. In
every cycle the decrements of all banks that hit a macrotile are summed in a
tree from the registered one-hot hits that the table also uses, and the sum
is registered. The accumulator adds the registered sum in the next cycle, so
no update ever waits for room.

Retires of a rendering slot change only the pending field of the macro. Once
a slot is saved, no unit reads its live-page counts (the ranking and
``MACROTILE[m]`` read the binning slot, and a render finishes on its pending
counts and free pages), so the saved live-page field keeps its value from the
save and live-page decrements of a rendering slot are dropped. Keeping them
would cost a 13-bit accumulator per entry, 1,664 flops at 64 macrotiles,
for a value that is never read.

An accumulator is 8 bits wide. A tiling engine sets ``first`` once per tile,
so a macrotile holds at most 128 pending tiles (64 tiles for each of two
engines). A raster core retires each tile once per engine, so the decrements
that a macrotile receives after the save never exceed its saved count, and
an accumulator never holds more than 128 under legal traffic. It saturates at
255.

Each slot drains its accumulators into its macro by read-modify-write, one
macrotile every two cycles. Reads of the macro fall at one edge of each pair
and writes at the other, so the drain of the next macrotile starts while the
previous write is still in flight.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - Pick the first nonzero accumulator at or after a round-robin pointer
   * - 1
     - Take the accumulator's value, restart it with the registered sum,
       register the macro read
   * - 2
     - Macro read
   * - 3
     - Subtract and clamp at zero, register the new word
   * - 4
     - Register the macro write
   * - 5
     - Macro write

The next macrotile is read in cycle 4, ahead of the write in cycle 5. When it
is the same macrotile, cycle 5 takes the old word from the registered new
word instead of the macro. The round-robin pointer drains every nonzero
accumulator within 64 drains, which is 128 cycles.

A drain whose value is larger than the pending count in the macro stores
zero and sends one ``tiles`` error. A saturated accumulator counts as larger
than any count. Every drain that goes below zero holds at least one retire
that found the count too small, so when several retires of one macrotile
together take its count below zero, the tracker counts between one and the
number of those retires, as the interface allows. A drain holds the
decrements that reached its accumulator since it was last taken. A nonzero
accumulator is taken within 128 cycles while the slot renders, up to 64
cycles of save can come before that, and the banks spread retires by one
cycle, so the retires of one drain were accepted at most 193 cycles apart.
In the binning table only retires applied at the same edge, accepted at most
one cycle apart, are summed together. The interface gives 200 cycles for the
first and one cycle for the second. Drain errors wait in a counter of up to
15 and leave one per cycle, on the ``err_tiles`` bit of a bank that subtracts
nothing from the binning table in that cycle.

Traffic outside these rules loses no legal count. More decrements than
pending tiles are counted as errors, and the count stays at zero. An
accumulator can only saturate when more than 255 decrements arrive before its
drain, which needs more retired tiles than the macrotile has. The drain then
stores zero and counts one error, so a render can still finish. A pending
count above 255, which needs a tiling engine to set ``first`` several times
per tile, is taken to zero by the drain of a saturated accumulator. A drain
error is dropped only when 15 are already waiting. While a slot is binning or
saving, only the other slot drains, which sends at most one error every two
cycles, so the counter fills only if all eight banks subtract from the table
in most cycles for well over 30 cycles. The retire port admits four retires a
cycle, so that cannot happen in the block.

Low-water trigger
-----------------

A macrotile qualifies when both marks are set, it is not dispatched and it
has at least one live page. A ranking is requested when all of the following
hold:

* ``bin_open`` is high and the binning slot's ``free_count`` is at or below
  ``low_water``,
* at least one macrotile qualified at the last edge,
* no ranking is running,
* no partial render of the slot is waiting in the pick list, in the job
  register or in the dispatcher (``partial_busy``).

The network starts one cycle after the request, from a register, with the
eligibility of every macrotile registered at the request edge and the
live-page counts of the start edge. While nothing qualifies, the network's clock
gate stays closed however long the free count stays low. The qualifying flag
is registered, so a ranking can be requested in the cycle after the last
candidate has lost its last live page. It then returns no pick and is dropped.

When the result arrives 8 cycles after the start with at least one pick, and
the slot is still binning, the tracker sends ``fe_partial_*`` for one cycle,
marks the picks dispatched and loads them into its pick list. A result without
picks, or for a slot that has stopped binning, is dropped, and a new ranking
starts while the trigger holds. The picks go to the dispatcher ahead of any
rendering-slot macrotile. The rendering walk visits the oldest rendering slot
in index order and skips dispatched macrotiles.

Ranking network
---------------

The network compares 19-bit keys: the live-page count above the inverted
macrotile number, so a larger key ranks first and equal counts go to the lower
number. Ineligible entries get a count of zero, and picks with a zero count are
not reported. The structure follows the bitonic network described in "Bitonic
Sorter in Verilog: Sorting Network with Code", section "Stage and comparator
count", where a full sort of eight takes 6 stages and 24 comparators.

.. list-table::
   :header-rows: 1

   * - Part
     - Compare stages
     - Comparators
     - Register after stage
   * - Eight groups of eight, top four kept
     - 1 to 6
     - 160
     - 2, 4, 6
   * - Merge level 1, four nodes
     - 7 to 9
     - 32
     - 8
   * - Merge level 2, two nodes
     - 10 to 12
     - 16
     - 10, 12
   * - Merge level 3, one node
     - 13 to 15
     - 8
     - 14, 15
   * - Total
     - 15
     - 216
     - 8 registers, 8 cycles

Only the upper half of each group survives the fourth stage, so the group
sorts use 20 of the 24 comparators. A merge node takes the larger of ``a[i]``
and ``b[3-i]`` of two sorted lists of four, which leaves the top four as a
bitonic sequence, and sorts it in two more stages. The first two stages are
fed from the table flops and are captured at the edge after ``start``.

The table is for 64 macrotiles. Only the groups and merge nodes that hold a
macrotile below ``MACROTILES`` are built, and a merge node without a second
list passes the first one on through the same registers, so the result still
arrives 8 cycles after the start. At 32 macrotiles there are four groups, and
merge level 3 only delays the list.

Every register of the network sits behind one ``pmm_clock_gate``, enabled
while ``rst`` or ``start`` is high or a result is in flight. The gate's test
enable is ``scan_en``. Only the valid bits are reset. A key register
(``pmm_rank_register``) holds the count and only the index bits that differ
between the macrotiles that can reach its position. The other index bits, and
positions that no macrotile can reach, are constants in logic, so no register
of the network holds a constant.

Dispatcher
----------

The dispatcher takes one macrotile at a time from the tracker and writes its
64 tiles in 8 rows, tile ``8r + c`` to core ``c``. A row is written when all
eight queues have room, so all queues share one write pointer and every core's
sequence number is the row count. Each queue is a ``pmm_rf_32x46`` holding
the dispatch word as it leaves the block.

Each core reads its queue while it holds a tile and a credit. The read spends
the credit, the register file delivers the word in the next cycle, and the
output register drives ``raster_dispatch_valid`` and ``raster_dispatch_data``
one cycle later. A queue is read only at edges after the write of the word,
because the occupancy is taken from the registered write pointer. Credit
returns are registered at the edge and added up to 4. Credits return to 4 on
``rst``, and the output registers are cleared from ``port_rst``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``job_valid``, ``job_ready``
     - 1, 1
     - tracker, dispatcher
     - dispatcher, tracker
     - Macrotile handed over when both are high
   * - ``job_macrotile``, ``job_slot``, ``job_partial``, ``job_scene``
     - 6, 1, 1, 16
     - tracker
     - dispatcher
     - Fields of the dispatch word for the macrotile
   * - ``dispatch_busy``
     - 2
     - dispatcher
     - tracker
     - Per slot, a macrotile is being written or a tile is queued or in an
       output register
   * - ``partial_busy``
     - 2
     - dispatcher
     - tracker
     - As ``dispatch_busy``, for partial-render tiles only
   * - ``scan_en``
     - 1
     - top
     - tracker
     - Test enable of the ranking network's clock gate
   * - ``port_rst``
     - 1
     - ``pmm_reset_sync``
     - tracker, dispatcher
     - Clears ``fe_partial_*`` and ``raster_dispatch_*``

Unit testbench
--------------

``tests/unit/run.sh`` builds ``tests/unit/scheduling_tb.sv`` with Verilator
and runs it. It takes the build folder (``build/scheduling`` by default) and
the folder of the tracker, ranking and dispatcher sources (``rtl`` by
default) as optional arguments. The memory wrappers use the models in
``sim/models``.

The script runs the testbench with 64, 48 and 32 macrotiles. It drives the
tracker and the dispatcher with their record-bank,
tiler-port and register inputs, models eight raster cores with four-entry
buffers and random credit delays, and compares every ``MACROTILE`` read,
event, error count and dispatched tile with its own reference. It reads the
pending counts of a rendering slot straight from the macro model, after 300
cycles without updates.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - Binning traffic with colliding banks, clamping, marks
     - Every table entry and the exact ``tiles`` error count
   * - Ties, repeated partial renders
     - Picks and events, then no clock edge at the ranking for 100 cycles at
       low water with nothing qualifying
   * - Save with late retires to copied and uncopied entries
     - Saved pending counts in the macro
   * - Rendering walk, render finish held off by a busy bank
     - Dispatched tiles, slot state
   * - A retire below zero as the last update of a drained slot, at two cycle
       offsets against the drain
     - One error, counted before the slot finishes
   * - Save under retires on eight banks, to the saving slot and to the other
       rendering slot
     - The save takes exactly 64 cycles
   * - Four retires a cycle for 1,000 cycles to every macrotile of a
       rendering slot, with binning increments on the other four banks
     - Every pending count of the slot, the binning table, no errors
   * - A save in which 320 retired tiles wait for a macrotile that holds 300,
       so that its accumulator saturates
     - The count drains to zero with at least one error
   * - Eight retires a cycle for 1,000 cycles to every macrotile
     - Every pending count of both rendering slots
   * - Three retires in one cycle, and three in nearby cycles, below zero
     - ``tiles`` errors between one per macrotile and one per offending
       retire
   * - Exact retire of the remaining counts
     - Both slots finish, the next scene starts in slot 0

The stress cases fail on a design that can lose a decrement, because the
counts in the macro are then too high and the slots never finish.
