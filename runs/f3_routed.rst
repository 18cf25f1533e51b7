f3: first routed database
=========================

1. Run
------

RTL dfecb93 (design files 3cecf44, frozen), the placement of the CI flow
(build of run f2), then the back-end stages in ``build/flow``: the clock
tree of run c2, ``scan_restitch``, ``post_cts``, ``shift_hold``, global
route with setup repair, and detailed routing on 14 threads.

2. Clock tree and chains
------------------------

The tree is run c2's (c2_branch_balance.rst): 56.6 ps of skew and 331.7 ps
of insertion at SS on placement estimates. Cutting the chains again by
clock leaf left 1,668 leaf changes along the sixteen chains.

3. Repair before routing
------------------------

.. code-block:: text

   tree       slow  setup  worst slack    -74.4 ps
   tree       fast  hold   worst slack    -55.5 ps
   [INFO RSZ-0032] Inserted 3049 hold buffers.
   post_cts   slow  setup  worst slack     -2.8 ps
   post_cts   slow  hold   worst slack     11.6 ps
   post_cts   fast  hold   worst slack      0.8 ps

   shift      slow  hold   worst slack   -180.0 ps
   shift      fast  hold   worst slack   -144.4 ps
   tns min -8053.60
   shift hold buffers 1137, area 82.9 um2
   shift_repaired slow  hold   worst slack     11.2 ps
   shift_repaired fast  hold   worst slack      3.0 ps

The func hold repair after the tree needed 3,049 buffers (222.3 um2), against
8,463 in run f1, whose chains were stitched before the tree. Mode shift
missed hold by up to 180 ps on the crossings' data paths into the core_clk
synchronizers, which the scan flops' Liberty times with scan enable high;
the new ``shift_hold`` stage repaired them with 1,137 buffers.

4. Global route
---------------

M2 now keeps half of its tracks and M3 35% for pin access (25% each in f1).

.. code-block:: text

   M2              508312        188143           37.01%             0 /  0 /  0
   M3              870994        295707           33.95%             0 /  0 /  0
   M6              828173        250958           30.30%             0 /  0 /  0
   Total          4993286       1117652           22.38%             0 /  0 /  0
   global_route slow  setup  worst slack    -82.7 ps
   global_route fast  hold   worst slack   -103.4 ps
   repaired   slow  setup  worst slack    -51.1 ps
   repaired   fast  hold   worst slack   -103.4 ps
   tns max -331.44
   tns min -5795.84

Global routing has no overflow. Hold is not repaired at this stage; the
ECO stage repairs it on extracted parasitics.

5. Detailed route
-----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18091.
   [INFO DRT-0199]   Number of violations = 1514.
   [INFO DRT-0199]   Number of violations = 654.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.

The router reached zero violations in five passes, about 80 minutes on 14
threads; the first pass left the same count as runs b2 and f1, which were
stopped in their second pass. The session then stopped on an error in the
wire-length report that followed, before the database was written, so
detailed routing was run again in a stage of its own from the saved global
route (section 6).

6. Detailed route again
-----------------------

Detailed routing was run again from the saved global route in the new
``detail_route`` stage. A first attempt ran on the default 6 threads, because
the thread count was not passed to the session, and was stopped after 41
minutes; the second, on 14 threads, repeated the five passes of section 5
exactly (18,091, 1,514, 654, 17, 0) and wrote the routed database after
4,470.8 s. The saved global route's database was touched so that make takes
it as built by the split scripts, whose commands are those of the run.

7. Clock tree after routing
---------------------------

``scripts/check_clocks.tcl`` on the routed database, extracted parasitics:

.. code-block:: text

   core_clk sinks 13262, insertion delay max 341.6 ps at u_delay_pipe.g_stage[2].data[535]$_DFF_P_/CLK
   unscheduled core_clk registers 13234, latency 236.6 to 341.6 ps, mean 268.6 ps, skew 105.0 ps
   FAIL  skew 105.0 ps over 80 ps
   context      core_clk     16     303.0     244.4     294.7 FAIL
   bip          core_clk      2     303.0     244.8     245.7 FAIL
   aps          core_clk      4     203.0     184.4     189.2 FAIL
   gcc          core_clk      4     303.0     275.6     286.6 FAIL
   fifo_read    core_clk      2     303.0     266.4     275.2 FAIL
   fifo_write   msg_clk       2      88.0      76.2      77.2 pass
   CLOCK CHECK FAILED at SS: 6 failures

   core_clk sinks 13262, insertion delay max 265.7 ps at u_delay_pipe.g_stage[2].data[535]$_DFF_P_/CLK
   unscheduled core_clk registers 13234, latency 173.0 to 265.7 ps, mean 191.9 ps, skew 92.7 ps
   CLOCK CHECK FAILED at FF: 6 failures

The routed latency is 24 ps lower on average than the placement estimate
the balance worked on (292.6 ps), and the error differs by branch, so the
skew of 56.6 ps on estimates became 105.0 ps. The macro joins, which hang
on taps up to 200 um away, moved furthest. The balance and the joins need
routed or global-route parasitics of the clock nets; that is the next
change. A first run of the check read no parasitics after extraction (the
extracted values reach the timer only through a SPEF) and gave 191.9 ps of
insertion; the script now writes and reads the SPEF.

8. ECO
------

The func ECO on the routed database (``make eco``) first stopped with a
segmentation fault in the timer's fanout count, which the stage no longer
calls. The second attempt read:

.. code-block:: text

   routed     slow  setup  worst slack    -23.9 ps
   routed     slow  hold   worst slack    -46.4 ps
   routed     fast  hold   worst slack    -68.5 ps
   electrical violations 146
   [INFO RSZ-0046] Found 1156 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1627 hold buffers.
   nets rerouted 1596, cells added or resized 1705

Its detailed route walked the whole die again (20% after 9 minutes), so it
was stopped to leave the machine to the sign-off run; no ECO database
exists. The final database of this record is the routed one with fill.

9. Own checks on the final database
-----------------------------------

.. code-block:: text

   hold buffers 4186, area 305.2 um2 of 9483.2 um2 standard-cell area (3.22%, limit 10%)
   cells 62332: LVT 55531, SLVT 6612 (10.61%, limit 32%), RVT 189
   chain 15:  945 flops, inverted, 1855 bits compared
   SCAN SHIFT PASSED
   XPROP PASSED: control outputs known for 400 cycles after reset

The scan shift simulation ran on the final netlist, the four-state run on
the synthesized one.
