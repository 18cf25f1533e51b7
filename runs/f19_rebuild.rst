f19: release 1.1 rebuilt on a new machine
=========================================

1. Run
------

``make signoff FLOW_THREADS=12`` in a fresh clone of commit ``ae44c26``
(release 1.1's flow, commit ``575472b``, and records only since) with an
empty build folder, on a machine with none of the build folders of the
earlier runs, then ``make release FLOW_THREADS=12`` on the database that it
built. After sign-off, ``make derate-margin`` (commit of this record) timed
the final database against the variation derate
(``doc/integration.rst``, section 3.3).

The aim was to rebuild release 1.1 from committed files alone and compare
it with run f18.

``make signoff`` took 19,337 s from synthesis to the end of the bench at 384
contexts, against f18's 11,820 s. On this machine the router took 1.7 to
2.2 times f18's time in every routing stage; for its first 15 minutes CI
on commit ``ae44c26`` shared the machine (passed, 859 s).

2. Stages
---------

Seconds from ``build/flow/stage_times.txt``, f18's in brackets where they
differ by more than a third.

.. code-block:: text

   synth 51  floorplan 11.9  grid 65.7  pins 1.7  global_place 272.8 (163.6)
   scan_stitch 12.6  repair 54.6  detail_place 33.5  cts 217.0
   scan_restitch 17.9  post_cts 257.3  shift_hold 141.2  global_route 545.9
   detail_route 3321.0 (1951.3)  eco_func 211.2  eco_shift 3722.1 (1937.8)
   eco_clock 77.6  eco_vt_func 137.6  eco_vt_shift 117.6
   eco_clock_nets 2942.2 (1326.3)  eco_hold 2493.4 (1365.0)  finish 44.3

The hold-margin ECO printed f18's lines:

.. code-block:: text

   routed   FF hold worst 3.7 ps, endpoints under 10.0 ps 175, under 0 ps 0
   routed   FF setup worst 345.4 ps
   repair   FF hold worst 10.0 ps, endpoints under 10.0 ps 0, under 0 ps 0
   repair   FF setup worst 345.4 ps
   hold eco buffers 176, area 12.8 um2
   nets unrouted 351

3. Views against release 1.1
----------------------------

The SHA-256 sums of f19's views, taken with ``sha256sum`` and compared with
``doc/release_1.1_views.rst`` (run f18):

.. code-block:: text

   equal sum:  ohp_slice.lef, ohp_slice.v, ohp_slice_SS.lib, ohp_slice_TT.lib,
               ohp_slice_FF.lib, ohp_slice_shift_SS.lib, ohp_slice_shift_FF.lib,
               ohp_slice_func_FF.sdc, ohp_slice_shift_FF.sdc
   other sum:  ohp_slice.gds (same size, 116,373,066 bytes)
               ohp_slice_SS.spef, _TT.spef, _FF.spef (104,039,243 bytes, f18 104,039,244)
               ohp_slice_func_SS.sdc, _func_TT.sdc, _shift_SS.sdc (same sizes)

The netlist, the LEF abstract and all five timing models are
byte-identical to release 1.1's. Each SPEF file's header carries the date
of its writing (``*DATE``), one character shorter in f19. The GDS and
three SDC views have f18's sizes; f18's files are no longer on any
machine, so they were not compared line by line. In f19's SDC views the
two SRAM masters' ``set_timing_derate`` lines come in one order in the SS
view and in the other in the FF view, so the order of those lines is not
fixed from one session to the next, which would change a sum and not the
size; this was read in f19's files only and is not shown for f18's.

4. Sign-off run s21
-------------------

``signoff -j 12 --record`` (signoff 1.6d) on the final database ended
``SIGNOFF PASS ohp_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, every group as in f18's run s19 (drc
1,377 s and the whole run 1,896 s, against 948 and 1,442 s). Every figure
of its ``report.json`` that the README quotes equals s19's: setup
+14.322 ps at SS, +256.918 ps at TT, +344.948 ps at FF in func and
+4,354.377 ps at SS in shift; hold +9.133 ps at FF in both modes, +17.214
ps (func) and +14.329 ps (shift) at SS; 68,314 placed cells, standard-cell
area 9,907.3 um2, wire length 620,112 um, no router violation, no judged
DRC marker (41,586 stock markers not judged), static drop 2.61% (18.28
mV), core_clk port skew 44.2, 40.1 and 37.4 ps at SS, TT and FF, clock
slew 42.0 ps at TT, power 209.73 mW at TT on the bench's workload, 100% of lines, 99.3%
of branches, mutants 90% and 90%. The ``--record`` run left
``runs/signoff.csv`` unchanged. Setup, hold, power and the drop rest on
the SRAMs' typical-only view and are estimates.

``make release`` (run s22, 2,396 s), started once sign-off had ended and
run beside the own checks, repeated every check with the release bars:

.. code-block:: text

   PASS  sdc          22 of 22 items passed, 2383 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ohp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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
   hold buffers 10466, area 763.0 um2 of 9907.3 um2 standard-cell area (7.70%, limit 10%)
   hold buffer check passed
   cells 68314: LVT 62096, SLVT 5915 (8.66%, limit 32%), RVT 303
   vt mix check passed
   SCAN SHIFT PASSED
   XPROP PASSED: control outputs known for 400 cycles after reset
   M5         0.072     162              0.074  pass
   abutment check passed
   (bench at 384 contexts) twelve runs, each: pass  FIGURE latency_cycles 8

Every line equals f18's (``runs/f18_release.rst``, section 4), the hold
buffers by class too (delay pipe 5,136, scan shift 1,453, flit ports
1,316, register to macro 1,040, register port 724, message FIFO 688), and
the abutment check's nearest shapes are f18's on every layer.

``scripts/clock_table.py`` on f19's clock check tables wrote
``doc/clock_groups.rst`` as committed from f18, apart from the database's
path.

6. Result
---------

Release 1.1 rebuilds from its committed files on a new machine: the same
netlist, abstract and timing models, the same sign-off figures, and
``SIGNOFF PASS`` in sign-off and with the release bars. The records of release 1.1 stand as written; this run
adds the derate table of ``doc/integration.rst``, section 3.3.
