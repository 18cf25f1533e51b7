f16: closure run with the clock-net ECO stage
=============================================

1. Run
------

``make signoff FLOW_THREADS=12`` in a fresh clone of commit ``603b38a``
(RTL dfecb93), with an empty build folder, then ``make release
FLOW_THREADS=12`` in the same clone on the database that it built. The
commit adds the clock-net ECO stage (``flow/eco_clock_nets.tcl``, first
run as probe e4, ``runs/e4_clock_nets.rst``) after the threshold-voltage
swaps, with its own extraction of ``eco_vt_shift.odb``, and takes run
f15's pending rows out. Against run f15 (commit ``9f0f659``) no stage
before the new one changed.

``make signoff`` took 8,071 s from synthesis to the end of the bench at
384 contexts. Its sign-off run s14 ended ``SIGNOFF PASS``, and every own
check passed. ``make release`` (sign-off run s15, 1,121 s) ended
``SIGNOFF PASS`` with the release bars, every recorded figure within its
tolerance of ``runs/signoff.csv``, which s14's ``--record`` wrote.

Every stage from post_cts to ``eco_vt_shift`` printed the same result
lines as in run f15 (their logs' figure lines compared), and the
extraction after the swaps is the SPEF of probe e4 apart from its date
line, so the clock-net ECO made the three changes of probe e4 at the same
places.

2. Stages
---------

Seconds from ``build/flow/stage_times.txt``.

.. code-block:: text

   synth 31  floorplan 7.0  grid 40.7  pins 1.4  global_place 133.6
   scan_stitch 8.5  repair 36.5  detail_place 21.4  cts 119.1
   scan_restitch 10.4  post_cts 149.9  shift_hold 62.5  global_route 294.7
   detail_route 1651.7  eco_func 125.5  eco_shift 1633.8  eco_clock 52.5
   eco_vt_func 77.6  eco_vt_shift 63.7  eco_clock_nets 1210.1  finish 25.9

The extraction for the clock-net ECO took 21.2 s. The stage found one long
clock net, one clock pin over the slew limit and one late join tap, and
changed them as below (figures on its extraction and its placement
estimate):

.. code-block:: text

   cluster  clknet_5_5__leaf_core_clk_regs   BUFx16f_ASAP7_75t_L   sinks 157  extracted SS 333.3 FF 248.1 ps  estimated shift SS  0.7 FF -10.9 ps
   pin      clknet_leaf_211_core_clk_regs    BUFx4f_ASAP7_75t_SL   sinks   1  extracted SS 282.1 FF 204.6 ps  estimated shift SS 18.6 FF   7.1 ps
   tap      clkjoin_fifo_write_19_branch     BUFx3_ASAP7_75t_SL    sinks   1  extracted SS 106.9 FF  62.2 ps  estimated shift SS -11.1 FF -5.2 ps
   placed clkbuf_eco_1_clknet_5_5__leaf_core_clk_regs   BUFx16f_ASAP7_75t_L  at   9.94  97.47 um
   placed clkbuf_eco_2_clknet_leaf_211_core_clk_regs    BUFx4f_ASAP7_75t_SL  at 139.75  38.07 um
   placed clkjoin_fifo_write_19_tap                     BUFx3_ASAP7_75t_SL   at  79.97 262.44 um

It unrouted six nets and routed them again with every other wire in place;
the router ended with no marker.

3. Sign-off run s14
-------------------

``signoff -j 12 --record`` (signoff 1.6d) on the final database, the
groups whose figures the README quotes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 323 s
   PASS  power        5 of 5 items passed, 416 s
   PASS  drc          3 of 3 items passed, 664 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  routing      5 of 5 items passed, 851 s
   PASS  clocks       16 of 16 items passed, 960 s
   PASS  sdc          22 of 22 items passed, 961 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ohp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report, run s13 (f15) in brackets: setup +14.322 ps at
SS (+14.519), +256.9 ps at TT and +345.4 ps at FF in func, +4,354.4 ps at
SS in shift; hold +3.701 ps at FF in both modes (+3.850), +17.3 ps (func)
and +14.4 ps (shift) at SS; core_clk port skew 44.2 ps at SS, 40.1 ps at
TT and 37.4 ps at FF (45.2, 51.0, 56.6); clock slew 42.0 ps at TT (70.8);
die 46,942 um2 against the goal of 46,943 um2; standard-cell area
9,894.5 um2, 68,138 placed cells, wire length 619,839 um, no router
violation, no judged DRC marker (41,583 stock markers not judged); IR drop
2.61% (18.3 mV); power 209.67 mW at TT on the bench's workload; 100% of
lines and 99.3% of branches; mutants 90% and 90%. Setup, hold and power
rest on the SRAMs' typical-only view and are estimates.

Run s15 (``make release``) repeated every check with the release bars:
``SIGNOFF PASS ohp_slice: 29 passed`` (the record check among them, 18 of
18 figures), setup +14.322 ps, hold +3.701 ps.

4. Worst paths by class
-----------------------

``make worst-paths`` on run s14's timing reports. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Table
     - Start and end
     - Slack
     - Class
   * - setup, func, SS
     - ``context_s2[69]`` to GCC framer stage 1 ``entry[10]``, ``[23]``,
       ``[30]``, ``[33]``, ``[2]``
     - +14.3, +15.9, +16.9, +17.5, +19.2
     - GCC framer
   * - hold, func, FF
     - ``data_s0[916]`` to delay pipe stage 0 (``data[929]``), stage 2 to
       3 (``data[498]``), ``data_s0[888]`` and ``[921]`` to stage 0, stage
       3 to 4 (``data[42]``)
     - +3.7, +3.8, +4.3, +4.4, +5.1
     - delay pipe
   * - setup, shift, SS
     - ``cfg_addr[0]``, ``cfg_write``, ``cfg_addr[15]``, ``[12]`` to the
       register port's host registers
     - +4,354.4 to +4,357.2
     - register port
   * - hold, shift, FF
     - the delay-pipe paths of func
     - +3.7 to +5.1
     - delay pipe

The worst hold path now starts at a flit input register of the west-edge
cluster, which the ECO's buffer made 10.9 ps earlier at FF on its
estimate: the worst path from ``data_s0`` to delay pipe stage 0 went from
+7.3 ps (f15, its fifth worst hold path) to +3.7 ps. The stage's band (7 to 12 ps earlier at FF) was chosen
for that margin. What limits each class and what would be tried next is
unchanged from run f15 (``runs/f15_closure.rst``, section 6).

5. Own checks
-------------

``make -k backend-checks`` and ``make bench-384`` after sign-off:

.. code-block:: text

   unscheduled core_clk registers 13234, latency 253.8 to 329.4 ps, mean 282.8 ps, skew 75.5 ps   (SS)
   fifo_write   msg_clk       2      88.0      90.6      93.0 pass
   clock check passed at SS
   unscheduled core_clk registers 13234, latency 181.0 to 243.4 ps, mean 204.7 ps, skew 62.4 ps   (FF)
   clock check passed at FF
   unscheduled core_clk registers 13234, latency 207.3 to 271.8 ps, mean 231.0 ps, skew 64.5 ps   (TT, no limit judged)
   hold buffers 10290, area 750.1 um2 of 9894.5 um2 standard-cell area (7.58%, limit 10%)
   hold buffer check passed
   cells 68138: LVT 61920, SLVT 5915 (8.68%, limit 32%), RVT 303
   vt mix check passed
   SCAN SHIFT PASSED
   XPROP PASSED: control outputs known for 400 cycles after reset

The hold buffers by class are those of run f15 (the ECO added no hold
buffer): delay pipe 4,987 (3.67%), scan shift 1,435 (1.06%), register to
macro 1,037 (0.76%), register port 723, message FIFO 684, flit ports
1,316. Every scheduled group lies within its window at SS and FF
(``doc/clock_groups.rst``, generated from this database). All twelve bench
runs passed at 384 contexts with 8 cycles of latency.

6. Result
---------

Every miss of run f15 is closed at its cause, and ``signoff/pending`` is
empty. The block is signed off at commit ``603b38a`` (runs s14 and s15).
