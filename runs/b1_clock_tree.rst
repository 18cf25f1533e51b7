b1: clock trees and scheduled macro clocks
==========================================

1. Run
------

The clock tree stage (``flow/cts.tcl``) and the post-tree repair
(``flow/post_cts.tcl``) were run on the r3 placement (RTL d9fe5f3) with 8
threads. Latencies are at SS on placement parasitic estimates, with clock
wires at M5's resistance, midway between early and late arrival.

2. Register tree
----------------

The first tree used LVT buffers under a BUFx12 root and kept the clock gates
that synthesis maps (ICGx1, RVT). Its registers saw 372 to 471 ps, against
the limit of 350 ps on insertion delay and 80 ps on skew:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 9 sinks.
   [INFO CTS-0010]  Clock net "u_delay_pipe.g_stage\[5\].gated_clk" has 1037 sinks.
   clock core_clk   14272 registers, latency min  372.2 mean  421.9 max  470.5 ps

Each of the nine clock gates drives about a thousand flops of the delay pipe
and of the merge pipe, spread over the whole width of the core. The tree
builder hangs the gates on a tree of their own and delays the ungated
registers to match, so the gated branch sets the insertion delay. The worst
paths showed a 100 ps slew on the port net, whose BUFx4 driver (the
specification's) carried the 130 um trunk to the root, the x1 RVT gate at
40 ps, and leaf buffers fed over long wires at up to 100 ps.

The changes below were made one at a time, each on the same placement. A
strong buffer placed at the clock pin before the tree made the builder
rebuild its root farther inside the core, and was dropped in favour of the
same buffer inserted after the tree.

.. list-table:: Register latency of core_clk at SS
   :header-rows: 1

   * - Tree
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - LVT buffers, ICGx1 RVT, BUFx12 root
     - 372.2
     - 421.9
     - 470.5
     - 98.3
   * - SLVT buffers, ICGx4 SLVT, BUFx16f root
     - 289.2
     - 324.0
     - 371.9
     - 82.7
   * - as above, port buffer before the tree
     - 415.8
     - 452.2
     - 509.7
     - 93.9
   * - SLVT, port buffer after the tree
     - 283.7
     - 318.5
     - 366.4
     - 82.7
   * - as above, repeaters every 50 um
     - 274.5
     - 303.6
     - 348.8
     - 74.2

3. Macro joins
--------------

The 19 macros are taken off the clock nets before the tree and joined after
it. The first joins drove each macro from the nearest tree net through one
BUFx4. The macro clock pins take 25 fF each, so the buffer alone took 50 to
80 ps, and taps far from the macro loaded the tree: the register maximum rose
from 366 to 401 ps, and the south-west context and BIP macros landed up to
116 ps off their target. Each macro now hangs on a branch of two buffers, a
BUFx6f beside the tap and a BUFx12f beside the pins, and the tap is chosen
again until the branch is within 5 ps of its target. The tree's registers no
longer move when the macros join.

The schedule keeps the context, BIP, GCC and FIFO read macros at the register
mean. The APS tables run 100 ps early at SS, because their input paths had
over 300 ps of setup slack and their hold at FF was within 10 ps of failing.
The FF figures are the SS ones scaled by the tree's ratio of about 0.72. The
table below gives the result on the finished tree (``make check-clocks`` on
``cts.odb``).

.. code-block:: text

   group        clock      pins  intended       min       max result   (SS)
   context      core_clk     16     303.0     290.0     310.7 pass
   bip          core_clk      2     303.0     297.5     297.5 pass
   aps          core_clk      4     203.0     190.8     209.0 pass
   gcc          core_clk      4     303.0     299.2     303.8 pass
   fifo_read    core_clk      2     303.0     309.0     310.8 pass
   fifo_write   msg_clk       2      88.0      79.8      81.5 pass

   group        clock      pins  intended       min       max result   (FF)
   context      core_clk     16     218.0     205.2     223.4 pass
   bip          core_clk      2     218.0     215.6     215.7 pass
   aps          core_clk      4     146.0     135.8     148.1 pass
   gcc          core_clk      4     218.0     209.6     214.3 pass
   fifo_read    core_clk      2     218.0     214.3     215.7 pass
   fifo_write   msg_clk       2      63.0      50.2      51.5 pass

4. Repair after the tree
------------------------

The first repair used a hold margin of 10 ps and stopped with RSZ-0060 after
13,846 hold buffers. About 3,600 of the 5,300 endpoints that fail hold at FF
are scan inputs (SI), because the chains were stitched by location before
the tree and neighbours on a chain often sit under different leaf buffers.
With a margin of 3 ps the repair closed:

.. list-table:: Slack before and after the repair (ps)
   :header-rows: 1

   * - Check
     - After the tree
     - After repair
   * - Setup, SS
     - -42.0
     - +1.3
   * - Hold, SS
     - -47.5
     - +7.4
   * - Hold, FF
     - -56.9
     - +1.9
   * - Hold buffers
     - 0
     - 9,454 (689 um2, 6.9% of cell area)
   * - SLVT share
     - 11.8%
     - 10.3%

5. Not checked
--------------

These are estimates before routing. The scan enable net was left at one port
buffer with 14,496 loads, because case analysis holds it constant; it is
buffered from run b2 on. Reordering the chains by leaf buffer after the tree
would remove most of the SI hold buffers and was not done.
