f1: clock tree and global route of the eight-cycle pipeline
===========================================================

1. Run
------

RTL 424bb46 (as r6), ``make route`` in
build/flow on 6 to 8 threads from the r6-equivalent placement: clock tree,
post-tree repair, global route with repair, then detailed routing. The own
checks ran on the post-tree database (``make check-cells check-clocks
CLOCK_DB=build/flow/post_cts.odb``).

2. Clock tree
-------------

.. code-block:: text

   core_clk sinks 13262, insertion delay max 358.7 ps at u_delay_pipe.g_stage[3].data[995]$_DFF_P_/CLK
   unscheduled core_clk registers 13234, latency 259.8 to 358.7 ps, mean 300.1 ps, skew 98.8 ps
     earliest u_delay_pipe.g_stage[3].data[0]$_DFF_P_/CLK
     latest   u_delay_pipe.g_stage[3].data[995]$_DFF_P_/CLK
   group        clock      pins  intended       min       max result
   context      core_clk     16     303.0     287.4     309.8 FAIL
   aps          core_clk      4     203.0     191.5     213.7 pass
   hold buffers 8463, area 617.0 um2 of 9610.1 um2 standard-cell area (6.42%, limit 10%)
   cells 66312: LVT 60651, SLVT 5586 (8.42%, limit 32%), RVT 75

The earliest and latest registers are two bits of one delay stage. Each
1,038-bit stage hangs on one clock gate and spans the die from west to east,
and the tree builder balances a gated branch only coarsely, so the skew of
the whole tree is the spread inside that branch. Splitting each stage's gate
by region (west column, centre, east column) gives the builder branches that
it can balance; that is an RTL change to delay_pipe, to be made with this
report as its reason.

3. Global route
---------------

.. code-block:: text

   M2              767724        226235           29.47%             0 /  0 /  0
   M3             1045293        306851           29.36%             0 /  0 /  0
   M6              828173        241299           29.14%             0 /  0 /  0
   Total          5426997       1076441           19.83%             0 /  0 /  0
   global_route slow  setup  worst slack    -88.5 ps
   repaired   slow  setup  worst slack    -16.0 ps
   repaired   fast  hold   worst slack     -6.4 ps

Global routing has no overflow. The remaining setup paths are the APS
engine's ODU decode (run b2).

4. Figures
----------

The table compares f1 with b2b, the same stages on the r3 placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - b2b (r3)
     - f1 (r6)
   * - hold buffers
     - 9,454
     - 8,463
   * - hold-buffer share of cell area
     - 6.83%
     - 6.42%
   * - SLVT share of cells
     - 10.3%
     - 8.42%
   * - insertion delay max at SS (ps)
     - 348.8
     - 358.7
   * - skew among unscheduled registers (ps)
     - 74.2
     - 98.8
   * - global route overflow
     - 0
     - 0
   * - setup WNS at SS after repair (ps)
     - -9.9
     - -16.0
   * - hold WNS at FF (ps)
     - -14.5
     - -6.4

5. Detailed route
-----------------

Detailed routing was started on this global route on 8 threads. Its first
pass took about 40 minutes and ended as in run b2:

.. code-block:: text

   Completing 100% with 11130 violations.
   [INFO DRT-0199]   Number of violations = 17588.

The second pass was stopped, so no routed database, GDS or sign-off run
exists for f1. The markers sit on M2 and M3, where the hold buffers of the
scan paths crowd pin access; restitching the chains by clock leaf after the
tree is the next change.
