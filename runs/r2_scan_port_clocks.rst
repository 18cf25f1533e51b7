r2: scan ports on the wrong clock
=================================

1. Failure
----------

With the next RTL, sign-off's early run on the placed database failed the
check ``constrained``:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail crossings/func: core_clk to msg_clk: no bound on the paths to
         u_msg_port.g_fifo[0].u_release_gray_sync.data_out[0]$_DFF_P_/SI;
         core_clk to cfg_clk: no bound on the paths to
         u_cfg_port.held_addr[6]$_DFFE_PP_/SI

The functional SDC gave every ``scan_in`` and ``scan_out`` bit an input or
output delay on core_clk and then a false path. Two of the sixteen chains
run on msg_clk and cfg_clk, so their ``scan_in`` bits started a core_clk
path into another clock's registers. A false path removes the bound that
sign-off requires on every crossing.

2. Fix
------

The stitching script now gives chain 0 to the cfg_clk flops, chain 1 to
the msg_clk flops and chains 2 to 15 to core_clk, always in that order. The
functional SDC gives each scan port the clock of its chain, so no scan port
path crosses clocks, and the false paths stay.

In the same run, legalization cost 22 ps of setup slack:

.. code-block:: text

   core_clk   setup         -14.5       -198.6         22

   Startpoint: u_context_store.track_row[12]$_DFF_P_
   Endpoint: u_context_store.g_bank[0].g_half[1].u_sram.u_macro
   ...  6 gates and 4 buffers to wdata_in[3], 934.5 ps arrival, -14.53 slack

The detailed placement stage now runs a second setup repair after
legalization and legalizes its new cells. The floorplan check's chain trace
had also followed a flop's functional inverters and lost the chain; it now
searches through repeaters for the next SI pin or the chain's output port.

3. Before and after
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - core_clk WNS (ps)
     - -14.5
     - +7.7
   * - core_clk failing endpoints
     - 22
     - 0
   * - early run, constrained
     - 18 of 19
     - 19 of 19
   * - floorplan check, chains
     - 16 failures
     - pass

The RTL changed between r2 and r3 as well, so the slack figures compare
two netlists.
