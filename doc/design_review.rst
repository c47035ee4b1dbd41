Design review
=============

The plan was reviewed against the requirements alone, before any design
work, by working concrete cases through it. A second review of the plan added
the cases R-1 to R-5. Each row gives the failing case, its severity, the fix
and the test or run that covers it, with its result on the current design.
Bench runs are the testbench's plusargs entries.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Three cores retire pages 0x001, 0x021 and 0x041 (bank 1, different
       words) in one cycle. With admission after the handshake the third
       page reaches the free list in cycle 9, and eight such retires end
       near cycle 19.
     - Serious
     - Admission at the port: a retire is accepted only with a read slot
       reserved within the limit, one retire every second cycle per
       channel, links on unreserved slots with a share kept for them,
       reads ahead of write-backs.
     - Bench runs ``test=banks`` and ``test=workload``: three and eight
       retires to one bank in one cycle with links due, limit asserted on
       every retire. Passed; worst retire-to-push latency 6 cycles.
   * - DR-2
     - Retires of 0x040 (count 1, sealed) and 0x048 (count 3) share bank 0,
       word 2. Without a write mask the second write restores the first
       page's old record while the page is free.
     - Serious
     - Merge and forward by word address, full 64-bit words from every
       write in flight and from the write-back buffer.
     - Record pipeline model (3.2 million states, no error). Bench run
       ``test=banks``: two and four updates to one word in one and in
       consecutive cycles. Passed.
   * - DR-3
     - After power-up or a core reset a record holds a stale count or
       sealed bit, so its page never returns and binning stops.
     - Serious
     - Zero all eight banks during the 256-cycle stack fill, with link and
       retire ready low until it ends.
     - Bench runs ``test=reset_core``: core reset in mid-traffic, then two
       full scenes, both stacks back at 4,096 pages. Passed.
   * - DR-4
     - A toggle handshake goes out of step after one reset, so the core
       replays the last write and reads return the previous access.
     - Serious
     - Four-phase level handshake. A configuration reset holds the request
       level low, a core-side flag that survives a core reset marks an
       issued access, and an issued access that a core reset interrupts is
       answered with ``reg_error``. Passing each domain's in-reset state to
       the other, as first planned, was not built: the configuration side
       learns of a core reset up to 37 ns late and would answer a waiting
       request with an error.
     - Bench runs ``test=reset_sweep``: each reset alone and both together
       at the minimum length, swept across a register transfer. Passed.
   * - DR-5
     - ``rst_n`` falls just after an edge with link valid and ready high.
       The tiler counts the link at the next edge while the input register
       is cleared there.
     - Serious
     - Synchronous assertion through the reset synchronizer, ready and
       acknowledge registers cleared one cycle ahead of the logic.
     - Bench runs ``test=reset_core``: no handshake completes at or after the
       edge where the logic enters reset. Passed.
   * - DR-6
     - Ranking registers behind a closed clock gate never see reset and
       emit a stale pick after it.
     - Serious
     - Every clock gate is enabled while its domain is in reset.
     - Four-state reset simulation of the netlist. Not yet run.
   * - DR-7
     - The next scene links into flops that still hold the previous
       scene's counts, and late retires go to entries that the save then
       overwrites.
     - Serious
     - Save only after the old scene's links have drained, in index order,
       with the new scene held off for the 64 cycles of the save.
     - Bench runs ``test=scenes``: scene switch with partial-render retires
       in flight and the next scene linking at once. Passed.
   * - DR-8
     - Engine 0 marks macrotile 9 fully binned while engine 1 still bins
       into it, and 9 is picked at low water.
     - Serious
     - A fully-binned flag per engine per macrotile, acted on only with
       both set.
     - Bench run ``test=partial``: engines finish a macrotile apart at low
       water. Passed.
   * - DR-9
     - A push from the west bank pair to a stack at the east end runs about
       215 um after the count update, 1.15 to 1.3 ns against 1.25 ns.
     - Serious
     - Push registered beside the bank and carried in a cycle of its own,
       stacks in the centre of the north band.
     - Placed timing at SS. No bank-to-stack path is among the failing
       groups of the first placed database.
   * - DR-10
     - About 1,700 fakeram inputs need 50 ps of hold against about 30 ps
       from a flop at FF, and an early macro clock would cost the record
       write path.
     - Moderate
     - Macro clocks at the flops' mean arrival, hold fixed with
       ``HB3xp67`` and ``HB4xp67``, share held under 10%.
     - Hold-buffer share and record write-path slack after the first clock
       tree. At placement the write path had 633 ps of slack; on the
       extracted second routed pass the worst record-bank input has
       +20.3 ps at SS (``g_bank[6]`` ``addr_in[7]``) with hold buffers at
       2.24% of cell area.
   * - DR-11
     - Links ran to a crossbar under the south pins and back up, about 270
       um in a cycle that also holds the arbitration.
     - Moderate
     - Only the retire input registers under the south pins, each bank's
       arbiter in its own channel, links straight down.
     - Placed timing at SS. The retire input registers reached the bank
       queues at -171 ps in the first placed database, which led to the
       merge being taken off the retire's path.
   * - DR-12
     - A core sized from the first netlist reaches 55 to 57% once scan,
       hold cells and repair are added.
     - Moderate
     - Core sized from the expected final area, about 250 x 179 um, and
       derived again from the first routed run.
     - Utilization check. 48.7% at placement on a core sized from the
       netlist; the routed check is not yet run.
   * - DR-13
     - Core 0 holds four tiles with no credit when ``rst_n`` alone is
       applied, and its counter restarts at four with the buffer full.
     - Moderate
     - The raster cores' dispatch receivers are reset with ``rst_n``, and
       credit pulses during reset are ignored.
     - Bench runs ``test=reset_core``: core reset with four tiles held by
       every core. Passed.
   * - DR-14
     - ``set_max_delay -ignore_clock_latency`` alone leaves a hold check on
       a crossing.
     - Minor
     - ``set_false_path -hold`` with every crossing bound.
     - ``signoff run --early`` in both modes. Passed.
   * - R-1
     - Pages 0 and 8 share bank 0, word 0, both sealed with count 1. Two
       retires merge and free both in one write, but the bank pushes one
       page per cycle, so one is lost or four frees from one word reach
       the free list in cycles 5 to 8.
     - Serious
     - A pending-push queue and a tracker-update queue per bank, pages
       freed by retires first, and admission that reserves a push slot as
       well as a read slot for each retire.
     - Record pipeline model. Bench run ``test=banks``: pages 0 and 8
       retired together, both back within the limit. Passed.
   * - R-2
     - The free count falls to the mark when only one small macrotile
       qualifies. The count never "falls to" the mark again, so later
       fully binned macrotiles are never ranked and binning hangs.
     - Serious
     - The trigger is a level: while at or below the mark, rank again
       whenever the previous picks have been dispatched.
     - Bench run ``test=partial``: one macrotile qualifies first, more
       later, binning completes. Passed.
   * - R-3
     - A scene that links no page has a full stack at once, so its slot
       counted as idle while most of its tiles were still to be
       dispatched, and the next scene overwrote its saved table.
     - Serious
     - Render finished requires every macrotile dispatched, every tile
       sent, all pending counts zero and a full free list.
     - Bench runs ``test=scenes``: a scene that links nothing, then two
       short scenes, every tile dispatched before the slot is reused.
       Passed.
   * - R-4
     - A tile that both engines bin into is counted twice as pending but
       completed once, so its pending count never returns to zero.
     - Serious
     - The retire's tile-done field has one bit per engine, and the count
       falls by the number of bits set.
     - Bench run ``test=banks``: a tile linked by both engines, retired
       with done mask 3. Passed.
   * - R-5
     - Core 3 finishes an old tile after a core reset and retires page 100,
       which the new scene has popped and linked, so the page is freed
       while in use.
     - Serious
     - ``rst_n`` also resets the raster cores' tile work and retire senders
       and the tiling engines' pop and link state. The interface document
       says so under Resets.
     - Bench runs ``test=reset_core``: senders reset with ``rst_n`` in
       mid-traffic. Passed. The rule rests on the GPU's reset, which the
       block cannot check.

Later findings
--------------

The page-ownership model found that a scene deadlocks when one engine sends
scene fully binned without marking its macrotiles while the other engine
waits on a pop from an empty slot. Scene fully binned now marks every
macrotile of its engine, and the partial run covers the case (passed).

The first synthesis gave 113,183 logic cells at ``MACROTILES`` 32, 2.3 times
the 50,000-cell estimate. No fix is taken yet. It stays open, and the
specification records the count.

Not taken
---------

A suggestion to keep 64 macrotiles whatever the cell count was not taken.
The requirements accept 32 to 64 once trial synthesis gives the area, so the
value whose count comes nearest the 50,000-cell estimate is chosen.
