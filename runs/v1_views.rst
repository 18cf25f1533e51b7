v1: hand-off views of run f15 and their read-back
=================================================

1. Run
------

In the clone of run f15, moved on to commit ``b86675a`` (``make -q final``
returned 0, so no stage was out of date), ``make views FLOW_THREADS=6``
wrote the views from the final database, one OpenROAD session a corner and
mode, and ``make check-views`` read them back. Both ended with status 0.
The views and their sizes are given in the table below.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
   * - ``final/ohp_slice.gds``
     - 116,270,342
   * - ``ohp_slice.lef``
     - 372,749
   * - ``ohp_slice.v``
     - 9,276,533
   * - ``ohp_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 1,867,653, 1,865,401, 1,863,429
   * - ``ohp_slice_shift_SS.lib``, ``_shift_FF.lib``
     - 1,993,509, 1,993,357
   * - ``ohp_slice_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - 105,044,294 each
   * - ``ohp_slice_func.sdc``, ``ohp_slice_shift.sdc``
     - 1,045,717, 1,013,553

2. GDS and LEF in KLayout
-------------------------

``scripts/check_views.py``:

.. code-block:: text

   gds  build/flow/final/ohp_slice.gds  116270342 bytes  dbu 0.00025 um  161 cells  top cells ohp_slice
   gds  bounding box 0.000 0.000 176.688 265.680 um  die 0.000 0.000 176.688 265.680 um
   lef  size 176.688 x 265.680 um  die 176.688 x 265.680 um
   lef  2265 signal pins for 2265 netlist ports
   lef  signal pins by layer  M4 1457  M6 808
   lef  signal pins by edge   E 1038  N 189  W 1038
   lef  supply VDD  16 M7 shapes, 0 on other layers
   lef  supply VSS  16 M7 shapes, 0 on other layers
   lef  keep-out holds VDD M7 strap end 166.976 66.168 167.520 263.529, 0.252 um deep
   lef  keep-out 141.318 0.000 176.688 66.420 um checked open on 13 layers, outline less keep-out obstructed on M1 M2 M3 M4 M5 M6 M7
   check_views.py: GDS and LEF read back, every check passed

Six M7 strap ends, three of each supply, reach 0.252 um into the keep-out;
they stay in the abstract as parts of the supply pins.

3. Netlist, SPEF and SDC in OpenSTA
-----------------------------------

``scripts/check_views.tcl`` with ``CHECK_STEP=netlist`` reads the kit's and
the macros' Liberty of the corner, the netlist (linked as ``ohp_slice``),
the corner's SPEF and the mode's SDC:

.. code-block:: text

   netlist  68155 instances, 2265 ports
   spef     SS  1225 unannotated drivers, 0 of them with loads, 0 partially unannotated
   sdc      func  3 clocks  worst slack setup 14.52  hold 15.56 ps
   sdc      func  3 clocks  worst slack setup 257.04  hold 5.82 ps      (TT)
   sdc      func  3 clocks  worst slack setup 355.87  hold -11.36 ps    (FF)
   sdc      shift  1 clocks  worst slack setup 4364.26  hold 5.48 ps    (SS)
   sdc      shift  1 clocks  worst slack setup 4477.17  hold -7.49 ps   (FF)

Each SDC view is written in the slow session, so it carries the slow
corner's derates, among them the macros' 1.365 on delays and checks. Read
at FF it gives the hold figures above, which are not the block's: sign-off
run s13 reads hold at FF with the fast corner's derates and finds +3.9 ps.
The slack lines only show that each SDC reads and times the netlist. The
1,225 drivers without parasitics have no loads (clock-tree dummy loads,
unread ``cfg_wdata`` bits, unused macro outputs).

4. Models against the block's timing
------------------------------------

``scripts/port_timing.tcl`` times three ports of each interface (first,
middle and last bit) on the final database with the corner's SPEF and the
mode's SDC, with and without its derates, and ``CHECK_STEP=model`` times
the same arcs through the model. Every arc of the five models lies within
0.01 ps of the block timed without derates on setup and hold, and within
0.75 ps on clock-to-output (limits 0.5 ps and 2 ps). Excerpt at SS, func:

.. code-block:: text

   interface port                 arc             clock         model   nominal     diff  limit  result   derated   derate
   flit_in  flit_in_data[0]      setup           core_clk    -215.50   -215.50     0.00   0.50  ok       -200.65   -14.85
   flit_in  flit_in_data[1023]   hold            core_clk     166.11    166.11    -0.00   0.50  ok        187.72   -21.61
   flit_out flit_out_data[0]     clock_to_output core_clk     416.70    417.45    -0.75   2.00  ok        438.33   -21.63
   msg      msg_in_data[0]       setup           msg_clk       29.73     29.73    -0.00   0.50  ok         38.74    -9.01
   msg      msg_in_ready         clock_to_output msg_clk      412.72    413.05    -0.33   2.00  ok        433.70   -20.98
   cfg_in   cfg_wdata[0]         hold            cfg_clk        4.96      4.96    -0.00   0.50  ok         12.79    -7.83
   cfg_out  cfg_rdata[0]         clock_to_output cfg_clk      413.47    413.81    -0.34   2.00  ok        434.50   -21.03
   check_views.tcl model func SS: passed
   check-views: every view read back and every model arc within tolerance

``write_timing_model`` sets the SDC's derates aside, so every model is
optimistic against the block's derated timing, by 4.2 to 21.6 ps; the
integration notes give the table by interface and corner. The shift models
give the same input arcs as the func models at the same corner.

5. Not shown
------------

The models' port directions are not compared with the netlist, only their
count. The clock-to-output comparison covers the model's late value; the
model has no early value. No SDC view is written for TT or FF.
