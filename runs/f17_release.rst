f17: release 1.0
================

1. Run
------

``make signoff FLOW_THREADS=12`` in a fresh clone of commit ``034372f``
(RTL ``dfecb93``) with an empty build folder, then ``make release
FLOW_THREADS=12``, ``make views`` and ``make check-views`` in the same
clone on the database that it built. Against run f16 (commit ``603b38a``)
the commit changes only the scripts of the hand-off views: the timing
models and the port timing table are written without the SDC's driving
cells (``flow/ideal_drivers.tcl``), and ``make view-manifest`` lists the
views.

``make signoff`` took 7,800 s from synthesis to the end of the bench at
384 contexts. Its sign-off run s16 ended ``SIGNOFF PASS``, and every own
check passed. ``make release`` (sign-off run s17, 1,416 s) ended
``SIGNOFF PASS`` with the release bars. ``make views`` found every view
up to date, and ``make check-views`` passed.

Every stage printed the same result lines as in run f16 (the logs'
result lines compared with times masked). The final DEF, the netlist, the
LEF abstract, the SDC views and the Liberty models are byte-identical to
run f16's (the models of f16 as written again at ``b68b728``, record v2),
and the GDS holds the same layout (KLayout's layout comparison). The GDS
and SPEF files differ from f16's in their date stamps only. Sign-off's
figures in ``report.json`` are those of run s14, apart from the RTL
simulation time, and the ``--record`` run wrote ``runs/signoff.csv``
unchanged. The views sessions print a worst hold slack at SS of +14.9 ps
in func and +2.8 ps in shift (f16: +17.3 and +5.2 ps), because they time
the block without the ports' driving cells.

2. Stages
---------

Seconds from ``build/flow/stage_times.txt``.

.. code-block:: text

   synth 27  floorplan 6.9  grid 40.8  pins 1.1  global_place 116.5
   scan_stitch 8.2  repair 35.6  detail_place 20.8  cts 118.4
   scan_restitch 10.2  post_cts 139.7  shift_hold 58.4  global_route 257.6
   detail_route 1345.6  eco_func 118.2  eco_shift 1462.4  eco_clock 44.8
   eco_vt_func 67.8  eco_vt_shift 57.2  eco_clock_nets 1108.8  finish 25.0

The clock-net ECO stage made the changes of run f16:

.. code-block:: text

   placed clkbuf_eco_1_clknet_5_5__leaf_core_clk_regs   BUFx16f_ASAP7_75t_L  at   9.94  97.47 um
   placed clkbuf_eco_2_clknet_leaf_211_core_clk_regs    BUFx4f_ASAP7_75t_SL  at 139.75  38.07 um
   placed clkjoin_fifo_write_19_tap                     BUFx3_ASAP7_75t_SL   at  79.97 262.44 um

3. Sign-off runs s16 and s17
----------------------------

``signoff -j 12 --record`` (signoff 1.6d) on the final database:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        17 of 17 items passed, 23 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  crossings    7 of 7 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  placement    4 of 4 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 243 s
   PASS  grid         7 of 7 items passed, 288 s
   PASS  power        5 of 5 items passed, 363 s
   PASS  macros       11 of 11 items passed, 460 s
   PASS  parasitics   3 of 3 items passed, 518 s
   PASS  electrical   13 of 13 items passed, 518 s
   PASS  slack        42 of 42 items passed, 519 s
   PASS  corners      11 of 11 items passed, 519 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  drc          3 of 3 items passed, 655 s
   PASS  ir           2 of 2 items passed, 707 s
   PASS  mutants      2 of 2 items passed, 707 s
   PASS  routing      5 of 5 items passed, 791 s
   PASS  rtl          6 of 6 items passed, 797 s
   PASS  clocks       16 of 16 items passed, 1182 s
   PASS  constrained  19 of 19 items passed, 1182 s
   PASS  exceptions   3 of 3 items passed, 1182 s
   PASS  sdc          22 of 22 items passed, 1184 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ohp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup +14.322 ps at SS, +256.9 ps at TT and
+345.4 ps at FF in func, +4,354.4 ps at SS in shift; hold +3.701 ps at FF
in both modes, +17.3 ps (func) and +14.4 ps (shift) at SS; core_clk port
skew 44.2 ps at SS, 40.1 ps at TT and 37.4 ps at FF; clock slew 42.0 ps
at TT; die 46,942 um2 against the goal of 46,943 um2; standard-cell area
9,894.5 um2, 68,138 placed cells, wire length 619,839 um, no router
violation, no judged DRC marker (41,583 stock markers not judged); static
drop 2.60% on VDD and 2.61% on VSS (18.3 mV); power 209.67 mW at TT on
the bench's workload; 100% of lines and 99.3% of branches; mutants 90%
and 90%. Setup, hold, power and the drop rest on the SRAMs' typical-only
view and are estimates.

``make release`` (run s17) repeated every check with the release bars, the
groups whose figures the README quotes and the record check among them:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 527 s
   PASS  power        5 of 5 items passed, 575 s
   PASS  drc          3 of 3 items passed, 894 s
   PASS  ir           2 of 2 items passed, 1044 s
   PASS  routing      5 of 5 items passed, 1090 s
   PASS  clocks       16 of 16 items passed, 1405 s
   PASS  sdc          22 of 22 items passed, 1408 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ohp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4. Own checks
-------------

``make -k backend-checks`` and ``make bench-384`` after sign-off, and
``make check-abutment`` (added after the run's commit, run on its GDS):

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
   M5         0.072     162              0.074  pass
   abutment check passed

All twelve bench runs passed at 384 contexts with 8 cycles of latency.
The hold buffers by class are those of run f16: delay pipe 4,987 (3.67%),
scan shift 1,435 (1.06%), flit ports 1,316 (0.97%), register to macro
1,037 (0.76%), register port 723 and message FIFO 684.
The abutment check's nearest shapes across the shared south edge are
0.074 um apart on M5 (limit 0.072 um), 0.096 um on M4 and V3 to V4,
0.086 um on M3 and 0.106 um on M7.

5. Views
--------

``make check-views`` (353 s), whose logs are those of run f16's views at
``b68b728`` (record v2) apart from date lines:

.. code-block:: text

   check_views.py: GDS and LEF read back, every check passed
   netlist  68157 instances, 2265 ports
   spef     SS  1225 unannotated drivers, 0 of them with loads, 0 partially unannotated   (also TT and FF)
   sdc      func  3 clocks  worst slack setup 14.32  hold 17.28 ps      (SS)
   port timing func SS: 25 arcs written    (func TT, FF; shift SS, FF: 22 arcs)
   check_views.tcl netlist func SS: passed    (and func TT, FF, shift SS, FF)
   check_views.tcl model func SS: passed      (and func TT, FF, shift SS, FF)
   check-views: every view read back and every model arc within tolerance

``make view-manifest RUN=f17 COMMIT=034372f``, with ``B`` set to the release
clone's build folder, wrote the sizes and SHA-256
sums of the views into ``doc/release_1.0_views.rst``, which the release note
(``doc/release_1.0.rst``) includes.

6. Result
---------

Release 1.0 is the database of this run, commit ``034372f``. Nothing is
open in sign-off, and ``signoff/pending`` is empty.
