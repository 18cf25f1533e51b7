f12: make signoff from a clean checkout, every stage in one run
================================================================

1. Run
------

``make signoff FLOW_THREADS=13`` in a fresh clone of commit ``f76e53e``
(RTL dfecb93, design files 3cecf44) with an empty build folder, on a
machine of the same kind as earlier runs but about twice as fast per
stage. The flow scripts, SDCs and sign-off configuration are those of
commit ``9c55ffe`` (run f10); ``f76e53e`` adds only the probe of run h1,
which make does not run. It is the first run in which every stage of the
current flow, the clock balance and swap stages included, ran from an
empty build folder in one make invocation, followed by sign-off, the own
checks and the bench at 384 contexts. Make ended with status 0 after
1 h 47 min (10:57 to 12:44 UTC).

A run of the same target on commit ``9c55ffe`` (f11) had ended the same
way on the machine used before, with the same stage figures and sign-off
figures, but its build folder did not survive the change of machine, so
this record gives f12's reports.

2. Stages
---------

Seconds from ``build/flow/stage_times.txt``; results from the stage logs.
Every figure below equals the one that f7 (to the ECO's route) and f10
(the swap stages) logged for the same stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 30
     - 49,990 cells
   * - floorplan, grid, pins
     - 51.1
     - 176.688 x 265.680 um die
   * - global placement to detailed placement
     - 203.8
     - placed setup +14.3 ps at SS
   * - clock tree, scan chains cut by leaf
     - 180.7
     - sixteen chains
   * - repair after the tree
     - 141.8
     - 4,448 hold buffers; setup +5.0 ps at SS, hold -6.2 ps at FF
       (estimate)
   * - shift hold
     - 50.0
     - 1,144 hold buffers
   * - global route
     - 374.6
     - no overflow, 21.99% of resources; setup -66.5 ps before the repair
       and -0.2 ps after it, hold -75.4 ps at FF (guides)
   * - detailed route
     - 1,360.9
     - 17,353, 1,619, 698, 15, 3, 2, 2, then no marker
   * - ECO, func
     - 122.1
     - extracted: setup +15.5 ps at SS, hold -60.0 ps at FF, 25 electrical
       misses
   * - ECO, shift and route
     - 1,425.7
     - whole level routed again: 17,511, 1,670, 699, 12, 2, 2, then no
       marker
   * - extract
     - 19.0
     - parasitics of the last route
   * - clock balance
     - 55.8
     - 45 clock buffers slowed; registers 253.8 to 328.7 ps at SS, skew
       74.9 ps (was 101.3 ps)
   * - swaps, func
     - 71.0
     - setup -64.67 to +10.97 ps at SS (5 cells), hold -1.94 to +3.02 ps at
       FF (54 cells)
   * - swaps, shift
     - 61.9
     - hold +0.53 to +3.02 ps at FF (1 cell)
   * - fill, GDS
     - 26.2
     -

3. Sign-off run s8
------------------

``signoff -j 13 --record`` (signoff 1.6d), as make's signoff target runs
it, on the final database:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 424 s
   PASS  drc          3 of 3 items passed, 648 s
   PASS  ir           2 of 2 items passed, 861 s
   PASS  routing      5 of 5 items passed, 896 s
   PASS  clocks       16 of 16 items passed, 1076 s
   PASS  sdc          22 of 22 items passed, 1077 s
   SIGNOFF PASS ohp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup +10.966 ps at SS, +218.619 ps at TT,
+330.828 ps at FF in func, +4,365.826 ps at SS in shift; hold +3.024 ps at
FF in both modes, +12.752 ps (func) and +12.211 ps (shift) at SS,
+7.306 ps at TT; standard-cell area 9,840.1 um2, 67,297 placed cells,
wire length 622,365 um, no router violation, no judged DRC marker (41,527
stock markers not judged); IR drop 2.61%; power 209.53 mW at TT on the
bench's workload; 100% of lines and 99.3% of branches; mutants 90% and
90%. These are run s7's figures on f10's final database to the last
digit, and ``runs/signoff.csv`` as ``--record`` wrote it in the clone is
the committed file unchanged.

4. Own checks
-------------

``make -k backend-checks`` and ``make bench-384`` after sign-off:

.. code-block:: text

   unscheduled core_clk registers 13234, latency 253.8 to 328.7 ps, mean 273.6 ps, skew 74.9 ps
   clock check passed at SS
   unscheduled core_clk registers 13234, latency 177.3 to 252.6 ps, mean 197.2 ps, skew 75.3 ps
   clock check passed at FF
   hold buffers 9890, area 721.0 um2 of 9840.1 um2 standard-cell area (7.33%, limit 10%)
   cells 67297: LVT 61465, SLVT 5437 (8.08%, limit 32%), RVT 395
   SCAN SHIFT PASSED
   XPROP PASSED: control outputs known for 400 cycles after reset

All twelve bench runs passed at 384 contexts, each with 8 cycles of
latency and the workload at 1.0000 flits per cycle.

``make layout-picture`` on f12's GDS wrote a picture equal byte for byte
to the committed ``runs/routed.png``.

5. Not changed
--------------

The shift hold stage and the ECO's shift session still hold the scan
enable at the port (probe h1, h1_shift_enable.rst); this run shows the
flow as committed. Hold at FF is +3.0 ps in both modes.
