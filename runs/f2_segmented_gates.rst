f2: delay stages gated in 128-bit segments
==========================================

1. Change
---------

Run f1 missed the skew limit with its extremes on two bits of one delay
stage, whose single clock gate drove 1,038 flops over the die's height. The
RTL was changed to one gate per 128-bit segment of each stage (commit
"Delay stages gated in segments of 128 bits"), with the function unchanged
(twelve runs, coverage and mutants pass in CI).

2. Run
------

The CI flow through placement on a clean checkout, then the clock tree stage
alone (``make build/flow/cts.odb``) and ``make check-clocks
CLOCK_DB=build/flow/cts.odb`` at SS. The same tree was built twice, in the
clean checkout and in the working tree, with equal figures.

.. code-block:: text

   core_clk sinks 13262, insertion delay max 363.8 ps at u_flit_ingress.processed_s1$_SDFF_PP0_/CLK
   unscheduled core_clk registers 13234, latency 258.9 to 363.8 ps, mean 305.7 ps, skew 104.9 ps
     earliest u_delay_pipe.g_stage[3].data[1000]$_DFF_P_/CLK
     latest   u_flit_ingress.processed_s1$_SDFF_PP0_/CLK
   group        clock      pins  intended       min       max result
   context      core_clk     16     303.0     286.5     314.4 FAIL
   gcc          core_clk      4     303.0     300.4     327.0 FAIL

3. Diagnosis
------------

The change did not cure the skew. The spread now lies between a gated delay
stage (earliest, 258.9 ps) and an ungated control register (latest,
363.8 ps), so the cause is the tree builder's coarse balance of gated against
ungated branches, not the size of one gated branch. f1 was measured after the
post-tree repair and f2 right after the tree, so the two skews (98.8 and
104.9 ps) are not from the same stage. The next change belongs in the clock
tree script: balance the gated branches against the free ones (delay on the
gate outputs, or the ungated control registers on a branch of their own).
The segmented gates stay, since they are functionally equal and give the
tree builder local branches to work with.
