s1: whole sign-off run on the routed database
=============================================

1. Run
------

``signoff run signoff/ohp_slice.toml -D layout=build/pre_eco/final/ohp_slice
--out build/signoff/pre_eco -j 6`` on the final database of run f3 before
any ECO: the routed database with fill, streamed to GDS by
``flow/finish.tcl`` in a build folder of its own (``build/pre_eco``), every
group, modes func and shift, corners SS, TT and FF. The IR feed points are
those of ``signoff/power_sources.toml``, generated from the same grid.

2. Results as the checks ended
------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 85 s
   FAIL  antenna      0 of 1 items passed, 143 s
   PASS  bench        17 of 17 items passed, 167 s
   PASS  crossings    7 of 7 items passed, 258 s
   FAIL  equiv        6 of 7 items passed, 309 s
   PASS  coverage     3 of 3 items passed, 314 s
   FAIL  placement    4 of 5 items passed, 668 s
   FAIL  lvs          7 of 8 items passed, 738 s
   FAIL  grid         7 of 8 items passed, 794 s
   FAIL  parasitics   3 of 4 items passed, 1002 s
   OPEN  electrical   7 of 13 items passed, 1002 s
   FAIL  corners      11 of 12 items passed, 1006 s
   OPEN  slack        35 of 42 items passed, 1008 s
   FAIL  power        5 of 6 items passed, 1166 s
   FAIL  macros       11 of 12 items passed, 1607 s
   OPEN  ir           1 of 2 items passed, 2185 s

In antenna, equiv, placement, lvs, grid, parasitics, corners, power and
macros the one failed item is the pending list itself: each of these checks
passed, and sign-off asked for its old pending row to be removed
("nothing fails under the pending row ... remove the row"). The rows are
gone from ``signoff/pending`` since. The open items:

.. code-block:: text

   fail setup/func/SS: -0.023892 ns (at least 0), context_s2[69]$_DFF_P_/QN to
        u_gcc_framer.g_framer[0].u_framer.g_stage[1].entry[22]$_DFF_P_/D; 6 of 29523 endpoints miss
   fail hold/func/SS: -0.046437 ns, u_delay_pipe.g_stage[1].data[523]$_DFF_P_/QN to
        u_delay_pipe.g_stage[2].data[523]$_DFF_P_/D; 29 of 29487 endpoints miss
   fail hold/func/TT: -0.058838 ns, same path; 96 endpoints miss
   fail hold/func/FF: -0.068485 ns, same path; 532 endpoints miss, by 3.704 ns in all
   fail hold/shift/SS, TT: as func
   fail slew/func/SS: 120 pins over; worst u_delay_pipe.g_stage[2].data[569]$_DFF_P_/SI 0.5769 ns (at most 0.32)
   fail slew/func/FF: 56 pins over
   fail drop/VSS: 3.6451 % (at most 3), 25.5 mV at _44704_ (157.761, 66.42)

LVS notes that the kit has no LVS deck (metal and vias traced to the cells'
pins, no device extracted) and that the macros are black boxes taken as
their LEF pins. Equivalence was compared with scan_en and scan_mode at 0.

Later in the run:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3066 s
   OPEN  clocks       14 of 16 items passed, 3069 s
   PASS  constrained  19 of 19 items passed, 3069 s
   PASS  sdc          22 of 22 items passed, 3074 s
   FAIL  routing      5 of 6 items passed, 3099 s
   FAIL  gatesim      24 of 25 items passed, 3177 s

   fail slew/func/TT: 253.1 ps (at most 60), u_delay_pipe.g_stage[2].data[535]$_DFF_P_/CLK; 32 of 13456 pins over
   fail slew/shift/TT: as func

Routing (no marker, no open or short) and gatesim (the bench on the final
netlist from random and all-ones starts) passed; their one failed item is
again the old pending row. The clock slew misses are on the routed leaf
nets of s1_worst_paths.rst.

Then:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 3734 s
   OPEN  drc          3 of 4 items passed, 3886 s

   fail rule/M4.W.2: 43 of 'Max. vertical width of M4 : 480nm' at (78.64, 265.43) in ohp_slice,
        (79.07, 265.43) in ohp_slice, (79.50, 265.43) in ohp_slice and 40 more; stock blocks have none
   note: the deck ran on 98 of the die's 486 windows; --seed draws others
   note: 41674 markers lie in 14 rules that stock blocks break too, and are not judged

The rtl check passed (its failed item is the old pending row). The DRC
markers sit on the north-edge pins, which ``flow/pins.tcl`` draws as M4 bars
0.5 um deep, 20 nm over the rule; the deck sampled 98 windows, so other
north pins of the same shape will show the same marker.

3. Verdict
----------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3972 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ohp_slice (not signed off): 12 passed; failed: gatesim, equiv, rtl, placement,
        macros, grid, routing, antenna, power, lvs, corners, parasitics; open: ir, drc, slack,
        clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
   figures: bench_flits_per_cycle=1 bench_latency_cycles=8 synth_cells=49971 die_area_um2=46942
        core_area_um2=45050 cell_area_um2=9483.2 wire_length_um=6.2927e+05 power_mw=210.81
        period_ns=1 setup_slack_ns=-0.023892 hold_slack_ns=-0.068485 timed_endpoints=61200

Every check in the "failed" list failed only on its old pending row (the
checks themselves passed), and those rows are gone from ``signoff/pending``;
the open checks are listed there with their figures. With the present
pending list the same database would read SIGNOFF OPEN. The record check
needs a whole run with ``--record``, which was not made, so
``runs/signoff.csv`` does not exist yet. The run took 66 minutes on
``-j 6``; the run's own folder is not committed.
