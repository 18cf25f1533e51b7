f13: scan enable on the SE pins in every shift session
========================================================

1. Run
------

``make signoff FLOW_THREADS=13`` in a fresh clone of a commit whose flow
scripts, constraints and RTL (dfecb93) equal those of commit ``56f5a40``,
which adds ``flow/shift_enable.tcl``, with an empty build folder. Make started at 15:23 and ended at 17:27 UTC with
status 2: sign-off passed, the clock check failed. A first start of the
same run, on the machine used before, was lost with that machine after
its shift hold stage.

Change against run f12: the shift hold stage (``flow/shift_hold.tcl``)
and the ECO's shift session (``flow/eco.tcl``) hold the scan enable at 1
on the scan flip-flops' SE pins and not at the port, as the swap session
already did (probe h1, h1_shift_enable.rst). The three sessions now share
``flow/shift_enable.tcl``. Every stage before the shift hold stage is
unchanged and gave f12's figures.

2. Stages
---------

Seconds from ``build/flow/stage_times.txt``; results from the stage logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (f12 in brackets where it differs)
   * - synthesis
     - 34
     - 49,990 cells
   * - floorplan, grid, pins
     - 55.2
     - 176.688 x 265.680 um die
   * - global placement to detailed placement
     - 227.2
     - placed setup +14.3 ps at SS
   * - clock tree, scan chains cut by leaf
     - 206.9
     - sixteen chains
   * - repair after the tree
     - 156.9
     - 4,448 hold buffers; setup +5.7 ps at SS, hold -44.9 ps at FF
       (estimate)
   * - shift hold
     - 69.6
     - 1,053 hold buffers, 76.8 um2 (1,144)
   * - global route
     - 425.5
     - no overflow, 21.97% of resources; setup -0.3 ps after the repair
       (-0.2 ps), hold -43.7 ps at FF (guides)
   * - detailed route
     - 1,446.9
     - 17,183, 1,614, 614, 12, 6, 6, then no marker
   * - ECO, func
     - 133.4
     - extracted: setup +18.3 ps at SS (+15.5 ps), hold -32.1 ps at FF
       (-60.0 ps), 8 electrical misses (25); 3,949 hold buffers
   * - ECO, shift and route
     - 1,657.4
     - 859 hold buffers; whole level routed again: 17,233, 1,556, 693, 13,
       1, 1, then no marker
   * - extract
     - 21.7
     - parasitics of the last route
   * - clock balance
     - 78.3
     - 86 clock buffers slowed (45); registers 258.4 to 335.8 ps at SS,
       skew 77.4 ps (74.9 ps)
   * - swaps, func
     - 90.0
     - setup +14.32 ps at SS, no setup swap (5 cells); hold -1.92 to
       +3.09 ps at FF (39 cells)
   * - swaps, shift
     - 71.7
     - hold +3.09 ps at FF before the session, no swap (f12: +0.53 ps
       before it, 1 cell)
   * - fill, GDS
     - 31.5
     -

The shift sessions that time the gated registers leave nothing for the
swap session in mode shift: the ECO's shift session ended at or above the
3 ps target on its own timing, where in f12 the swap session had to mend
one endpoint at +0.53 ps.

3. Sign-off run s9
------------------

``signoff -j 13 --record`` (signoff 1.6d) on the final database:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 416 s
   PASS  drc          3 of 3 items passed, 759 s
   PASS  ir           2 of 2 items passed, 893 s
   PASS  routing      5 of 5 items passed, 978 s
   PASS  clocks       16 of 16 items passed, 1184 s
   PASS  sdc          22 of 22 items passed, 1188 s
   SIGNOFF PASS ohp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup +14.323 ps at SS, +251.806 ps at TT,
+365.690 ps at FF in func, +4,358.326 ps at SS in shift; hold +3.089 ps
at FF in both modes, +11.082 ps (func) and +7.936 ps (shift) at SS,
+7.955 ps at TT; core_clk port skew 20.2 ps at SS, 25.6 ps at TT and
30.2 ps at FF (f12: 38.0, 42.2 and 46.4 ps); clock slew 38.7 ps at TT;
standard-cell area 9,866.7 um2, 67,682 placed cells, wire length
622,623 um, no router violation, no judged DRC marker (41,570 stock
markers not judged); IR drop 2.61%; power 209.54 mW at TT.

4. Own checks
-------------

.. code-block:: text

   unscheduled core_clk registers 13234, latency 258.4 to 335.8 ps, mean 278.3 ps, skew 77.4 ps
   FAIL  group context at 295.1 to 320.5 ps, intended 303.0 +/- 15 ps
   CLOCK CHECK FAILED at SS: 1 failures
   hold buffers 10309, area 751.5 um2 of 9866.7 um2 standard-cell area (7.62%, limit 10%)
   cells 67682: LVT 61912, SLVT 5392 (7.97%, limit 32%), RVT 378
   SCAN SHIFT PASSED
   XPROP PASSED: control outputs known for 400 cycles after reset

Make's recipe stops the clock check after its SS session fails; the FF
session, run afterwards by the same script on the same database, passed
(registers 180.3 to 253.8 ps, skew 73.5 ps; context 209.0 to 231.3 ps
against 218 +/- 15 ps). All twelve bench runs passed at 384 contexts.

5. Diagnosis
------------

The context join of bank 1, half 0 (``clkjoin_context_2``) drives its
macro's clock pins at 319.5 to 320.5 ps at SS, 17.5 ps after the intended
303 ps; its tap lies at 274.0 ps, and both of its buffers are already the
fastest (SLVT) flavour, so the balance stage, which only slows cells, can
not bring it back. It was as late straight after the route (320.5 ps on
the ECO's database), so the balance did not cause it.

The clock stage chose the tap on its estimate, which put the same join at
305.1 ps. Over the 19 core_clk joins, the routed latency at SS minus the
clock stage's estimate was +6.2 ps on average, standard deviation 5.7 ps,
from -6.4 to +14.9 ps (context joins +8.6, +14.8, +14.9, -6.4, +10.4,
+5.7, +0.9, +8.6 ps). The joins are thus chosen about 6 ps late, and the
spread takes the latest outside the window. In f12 the same join came to
317.8 ps, 0.2 ps inside; the different route of f13 moved it by 2.7 ps.

6. Follow-up
------------

Run f14 (f14_release.rst): the clock stage aims the core_clk joins 6 ps
before their intended latency, and a join whose last tap move left it
further from its target than an earlier tap goes back to that tap.
