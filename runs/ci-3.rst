ci-3: the gating check in CI
============================

``make ci`` now runs ``make gating-check`` as the last step of its bench lane (commit 4ecd521). The
check builds the freeze commit's RTL and the current RTL into one lockstep bench and needs that
commit in the clone's history, which a clone of main has. A first timing of the check took 32 min
16 s at three threads while the bench under edit had grown a 108 MB C++ file (Verilator copies a
function at each call site); with the bench of commit b20133b it took 4 min 29 s at two threads.

CI ran ``bash .ci/run`` in a fresh clone of 4ecd521 with an empty HOME, beside tree-14's detailed
routing at 8 threads on the 15 cores::

    ci: passed: signoff run signoff/strsort.toml -j 7 --only lock,design,bench,coverage,mutants --out build/signoff/ci (270 s)
    ci: passed: make gating-check THREADS=7 (154 s)
    ci: passed: make check CHECK_DB=ci_placed.odb (1195 s)
    ci: lane bench (steps 1, 2, 3, 4, 5, 6, 7) 848 s
    ci: lane flow (steps 8, 11) 1288 s
    ci: lane database (steps 9, 10, 12) 1300 s
    ci: 1300 s in all
    ci: 12 passed, 0 failed

The bench lane, with the gating check, ends 452 s before the flow lane, so the check does not
lengthen CI. The flow through global placement sets CI's length, 21.7 min here beside a router; a
run with nothing beside it, against the aim of 20 min, was not made in this session.
