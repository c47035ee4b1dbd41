Tiler port and free stacks
==========================

The tiler port (``pmm_tiler_port``) terminates the two tiling engines' pop,
page and link channels under the north pins. It sits between the two free
stacks (``pmm_free_stack``, one per scene slot), which keep each slot's free
pages in a pair of 256x128 banks behind a small cache of flops. Pops are served
from the cache of the binning slot, freed pages from the record banks are
pushed into the cache of their own slot, and the cache spills whole words to
the banks or refills from them as it fills or drains.

Ports
-----

The signals to other units are those of the unit connections document. The
signals between the port and the stacks are listed here. Slot ``s`` and
engine ``e`` use bit ``2s+e`` of ``stack_pop`` and bits ``[13(2s+e)+12:13(2s+e)]``
of ``stack_page``.

.. list-table:: ``pmm_tiler_port`` (parameter ``MACROTILES``, default 64)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``, ``port_rst``, ``init_done``
     - in
     - 1 each
     - Clock, resets, end of the initial fill
   * - ``tiler_*``, ``fe_overflow_valid``, ``fe_overflow_slot``
     - 
     - 
     - North-edge channels and overflow event, as in the interface document
   * - ``stack_pop``
     - out
     - 4
     - Pops accepted at the last edge, per slot and engine, from a register
   * - ``stack_page``
     - in
     - 52
     - Page for each ``stack_pop`` bit, in the same cycle
   * - ``free_count``
     - in
     - 26
     - Free pages of slots 0 and 1, from the stacks
   * - ``bin_open``, ``bin_slot``, ``scene_start``
     - in
     - 1 each
     - Binning state from the tracker
   * - ``bin_op_valid``, ``bin_op_engine``, ``bin_op_scene``, ``bin_op_macrotile``
     - out
     - 1, 1, 1, 6
     - Ops 2 and 3 to the tracker, from registers
   * - ``link_req_valid``, ``link_req_data``, ``link_req_ready``, ``links_pending``
     - 
     - 2, 46, 2, 2
     - Checked links to the update crossbar
   * - ``err_owner``, ``err_empty``, ``overflow_event``
     - out
     - 1 each
     - Pulses to the register block

.. list-table:: ``pmm_free_stack`` (parameter ``SLOT``, 0 or 1)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1 each
     - Clock and logic reset
   * - ``pop_take``
     - in
     - 2
     - Pops of this slot per engine, accepted at the last edge
   * - ``pop_page``
     - out
     - 26
     - Page per engine for ``pop_take``, combinational from the cache
   * - ``push_valid``, ``push_page``
     - in
     - 8, 104
     - Freed pages from the record banks. The stack takes those whose bit 12
       equals ``SLOT``.
   * - ``free_count``
     - out
     - 13
     - Free pages of the slot, registered, 4096 when full
   * - ``err_full``
     - out
     - 8
     - One bit per push lane, a push dropped because the slot was full
   * - ``init_done``
     - out
     - 1
     - High from the end of the fill. Only slot 0's output is used.

The two stacks' ``err_full`` outputs are ORed into the register block's
``err_full``. A lane's page belongs to one slot, so the two never pulse the
same bit in one cycle.

Pops
----

A pop runs through the pipeline below. It returns its page two edges after
acceptance, against the limit of four, when the engine has taken its earlier
responses.

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Step
   * - Edge ``t``
     - Pop accepted, ``stack_pop`` registered with the binning slot
   * - Cycle ``t`` to ``t+1``
     - The binning stack muxes the top one or two cache entries onto
       ``pop_page`` (engine 0 takes the top when both pop), and the port picks
       the slot's page
   * - Edge ``t+1``
     - Page written into the engine's response queue. The stack removes the
       entries and deducts the pops from ``free_count``.
   * - Edge ``t+2``
     - ``tiler_page_valid`` sampled high by the engine

Each engine has a response queue of four entries whose head drives
``tiler_page_valid`` and ``tiler_page_id``. The port computes
``tiler_pop_ready`` for the next edge from the queue state after this edge, this
edge's accepted pops and responses taken, and the binning slot's
``free_count``. An engine is ready when all of the following hold:

* ``init_done`` and ``bin_open`` are high, and the engine has not sent op 3
  since the last ``scene_start`` (its own op 3 accepted at this edge counts),
* its queued responses plus its pop in flight plus a pop accepted at this edge
  number at most three,
