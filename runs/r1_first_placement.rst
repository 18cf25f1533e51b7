r1: first placement of the full RTL
===================================

1. Run
------

The first netlist of the complete RTL went through synthesis, floorplan,
power grid, pins, timing-driven global placement, scan stitching, repair and
detailed placement without a stop. The floorplan script derived the outline
from the netlist:

.. code-block:: text

   cell area          8221.4 um2 (scan flops included)
   macro area        14325.7 um2
   die               177.984 x 267.840 um, aspect 1.505
   core              173.664 x 263.520 um
   usable area       43597.2 um2 (core less keep-out)
   utilization          51.7 %
   keep-out          142.344 0.000 177.984 66.960 um

2. Results
----------

Setup slack on the whole design after each stage, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Time (s)
   * - global placement
     - -66.3
     - -2,548
     - 242
   * - repair (port buffers, repair_design, repair_timing)
     - +16.0
     - 0
     - 76
   * - detailed placement
     - +8.4
     - 0
     - 25

3. Not checked
--------------

The early sign-off run started on this database was overlapped by a
rebuild that replaced ``placed.odb`` while it read it, so its verdict was
discarded. Hold was not reported. The RTL files were changing at the time
and their hash was not recorded.
