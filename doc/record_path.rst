Record path
===========

The record path turns accepted retires and tiler links into record updates.
It has three parts: the retire admission (``pmm_retire_port``) under the south
pins, the update crossbar (``pmm_update_xbar``) with each bank's link
arbiter, and eight record banks (``pmm_record_bank``), each with one
``pmm_sram_256x64``. A bank owns the pages whose bits 2 to 0 equal its number.
Within the bank the word is ``page[12:5]`` and the record ``page[4:3]``, so
bit 7 of the word is the page's slot.

Signals between the parts
-------------------------

The crossbar hands each bank at most one retire and one link per cycle in the
formats below. Bit 20 of a link is the sending engine.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Fields
   * - ``bank_retire_data`` (27 per bank)
     - [7:0] word, [9:8] record, [18:10] release, [20:19] done, [26:21] macrotile
     - Retire accepted at the previous edge
   * - ``bank_link_data`` (21 per bank)
     - [7:0] word, [9:8] record, [15:10] macrotile, [16] first, [18:17] increment, [19] seal, [20] engine
     - Link offered to the bank, taken when ``bank_link_ready`` is high
   * - ``bank_retire_hold``
     - 1 per bank
     - The bank asks the admission to accept no retire for it
   * - ``bank_link_done``
     - 2 per bank
     - Registered with the tracker output, one bit per engine whose link effect is out
   * - ``bank_slot_busy``
     - 2 per bank
     - An update of that slot is held anywhere in the bank, output registers included

The retire port passes each channel's 32-bit retire word on ``retire_data``
with ``retire_valid`` high in the cycle after it was accepted. The crossbar
counts links per engine from the edge at which it takes them until the edge
after their effect leaves a bank, and ``links_pending`` is that count being
above zero. ``bank_busy`` is the OR of the bank flags, the retires in transit
and the links in the crossbar buffers.

Retire admission
----------------

Each channel registers the presented word under the pins at every edge at
which its ready register is low, so the word that is accepted at edge ``t``
is still in the register in the cycle after ``t``. The ready register is
loaded at edge ``t-1`` from that register, and is never loaded high two edges
in a row. It is cleared by ``port_rst`` and ``rst``.

For every bank, a round-robin arbiter picks one channel whose held retire
names that bank. The bank is open when ``init_done`` is high, its
``bank_retire_hold`` is low, and no channel's ready register is high for it
in this cycle. So a bank accepts at most one retire every second edge. A
retire with a reserved bit set needs no bank and is accepted at the next
opportunity of its channel, with ``err_format`` one cycle later.

Bank pipeline
-------------

For a retire accepted at edge ``t`` with nothing ahead of it:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - ``t``
     - Accepted. The word stays in the channel register.
   * - ``t+1``
     - Crossbar and bank select, buffer tag compare. The macro samples the read address, or the update is a buffer hit and needs no read. Stage 1 is loaded.
   * - ``t+2``
     - Read data registered beside the macro. Stage 2 is loaded with a one-hot forward select.
   * - ``t+3``
     - Merge: forward select, count update, checks, zero detect and record select. The result goes into the write-back buffer, the push, tracker and error registers are loaded.
   * - later
     - The buffer entry is written to the macro in a cycle without a read.

The issue stage takes, in this order, the retire in the wait register, the
retire offered this cycle, and the oldest link entry of the coalescing
queue. Links never issue while a retire is in the bank. An update issues when
its word is in the buffer (a hit) or when a buffer entry can be given to it
(a victim). A retire that cannot issue goes into the one-entry wait
register. Every update is read in full as a 64-bit word and written in full,
because the macro has no write mask.

Write-back buffer
~~~~~~~~~~~~~~~~~

The buffer has 4 entries, each free, pending, dirty or clean, with a word tag
and 64 bits of data. A miss takes a victim and marks it pending with the new
tag. Stage 2 writes its result into its entry, which becomes dirty. A dirty
entry is written to the macro in any cycle without a read and becomes clean,
and a clean entry keeps its data until it is taken as a victim. Every word is
in at most one entry, so the forward select is a one-hot choice of 4 entries
or the read data, computed one cycle ahead from the registered target.

The entries that stage 1 and stage 2 point at are pinned and are never taken
as victims, since stage 1 will read its entry and stage 2 writes its entry at
the same edge. A victim is the lowest free unpinned entry, else the lowest
clean unpinned one. A drain takes the lowest dirty unpinned entry, else any
dirty entry.

Coalescing queue
~~~~~~~~~~~~~~~~

The queue holds 4 link entries in age order, each a word with up to one link
per record. An arriving link joins the youngest entry of its word if that
entry's record is free, and otherwise opens a new entry. Links issue only
from the head. Both rules keep the links of one page in acceptance order, and
links to different records of one word are applied in one step. A retire is
never merged: it issues alone, and the queued links of its word then hit its
buffer entry. ``bank_link_ready`` is high when the queue has a free entry and
the bank holds fewer than 8 link records, both read from registers.

Effects
~~~~~~~

