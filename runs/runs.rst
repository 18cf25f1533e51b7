Placement runs
==============

Each run below was made with the flow of this repository (``make place``,
then ``make timing``) on the RTL named by the SHA-1 of its design files,
concatenated in the order of ``design.json``. Timing is at the slow corner
(SS, 0.63 V, 100 C) with scan flip-flops, clock gates, the 5% OCV derates,
the SRAM derates and the specification's uncertainties, on placement
parasitic estimates with ideal clocks. Global routing and detailed routing
were not run, so overflow and DRC count are not available (n/a).

The table gives one row for each run. WNS and TNS are for setup on core_clk,
hold is the worst hold slack over all clocks, and area is the placed
standard-cell area without tap cells.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r1
     - not recorded
     - detailed placement
     - +8.4
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - r1_first_placement.rst
   * - r2
     - not recorded
     - detailed placement
     - -14.5
     - -198.6
     - +19.4
     - n/a
     - n/a
     - 8,663
     - r2_scan_port_clocks.rst
   * - r3
     - d9fe5f3
     - detailed placement
     - +7.7
     - 0
     - +19.7
     - n/a
     - n/a
     - 8,633
     - r3_placement.rst
   * - r4
     - 5faa2df
     - detailed placement
     - +5.6
     - 0
     - +19.6
     - n/a
     - n/a
     - 8,705
     - r4_memory_inference.rst
   * - r5
     - 0bc59f4
     - detailed placement
     - +5.6
     - 0
     - +19.6
     - n/a
     - n/a
     - 8,705
     - below

Run r5 was ``make ci-flow`` in an empty build folder, as CI runs it. Its
RTL hash differs from r4's, but synthesis gave the same 52,346 cells and
every placement figure equals r4's. It took 814 s on 6 threads while other jobs
shared the machine: 509 s through global placement, 682 s through detailed
placement, and the floorplan check and the early sign-off run after that.

The floorplan check was also run once on a database with a moved pin, to
see it fail (floorplan_check_moved_pin.rst).
