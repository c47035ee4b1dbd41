Models
======

The block is modelled ahead of its RTL in two ways. A Python reference model
gives the block's behaviour at its ports, and a cycle-level traffic model of
the record path in the same file sizes the queues and buffers of the record
banks. Two Murphi models check the protocols: the page-ownership messages
between engines, banks, stacks and cores, and the record-bank pipeline cycle
by cycle.

.. list-table::
   :header-rows: 1

   * - Command
     - What it runs
   * - ``python3 model/pmm_model.py scenes``
     - Random scenes through the reference model, checking every page
   * - ``python3 model/pmm_model.py sizing``
     - The record path traffic model at offered 3.0, 3.5 and 4.0 updates per cycle
   * - ``python3 -m unittest tests/model/test_pmm_model.py``
     - 20 checks of the reference model against the interface rules
   * - ``make model``
     - Every Murphi model in ``model/``, each within 5 minutes on 2 threads

Reference model
---------------

The class ``Pmm`` holds the 8,192 records, the two free stacks, the slot and
scene state, each slot's macrotile counts and flags, the error counters, the
events, the ranking, the dispatch order and the registers. You drive it with
``pop``, ``link`` and ``retire`` (link and retire words as on the ports), and
advance it with ``partial_render``, ``dispatch_macrotile`` and
``step_scenes``. ``read`` and ``write`` give the register port, and ``check``
asserts that every page is in exactly one place and that the live-page counts
match the records.

A pop that is accepted at or before an engine's op 3, but whose page the
engine takes after it, is made with ``pop(engine, carried=True)`` after the
op 3 and before the ``step_scenes`` call that starts the next scene. Its page
comes from the slot that the op 3 ends and goes on the engine's list of at
most four carried pages. ``check`` counts a carried page as held by its
engine, and a link and seal of increment 0 from that engine takes it off the
list.

Updates are applied at once and in call order. The model has no latency,
credits, reset or clock crossing, and the 64-cycle save is one step. The free
stacks are last in, first out, filled so that pops after reset return pages
in ascending order. The interface leaves the choice of page free, so a
testbench should compare which pages are free, not their order, once a page
has been pushed back.

The model settles these points, which the interface leaves open:

* Op 3 also marks every macrotile fully binned by its engine. Without it the
  page-ownership model deadlocks (see below).
* An engine returns a page that it cannot use with link and seal, increment 0,
  to any macrotile below ``MACROTILES``. The page is freed at once and counts
  no error, even when that macrotile has been dispatched.
* "Updates from one channel are applied in the order in which they were
  accepted" holds per record. Links to different pages go to different banks
  and are applied in any order.
* A carried page that is returned to a macrotile at or above ``MACROTILES``
  counts error ``owner`` and stays on the engine's list, as in the tiler
  port, so a later return can still free it.

Record path sizing
------------------

The traffic model has eight banks, each with one port that does a read or a
write per cycle, a coalescing queue of links merged by word, a three-stage
read-modify-write pipeline, a write-back buffer merged by word, and a push
register. A retire accepted at edge ``t`` is admitted only with an issue slot
at ``t+1`` to ``t+3`` and a push slot by ``t+5``, and each channel accepts at
most one retire every second edge. An update needs no read when its word is in
the pipeline or the buffer. Reads go ahead of writes, and the buffer drains in
cycles without a read. A bank holds no more than 5 updates that still need a
write, which bounds the buffer. When the head link of a bank has waited 8
cycles, no new retire is admitted for that bank in that cycle, which keeps the
links' share. Each queued entry holds at most one update per record, because a
summed change would hide the error that a later update of the same record must
count.

The traffic follows the workload run. Pages are handed out in ascending order
after reset, so an engine's links meet the banks in rotation and a word again
every eighth page. Each link seals a new page with ``refs`` references, and
eight cores retire them one reference at a time, each picking one of the 32
oldest references at least 32 cycles after the link was applied. With one
reference per link, links and retires are equal in number. With three, three
quarters of the updates are retires. Each point runs 20,000 cycles after
2,000 cycles of warm-up.