* the free count, less the pops accepted at the last edge and at this edge,
  leaves two pages, or one page and the other engine is not ready.

The free count lags acceptance by one edge, which is why the pops of the last
edge are deducted as well. With one page left and both engines able to take
it, the page goes to an engine whose request waited at this edge, and to each
in turn when both or neither waited.

Top-of-stack cache
------------------

The cache holds 24 IDs in flops as a stack, entry 0 at the bottom. Only the 12
low bits are stored, since bit 12 is the slot. The occupancy is kept both as a
count and as a 24-bit thermometer code, so that the top entries and the push
window decode from the code without an adder. In every cycle:

* pops take the top one or two entries,
* staged pushes (up to 8) are written directly above the kept entries,
* a refill that was read at the last edge is loaded into entries 0 to 7,
  with the kept entries moved up by eight,
* a spill writes entries 0 to 7 to the banks and moves the rest down by
  eight.

The pop count comes from a register in the tiler port at the start of the
cycle. Its effect on the occupancy, the spill decision and the push window is
computed for zero, one and two pops in parallel and selected last.

A refill is started when fewer than 8 entries would remain after this cycle's
pops and staged pushes, no refill is in flight and the banks hold a word. A
spill is started when at least 16 entries remain after the pops and no refill
is in flight. The sizes follow from these rules:

* A refill leaves at most 7 + 8 + 8 = 23 entries (7 kept, 8 refilled and 8
  pushed in the same cycle), and outside refills the occupancy stays at most
  15 + 8 = 23, so 24 entries never overflow.
* With the banks not empty, at least 2 entries are present at every edge,
  so two pops per cycle never find the cache empty. A refill every second
  cycle could deliver 4 pages per cycle against the 2 that are popped.
* A spill always finds at least 8 entries below the popped ones.

When the banks are empty, every free page is in the cache or staged, and the
ready rule bounds the pops by the free count.

Banks, refill and spill
-----------------------

Stack word ``w`` (0 to 511) is held in bank ``w[0]`` at address ``w[8:1]``,
eight 13-bit IDs per word with lane ``l`` in bits ``[13l+12:13l]`` and bits 104
to 127 zero. The register ``words`` counts the words in the banks. A spill
writes word ``words`` and a refill reads word ``words-1``. The read data is
taken at the next edge, from the bank that was read. Because the spill and
refill thresholds are 8 entries apart and never act while a refill is in flight,
the stack issues at most one bank access per cycle outside the fill, and a read
and a write never share a cycle. Consecutive spills, or consecutive refills,
alternate between the banks.

Pushes
------

A push register beside a record bank is loaded at edge ``x``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - ``x+1``
     - Lanes of this slot registered in the stack's input register, after the
       wire of up to 130 um
   * - ``x+2``
     - Each lane ranked among the valid lanes below it, the lanes compacted
       into eight staged slots, pushes beyond the room left below 4096
       dropped, ``free_count`` raised by the pushes taken
   * - ``x+3``
     - Staged pushes written into the cache above the kept entries, and
       ``tiler_pop_ready`` can show the page
   * - ``x+4``
     - A pop of the page can be accepted

The page is in the free list (counted in ``free_count``) at edge ``x+2``,
which leaves the retire-to-push limit of the interface document its margin:
a retire accepted at edge ``t`` gives a push register by ``t+5``, free list by
``t+7`` and a pop at ``t+9``. The compaction is a prefix count of the valid bits
and a one-hot select into each staged slot, and the placement is a rotation by
the low three bits of the kept count, so each stage has a few gate levels.

A push into a full stack is dropped and counted. When the room left is less
than the pushes of a cycle, the lanes with the lowest numbers are taken and
each dropped lane pulses its ``err_full`` bit at edge ``x+2``. Only a duplicated
page can cause this.

Free count
----------

``free_count`` is reset to 4096. At every edge it falls by the pops accepted at
the previous edge and rises by the pushes taken in stage one. It always equals
the cache entries, plus eight per bank word, plus the staged pushes, plus eight
for a refill in flight.

Initial fill
------------

The fill begins at the first edge at which ``rst`` is sampled low. It writes
addresses 0 to 255 of both banks at once, one address per edge, so the sweep
takes 256 edges, and ``init_done`` goes high with the last write. Word ``w``
receives pages ``{SLOT, ~w, ~l}`` in lane ``l``, so that word 511 holds pages 0
to 7. The two top words (pages 0 to 15) are also the reset value of cache
entries 15 down to 0, and ``words`` starts at 510, so the first pops need no
refill. Pops after reset therefore hand out each slot's pages in ascending
order (0, 1, 2 and so on, engine 0 first in a cycle in which both pop), which
spreads them across the eight record banks in rotation.

