Detailed-route memory
=====================

The detailed route of the second routed pass (commit 3fc9497, 10 threads)
held 47.6 GB on a machine with 47 GB, and only a swap file kept it alive.
Its log shows the memory rising through the first iteration and never
coming back::

    Completing 10% with 0 violations.       elapsed time = 00:01:21, memory = 16485.17 (MB).
    Completing 30% with 9491 violations.    elapsed time = 00:04:25, memory = 33237.91 (MB).
    Completing 100% with 33333 violations.  elapsed time = 00:20:39, memory = 43585.43 (MB).
    [INFO DRT-0267] cpu time = 03:12:58, elapsed time = 00:20:45, memory = 43573.92 (MB), peak = 45343.58 (MB)
    [INFO DRT-0267] cpu time = 03:40:09, elapsed time = 00:24:04, memory = 44701.29 (MB), peak = 47626.90 (MB)

The routed design itself is small (1.15 m of wire and 1.63 million vias), so
the memory is not held by the result. The router works in batches of one
worker per thread, and each worker builds its own routing graph. OpenROAD
uses the C library's allocator, whose per-thread arenas keep freed memory,
so every batch's graphs stayed resident.

Runs
----

Both runs routed the first iteration only, on the global-route database of
commit 6a0f9ef, on 10 threads, with other jobs sharing the machine.

.. list-table::
   :header-rows: 1

   * - Allocator
     - Pin access
     - Memory at 10%, 30%, 80%, 100% of iteration 0
     - Peak
     - Violations after iteration 0
   * - C library (second routed pass, commit 3fc9497)
     - 4 min 44 s
     - 16.5, 33.2, 42.8, 43.6 GB
     - 45.3 GB (47.6 GB in later iterations)
     - 47,763
   * - C library with two arenas (``MALLOC_ARENA_MAX=2``)
     - not finished in 15 min (20,000 of 83,397 groups)
     - not reached
     - not reached
     - not reached
   * - jemalloc (Debian package libjemalloc2, by ``LD_PRELOAD``)
     - 4 min 59 s
     - 15.8, 10.0, 11.2, 4.1 GB
     - 38.8 GB
     - 47,127

With two arenas the threads queued for the allocator, so that run was stopped
by its time-out. With jemalloc the memory falls back after each batch, and
the peak is one batch's graphs, about 2.5 GB a thread.

Fix
---

The route and ECO stages now run the router with jemalloc (``make`` stops
with a message if ``/usr/lib/x86_64-linux-gnu/libjemalloc.so.2`` is missing)
and keep 10 threads. In the whole detailed route of the third pass (commit
6d30ff9) the router's own peak was 39.1 GB in the first iteration and
42.7 GB in the second, and the route took 1 h 27 min as before. That is
below the 47.6 GB of the second pass but not under 40 GB. Other jobs on the
machine pushed up to 11 GB into swap meanwhile. Eight threads would bring
one batch to about 34 GB, and that is the next change to try.

Fourth pass: thread count and page decay
----------------------------------------

Two more changes were tried in the fourth pass (``route-fourth.rst``), each
on the whole detailed route of its global-route database.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - jemalloc decay
     - Iteration 0
     - Router's peak
   * - fourth pass, commit 151dc9f (stopped in iteration 3 when its machine
       was replaced)
     - 8
     - default (10 s)
     - 28 min 28 s, 48,788 violations
     - 45.08 GB in iteration 0, 45.7 GB in iteration 1
   * - fourth pass, commit f6807c0, on a later machine of the same kind
     - 10
     - 0 (``MALLOC_CONF=dirty_decay_ms:0,muzzy_decay_ms:0``)
     - 40 min 26 s, 48,788 violations
     - 45.40 GB in iteration 0, 46.05 GB in iteration 1

Neither lowered the peak. With decay 0 the memory that the router's own
progress lines report rises and falls within the iteration (16.9, 29.4,
10.6, 25.3, 37.2, 20.9, 37.0, 13.0, 31.8 and 3.0 GB at each tenth of
iteration 0), and the resident size sampled every 30 s ran up to 44.2 GB
just before each fall. So freed pages are returned, and what reaches the
peak is memory that is live at once.

Cause
-----

In the router's source (``FlexDR::optimizationFlow``,
``processWorkersBatch`` and ``endWorkersBatch``, read in a public copy of
OpenROAD that may differ from the installed build), each iteration cuts the
die into workers of a fixed number of GCells and sorts them into
checkerboard batches. Every worker of a batch runs, and keeps its result,
until the whole batch has run; only then are the results written back and
the workers freed. The thread count sets how many workers run at once, not
how many are alive, so the peak follows the number of workers in a batch,
that is the die's area at this GCell size. This was read, not traced in the
router. It agrees with the figures: the same peak on 8 and 10 threads, and
a fall after each batch.

The batch size is not an option of ``detailed_route`` in the installed
build (its help lists none). The peak stays at about 46 GB for this die,
under the machine's 48 GiB, with as little as 1.8 GB of it left available
at one 30 s sample. A swap file of 24 GB was switched on as a guard during
this run and held nothing (0 GB used at every sample), so the route did not
depend on it; the build itself makes none. Nothing else can run beside the
route at this size. Three well-founded
changes (jemalloc, fewer threads, no decay) did not bring the peak under
40 GB, so that target stays open with this cause. The route keeps
10 threads and decay 0. Iteration 0 took 40 min against 28 min before, but
this machine also ran the global route's single-threaded repair in 67 min
against 39 min on the same database, so what decay 0 costs in time was not
measured apart from the machine.
