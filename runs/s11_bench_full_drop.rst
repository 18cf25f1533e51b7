s11: sign-off again on f14's database with the full-drop bench case
===================================================================

1. Run
------

The clone in which run f14 ran (commit ``65cffad``, its build folder kept)
was moved on to commit ``b524dec``, which changes only the testbench,
the reference model and documents: the ``gcc`` run gains the case of a
GCC message that ends a frame and finds no free slot (case 6 of the second
review, ``doc/design_review.rst``). ``make -q final views`` returned 0, so
no stage was out of date, and ``make signoff FLOW_THREADS=13`` then ran
only sign-off, the own checks and the bench at 384 contexts (42 minutes,
make's exit status 0).

2. Result
---------

Sign-off's last line::

    SIGNOFF PASS ohp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Bench check 31.8 s with the build, 10.9 s of simulation over 1.19 ms of
simulated time; the ``gcc`` run ends at 85 us as it did before the case
(the old bench built again from commit ``24e7474``, run with seed 1).

Every figure of the report equals run s10's: setup +12.932 ps at SS (func),
hold +4.939 ps at FF in both modes, core_clk port skew 39.6, 42.2 and
45.2 ps at SS, TT and FF, clock slew 41.5 ps, coverage 100% of lines and
99.3% of branches, mutants 90% (27 of 30) and 90% (18 of 20 in control)
with the same five survivors, IR drop 2.61%, power 209.56 mW. The own
checks gave f14's figures (insertion delay 319.0 ps and skew 74.9 ps at SS,
67.3 ps at FF, every scheduled group in its window, hold buffers 7.45%,
SLVT 8.12%, sixteen chains shifted, four-state reset passed), and the
twelve runs passed at 384 contexts.

3. The bench case
-----------------

On ODU 6, GCC2, with the queue empty: two whole frames fill both slots and
a third whole frame finds none; the queue register then reads the discard
flag set and no free slot, the flag stays set while both slots drain, and a
whole frame sent next clears it. Then a whole frame and the start of a
second frame fill both slots, and that frame's last part finds none; the
framer aborts the frame when it runs empty inside it, and the next frame
start is sent. The receiver took 5 of the 5 frames that the host sent and
one abort; the dropped frames are not known to it, so a good FCS on either
would have been an error.

With ``drop_discard`` taken as the flag alone (a frame start no longer
clears it) in a copy of ``rtl/gcc_framer.sv``, the run fails with 4 bench
errors and 191 scoreboard mismatches. With the model's clearing of the flag
on a frame start removed in a copy of ``tb/ohp_model.sv``, the model's
self-check stops the run.
