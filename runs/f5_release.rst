f5: make signoff from a clean checkout, ECO included
=====================================================

1. Run
------

``make signoff FLOW_THREADS=13`` in a fresh clone of commit ``0ee56be`` (RTL
dfecb93, design files 3cecf44), with an empty build folder. Before the ECO
stage had started, the clone was brought forward to ``d080e04``, which sets
the ECO's repair margins (runs e2 and e3, e2_eco_route.rst). Every stage
therefore ran the scripts of ``d080e04``. The changes against run f4 are the
north pins drawn 0.456 um deep and an ECO stage that routes the whole level
again. Run f4 used fourteen threads and f5 thirteen, and global placement
does not give the same result for both, so f5's placement and tree differ
from f4's.

2. Stages
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 76
     - 49,990 cells
   * - floorplan, grid, pins
     - 103
     - die 176.688 x 265.680 um, 51.7% utilization; north pins 0.456 um deep
   * - global placement to detailed placement
     - 441
     - placed setup slack +14.3 ps at SS (placement estimates)
   * - clock tree
     - 463
     - 2,310 flops dealt to another leaf, 145 leaf buffers moved, 5,335
       delay buffers
   * - scan chains cut by leaf
     - 21
     - sixteen chains
   * - repair after the tree
     - 374
     - 2,678 hold buffers; setup +10.5 ps at SS (estimate)
   * - shift hold
     - 125
     - 1,414 hold buffers
   * - global route
     - 839
     - no overflow, 22.2% of resources; 52 slew buffers, 98 setup
       buffers, 308 cells resized; setup -123.8 ps before the repair and
       -18.1 ps after it, hold -41.5 ps at FF (guides)
   * - detailed route
     - 6,729
     - 17,437, 1,598, 699, 13, then no marker
   * - ECO, func
     - 208
     - see section 3
   * - ECO, shift and route
     - not finished
     - see section 3

3. ECO
------

The extracted routed database (func session) gave:

.. code-block:: text

   routed     slow  setup  worst slack      0.5 ps
   routed     slow  hold   worst slack    -39.6 ps
   routed     fast  setup  worst slack    348.6 ps
   routed     fast  hold   worst slack    -43.9 ps
   electrical violations 22

The func session inserted 6 slew buffers on 11 nets, resized one cell and
swapped pins on six for setup (estimated +15.2 ps against the 15 ps margin),
and inserted 5,071 hold buffers for 3,395 endpoints under the 10 ps margin
(estimated +10.0 ps). The shift session found 545 endpoints, worst -7.1 ps at
FF, and inserted 544 hold buffers. Every cell was legalized (largest move
6.8 um), then the 63,689 signal wires were removed and the level routed again
on its guides. The first pass of that route ended with 17,944 markers, about
as many as the first pass of the level's own detailed route (17,437). The
second pass had reached 90% of its work with 4,526 markers when it was last
read.

4. Outcome
----------

The machine that ran f5 was shut down during the second pass of the ECO
route, and the run and its build folder were lost with it. No database of f5
after the ECO exists, so f5 has no final database, GDS, hand-off views,
sign-off run or own checks. Its figures above come from its log, read while
it ran; the log was lost too.

What f5 showed:

- The scripts of ``d080e04`` take a clean checkout through detailed routing
  with no marker and no overflow, and with setup at SS met on the extracted
  routed database (+0.5 ps).
- Hold after routing is about 40 ps short at SS and FF, as in f3 and f4; the
  ECO's func session closes it on the extracted parasitics with 5,071 hold
  buffers, and the shift session needs 544 more.
- The ECO route with every signal wire removed converges like a first
  detailed route: its second pass was down to 4,526 markers, where the
  per-net reroute of f3 and f4 had met 694,491 markers at 30% of its first
  pass.
- The hold buffers of the whole run (2,678 after the tree, 1,414 for shift,
  5,071 and 544 in the ECO: 9,707 cells) stay under the 10% budget on the
  estimate of run f4's cell areas; the own check was not run on f5.

Run f6 repeats the same scripts at the same thread count from a clean
checkout (f6_release.rst).
