Verification
============

The top-level testbench ``pmm_tb`` (``tb/pmm_tb.sv``) drives ``pmm`` through
its ports alone and checks every output against its own reference model,
written from the interface specification. It never looks inside the design
and never overrides ``MACROTILES``, which it reads from register ``ID`` after
reset. Each run is selected with ``+test=NAME`` and ``+seed=N``, prints its
progress as ``[tb]`` lines and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Building and running
--------------------

Build the testbench with the fakeram models and the RTL, then run one
plusargs entry at a time from the project root:

.. code-block:: sh

   verilator --binary --timing -j 2 -Wno-fatal --top-module pmm_tb \
       -Mdir build/tb/obj sim/models/*.v rtl/*.sv tb/pmm_tb.sv
   build/tb/obj/Vpmm_tb +test=workload +period_ns=1.25

``+period_ns`` sets the ``clk`` period (1.25 ns in every run). ``cfg_clk``
runs at 10 ns with its first rising edge at 8.37 ns, so its edges never meet a
``clk`` edge. Every run has a watchdog (60 to 250 us of simulated time,
``+watchdog_us`` overrides it). ``+trace`` prints the port values every 50
edges, and ``+trace_from=N`` prints 40 edges from edge N.

Testbench structure
-------------------

Two tiling-engine models pop pages, keep up to four responses untaken and
send links, seals, macrotile-binned and scene-binned words. A model holds
every valid until it is accepted. In scene runs an engine bins macrotiles
from a command queue, pops only the pages that its queued commands need
before the next scene-binned word, links each page three times and seals it
with the last link, and records which tile every reference belongs to. An
engine sets ``first`` on exactly one link per tile of its list. In streaming
runs each link names a random tile, ``first`` is set on the engine's first
link to that tile, and the done bit rides on the last retire of the page that
carried it.
An engine returns every page that it takes at or after its scene-binned word,
from a pop accepted at or before that word, with a link and seal of increment
0 as soon as its link channel is ready again.

Eight raster-core models each have a receive buffer of four tiles. A core
works through its buffer in order, retires the references of each tile on
its own channel (the done bits ride on the tile's last retire), then frees
the entry and pulses ``raster_dispatch_credit`` once. A core can be held,
slowed or given random delays, which starves it of credits.

The reference model keeps every page record (count, owner, sealed), which
pages are free, each slot's live-page, pending-tile, mark and dispatched
state per macrotile, the scene state of both slots, the eight error counters,
the event counts, ``LOW_WATER``, the credits and the sequence number of every
core. Links and retires are applied at their accepting edge, in the check
order of the specification. A scene-binned word marks every macrotile for its
engine, as op 2 would. Tile-done retires of one macrotile that come less than
32 cycles apart form a group, and a group that takes the pending count below
zero may count from one ``tiles`` error up to its number of retires, so the
model keeps that count as a range until ``ERRORS_B`` has been read. The stimulus keeps a retire of a page away from
links that may still be queued for it, so the order of those updates is never
left open.

Checks at every edge
--------------------

.. list-table::
   :header-rows: 1

   * - Port group
     - Check
   * - Pop and page response
     - A response comes 2 or 3 edges after its pop while responses are taken
       at once, stays stable until taken, and comes only for a pop. No pop is
       accepted with four responses untaken. The page belongs to the slot
       that was binning at the pop and is in the model's free list, so no
       page is handed out twice or while it is owned. A pop request that waits
       after its engine's scene-binned word is accepted only in the next
       scene, and its page comes from that scene's slot.
   * - Pop readiness
     - A page freed by a retire accepted at edge t is taken as surely in the
       list from edge t+9. While the surely free pages outnumber the pops
       still waiting for a response, at least one requesting engine with room
       must see ``tiler_pop_ready``. This is the retire-to-push limit as seen
       at the ports, and it also holds the pop rate whenever pages are free.
   * - Link channel
     - While its scene is binning, a link offered by an engine is accepted
       within 256 edges. It may wait behind that engine's own links, but the
       other engine never holds it off for longer. The runs on the RTL wait
       at most 9 edges.
   * - Overflow event
     - Sent only when the slot could be empty, and never twice without a pop
       accepted in between. Once the slot is surely empty and a request
       waits, the event must come within 16 edges.
   * - Scene state
     - After an engine's scene-binned word, its readies stay low. The next
       scene opens at least 64 edges after the second such word, in the
       other slot, and only when that slot has dispatched every tile, has
       no pending tile and holds 4,096 free pages.
   * - Retire channel
     - ``raster_retire_ready`` is never high at two consecutive edges.
   * - Dispatch
     - Every field of the dispatch word: tile ``i`` on core ``i mod 8``, the
       slot, the partial flag, first and last, the slot's scene number and
       the per-core sequence number. No tile is sent without a credit. A full
       render sends, per core, every macrotile that no partial render took,
       in macrotile and tile order. A partial render sends, per core, the
       tiles of each pick in order, and never before its event.
   * - Partial render
     - The event names the binning slot, 1 to 4 picks, each fully binned by
       both engines, not yet dispatched and holding a live page, in rank
       order (more live pages first, the lower number first among equals).
       A candidate whose marks are 64 edges old must be picked if it ranks
       among the top four, so a macrotile marked within that window may or
       may not be taken. Live-page counts are compared as the range that
       they took over the updates of the last 32 cycles, so a pick is wrong
       only if it is wrong for every count in that range. The event must come when the free count was at or
       below the mark within the last 16 edges, and must come within 200
       edges while the condition holds and a candidate is waiting. It never
       comes while a tile of the slot's last partial render has still to be
       sent to its core.
   * - Resets
     - From the fourth ``clk`` edge after ``rst_n`` falls, every ready and
       valid output is low, while the engine and core models keep offering
       transfers. No ready rises before 256 edges after release, and one
       rises by 300. ``reg_ack`` is low from the fourth ``cfg_clk`` edge of
       ``cfg_rst_n``.
   * - Register port
     - ``reg_ack`` rises only for a request and falls only after the request
       has fallen. ``reg_rdata`` is zero with ``reg_error`` and after a write.
       An access is acknowledged within 20 ``cfg_clk`` cycles, or 200 where
       a core reset can intervene.
   * - Register access across ``rst_n``
     - A request raised 20 ns or more before ``rst_n`` falls and still open
       after the reset is acknowledged with ``reg_error`` and has no effect.
       A request raised after the fall completes without error after the
       reset, a write then holds its value, and a read returns 512. In
       between, ``reg_error`` must leave ``LOW_WATER`` at 512 and a normal
       acknowledge after the reset must carry the write's value or, for a
       read, 512. A write is never seen to take effect twice.

Register reads are compared with the model at quiet points, after the ports
have been idle for 24 or more cycles: ``FREE_COUNT``, ``ERRORS_A``,
``ERRORS_B``, ``EVENTS``, ``STATUS``, ``LOW_WATER`` and ``MACROTILE[m]``.
The ``tiles`` field of ``ERRORS_B`` is compared with the model's range.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Drives
     - Checks and cases
   * - ``+test=workload``
     - Both engines pop every cycle and link and seal each page with an
       increment of 1 to 3. Eight cores retire each page 48 cycles after
       its link, in one or two retires. Then the slot is drained with both
       engines requesting, and 24 freeing retires are sent one at a time,
       16 of them together with seven retires and eight links to the same
       bank.
     - The figures below over a 1,500-cycle window after 300 cycles of
       warm-up, the retire-to-push latency of each probe, one overflow event
       per empty episode, the counters at the end. Review case DR-1 under
       load.
   * - ``errors``, the first test of ``+test=errors,end_pops``
     - One update at a time for every error class, each followed by the
       legal updates that free the pages involved.
     - ``full`` (a link and seal with increment 0 of a page that is still in
       the full list), ``empty``, ``underflow``, ``overflow``, ``sealed``,
       ``owner`` (other slot, other owner, macrotile range where
       ``MACROTILES`` is below 64), ``format`` and ``tiles``, and the check
       order between them. Four tile-done retires on four channels at once
       to a macrotile with two pending tiles must count 1 to 4 ``tiles``
       errors. Counters saturate at 255 and clear on a write.
       Refused register accesses (unmapped, unaligned, read-only).
       ``LOW_WATER`` keeps 13 bits.
   * - ``+test=partial``
     - Macrotiles 3, 10, 20, 23, 26, 7 and 28 with 5, 7, 7, 2, 1, 0 and 9
       pages, all below 32 so that any ``MACROTILES`` serves. Macrotile 28 is
       marked by engine 0 only at first. ``LOW_WATER`` one below, then at, the free
       count. Cores stalled during the first pick.
     - Picks 10, 20, 3, 23, then 26 alone on the re-rank, nothing while 28
       has one mark (DR-8), 28 once both engines have marked it. A single
       candidate while binning goes on, then two more. ``STATUS`` bit 6.
       The full render of every other macrotile. Then the counterexample of
       the page-ownership model, described below.
   * - ``+test=scenes`` (seeds 1 and 2)
     - Scene 0 with partial-render retires in flight on slow cores, scene 1
       linking as soon as it opens, with random ``tiler_page_ready``. Scene
       2 links nothing, scene 3 bins a little, scene 4 waits for slot 0.
     - DR-7. Scene 1 counts in ``MACROTILE[m]`` for every macrotile, so
       that no mark survives the save, every tile of a scene that
       links nothing dispatched before its slot is reused, scene numbers in
       the dispatch words and ``STATUS``. Pop requests that wait across the
       scene switch are served from the next slot, and at least one must
       occur.
   * - ``end_pops``, run after ``errors`` as ``+test=errors,end_pops``
     - From its own power-up, six scenes in alternating slots. Each engine ends a scene with a pop
       accepted at the edge of its op 3, with a pop accepted one edge
       before it, and with four pops back to back while it holds
       ``tiler_page_ready`` low. Of its four pages, engine 0 takes the first
       at the op 3 edge while two pops are still in flight. Engine 1 takes
       none until the next scene has opened, and returns each at the edge
       that takes it. The returns are links and seals of increment 0, some
       with ``first`` set.
     - Every page taken at or after its engine's op 3 comes back without an
       error, ``FREE_COUNT`` shows 4,096 pages in the slot once its render
       has ended, and each next scene opens in the other slot.
       ``MACROTILE[m]`` shows no pending tile from a return with ``first``
       set. Error ``owner`` is counted for such a link and seal of a counted
       page of the rendering slot, and for a carried page sent as a link,
       with increment 1, by the other engine, to a macrotile at or above
       ``MACROTILES`` or a second time. A page taken one edge before the op
       3 also counts ``owner`` and leaves its slot at 4,095 pages.
   * - ``+test=credits``
     - Two scenes that link nothing, with cores held at random and core 5
       starved for 2,000 cycles. Three extra credits per core at the start.
     - Exactly four tiles per core on four credits, extra credits ignored,
       dispatch order and sequence numbers under starvation.
   * - ``+test=banks``
     - First a record sweep on the first 128 pages, which fall 16 to a bank
       in four words, so each word keeps one write-back entry and every
       access after its first is forwarded. Both engines link into one bank
       at a time, 86 links of 3 to each page with owner k (the page's place
       in its bank) and three first links, then two retires (100 with one
       done bit, 158 with two) leave it unowned. Each page is then linked
       three times to owner 31-k, sealed at 3 and freed by two retires. Then
       slot 0 is drained, and retires and links are aimed at single banks
       and words.
     - Every count and owner bit of every record through forwarding, the
       crossbar choosing between both engines at every bank, live-page and
       pending-tile counts from every bank into every macrotile
       (``MACROTILE[m]`` after each pass). DR-1 (three and eight retires to
       bank 1 in one cycle with links to the same bank due, then eight
       retires with sixteen links due in each bank). DR-2 (pages 0x040 and
       0x048, two and four updates to one word in one cycle and in
       consecutive cycles). Pages 0 and 8 freed together. A tile linked by
       both engines, retired with done mask 3.
   * - ``+test=picks``
     - Eight scenes, four in each slot. Each bins 80 pages over 32
       macrotiles and marks them four at a time, the next four while the
       cores stall the last partial render, with ``LOW_WATER`` at 4095.
       In scene q, macrotile m holds 4 - (m + q / 2) mod 4 pages. One
       sealed page that no tile references holds each render open. At the
       start of the next scene both engines send 500 first links to one
       page in bank q, one per cycle, and the held page is retired during
       them. Then two scenes render at once: the first is held open by
       one page, the second has four pages in four banks with 601 pending
       tiles each, and the held page is retired while 1,200 tile-done
       retires take them back. This is done with slot 0 held open, and
       again, after a scene that links nothing, with slot 1.
     - ``MACROTILE[m]`` zero after reset. Every macrotile as every pick
       position (first to fourth) in both slots, each partial render
       dispatched once and never again in the full render, no ranking while
       a partial render is stalled, ``STATUS`` bit 6 during the stall.
       ``STATUS`` 200 edges after a render has finished, while the traffic
       goes on: the slot is idle, and the next scene has started.
   * - ``+test=reset_core`` (seeds 1 and 3)
     - ``rst_n`` alone for 40 ns in mid-traffic, with every core holding four
       tiles, and a pop, a link, a retire and a register read in the first
       cycle after release. Two full scenes that use all 4,096 pages of each
       slot, then a second reset from mid-scene. Then 16 more resets, two
       for each bank one cycle apart, while both engines send 160 links to
       32 pages of that bank in eight words, so that its link queue is full.
     - DR-5, DR-13 (four tiles per core after the reset, none without a
       credit), DR-3 (each page handed out once per scene, 4,096 free pages
       in both slots after each render). After each of the last resets a
       link and seal of increment 0 reaches every bank and frees its page.
   * - ``+test=reset_sweep`` (seeds 1 and 2)
     - ``rst_n`` alone for 40 ns at 64 points from 40 ns before to 79 ns
       after a register request (writes, and reads every fourth point).
       ``cfg_rst_n`` alone for 40 ns at 24 points across an access with
       traffic running. Both resets at 16 point pairs, then together from a
       random start.
     - DR-4. The access always ends, with the outcome that the check table
       gives for its distance from the fall, nothing is replayed after a
       reset, and the next access, made in the first ``cfg_clk`` cycle, is
       correct.
       ``ERRORS_B`` survives ``cfg_rst_n``, although the lines hold a write
       to it during the reset.

Readings of the specification
-----------------------------

A few rules leave a window that the testbench has to choose. They are:

* "Within 3 edges of ``rst_n`` falling" is read as the outputs changing by
  the third edge, so they are sampled low from the fourth. The same reading
  is used for ``reg_ack`` and ``cfg_rst_n``.
* A register request is raised at the ``cfg_clk`` edge at which the
  testbench drives ``reg_req`` high, and the distance to the ``rst_n`` fall
  is measured from there.
* An access that is acknowledged before ``rst_n`` falls, or while it is
  still low, was not interrupted. The core completed it before the reset,
  so it carries no ``reg_error``, a read returns the value from before the
  reset, and a write is cleared by the reset. An acknowledge of either kind
  while ``rst_n`` is low fails for a request raised after the fall, and an
  acknowledge with ``reg_error`` fails before ``rst_n`` has risen.
* Tile-done retires meet on one macrotile when they are accepted less than
  32 cycles apart. The specification counts retires as together within one
  cycle while their slot is binning and within 200 cycles once its binning
  has ended. The testbench's window is therefore wider than the first, so
  while a slot is binning it accepts error counts that the specification
  does not allow, and narrower than the second, which the runs have not
  needed.
* Register bits that the register table does not name read as zero.
* A partial-render event may come in the same edge as its first tile.
* Credits above four are sent only while no tile can be in flight, since the
  order of a spent and a returned credit in one edge is not fixed.
* The runs that apply both resets together (the last phase of
  ``reset_sweep`` and the register bridge's unit testbench) release
  ``rst_n`` 40 ns after ``cfg_rst_n`` falls, earlier than the 50 ns that
  the specification asks (Backing-PMM interface, section "Resets"). They
  pass, but no run drives the power-up state for which that order is
  needed, so the order rule is derived and not simulated.
* The specification bounds when a link is applied (300 cycles after its
  acceptance), not when it is accepted. The testbench allows 256 edges for
  acceptance at the port, far above the few edges that an engine's own
  queue explains, and does not measure the 300-cycle bound.
* "The slot is then idle" is read as ``STATUS`` showing the slot idle
  within 200 edges of the last condition of its render being met, whatever
  the other slot's traffic. In the picks run the next scene opens 9 edges
  after the render has finished.

Page-ownership counterexample
-----------------------------

The page-ownership model found a deadlock when a scene-binned word did not
mark the macrotiles. Engine 0 holds sealed pages of one macrotile and ends its
scene with op 3 alone, and engine 1 has marked every macrotile and waits on a
pop with the slot empty. Without the marks that op 3 gives, the macrotile is
never fully binned, no partial render frees its pages, and the pop waits for
ever. A whole slot cannot be linked in a short run, so the partial run takes
slot 1 to empty with unlinked pages at a low-water mark of 64:

#. Engine 0 seals three pages to macrotile 5 and sends no op 2.
#. Engine 1 marks every macrotile with op 2, then pops and keeps pages until
   the overflow event. ``MACROTILE[5]`` shows the mark of engine 1 alone.
#. For 200 cycles the pop waits on the empty slot and no partial render
   comes, because macrotile 5 lacks the mark of engine 0.
#. Engine 0 sends op 3. A partial-render event must pick macrotile 5 alone,
   and the waiting pop must then complete with one of its three pages.
   ``MACROTILE[5]``, the counters and ``STATUS`` are checked at the end.

Results
-------

Results on the RTL as it stands (``MACROTILES`` 32), with the run time of
each run on one thread as the sign-off bench check reports it, 7.8 s in all
on a loaded machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (s)
   * - ``+test=workload``
     - Pass
     - 0.47
   * - ``+test=errors``
     - Pass
     - 0.45
   * - ``+test=partial``
     - Pass
     - 0.57
   * - ``+test=scenes +seed=1``, ``+seed=2``
     - Pass, pass
     - 0.37, 0.18
   * - ``+test=credits``
     - Pass
     - 0.59
   * - ``+test=banks``
     - Pass
     - 0.98
   * - ``+test=picks``
     - Pass
     - 1.29
   * - ``+test=reset_core +seed=1``, ``+seed=3``
     - Pass, pass
     - 1.11, 1.12
   * - ``+test=reset_sweep +seed=1``, ``+seed=2``
     - Pass, pass
     - 1.59, 1.36

.. list-table:: Workload figures
   :header-rows: 1

   * - Figure
     - Measured
     - Goal
   * - ``pops_per_cycle``
     - 2.000
     - at least 2.0
   * - ``updates_per_cycle``
     - 4.158
     - at least 3.0
   * - ``pop_latency_cycles``
     - 2
     - at most 4
   * - ``retire_push_latency_cycles``
     - 6
     - at most 7

The partial run used to fail once, while engine 1 popped slot 1 empty for
the counterexample below. At edge 8765 (10,955.62 ns) one page is left in the
free list, engine 1 requests (``tiler_pop_valid`` 10) and engine 0 is idle,
but ``tiler_pop_ready`` is 01. Engine 1 is ready one edge later and takes the
page. The specification lets the block pick the engine that gets the last
page, but a requesting engine with room must find ``tiler_pop_ready`` high at
every edge while a page is in the list, so the ready is given to the wrong
engine. The sentence is written for a page freed by a retire, and the
testbench applies it to every page in the list, the initial fill included.
The case carries on past this point and passes: the event picks macrotile 5
alone, and engine 1 then gets page 0x1000 from it. The run now passes,
because the check counts only a request that already waited (see the last
section).

In both reset sweeps, requests raised up to 9.1 ns before the fall wait and
complete after the reset with the write in effect, those raised 11.0 to
14.7 ns before it are refused with ``reg_error`` after the reset, and those
raised 16.6 ns or more before it were completed by the core before the fall
and acknowledged at most 33.4 ns after it, with ``LOW_WATER`` back at 512.
The testbench formerly took the request time from a falling ``cfg_clk``
edge, 5 ns before ``reg_req`` rose, so the point that it reported at 14.1 ns
was raised 9.1 ns before the fall. That point is now a normal completion
after the reset, which the specification allows.

Each new check was shown to fail once with a wrong expectation in a local
copy of the testbench: a request taken 5 ns before the fall, a pick of
macrotile 6 for the counterexample, a single ``tiles`` error for the grouped
retires, and a waiting pop served from the old slot. Earlier checks were
shown to fail by runs against deliberately broken behavioural stand-ins for
the block: wrong tie-break, a fifth credit, a fifth untaken response, retire
ready in consecutive cycles, a push 8 cycles after its retire, a page handed
out twice, owner checked before sealed, ``full`` or ``tiles`` not counted, a
live page counted for a link and seal at zero, repeated overflow events, a
strict low-water compare, a stuck sequence or scene number, a writable
``FREE_COUNT``, a pick with one mark, slow reset of the outputs, a short
fill, no ``reg_error`` after a core reset, and pop responses after one or
four edges.

The checks and cases of the record sweep and of the picks run were shown to
fail on mutants of the RTL from the sign-off mutant check. These mutants were
a live-page increment lost between one bank and one macrotile, a count bit
lost from a forwarded word, a tile-done bit lost, a mark set at reset, a
fourth pick never marked dispatched, a dispatched flag that does not hold, a
re-rank before the last partial render had gone out, one engine always
winning a bank's crossbar port, a slot kept busy by another slot's tracker
updates, a slot kept busy by the other slot's pending-tile drain, and a
link queue entry that kept its valid bit through a core reset.

Mutants
-------

The sign-off mutant check catches 28 of 30 mutants over all modules and 18
of 20 in control logic. The
four survivors change nothing that the ports can show:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - Record bank 0 drains entry 2 when entry 3 is the only dirty entry
       that no update in flight will rewrite
     - Entry 3 then stays dirty until its word is accessed again, and serves
       every hit meanwhile, so records and pushes are unchanged. The bank
       works with three write-back entries instead of four. Retire admission
       does not depend on the buffer, so the retire-to-push latency stays at
       6 cycles. Only the workload's update rate moves, from 4.158 to 4.073
       per cycle, which the goal of 3.0 does not resolve.
   * - Record bank 5 tags entry 1 along with entry 0 on a read into entry 0
     - Entry 1 stays pending with the same tag as entry 0, and a lookup takes
       the lowest matching entry, so every forward comes from entry 0. The
       bank again works with three entries (update rate 4.037).
   * - Core 7's dispatch queue written on the falling clock edge
     - Write enable, address and data come from registers, so the falling
       edge writes what the next rising edge would. The word being written is
       never read in the same cycle, because the queue is then either empty
       or full.
   * - Tracker update flag of macrotile 22 from bank 0 loads its next value
       during reset
     - That value is zero from the second cycle of reset on, and the counts
       that the flag feeds are held at zero by the same reset, which lasts 32
       cycles at its minimum length.

Not covered
-----------

* The sequence number is not run past its wrap at 16,384 tiles per core, and
  the scene number not past 65,536.
* An ``owner`` error from a macrotile at or above ``MACROTILES`` can only be
  produced when ``MACROTILES`` is below 64, since the field has 6 bits. The
  errors run skips it at 64.
* Error ``full`` is reached only through a link and seal of a page that is
  still in a full list. A duplicate freed into a list that is not full would
  leave a page twice in it, which the block cannot detect, so the testbench
  never sends one.
* ``STATUS`` bit 5 (counts being saved) is not read during a save, and
  ``MACROTILE[m]`` is not read during a save, where its value is undefined.
* The order of the picks of one partial render on the dispatch channel is
  not checked, since the specification fixes only the order of the event.
* Scan ports are held inactive.

Pop readiness after a raised request
------------------------------------

The readiness check counts only an engine whose request already waited at
the edge before. ``tiler_pop_ready`` is a register, so when the last page is
offered to an idle engine, an engine that raises its request at that moment
waits one edge before the offer moves to it. The interface allows this, and
the check still fails when a request waits two edges with a page surely
free, which is how the one-edge case was first found in the partial run.
