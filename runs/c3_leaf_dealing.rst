c3: leaf flops dealt by nearest centre, repair at global route
================================================================

1. Cause
--------

The routed tree of run f3 had 105.0 ps of skew at SS and 32 clock pins
over the 60 ps slew limit at TT. The worst clock pins sat on leaf nets
below the clock gates of the delay and merge pipelines. Read from the tree
stage's database of f3, the tree builder had placed those leaf buffers by
the geometry of its H-tree, not by their flops:

.. code-block:: text

   clknet_4_4__leaf_u_oh_merge...g_segment[0].gated_clk   8 flops in 2.3 x 2.2 um,  driver 111.6 um away
   clknet_4_7__leaf_u_delay_pipe...g_segment[4].gated_clk  10 flops in 5.5 x 4.3 um,  driver  91.8 um away
   clknet_4_4__leaf_u_delay_pipe...g_segment[4].gated_clk  12 flops in 71.0 x 4.6 um, driver  76.4 um away
   leaf nets with a flop more than 30 um from the driver: 44

Placement estimates put these wires on M5's resistance, so the branch
balance saw them as short. Routed on M4 to M7, the worst one gave 85 ps of
wire delay and 256 ps of slew at its flops at SS.

2. Change (flow/cts.tcl)
------------------------

* The flops of each gated tree are dealt out again among its own leaf
  buffers, nearest centre first, with at most a quarter over the mean on
  each leaf, in eight passes. Every leaf buffer then moves to the centre of
  its flops, and the tree builder's dummy loads move with it. The number of
  buffers on each clock path is unchanged.
* A first version cut every leaf whose flops spread over 25 um into groups,
  each behind a new buffer (176 buffers). That extra level made those
  branches the latest, and the balance then added 3,551 delay buffers, so
  it was dropped.

3. Figures
----------

Tree stage, on the placement of run f3 (placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - f3
     - c3
   * - Leaf nets with a flop over 30 um from the driver
     - 44
     - 1
   * - Farthest flop from its leaf driver
     - 111.6 um
     - 37.6 um
   * - Register latency before the balance
     - 259.2 to 331.2 ps
     - 259.1 to 335.9 ps
   * - Delay buffers of the branch balance
     - 944
     - 1,527
   * - Register latency after the tree stage
     - 275.1 to 331.7 ps
     - 274.9 to 336.4 ps

The latest registers of c3 are the merge pipeline's sideband flops at the
south end of the east column (336.4 ps), whose leaf buffer now stands beside
them and whose wire moved to the net above it.

At global route, before any repair there (guide parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - f3
     - c3
   * - Setup, SS
     - -82.7 ps
     - -34.3 ps
   * - Hold, FF
     - -103.4 ps
     - -36.2 ps
   * - Overflow
     - 0
     - 0

4. What failed or was not run
-----------------------------

* Hold repair at global route with a 10 ps margin found 3,139 endpoints and
  had not ended after 15 minutes, because the guides are updated after every
  buffer. It was stopped, and hold stays with the ECO stage, which on the
  routed database of f3 repaired 1,156 endpoints with 1,627 buffers in
  333 s (run e1 below).
* A 20 ps hold margin in the shift stage found 3,916 endpoints and stopped
  at the buffer limit (RSZ-0060) after 3,538 buffers. The margin stays at
  3 ps: 226 endpoints and 1,210 buffers in c3.
* c3 was not routed in detail, so its routed skew and clock slew were not
  measured here.

Run e1 tried the ECO stage with one detailed route for both modes on the
routed database of f3: the func pass added 1,627 hold buffers and left 3,268
nets with guides only; the shift pass then found 36 endpoints (23 buffers)
and its detailed route reached 10% after 5 min 10 s on 6 threads. It was
stopped there to free the machine.
