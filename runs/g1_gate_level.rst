g1: gate-level runs of the synthesized and placed netlists
==========================================================

1. Run
------

RTL 424bb46 (as r6, before the segmented clock gates). Sign-off's gatesim
check was run with the placed, scan-stitched database standing in for the
final one, since no routed database exists yet:

.. code-block:: text

   signoff run signoff/ohp_slice.toml --only gatesim -D layout=build/flow/placed \
       --out build/signoff/gatesim -j 6

Each of the twelve runs is simulated on each netlist from three random starts
and from all ones, with the macros' own models and the scan inputs held as
the configuration's [[inserted]] table says.

2. First result
---------------

The synthesized netlist passed every run. The placed netlist failed every run
on one check of the testbench:

.. code-block:: text

   fail final/test=mixed,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL
        0 scoreboard mismatches, 63154 bench errors, after: ERROR 41001: scan_out is f2f3 in operation

The interface document had said that ``scan_out`` is low in operation, and
the testbench checked it. Once the chains are stitched, each ``scan_out`` bit
is the last flip-flop of its chain, so the statement was wrong for the netlist
that is built. The document and the testbench were corrected (commit "scan_out
carries the chain ends").

3. Second result
----------------

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 542 s
         fail pending/*: nothing fails under the pending row ohp_slice:gatesim: remove the row

All twelve runs pass on both netlists from all four starts, which is the gate
level cover that review item R3 asks for. The pending row stays, because the
check must still be run on the final, routed netlist.
