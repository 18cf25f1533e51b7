f6: make signoff from a clean checkout, ECO included
=====================================================

1. Run
------

``make signoff FLOW_THREADS=13`` in a fresh clone of commit ``ff1cfe0`` (RTL
dfecb93, design files 3cecf44), with an empty build folder, on a new
machine. Its flow scripts are those of run f5 (``d080e04``), and at the same
thread count every figure up to the ECO route came out as in f5. The clone
stood beside the project's folder, so the lock check had the locked limits
to compare. The clock-stage change of run k2 came after this run and is not
in it.

2. Stages
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 62
     - 49,990 cells, 20,935.8 um2 with macros
   * - floorplan, grid, pins
     - 99
     - die 176.688 x 265.680 um, 51.7% utilization; north pins 0.456 um deep
   * - global placement to detailed placement
     - 474
     - placed setup slack +14.3 ps at SS (placement estimates)
   * - clock tree
     - 489
     - 2,310 flops dealt to another leaf, 145 leaf buffers moved, 5,335
       delay buffers; register latency 250.7 to 373.1 ps (estimate)
   * - scan chains cut by leaf
     - 20
     - sixteen chains
   * - repair after the tree
     - 334
     - 2,678 hold buffers; setup +10.5 ps at SS (estimate)
   * - shift hold
     - 103
     - 1,414 hold buffers
   * - global route
     - 731
     - no overflow, 22.24% of resources; 52 slew buffers, 98 setup
       buffers, 308 cells resized; setup -123.8 ps before the repair and
       -18.1 ps after it, hold -41.5 ps at FF (guides)
   * - detailed route
     - 6,103
     - 17,437, 1,598, 699, 13, then no marker
   * - ECO, func
     - 329
     - see section 3
   * - ECO, shift and route
     - 5,702
     - see section 3
   * - fill, GDS
     - 44
     - fill, GDS; hand-off views at SS, TT and FF, one session a corner

3. ECO
------

The func session extracted the routed database and found:

.. code-block:: text

   routed     slow  setup  worst slack      0.5 ps
   routed     slow  hold   worst slack    -39.6 ps
   routed     fast  setup  worst slack    348.6 ps
   routed     fast  hold   worst slack    -43.9 ps
   electrical violations 22

It inserted 6 buffers on 11 slew-violating nets, resized one cell and
swapped pins on six for the 15 ps setup margin, and inserted 5,071 hold
buffers for 3,395 endpoints under the 10 ps hold margin. Legalization moved
no cell more than 12.7 um. The shift session found 545 hold endpoints (worst
-7.1 ps at FF) and inserted 544 hold buffers. Then every signal wire was
removed (63,689 nets) and the level routed again on its guides:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17944.
   [INFO DRT-0199]   Number of violations = 1443.
   [INFO DRT-0199]   Number of violations = 648.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:39:42, elapsed time = 01:27:28, memory = 14412.09 (MB), peak = 16213.63 (MB)

The route took 87 minutes, against 102 for the level's first detailed route,
and left no marker. The hold buffers of the run come to 9,707: 2,678 after
the tree, 1,414 for shift, and 5,071 and 544 in the ECO.

4. Timing of the final database
-------------------------------

The views stage extracts the final database once a corner and writes each
corner's timing model in a session of its own. Its worst slacks, in func:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +4.9
     - +12.0
   * - TT
     - +248.5
     - +12.8
   * - FF
     - +347.8
     - +3.7

A scratch session (not committed) with the same extraction of the
ECO-routed database gave +9.2 ps of hold at FF in mode shift, and five pins
over the slew limit at SS in func (no capacitance miss). These are the
flow's own figures. Sign-off's follow in section 6.

5. Own checks
-------------

The own checks ran on the final database, one session each, while sign-off
ran (``make signoff`` runs them again after it):

.. code-block:: text

   FAIL  62 core_clk sinks over 350 ps of insertion delay, worst 367.9 ps
   unscheduled core_clk registers 13234, latency 236.7 to 367.9 ps, mean 308.7 ps, skew 131.2 ps
   FAIL  skew 131.2 ps over 80 ps
   CLOCK CHECK FAILED at SS: 6 failures
   unscheduled core_clk registers 13234, latency 169.9 to 264.0 ps, mean 216.2 ps, skew 94.0 ps
   FAIL  skew 94.0 ps over 80 ps
   hold buffers 9707, area 707.6 um2 of 10243.4 um2 standard-cell area (6.91%, limit 10%)
   cells 72481: LVT 61221, SLVT 11031 (15.22%, limit 32%), RVT 229

The scheduled groups against their table:

.. list-table::
   :header-rows: 1

   * - Group
     - Intended SS (ps)
     - Routed SS (ps)
     - Intended FF (ps)
     - Routed FF (ps)
   * - context
     - 303.0
     - 249.4 to 293.2
     - 218.0
     - 173.7 to 203.7
   * - bip
     - 303.0
     - 268.6 to 269.5
     - 218.0
     - 191.0 to 191.9
   * - aps
     - 203.0
     - 187.6 to 191.9
     - 146.0
     - 132.0 to 135.4
   * - gcc
     - 303.0
     - 281.4 to 287.9
     - 218.0
     - 193.2 to 204.7
   * - fifo_read
     - 303.0
     - 293.9 to 296.0
     - 218.0
     - 209.3 to 211.3
   * - fifo_write (msg_clk)
     - 88.0
     - 75.9 to 81.4
     - 63.0
     - 48.6 to 52.5

