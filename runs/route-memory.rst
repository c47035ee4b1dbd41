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