.. list-table:: Accepted updates per cycle, ascending pages
   :header-rows: 1

   * - Offered
     - Refs
     - Accepted
     - Links
     - Retires
     - Buffer
     - Link queue
     - Tracker queue
     - Link wait
     - Retire wait
   * - 3.0
     - 1
     - 3.00
     - 1.50
     - 1.49
     - 4
     - 2
     - 1
     - 9
     - 5
   * - 3.5
     - 1
     - 3.50
     - 1.75
     - 1.75
     - 4
     - 2
     - 2
     - 9
     - 7
   * - 4.0
     - 1
     - 4.00
     - 2.00
     - 2.00
     - 4
     - 2
     - 2
     - 10
     - 7
   * - 3.0
     - 3
     - 2.98
     - 0.75
     - 2.24
     - 3
     - 2
     - 1
     - 9
     - 5
   * - 3.5
     - 3
     - 3.46
     - 0.87
     - 2.60
     - 3
     - 2
     - 1
     - 10
     - 6
   * - 4.0
     - 3
     - 4.01
     - 1.01
     - 3.00
     - 3
     - 2
     - 1
     - 11
     - 7

Buffer, queue and wait columns are maxima over all banks, in entries and in
cycles. Accepted equals offered at every point (the random offer falls a
little below its goal), and the backlog at the sources stays under 10 words.
When freed pages are reused from the top of the stack (``--lifo``), pages and
banks come in random order. Every point then still sustains its offer, with
at most 4 buffer entries, 8 queued link entries, 12 tracker updates waiting
in one bank, and a retire waiting up to 36 cycles for ready at 4.0.

The worst retire-to-push delay is 5 edges to the push register beside the
bank, which is the budget, so the page enters the free list by ``t+7``. A
retire always gets its own issue slot, so its freed page goes to the push
register at the edge at which it is computed, and no pending-push queue is
needed for retires. Merging a retire into a reserved update of the same word
(``--merge-retires``) gains no throughput and needs a pending push of 2.

The admission costs throughput when ``raster_retire_ready`` comes from a flop
of its own. The channel register then holds the next word one edge later, so
a channel accepts only one retire every third edge.

.. list-table:: Accepted updates per cycle with a registered ready, three references per link
   :header-rows: 1

   * - Offered
     - Slot reservation, ascending
     - One retire per bank every second edge, ascending
     - One retire per bank every second edge, stack order
   * - 3.0
     - 2.99
     - 2.85
     - 2.78
   * - 3.5
     - 3.43
     - 2.97
     - 2.86
   * - 4.0
     - 3.52
     - 3.09
     - 2.85

With one reference per link, all three admissions sustain 3.0 and 3.5.
With three, retires saturate near 2.0 to 2.1 per cycle under the one-retire-per-two-
edges bank rule, so 3.0 updates per cycle then needs at least 0.9 links per
cycle. Rerun a point with ``--ready-registered --bank-interval 2
--link-wait 3``.

The sizes that follow from these runs:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Write-back buffer
     - 4 words per bank
     - Most seen with a limit of 5 updates awaiting a write, which sustains 4.0
       in both page orders. A limit of 4 (3 words) loses 0.4 update per cycle
       at 4.0 in stack order.
   * - Coalescing queue
     - 8 entries per bank
     - 2 in ascending order. Stack order fills all 8 at 3.0 and still sustains
       the offer
   * - Pending push
     - none for retires
     - The push register is loaded at the compute edge
   * - Tracker updates
     - 12 per bank, or back-pressure on link issue
     - One update per bank per cycle leaves the bank
   * - Retire to push register
     - 3 typical, 5 worst
     - Budget 5

Page-ownership model
--------------------

