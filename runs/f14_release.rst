f14: macro joins aimed at the routed latency, scan enable on the SE pins
=========================================================================

1. Run
------

``make signoff FLOW_THREADS=13`` in a fresh clone of commit ``65cffad``
(RTL dfecb93), with an empty build folder. It carries run f13's change
(``flow/shift_enable.tcl``, f13_shift_enable.rst) and two changes to the
clock stage (``flow/cts.tcl``):

- the core_clk macro joins aim 6 ps before their intended latency at SS,
  the mean by which f13's routed joins came later than the stage's
  estimate;
- a join whose last tap move left it further from its target than a tap
  that it held before goes back to that tap.

The first make invocation (17:14 UTC, commit ``e8d397f``, with the offset
only) was stopped in the shift hold stage, after its clock stage had left
the BIP join 10.4 ps before its target on the estimate (the tenth pass of
the tap loop had moved it last). The second change was committed, and
``make signoff`` was started again in the same clone at 17:27; make redid
the clock stage and every stage after it, and kept synthesis to detailed
placement from the first invocation, whose inputs the change does not
touch. Sign-off run s10 then passed, and every own check passes.

2. Stages
---------

Seconds from ``build/flow/stage_times.txt`` (second invocation from the
clock tree on); results from the stage logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result (f12 in brackets where it differs)
   * - synthesis
     - 36
     - 49,990 cells
   * - floorplan, grid, pins
     - 59.6
     - 176.688 x 265.680 um die
   * - global placement to detailed placement
     - 247.4
     - placed setup +14.3 ps at SS
   * - clock tree, scan chains cut by leaf
     - 236.9
     - sixteen chains; core_clk joins within 4.2 ps of their target on
       the estimate, but BIP at +6.2 ps, restored to its best tap
   * - repair after the tree
     - 175.8
     - 4,872 hold buffers (4,448); setup +5.3 ps at SS, hold -49.6 ps at
       FF (estimate)
   * - shift hold
     - 76.7
     - 893 hold buffers, 65.1 um2 (1,144)
   * - global route
     - 548.7
     - no overflow, 22.07% of resources; setup -11.9 ps after the repair
       (-0.2 ps), hold -42.4 ps at FF (guides)
   * - detailed route
     - 1,388.9
     - 17,074, 1,536, 622, 5, 5, then no marker
   * - ECO, func
     - 136.8
     - extracted: setup -7.9 ps at SS before the repair and +15.0 ps
       after it on the session's timing; 3,613 hold buffers
   * - ECO, shift and route
     - 1,482.3
     - 690 hold buffers; whole level routed again: 17,616, 1,721, 682, 4,
       2, 2, then no marker
   * - extract
     - 20.3
     - parasitics of the last route
   * - clock balance
     - 43.2
     - 6 clock buffers slowed (45); registers 244.0 to 319.0 ps at SS,
       skew 74.9 ps (90.1 ps before it)
   * - swaps, func
     - 68.1
     - setup +12.93 ps at SS, no swap needed (f12: 5 cells from
       -64.67 ps); hold +3.00 to +4.94 ps at FF (1 cell; f12: 54)
   * - swaps, shift
     - 59.2
     - hold +4.94 ps at FF before the session, no swap
   * - fill, GDS
     - 26.9
     -

The balance stage slowed 11 buffers in all: 6 over register subtrees and
5 join buffers (4 context, 1 FIFO read) that came more than 10 ps early.

3. Sign-off run s10
-------------------

``signoff -j 13 --record`` (signoff 1.6d) on the final database:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 422 s
   PASS  drc          3 of 3 items passed, 741 s
   PASS  ir           2 of 2 items passed, 898 s
   PASS  routing      5 of 5 items passed, 1024 s
   PASS  clocks       16 of 16 items passed, 1208 s
   PASS  sdc          22 of 22 items passed, 1209 s
   SIGNOFF PASS ohp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report, f12's run s8 in brackets: setup +12.932 ps at
SS (+10.966), +254.505 ps at TT, +364.986 ps at FF in func,
+4,373.479 ps at SS in shift; hold +4.939 ps at FF in both modes
(+3.024), +14.530 ps (func) and +13.039 ps (shift) at SS, +13.385 ps
(func) and +12.523 ps (shift) at TT; core_clk port skew 39.6 ps at SS,
42.2 ps at TT and 45.2 ps at FF (38.0, 42.2, 46.4); clock slew 41.5 ps at
TT (43.7); standard-cell area 9,849.8 um2, 67,437 placed cells, wire
length 623,309 um, no router violation, no judged DRC marker on the 98
judged windows (41,442 stock markers not judged); IR drop 2.61% (VDD
2.60%, VSS 2.61%); power 209.56 mW at TT on the bench's workload; 100% of
lines and 99.3% of branches; mutants 90% and 90%. ``runs/signoff.csv``
is the file that ``--record`` wrote in the clone.

4. Own checks
-------------

``make -k backend-checks`` and ``make bench-384`` after sign-off:

.. code-block:: text

   unscheduled core_clk registers 13234, latency 244.0 to 319.0 ps, mean 269.2 ps, skew 74.9 ps
   context      core_clk     16     303.0     296.0     301.4 pass
   bip          core_clk      2     303.0     302.7     303.7 pass
   aps          core_clk      4     203.0     199.3     201.9 pass
   gcc          core_clk      4     303.0     298.1     310.0 pass
   fifo_read    core_clk      2     303.0     298.9     302.0 pass
   fifo_write   msg_clk       2      88.0      90.7     101.5 pass
   clock check passed at SS
   unscheduled core_clk registers 13234, latency 173.8 to 241.1 ps, mean 195.1 ps, skew 67.3 ps
   context      core_clk     16     218.0     209.3     215.9 pass
   bip          core_clk      2     218.0     216.6     217.5 pass
   aps          core_clk      4     146.0     142.9     144.7 pass
   gcc          core_clk      4     218.0     216.5     225.9 pass
   fifo_read    core_clk      2     218.0     212.6     217.9 pass
   fifo_write   msg_clk       2      63.0      54.3      60.3 pass
   clock check passed at FF
   hold buffers 10068, area 734.0 um2 of 9849.8 um2 standard-cell area (7.45%, limit 10%)
   cells 67437: LVT 61623, SLVT 5477 (8.12%, limit 32%), RVT 337
   SCAN SHIFT PASSED
   XPROP PASSED: control outputs known for 400 cycles after reset

All twelve bench runs passed at 384 contexts, each with 8 cycles of
latency and the workload at 1.0000 flits per cycle. Make ended with
status 0 at 19:23 UTC.

The routed core_clk joins now lie from 7.0 ps before to 7.0 ps after
their intended latency at SS (f13: 7.9 ps before to 17.5 ps after); the
context group spans 5.4 ps (f13: 25.4 ps). The msg_clk FIFO write
joins, which keep no offset, lie 2.7 to 13.5 ps after 88 ps at SS.

``make layout-picture``'s picture of f14's GDS is the committed
``runs/routed.png``.

5. Margins that stay thin
-------------------------

Hold at FF is +4.9 ps in both modes and setup at SS +12.9 ps; core_clk
port skew at FF is 45.2 ps against 50 ps. The gcc join nearest its limit
at SS lies 7.0 ps after its intended latency, and the second FIFO write
join 13.5 ps after its own (limit 15 ps).
