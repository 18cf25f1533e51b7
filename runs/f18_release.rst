f18: release 1.1
================

1. Run
------

``make signoff FLOW_THREADS=12`` in a fresh clone of commit ``9791bec``
(RTL ``dfecb93``) with an empty build folder, then ``make release
FLOW_THREADS=12``, ``make views`` and ``make check-views`` in the same
clone on the database that it built. The clone was updated to commit
``575472b`` while the ECO stage's shift session ran. The files that differ
between the two commits are ``flow/eco_hold.tcl`` (a comment),
``flow/views.tcl`` and ``scripts/port_timing.tcl`` (the shift views with
the scan enable on the SE pins), ``flow/backend.mk`` (one dependency of the
views) and a run record. Each script among them was first read after the
update, by the hold-margin ECO, the views and ``make check-views``; the
running make kept the rules of ``9791bec``, and its sub-makes for the own
checks read those of ``575472b``. The run is therefore that of commit
``575472b``.

Against release 1.0 (run f17, commit ``034372f``) the flow adds the
hold-margin ECO stage ``flow/eco_hold.tcl`` after the clock-net ECO, and
writes an SDC view for each mode and corner; the shift views hold the scan
enable on the SE pins.

``make signoff`` took 11,820 s from synthesis to the end of the bench at
384 contexts. Its stage times are longer than f17's; for its first 40
minutes other jobs shared the machine (probe e5's views). Its
sign-off run s19 ended ``SIGNOFF PASS``, and every own check passed.
``make release`` (sign-off run s20, 1,277 s) ended ``SIGNOFF PASS``
with the release bars. ``make views`` found every view up to date, and
``make check-views`` passed.

The databases of every stage from the floorplan to the clock-net ECO
(``eco_clock_nets.odb``) are byte-identical to run f17's (``cmp``). The
hold-margin ECO printed the lines of probe e5 (``runs/e5_hold_margin.rst``),
and its database, the final database, DEF and netlist are byte-identical to
e5's. Sign-off's figures in ``report.json`` are those of e5's run s18, apart
from the RTL simulation time.

2. Stages
---------

Seconds from ``build/flow/stage_times.txt``.

.. code-block:: text

   synth 36  floorplan 9.8  grid 58.5  pins 1.0  global_place 163.6
   scan_stitch 11.7  repair 46.1  detail_place 30.1  cts 168.5
   scan_restitch 11.3  post_cts 193.7  shift_hold 86.9  global_route 440.4
   detail_route 1951.3  eco_func 175.7  eco_shift 1937.8  eco_clock 58.1
   eco_vt_func 85.0  eco_vt_shift 63.6  eco_clock_nets 1326.3  eco_hold 1365.0
   finish 44.7

The hold-margin ECO stage:

.. code-block:: text

   routed   FF hold worst 3.7 ps, endpoints under 10.0 ps 175, under 0 ps 0
   routed   FF setup worst 345.4 ps
   repair   FF hold worst 10.0 ps, endpoints under 10.0 ps 0, under 0 ps 0
   repair   FF setup worst 345.4 ps
   hold eco buffers 176, area 12.8 um2
   nets unrouted 351

3. Sign-off runs s19 and s20
----------------------------

``signoff -j 12 --record`` (signoff 1.6d) on the final database:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  bench        17 of 17 items passed, 40 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  crossings    7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  grid         7 of 7 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  electrical   13 of 13 items passed, 559 s
   PASS  parasitics   3 of 3 items passed, 562 s
   PASS  slack        42 of 42 items passed, 563 s
   PASS  corners      11 of 11 items passed, 563 s
   PASS  placement    4 of 4 items passed, 567 s
   PASS  macros       11 of 11 items passed, 590 s
   PASS  power        5 of 5 items passed, 607 s
   PASS  gatesim      24 of 24 items passed, 834 s
   PASS  drc          3 of 3 items passed, 948 s
   PASS  mutants      2 of 2 items passed, 966 s
   PASS  ir           2 of 2 items passed, 1051 s
   PASS  rtl          6 of 6 items passed, 1114 s
   PASS  routing      5 of 5 items passed, 1156 s
   PASS  exceptions   3 of 3 items passed, 1439 s
   PASS  clocks       16 of 16 items passed, 1439 s
   PASS  constrained  19 of 19 items passed, 1439 s
   PASS  sdc          22 of 22 items passed, 1442 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS ohp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup +14.322 ps at SS, +256.9 ps at TT and
+344.9 ps at FF in func, +4,354.4 ps at SS in shift; hold +9.133 ps at FF
in both modes (release 1.0: +3.701 ps), +17.2 ps (func) and +14.3 ps
(shift) at SS; core_clk port skew 44.2 ps at SS, 40.1 ps at TT and 37.4 ps
at FF; clock slew 42.0 ps at TT; die 46,942 um2 against the goal of 46,943
um2; standard-cell area 9,907.3 um2, 68,314 placed cells, wire length
620,112 um, no router violation, no judged DRC marker (41,586 stock markers
not judged); static drop 2.60% on VDD and 2.61% on VSS (18.3 mV); power
209.73 mW at TT on the bench's workload; 100% of lines and 99.3% of
branches; mutants 90% and 90%. Setup, hold, power and the drop rest on the
SRAMs' typical-only view and are estimates. The ``--record`` run wrote
``runs/signoff.csv`` with the new cell area, hold slack, power and wire
length.

``make release`` (run s20) repeated every check with the release bars, the
groups whose figures the README quotes and the record check among them:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 430 s
   PASS  power        5 of 5 items passed, 559 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  ir           2 of 2 items passed, 1107 s
   PASS  routing      5 of 5 items passed, 1147 s
   PASS  clocks       16 of 16 items passed, 1256 s
   PASS  sdc          22 of 22 items passed, 1264 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ohp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4. Own checks
-------------

``make -k backend-checks`` and ``make bench-384`` after sign-off:

.. code-block:: text

   unscheduled core_clk registers 13234, latency 253.8 to 329.4 ps, mean 282.8 ps, skew 75.5 ps   (SS)
   fifo_write   msg_clk       2      88.0      90.6      93.0 pass
   clock check passed at SS
   unscheduled core_clk registers 13234, latency 181.0 to 243.4 ps, mean 204.7 ps, skew 62.4 ps   (FF)
   clock check passed at FF
   unscheduled core_clk registers 13234, latency 207.3 to 271.8 ps, mean 231.0 ps, skew 64.5 ps   (TT, no limit judged)
   hold buffers 10466, area 763.0 um2 of 9907.3 um2 standard-cell area (7.70%, limit 10%)
   hold buffer check passed
   cells 68314: LVT 62096, SLVT 5915 (8.66%, limit 32%), RVT 303
   vt mix check passed
   SCAN SHIFT PASSED
   XPROP PASSED: control outputs known for 400 cycles after reset
   M5         0.072     162              0.074  pass
   abutment check passed

All twelve bench runs passed at 384 contexts with 8 cycles of latency.
The abutment check's nearest shapes across the shared south edge are those
of run f17: 0.074 um on M5 (limit 0.072 um), 0.096 um on M4 and V3 to V4,
0.086 um on M3 and 0.106 um on M7.

The register latency and skew equal run f17's. The hold-margin ECO touches
no clock net; the wiring that it changed moved the GCC and FIFO read
groups' latency by 0.3 ps at most (``doc/clock_groups.rst``, regenerated
from this run's clock check by ``scripts/clock_table.py``). The hold buffers by class, f17 in brackets: delay pipe 5,136
(4,987), scan shift 1,453 (1,435), flit ports 1,316 (1,316), register to
macro 1,040 (1,037), register port 724 (723), message FIFO 688 (684). The
176 new buffers are LVT.

5. Worst paths
--------------

``make worst-paths`` on run s19's timing reports, slack in ps:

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
     - GCC framer, as in f17
   * - hold, func and shift, FF
     - ``data_s0[113]`` to delay pipe stage 0 (``data[126]``),
       ``data_s0[460]`` to stage 0, stage 3 to 4 (``data[26]``),
       ``data_s0[480]`` to stage 0, stage 1 to 2 (``data[914]``)
     - +9.1, +9.7, +9.8, +10.0, +10.0
     - delay pipe (f17: +3.7 to +5.1)

The hold repair aimed at 10 ps on the extraction before the new nets were
routed; their routes left four endpoints between 9.1 and 10 ps.

6. Views
--------

``make views`` found every view up to date (``make signoff`` had written
them at ``575472b``), and ``make check-views`` passed:

.. code-block:: text

   check_views.py: GDS and LEF read back, every check passed
   netlist  68333 instances, 2265 ports
   spef     SS  1225 unannotated drivers, 0 of them with loads, 0 partially unannotated   (also TT and FF)
   sdc      func  3 clocks  worst slack setup 14.32  hold 17.21 ps      (SS)
   sdc      func  3 clocks  worst slack setup 256.92  hold 13.47 ps     (TT)
   sdc      func  3 clocks  worst slack setup 344.95  hold 9.13 ps      (FF)
   sdc      shift  1 clocks  worst slack setup 4354.38  hold 14.33 ps   (SS)
   sdc      shift  1 clocks  worst slack setup 4470.63  hold 10.21 ps   (FF)
   port timing func SS: 25 arcs written    (every mode and corner: 25 arcs)
   check_views.tcl netlist func SS: passed    (and func TT, FF, shift SS, FF)
   check_views.tcl model func SS: passed      (and func TT, FF, shift SS, FF)
   check-views: every view read back and every model arc within tolerance

Each func SDC view, read with the netlist and the SPEF of its corner,
gives sign-off's worst setup and hold at that corner (s19: +14.322 and
+17.214 ps at SS, +256.918 and +13.466 ps at TT, +344.948 and +9.133 ps at
FF); in release 1.0 the single SS SDC view read at FF gave -7.48 ps of
hold. The shift SDC view gives sign-off's figures at SS; at FF it reads
+10.21 ps of hold against sign-off's +9.13 ps: with the scan enable on the
port, OpenSTA leaves the registers behind clock gates untimed, which
sign-off times, and sign-off's worst shift hold path at FF is not among
the paths that OpenSTA times there. The shift models now hold 25 checked arcs, the flit
outputs' among them (release 1.0: 22). The models' difference from the
block's derated timing is that of release 1.0 to 0.1 ps (3.9 to 21.2 ps,
``doc/integration.rst``, section 1).

``make view-manifest RELEASE=1.1 RUN=f18 COMMIT=575472b``, with ``B`` set
to the release clone's build folder, wrote the sizes and SHA-256 sums of
the views into ``doc/release_1.1_views.rst``, which the release note
includes.

7. Result
---------

Release 1.1 is the database of this run, commit ``575472b``. Nothing is
open in sign-off, and ``signoff/pending`` is empty.