``model/page_ownership.m`` has two engines, two cores, two slots of two pages,
two macrotiles, counts up to 2, a low-water mark of 1 and a link path that
holds two words per engine. Engines request pages, take one for a macrotile,
link it, link and seal it, mark macrotiles fully binned and mark the scene
fully binned, in any order that the channel rules allow. The block hands out
any free page of the binning slot, applies a link when no earlier word of its
engine is an op 2 or 3 or a link to the same page, applies op 2 and op 3 only
when every earlier word of the engine has been applied, applies retires, frees
pages into the free list, starts partial renders at the low-water mark,
renders and reopens slots. Cores retire any reference of a dispatched
macrotile through a one-word channel each.

Any message that a state does not expect is an error: a link to a free,
sealed, non-binning or foreign page, a retire of an unowned or foreign page or
below zero, a push into a full free list. It also checks:

* Ownership. A page is handed out only when it is not owned, not referenced,
  not queued and not held by an engine, and freed only when no core, queue or
  engine still has it.
* Counts. Every live-page count equals the owned pages of its macrotile, and
  at each retire the count equals the references that the cores still hold.
* Order. A macrotile is dispatched only with every page sealed, no link
  queued that adds to it, and no engine holding an open page of it.
* Deadlock. Rumur stops on a state in which no rule can fire. Every engine
  and core move is finite while the block makes no progress, so a scene that
  cannot finish ends in such a state.

It leaves out the 64-cycle save (a scene goes straight from binning to
rendering), the push in flight (a freed page enters the free list at once),
pending-tile counts, credits, resets and the register port. An engine sends
op 3 only with no pop waiting, so the model has no carried pages. An engine
seals with an increment of 1 only after a plain link. Rumur's liveness pass and a global
one-holder invariant were dropped because they took the run past 5 minutes,
and the checks above are made at the transitions instead. The full run
explores 7,537,639 states with 45,462,937 rules fired in 130 s on 2 threads
and finds no error.

Each check was seen to fail on a model changed to break it:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
     - Testbench case
   * - Op 3 marks no macrotile
     - Deadlock after 19 steps: engine 0 seals both pages of the slot to one
       macrotile and sends op 3, engine 1 marks both macrotiles and waits
       for a page, and nothing can be picked
     - All pages of slot 0 sealed by engine 0 for one macrotile, op 3 from
       engine 0 only, engine 1 marks every macrotile and waits on a pop: a
       partial render of that macrotile follows and the pop completes
   * - Op 2 passes earlier links
     - "macrotile dispatched with a link still queued", 10 steps
     - A link and an op 2 for the same macrotile back to back while retires
       keep its bank busy, at low water: no pick before the link's count shows
       in ``MACROTILE[m]``
   * - Links to one page pass each other
     - "page freed while another holder has it", 5 steps
     - Link then link and seal of one page in consecutive cycles with a busy
       bank: no ``sealed`` error and the count includes both
   * - One engine's mark is enough
     - "macrotile dispatched while an engine holds an open page of it", 7 steps
     - Engines finish a macrotile apart at low water: no pick before both
   * - A render ends before its pages return
     - "retire of a macrotile that was not dispatched", 15 steps
     - A slot takes its next scene only when ``FREE_COUNT`` shows all 4,096
       of its pages
   * - An engine sends op 3 holding a page
     - "macrotile dispatched while an engine holds an open page of it", 7 steps
     - None at the block for a page taken before op 3, which the engine must
       seal or return first. The pages of pops accepted at or before op 3 can
       be returned once the next scene starts (Backing-PMM interface, section
       "Link channel"). Testbench run ``end_pops``: pages taken at or after
       each engine's op 3 come back with a link and seal of increment 0 in
       the next scene, with no error, and their slot renders back to 4,096
       free pages and takes the scene after next

Record pipeline model
---------------------

``model/record_pipeline.m`` models one record bank cycle by cycle. Its
coverage, sizes and counterexamples are given on the record path page,
section "Pipeline model". Under ``make model`` it explores 3,170,582 states
with 27,264,296 rules fired in 255 s on 2 threads and finds no error. That
is within 45 s of the time limit, so a slower or busier machine can make it
fail.
