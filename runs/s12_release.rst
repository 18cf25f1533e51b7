s12: sign-off with the release bars
===================================

1. Runs
-------

The clone in which run f14 ran, its build folder kept, was moved on to
commit ``f53df83``, which changes only documents and run records after
run s11. ``make -q final views`` returned 0, so no stage was out of date.
On f14's final database, with 13 threads, it ran sign-off with the
release bars, ``signoff run signoff/ohp_slice.toml
--release`` (what ``make release`` runs, there with an output folder
outside the build folder), in which no item may be open and the figures
are held to those that run s10 recorded in ``runs/signoff.csv``.

2. Release run
--------------

Sign-off's last line (21 minutes 17 seconds)::

    SIGNOFF PASS ohp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check, not applicable in a run without the release bars,
passed 18 of 18 items: every figure of ``runs/signoff.csv`` was measured
again and is within its tolerance (equal in each case). Every figure of the
report equals run s11's but the bench's simulation time (10.70 s against
10.90 s): setup +12.932 ps at SS, hold +4.939 ps at FF, 49,971 synthesized
cells, cell area 9,849.8 um2, 61,200 timed endpoints, 20 exceptions over
250 endpoints, power 209.56 mW, IR drop 2.61%, mutants 90% and 90% with the
same five survivors (``doc/verification.rst``, section 7). Its drc check
passed with no judged marker.

3. The make target
-------------------

With ``make release`` committed (``9e7b8c9``), it was run in the same
clone: ``make release FLOW_THREADS=13`` rebuilt no stage and ended
``SIGNOFF PASS`` with the same 29 checks and figures (20 minutes 40
seconds).
