route-mem-1: the detailed router's memory
========================================

Full-2's detailed routing (flow c0988c4, 8 threads, glibc's allocator) peaked at 45.8 GB of the
machine's 47, and the ECO stage's router on the repaired database was killed at 49 GB. This record
reads the router's own memory lines and compares short trials of the first pass on full-2's
global routes.

Memory by pass
--------------

The router's lines in full-2's detailed routing log::

    [INFO DRT-0267] cpu time = 01:03:10, elapsed time = 00:08:56, memory = 1860.57 (MB), peak = 1981.01 (MB)   (pin access)
    [INFO DRT-0267] cpu time = 00:02:44, elapsed time = 00:00:44, memory = 4261.95 (MB), peak = 4324.75 (MB)   (track assignment)
        Completing 10% with 0 violations.
        elapsed time = 00:02:14, memory = 13871.21 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:04:32, memory = 27003.73 (MB).
        Completing 100% with 30272 violations.
        elapsed time = 00:33:39, memory = 40811.71 (MB).
    [INFO DRT-0267] cpu time = 04:18:32, elapsed time = 00:33:45, memory = 40802.16 (MB), peak = 42408.01 (MB)   (pass 0)
    [INFO DRT-0267] cpu time = 05:17:11, elapsed time = 00:41:15, memory = 41711.31 (MB), peak = 45786.75 (MB)   (pass 1)

Pin access and track assignment stay under 4.5 GB. The first pass adds about 36 GB in step with
the share of the die it has routed, and no later pass gives it back; the peak comes in the second
pass, about 5 GB above the first pass's end, while its eight workers hold their grids.

Trials
------

Each trial ran ``detailed_route -droute_end_iter 1 -verbose 1`` on full-2's 5_1_grt.odb in a
session of its own and was stopped once it held 20 GB. The trials overlapped one another and the
placement of full-3, so their times show only the order of magnitude.

.. list-table::
   :header-rows: 1

   * - Allocator, threads
     - Memory at 10% of the first pass
     - Time to 10%
   * - glibc, 8 (full-2's routing)
     - 13.9 GB
     - 2 min 14 s
   * - glibc, 4
     - 12.0 GB
     - 2 min 36 s
   * - jemalloc (LD_PRELOAD), 8
     - 12.3 GB
     - 1 min 20 s
   * - jemalloc, 4
     - 11.5 GB
     - 4 min 08 s
   * - glibc with MALLOC_ARENA_MAX=2, 8
     - pin access not finished after 17 min (9 min in full-2), stopped
     - none

Half the threads save about 14% of the memory, so the workers are not what holds it: the router's
own record of the routed wires grows with the routed area. jemalloc saves 11% at 8 threads and
reached the same point in 60% of the time. The flow now preloads jemalloc for detailed routing
and keeps 8 threads. In full-3 the whole detailed routing then took 1 h 56 min and peaked at
40.0 GB (45.8 GB in full-2), which leaves 7 GB of the machine free, 1 GB short of the aim.

What was not tried: routing the die in parts, or a router build with other data structures. The
ECO stage's router was not run again.
