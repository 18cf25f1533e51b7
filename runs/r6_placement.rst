r6: placement of the eight-cycle pipeline
=========================================

1. Change
---------

The RTL between r5 and r6 took out the extra output stage (latency 8 cycles
from the sampling edge to the launching edge, as the plan gives), and wrote
every lane of the APS, BIP and GCC read-modify-writes under its own select.
Synthesis therefore has about 1,040 fewer flops.

2. Run
------

RTL 424bb46, ``make ci-flow FLOW_BUILD=build/ci FLOW_THREADS=6`` in an empty
build folder, then ``make timing picture``. The machine was shared with
other runs.

.. code-block:: text

   die               176.688 x 265.680 um, aspect 1.504
   pass  starting utilization 51.76% (cells 7887.7 um2 with scan, macros 14325.7 um2, core less keep-out 42918.1 um2)
   core_clk   setup           8.9          0.0          0
   cells 54040 (taps aside), area 8297.0 um2, LVT 51943, SLVT 2089 (3.9%), RVT 8

3. Figures
----------

The table compares r6 with r5.

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - synthesized cells
     - 52,346
     - 50,242
   * - placed cells, taps aside
     - 56,180
     - 54,040
   * - placed standard-cell area (um2)
     - 8,705
     - 8,297
   * - die (um)
     - 178.416 x 267.840
     - 176.688 x 265.680
   * - core_clk setup WNS at SS (ps)
     - +5.6
     - +8.9
   * - ``make ci-flow`` wall time (s)
     - 814
     - 715

The floorplan check and the early sign-off run passed. Clock tree and
routing were not run on this placement in this record.