A computed retire owns the push, tracker and error registers at that edge,
so its freed page reaches the push register at the edge at which it is
computed. Link records write one effect each into an 8-entry effect queue
(page, tracker change, free, error class, engine). The queue puts out its
oldest effect at every edge at which no retire is computed. The link limit
of 8 records counts every link from acceptance until its effect leaves, so
the effect queue cannot overflow, and links never stall the issue stage.

Checks and effects follow the link and retire rules of the interface
specification in their order. A record that a link leaves unowned keeps the
macrotile in its owner field, which no check reads while the count is zero
and the page unsealed.

Reset
~~~~~

``rst`` empties every queue and marks every buffer entry free. The bank then
writes zeros to words 0 to 255, one per cycle, with the first write at the
first edge after ``rst`` falls, and takes no link during the sweep. Retires
are held off by ``init_done``.

Retire deadline
---------------

A retire accepted at edge ``t`` loads its push register at edge ``t+4`` at
the latest, against ``t+5`` that the retire-to-push limit allows.

* The retire is offered to its bank in the cycle after ``t`` and has priority
  over links. The next retire of the same bank is offered no earlier than the
  cycle after ``t+2``.
* If it hits or finds a victim it issues at ``t+1``. Otherwise no entry is
  free or clean and unpinned. Pending entries are always pinned, and at most
  2 of the 4 entries are pinned, so at least 2 entries are dirty and unpinned.
  The port has no read at ``t+1``, so one of them is written back. Nothing
  issues at ``t+1``, so that entry is clean and unpinned at ``t+2`` and the
  retire issues from the wait register then. The wait register is therefore
  empty before the next retire of the bank arrives.
* An update issued at edge ``e`` is computed at ``e+2``, and at most one
  retire is computed per edge, so the push register is loaded at ``t+3`` or
  ``t+4``. The free stack then needs two edges, which gives ``t+6`` against
  the limit of ``t+7``.

A buffer of 3 entries would give the same bound. The fourth keeps the words
that links revisit, since one engine links each word of a bank once every 8
cycles.

Link share
----------

A counter in each bank counts the cycles in which the head link entry did not
issue. From 3 cycles on, ``bank_retire_hold`` is high and the admission
accepts no retire for that bank. At most one admitted retire is then still in
flight, after which the link issues (a drain frees a victim within one cycle).
So links keep a share of every bank under any retire load.

Waits at the ports
------------------

A head link entry issues within 8 cycles of reaching the head. It can be
blocked for 3 cycles before the hold, by the three retires admitted up to
then for 2 cycles each (offered, then waiting), and for one more cycle until
a drain frees a victim. A hold therefore lasts at most 5 cycles, and the next
head cannot raise it again for 3 cycles, in which the bank admits two
retires. While retires wait for a bank, its grants are at most 7 cycles
apart, and a gap of more than 2 is followed by one of 2. Its round robin
reaches a waiting channel by the eighth grant. A retire presented at edge
``t`` is requested from the cycle after ``t``, so its grant is registered by
edge ``t+36`` (four gaps of 7 and four of 2) and it is accepted by edge
``t+37``. The interface gives 40 cycles.

A link can wait at every stage behind earlier updates:

* A bank takes some link within 14 cycles of any cycle in which one is
  offered. A full queue issues its head within 8 cycles, and the link count
  falls within 13, because an issued entry is applied 2 cycles later and an
  effect leaves at one of any 3 edges (at most two retires are applied back
  to back). The other engine can take the bank once first, so a link at the
  head of its crossbar buffer is taken within 28 cycles.
* In the bank a link waits behind at most 3 entries and is applied within
  34 cycles, and its effect leaves within 17 more, because retires are
  applied at no more than 9 of any 17 edges.
* An op 2 leaves the engine's link queue 3 cycles after the effect of the
  last earlier link of its engine has left, and the link behind it enters
  the crossbar buffer one cycle later.

The worst case is a link with two links ahead of it in its engine's crossbar
buffer and an op 2, a link and an op 2 ahead of it in its engine's link
queue. It is applied within 2 x 28 + 54 + 29 + 54 + 29 + 34 = 256 cycles of
its acceptance, and the interface gives 300.

Timing
------

The merge is the critical path: stage 2 registers and the buffer data, a
five-way AND-OR of 64 bits, per record a 9-bit add of the increment, a 9-bit
subtract with borrow, a 6-bit owner compare and zero detect, the check
priority and a record select, into the buffer data registers and the push,
tracker and error registers. The write to the macro is not on it, because
the macro is written only from buffer registers through a 4-way select.
The effect queue write positions come from registered valid bits, so the
merge result passes only a 4-way select there.

The second long path starts at a channel register under the south pins and
runs through the crossbar select, the bank's candidate select and the 4 tag
compares to the macro's enable and address, across about 150 um. The same
compare result also loads the wait register, stage 1 and the buffer states.
Nothing else in the bank depends on the retire's word.

