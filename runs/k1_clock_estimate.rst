Run k1: core_clk latency, placement estimate against routed
============================================================

Run k1 compares the clock arrival of the 13,234 core_clk register sinks (macros
aside) on the placement estimate of run f4's ``post_cts.odb`` (the flow's
``set_wire_parasitics``, clock wires as M5) with the extracted routed database
(``routed.odb`` and its SS SPEF). It is an analysis only, at SS. The scripts
were scratch sessions on the f4 databases (two threads, one session at a time)
and are not committed; the figures below are theirs. The routed side
reproduces the f4 own-check figures exactly (273.7 to 385.7 ps, 134 sinks over
350 ps, skew 112.0 ps). FF was not analysed, and ``global_route.odb`` of f4
had not been kept, so the guides stage was not compared.

1. Offset and spread
--------------------

Routed minus estimate, per sink:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Mean (ps)
     - Standard deviation (ps)
     - Range (ps)
   * - all registers
     - 13,234
     - -20.5
     - 6.9
     - -54.1 to +29.2
   * - ungated
     - 4,938
     - -15.8
     - 5.9
     - -29.7 to +29.2
   * - behind a clock gate
     - 8,296
     - -23.3
     - 5.8
     - -54.1 to -7.9
   * - below a leaf buffer moved by the leaf dealing
     - 1,161
     - -25.8
     - 9.1
     - -54.1 to -7.9

The routed tree is about 20 ps faster than estimated, half in wire and half in
the trunk buffers' delay, but its spread grows from 67.0 to 112.0 ps. Routed
lengths equal the estimated ones and extracted resistance matches the
platform's values on M4 to M7. The error is capacitance: the clock rule's
double spacing on M5 to M7 gives 0.102 fF/um on M5 and 0.124 fF/um on M6,
against the 0.1716 fF/um of the M5 estimate. The trunk routes 33% on M4, 47% on
M5 and 16% on M6.

2. Latest sinks
---------------

All 134 sinks over 350 ps are ungated and share the trunk down to
``clkbuf_2_0_0``. 96 of them, below ``clkbuf_6_6`` and ``clkbuf_6_7``, were
already 359.5 to 362.4 ps on the estimate, each behind four balance buffers.
The other 38 lie below ``clknet_6_14__leaf_core_clk_regs``, which was routed
with 71 um on M2 and M3 (guides included) although the clock layers are M4 to
M7. Its wire delay grew from 21.8 to 50.3 ps and the slew at its balance chain
from 73 to 162 ps.

Estimated on the routed parasitics, with one balance buffer fewer on the 15
late branches and ``clknet_6_14`` at its M5 estimate, the latest sink would be
349.9 ps and the skew 76.2 ps. Each change alone leaves 30 or 119 sinks over
350 ps.

3. Calibrated clock wire
------------------------

Of 26 clock wire settings tried on the same sinks,
``set_wire_rc -clock -resistance 0.0225 -capacitance 0.125`` tracked the
routed arrivals best: mean error -2.0 ps, standard deviation 6.6 ps. No single
value brings the spread below about 6.6 ps, since M4 nets carry more
capacitance per micron than M5 and M6 nets under the clock rule. With that
setting the estimate would have shown 343.9 ps and 69.6 ps of skew, and so
would have hidden the routed miss. A calibrated estimate therefore needs 15 to
20 ps of margin on the insertion target, and a check that no non-leaf clock
net is routed below M4. None of this is in the flow yet.