The latest register (367.9 ps, ``u_gcc_framer.g_framer[0].u_framer.g_stage[1].entry[16]``)
is the one that run k2 traced on the same placement: 315.6 ps before the
balance, four balance buffers where one was called for. The earliest
(``flit_out_valid``) is one of the two registers that no balance chain
reaches. Context, bip, aps and gcc come up to 54 ps early at SS, as three groups did
in f4, because the joins were made on the placement estimate, which run k1
found about 20 ps slower than the routed tree on average. Of the checks
against the table, fifo_read and fifo_write pass at both corners and aps at
FF. The
hold buffers (6.91% of standard-cell area) and the SLVT share pass.

6. Sign-off (run s3)
--------------------

``make signoff`` ran ``signoff run signoff/ohp_slice.toml -j 13 --record`` on
the final database, 2,106 s. With the clone beside the project's folder the
lock check compared the locked limits and passed. The lines that did not
pass:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 5 pins over; worst _60933_/A1 0.3479 ns (at most 0.32), _61025_/A1 0.3397 ns (at most 0.32)
   FAIL  slack        fail pending/*: nothing fails under the pending row ohp_slice:slack: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row ohp_slice:drc: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row ohp_slice:routing: remove the row
   FAIL  clocks       port_skew/func/SS/core_clk: 0.07199 ns (at most 0.05), flit_out_valid$_SDFF_PP0_/CLK at 0.2367, mean 0.3087; 1 of 2076 port registers over
                      slew/func/TT: 135.14 ps (at most 60), u_gcc_framer.g_framer[0].u_framer.g_stage[1].entry[5]$_DFF_P_/CLK; 1 of 13456 pins over
                      port_skew/func/TT/core_clk: 0.055416 ns (at most 0.05), flit_out_valid$_SDFF_PP0_/CLK at 0.1928, mean 0.2482
   SIGNOFF FAIL ohp_slice (not signed off): 23 passed; failed: routing, drc, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending rows were those of run f4, and this run closed three of them.
Setup and hold pass at every corner in both modes:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack (ps)
     - Path
   * - setup, func, SS
     - +4.9
     - ``context_s2[69]`` to a gcc framer entry register
   * - hold, func, FF
     - +3.7
     - ``data_s0[146]`` to ``u_delay_pipe.g_stage[0].data[159]``
   * - hold, shift, FF
     - +3.7
     - the same path
   * - hold, func, SS
     - +12.0
     - ``flit_in_data[498]`` to ``data_s0[498]``

DRC judged no marker on the 98 of 486 windows that it ran, so the north
pins drawn 0.456 um deep meet M4.W.3. The routing check found nothing, and
IR drop was 2.60% on VDD and 2.62% on VSS. Power on the workload was
217.9 mW, wire length 629,277 um, cell area 10,243 um2 (figures written to
``runs/signoff.csv``).

The two clock misses are the two registers of run k2 that hang on level-6
tree nets which also drive leaf buffers, so that no balance chain reaches
them: ``flit_out_valid`` comes 72 ps before the mean of the port registers,
and the gcc framer register sees 135 ps of slew on its clock pin at TT. The
five slew pins are on nets that the ECO route changed after the ECO's slew
repair.

The own checks ran after sign-off. ``make`` stopped ``backend-checks`` at the
first failing check (the clock check), so the cell checks and the
simulations were run by hand on the same database, and the Makefile now runs
every own check whatever the one before it gave (``make -k``). The cell
checks are those of section 5. ``make check-sims`` then passed on the final
netlist and on the synthesized one:

.. code-block:: text

   chain  0:   89 flops, inverted, 2711 bits compared
   chain 15:  945 flops, inverted, 1855 bits compared
   SCAN SHIFT PASSED
   XPROP PASSED: control outputs known for 400 cycles after reset

The scan shift run took 23 minutes in Icarus on the final netlist. The bench
at 384 contexts passed all twelve runs.

7. Sign-off of the open items (run s3b)
---------------------------------------

With ``signoff/pending`` rewritten for f6's misses, the checks that the old
rows had touched and the clock check were run again on the same final
database, ``signoff run signoff/ohp_slice.toml --only
slack,electrical,clocks,routing,drc --out build/signoff/s3b -j 12``, 1,932 s:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 538 s
   PASS  slack        42 of 42 items passed, 540 s
   PASS  drc          3 of 3 items passed, 1034 s
   PASS  routing      5 of 5 items passed, 1058 s
   OPEN  clocks       12 of 16 items passed, 1932 s
   SIGNOFF PARTIAL ohp_slice (not signed off): 3 passed; open: clocks, electrical; not run: lock, design, ...

Every miss now stands under a pending row, and no row is stale. The other
checks were not run again; s3 passed them on the same database.