The coalescing queue and the link share counter must not sit behind that
wire and compare. A link issues only when no retire is offered or waiting,
so its issue decision is computed from registers alone. It uses its own 4
tag compares against the head word, the registered victim flags and the wait
register. The arriving retire's valid bit then gates it with one AND. The
queue update is computed twice, once with the head kept and once with it
dropped. Each copy compares the arriving link against the registered queue
words, finds the youngest entry of its word and checks its record, and
places a new entry at the registered queue count. A join with entry 0 turns
into an append in the copy without the head. The head issue only selects
between the two copies, so an arriving retire reaches the queue registers
and stage 1's links through the crossbar select, one AND and a 2-way select.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Logic from the crossbar select on
   * - ``retire_valid``
     - queue registers, ``s1_link``
     - head issue AND, 2-way select
   * - ``retire_valid``
     - ``link_wait``, ``retire_hold``
     - head issue AND, 3-bit saturating count, compare
   * - ``retire_data``
     - queue registers, ``s1_link``, ``link_wait``, ``retire_hold``
     - none, no path
   * - ``retire_data``
     - macro address and enable, wait register, stage 1, buffer states
     - candidate select, 4 tag compares, hit or victim select

If placement still misses on the last row, the next step is a register per
bank in the crossbar beside the bank. That stage moves the worst retire to
push register case from ``t+4`` to ``t+5`` and the free-list push from
``t+6`` to ``t+7``, which is the limit, so it uses all of the margin.

Pipeline model
--------------

``model/record_pipeline.m`` is a Murphi model of one bank, one clock edge per
rule, written before the RTL. It has the wait register, the coalescing queue
with its merge rule, the issue priority, the buffer with pins, victims and
drains, forwarding, the effect queue, the link counter and limit, the link
share and the admission rule, and no other stall or bypass. Run it with
``rumur --threads 2 model/record_pipeline.m -o m.c && cc -O2 -mcx16 -o m m.c -lpthread && ./m``.

It checks:

* The buffer or the macro holds the reference word of every word, clean
  entries equal the macro, and each word is in at most one entry.
* The word that reaches the merge equals a reference record array to which
  each update is applied when it is computed.
* Links of one page are applied in acceptance order.
* A retire loads the push register within 5 edges of its acceptance, no
  retire arrives while another waits, and the freed page of a retire goes
  out at its own edge.
* Every pushed page was freed, every link effect waits at most one edge, and
  the head link waits fewer than 8 cycles.
* Pending entries are pinned and the link counter matches the records held.

It leaves out the crossbar, the round-robin choice between channels and
engines, the sweep and resets, the tracker fields and error outputs (they come
from the same checks as the reference and are tested in the unit
testbench), and liveness (Rumur's liveness pass did not end within 5 minutes,
so the bounded waits above stand in for it). Its sizes are 2 words of 2
records, a 1-bit count, one macrotile, a queue of 2 entries, a buffer of 2
entries and a link limit of 2.

With 2 words and 2 buffer entries no victim is ever needed, so a second run
sets ``BUFFER_DEPTH`` to 1 and ``DEADLINE_CHECK`` to false. One entry is below
the 3 that the deadline argument needs, so that run lets a retire wait and
holds admission while one does, and checks coherence, forwarding and order
under eviction.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (2 threads)
     - Result
   * - Buffer of 2, deadline checked
     - 3,170,582
     - 236 to 267 s
     - No error
   * - Buffer of 1, eviction
     - 2,888,120
     - 237 s
     - No error
   * - Buffer of 1, victim taken without the pin check
     - 17,313
     - under 1 s
     - "word coherent" fails, as it must

Each counterexample found while the model was written became a testbench
case:

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Cause
     - Testbench case
   * - Link counter above the records held after an effect left
     - Model bookkeeping
     - free at link
   * - Link numbered against a predecessor applied at the same edge
     - Model bookkeeping
     - relink in flight
   * - Link that hit a pending entry kept waiting for a predecessor applied at that edge
     - Model bookkeeping
     - errors (171 links to one page back to back)
   * - Retire arrives while another waits, with one buffer entry
     - Buffer below 3 entries breaks the one-cycle wait
     - eight retires to one bank
   * - Victim taken while pinned
     - Seeded fault
     - eviction

Decisions taken in the model and kept in the RTL: a retire never merges, a
link joins only the youngest entry of its word, links issue only from the
head, clean entries stay buffered, and the order between a link and a retire
of one page is free.

Unit testbench
--------------

``tests/unit/run_record_path.sh`` builds ``tests/unit/record_path_tb.sv``
with the retire port, the crossbar and eight banks, and runs three seeds. A
reference applies every update at its acceptance, and the testbench compares
pushes, error counts and the tracker totals per macrotile with it. Retires of
a page start 64 cycles after its last link was accepted, which the
interface order rule allows. The directed cases are the ones in the table
above, plus two sealed pages of one word retired in one cycle, and links and
retires mixed on one word. The workload links pages in pop order from both
engines at every cycle and retires them from eight channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seeds 1 to 3
   * - Offered per cycle
     - 2.00 links and 1.56 retires
   * - Accepted updates per cycle
     - 3.462, 3.454, 3.467
   * - Worst retire to push register
     - 4 edges (limit 5)
