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