Overflow event
--------------

When an engine that has not sent op 3 has a pop waiting (valid high, ready low)
at an edge at which the binning slot's free count is zero, the port sends one
overflow event: ``fe_overflow_valid`` high for one cycle with
``fe_overflow_slot``, and the same pulse on ``overflow_event`` and ``err_empty``.
It sends the next event only after another pop has been accepted.

Links
-----

Each engine has a link queue of four entries. The slot check (page bit 12
equal to ``bin_slot``) and the range check (``macrotile`` below ``MACROTILES``)
are made as a word enters, and the result is kept with it. The head of the
queue is handled as follows:

* A link or link and seal that passed the checks is offered on
  ``link_req_valid`` and ``link_req_data`` straight from the head register, and
  leaves the queue when ``link_req_ready`` is high.
* A word that failed is dropped with an ``err_owner`` pulse. An op 2 with a
  macrotile out of range is dropped the same way.
* An op 2 or op 3 is granted in a cycle in which ``links_pending`` of its
  engine is low. The head is then not a link, so no link of that engine is
  taken in that cycle. The op is registered onto ``bin_op_valid`` at the next
  edge.

The tracker channel and ``err_owner`` carry one word per cycle. When both
engines need one in the same cycle, they take turns.

``tiler_link_ready`` is computed without this edge's dequeue, so that
``link_req_ready`` has no path to the pin register. It is high when the queue,
with a word accepted at this edge, holds at most three words, which sustains one
link per cycle per engine.

Op 3 and scene switch
---------------------

From the cycle after an engine's op 3 is accepted until ``scene_start``, its
``tiler_pop_ready`` and ``tiler_link_ready`` are low. Pops accepted at or before
the edge that accepts the op 3 are served from the old slot, because the slot is
registered with each pop and ``bin_slot`` changes only after both engines have
sent op 3. ``bin_open`` low holds both engines off during the save.

Such a page can reach the engine after its op 3, so the port keeps a carry
mark with each queued response. The mark is set on a response that arrives
while the engine is closed and on every queued response at the edge that
accepts the op 3. A page taken with the mark, or taken at the op 3 edge, is
written into the engine's list of four carried pages. A link and seal of
increment 0 whose page is in the list, or is the page taken at the same edge,
skips the slot check, has ``first`` cleared and removes the page from the
list. The record bank then frees it into the slot of its page bit 12, as for
any return. A pop accepted at the op 3 edge arrives two edges later, and
``scene_start`` comes at least 64 cycles after the second op 3, so no such
page arrives unmarked.

Resets
------

The port's ready and valid registers (``tiler_pop_ready``, ``tiler_link_ready``,
the response queue valid bits and ``fe_overflow_valid``) are cleared by
``port_rst`` or ``rst``, so they are low from the edge one cycle before the
logic enters reset. All other state is cleared by ``rst``. The stacks use
``rst`` alone.

Unit testbench
--------------

``tests/unit/run_stack_tb.sh`` builds ``tests/unit/stack_tb.sv`` with Verilator
in ``build/stacks/tb`` and runs it. The testbench connects the port and both
stacks with the bank wrappers and their simulation models, and models the
tracker, the crossbar's ``links_pending`` and the record banks' pushes. It
checks every handed-out page against a free-list model, the free count at every
edge, the response order and latency, the link requests and tracker ops in
order, the error pulses, and the cache invariants. It prints ``BENCH PASS`` at
the end.

.. list-table:: Results of the unit testbench
   :header-rows: 1

   * - Figure
     - Result
     - Limit or target
   * - Fill
     - 256 edges from the first edge with ``rst`` low
     - 256
   * - Pop rate, both engines requesting
     - 2.000 pops per cycle
     - 2
   * - Pop latency
     - 2 edges
     - at most 3 (limit 4)
   * - Push register to free count
     - 2 edges
     - at most 2
   * - Push register to pop of that page, slot empty
     - 4 edges
     - at most 4
   * - Link rate, crossbar always ready
     - 1.000 per cycle per engine
     - about 1
   * - Order after reset
     - pages 0 to 2007 in order in slot 0, 4096 upward in slot 1
     - ascending
