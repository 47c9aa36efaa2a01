ci-2: CI in lanes
=================

CI ran its eleven steps one after another and took 24.0 min on commit 306f69c, against the
specification's aim of 20 min. The bench steps need no placed database, and the flow through global
placement uses few of its eight threads (about two in global placement), so the two groups now run
side by side. ``make ci`` calls scripts/ci_lanes.py with three lanes: the bench lane (steps 1 to 6)
at the cores that ``THREADS`` leaves, the flow lane (step 7, the flow with its floorplan check, then
step 10, the grid check) at ``THREADS``, and the database lane (steps 8, 9 and 11), which starts
once step 7 has passed. Each step writes its own log under build/strsort/ci, the logs are printed
in step order, and each step's ``ci:`` line gives its seconds.

Every check on the placed database goes through ``make global-place``, which copied the legalized
database onto ci_placed.odb each time. With two checks at once, one check's copy could rewrite the
file under the other's reader, so the copy is now written beside it and renamed into place. After a
failed step 7 the later checks are not run and count as failed, since each one would start the flow
again in the same folder, and at the same time as the others.

Runs
----

Both runs are ``bash .ci/run`` in a fresh clone of commit b32357f with this change, with ``build``
linked to an empty folder, an empty HOME and ``CI=true``, beside a full flow run at 8 threads on the
15 cores. The first run had two lanes only, with steps 8 to 11 in the flow lane after step 7::

    ci: lane bench (steps 1, 2, 3, 4, 5, 6) 503 s
    ci: lane flow (steps 7, 8, 9, 10, 11) 1208 s
    ci: 1208 s in all
    ci: 11 passed, 0 failed
    real	20m10.405s

The second run had the three lanes of ``make ci``::

    ci: lane bench (steps 1, 2, 3, 4, 5, 6) 542 s
    ci: lane flow (steps 7, 10) 1087 s
    ci: lane database (steps 8, 9, 11) 1092 s
    ci: 1092 s in all
    ci: 11 passed, 0 failed
    real	18m14.524s

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - First run (s)
     - Second run (s)
   * - 1 model self-test
     - bench
     - 1
     - 1
   * - 2 sign-off subset (``-j 7``)
     - bench
     - 192
     - 211
   * - 3 ``fetch-check``
     - bench
     - 73
     - 73
   * - 4 ``bound-checks``
     - bench
     - 77
     - 89
   * - 5 ``crossing-check``
     - bench
     - 90
     - 100
   * - 6 ``power-windows``
     - bench
     - 69
     - 67
   * - 7 flow through global placement and ``check``
     - flow
     - 1009
     - 989
   * - 8 ``pin-check``
     - database
     - 1
     - 1
   * - 9 ``reset-path-check``
     - database
     - 1
     - 1
   * - 10 ``grid``
     - flow
     - 98
     - 98
   * - 11 ``early``
     - database
     - 100
     - 101
   * - sum of the steps, as if one after another
     -
     - 1711
     - 1731

During step 11 of the second run ``signoff run --early`` ran two OpenROAD processes at one thread
each, beside the grid check's one. In the first run step 7 took 168 s in synthesis, 134 s in the floorplan, 684 s in the three global
placement steps (592 s in the last) and about 20 s in legalization and the floorplan check. The flow
lane is the critical path, and global placement alone is more than half of the CI's time.

.. list-table::
   :header-rows: 1

   * - CI
     - Time
     - Closing line
   * - steps one after another, commit 306f69c, beside two flow runs
     - 24.0 min
     - ``ci: 11 passed, 0 failed``
   * - three lanes, second run, beside one flow run
     - 18.2 min (1092 s in ``make ci``)
     - ``ci: 11 passed, 0 failed``

A failing step
--------------

The same command was run again in the second run's clone and build folder, with
``PIN_CHECK_DB=/var/cache/strsort/h_ci/missing.odb`` on its command line, so that ``pin-check``
and ``reset-path-check`` read a database that does not exist. The flow's stages found their inputs
unchanged and the bench checks reused their Verilator builds, so the run took 5.2 min::

    pin check: no database /var/cache/strsort/h_ci/missing.odb
    ci: failed: make pin-check CHECK_DB=ci_placed.odb (1 s, exit status 2)
    RuntimeError: Failed to open '/var/cache/strsort/h_ci/missing.odb' for reading
    ci: failed: make reset-path-check CHECK_DB=ci_placed.odb (1 s, exit status 2)
    ci: 9 passed, 2 failed
    make: *** [Makefile:324: ci] Error 1

``.ci/run`` exited with status 2. A step that runs past ``CI_STEP_LIMIT``, a command that cannot
start and a step that waits for a failed one were shown failing only on toy steps (scripts/README.md,
CI lanes), not in a CI run. After these runs scripts/ci_lanes.py was changed to start no further
step once it is stopped; a SIGTERM to it on three toy steps left no step process running.

Not measured
------------

Both runs shared the 15 cores with a full flow run at 8 threads, beside the lanes' own 15 threads.
CI was not timed on an idle machine, nor beside a flow run in detailed routing, which takes up to
41 GB and all its threads. A failing step 7, after which steps 8 to 11 are not run, was not tried in
a CI run. The lanes were not compared with the sequential ``make ci`` on the same commit and the
same machine load.
