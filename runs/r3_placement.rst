r3: placement with stitched chains
==================================

1. Run
------

RTL d9fe5f3, the whole flow from synthesis (``make place``, 8 min 27 s on
6 threads), then ``make timing``, ``make check-floorplan`` and the early
sign-off run on ``placed.odb``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 59
   * - floorplan (scan flops, outline, keep-out, macros, taps)
     - 13
   * - power grid
     - 74
   * - pins
     - 2
   * - global placement
     - 241
   * - scan stitching
     - 14
   * - repair
     - 63
   * - detailed placement
     - 38

Of the power grid stage, 64 s are ``check_power_grid`` on the two nets.

2. Timing
---------

Slack by clock at SS, from ``reports/timing_summary.rpt``:

.. code-block:: text

   clock      check      WNS (ps)     TNS (ps)    failing
   core_clk   setup           7.7          0.0          0
   core_clk   hold           30.0          0.0          0
   msg_clk    setup         850.2          0.0          0
   msg_clk    hold           19.7          0.0          0
   cfg_clk    setup        4505.8          0.0          0
   cfg_clk    hold           19.7          0.0          0
   cells 55865 (taps aside), area 8633.1 um2, LVT 52546, SLVT 3310 (5.9%), RVT 9

All 167 core_clk endpoints within 50 ps of failing are in the GCC framers.
89 start at the registered context word (``context_s2``) and end in the
first HDLC stage (``g_stage[1].entry``), 78 run inside the framer stages.
The worst has 22 gates and 9 buffers:

.. code-block:: text

   slack depth buffers  start -> end
     7.7    31      9  context_s2[68]$_DFF_P_/CLK -> u_gcc_framer.g_framer[0].u_framer.g_stage[1].entry[5]$_DFF_P_/D

The clocks are ideal here, so the tree, the SRAM clock schedule and routed
parasitics are still to come.

3. Checks
---------

The floorplan check passed every item, among them a starting utilization
of 51.79%, 633 M4 and 405 M6 pins on each flit edge at 0.240 and 0.320 um
smallest pitch, and sixteen chains that cover the 14,486 scan flops (89 on
cfg_clk, 129 on msg_clk, 14 chains of up to 1,020 on core_clk). The early
sign-off run passed lock, placement (taps), constrained, exceptions and sdc:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 98 s
         note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, msg_rst_n
   PASS  exceptions   3 of 3 items passed, 98 s
   PASS  sdc          22 of 22 items passed, 100 s
   SIGNOFF PARTIAL ohp_slice (not signed off): 5 passed

4. Not checked
--------------

No global or detailed routing, so no overflow or DRC figure. Hold was read
with ideal clocks only. Shift-mode timing was checked by the early run's
constraint checks, not for slack.
