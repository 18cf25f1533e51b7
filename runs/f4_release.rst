f4: make signoff from a clean checkout
========================================

1. Run
------

``make signoff FLOW_THREADS=14`` in a fresh clone of commit ``8d87bc3``
(RTL dfecb93, design files 3cecf44), with an empty build folder. Before the
stages that they change had started, the clone was brought forward to
``cd78f24`` (hold repair taken out of the global-route stage) and to
``1820b27`` (IR feed points regenerated from this run's own grid). Every
stage therefore ran the scripts of ``1820b27``, except for comments in
``flow/global_route.tcl``. The changes against run f3 are those of
c3_leaf_dealing.rst, the north pins drawn 0.432 um deep, and the grid's vias
on the rail along the keep-out's north edge.

2. Stages
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 74
     - 49,990 cells, 20,935.8 um2 with macros
   * - floorplan, grid, pins
     - 130
     - die as f3; north pins 0.432 um deep
   * - global placement to detailed placement
     - 532
     - placed setup slack +9.4 ps at SS (placement estimates)
   * - clock tree
     - 466
     - 2,308 flops dealt to another leaf, 158 leaf buffers moved, 4,020
       delay buffers; register latency 295.5 to 362.4 ps (estimate)
   * - scan chains cut by leaf
     - 25
     - 1,652 leaf changes
   * - repair after the tree
     - 369
     - 2,719 hold buffers; setup +10.1 ps at SS, hold +1.9 ps at FF (estimate)
   * - shift hold
     - 127
     - 1,314 hold buffers; shift hold +1.7 ps at FF (estimate)
   * - global route
     - 1,016
     - no overflow, 22.3% of resources; 99 slew buffers, 55 setup
       buffers, 144 cells resized
   * - detailed route
     - 6,464
     - 17,453, 1,428, 705, 18, 6 markers, then one left to the end

The guides' parasitics put setup at -87.1 ps before the repair there and
-110.3 ps after it (hold -53.7 ps at FF). The extracted routed database came
out at -82.4 ps setup at SS and -38.6 ps hold at FF.

The one marker that detailed routing left is an end-of-line keep-out on M4
between two read-data nets of a FIFO macro (``u_msg_port.g_fifo[1]``, at
30.673, 237.048 um), next to the macro's pins.

3. Routed database
------------------

On the routed database before the ECO stage (extracted, one corner a
session, ``/tmp`` scripts not committed, figures only):

.. list-table::
   :header-rows: 1

   * - Figure
     - f3
     - f4
   * - Setup, SS
     - -23.9 ps
     - -82.4 ps
   * - Hold, FF
     - -68.5 ps
     - -38.6 ps
   * - Pins over the slew limit, SS
     - 120 (sign-off)
     - 18
   * - Clock pins over 60 ps at TT
     - 32, worst 253.1 ps
     - 0, worst 35.7 ps

The leaf dealing removed every clock slew miss. Setup is worse than in f3,
on two paths that the tree and the placement of this run made long:

.. code-block:: text

   sweep_active -> u_aps_inserter.g_macro[0].u_sram.u_macro/wd_in[22]   -82.44 ps
     launch 314.7 ps; place6951 (BUFx5) drives 54 loads, 198.4 ps
     capture at the APS macro 176.0 ps (intended 203 ps at SS)
   u_aps_inserter.macro_s3[0] -> u_aps_inserter.value[27]              -60.41 ps
     launch 410.6 ps: clkbal_4013 82.8 ps, most of it the wire from
     clkbuf_6_14__f_core_clk_regs to the chain, which the leaf buffer's
     move to its flops lengthened; capture 288.4 ps

The first is the clear sweep's write enable fanning out to the APS macros'
write data, which repair at global route did not buffer because its slew
stays within the limit. The second is a branch whose balance chain stands
beside a leaf buffer that moved to its flops, so that the wire from the tree
to the chain is long and was estimated on M5's resistance.

4. ECO
------

The func pass found 18 slew and capacitance misses, 35 setup endpoints and
1,172 hold endpoints: 12 slew buffers, 26 cells resized, 1,266 hold buffers,
1,273 nets left for routing (296 s).

The shift pass then found 31 hold endpoints at FF (29 buffers) and ran one
detailed route for the 2,551 nets of both passes. Its first pass, which
had been clean at 10% on the routed database of f3 (run e1), reported
694,491 markers at 30% and 1,103,759 at 60% after about 20 minutes, and the
run was stopped there. The markers sit on new repair nets (net10118,
net10174, net10309 and others) at their own M2 pins, with the router's
warning that it could not place marker cost around them. The cause was
not found. One guess was that the func pass's nets lost their guides in the
hand-over, but the func pass's database, read again and taken through an
empty incremental global route, still had guides on all 2,551 unrouted nets.
Another, not checked, is that the new buffers were legalized under the
existing wires of nets that were left routed. Run e1, which took the same
path on f3, had been stopped at 10%, before the region where the markers
began. ``flow/eco.tcl`` is back to one detailed route a mode, each session
routing the nets that it changed, as in f3. That version had been clean at
20% in f3 but has not finished a run either, and the second guess would
affect it as well.

``make signoff`` therefore did not finish. The routed database was taken
through the finish stage alone (fill and GDS, ``FLOW_BUILD=build/pre_eco``),
and sign-off ran on that, as run s2 below. The hand-off views were not
written for it.

5. Own checks
-------------

``scripts/check_clocks.tcl`` on the routed database (extracted, one corner
a session):

.. code-block:: text

   SS  insertion delay max 385.7 ps at u_context_store.track_odu[7]$_DFF_P_/CLK
       134 core_clk sinks over 350 ps
       unscheduled core_clk registers 13234, latency 273.7 to 385.7 ps, skew 112.0 ps
   FF  insertion delay max 279.5 ps, latency 195.4 to 279.5 ps, skew 84.1 ps

   group        pins  intended SS   min    max   result   intended FF   min    max   result
   context        16     303.0    254.0  306.6   FAIL       218.0     184.7  217.5   FAIL
   bip             2     303.0    309.3  310.3   pass       218.0     228.3  229.2   pass
   aps             4     203.0    188.6  190.2   pass       146.0     132.7  134.5   pass
   gcc             4     303.0    286.1  297.1   FAIL       218.0     200.0  212.6   FAIL
   fifo_read       2     303.0    271.7  299.0   FAIL       218.0     203.2  213.9   pass
   fifo_write      2      88.0     75.6   75.7   pass        63.0      48.2   48.3   pass

The insertion delay is worse than f3's 341.6 ps. On this run's placement
the tree builder left the ungated register leaves at up to 359.1 ps before
the balance (f3: 331.2 ps), the balance then set its target 40 ps below
that and added 4,020 delay buffers, and the routed latency of the latest
registers came out about 23 ps above the estimate, where f3's came out
below it. On f3's placement (run c3) the same dealing moved the latest
register only from 331.2 to 335.9 ps, so the late leaves of f4 come mainly
from the tree builder's result on the new placement. No run without the
dealing was made on this placement to separate the two.

On the final database (routed, with fill): hold buffers 4,033, 294.0 um2,
3.02% of 9,721.1 um2 of standard-cell area; SLVT 9,590 of 65,382 cells
(14.67%). Both checks pass.

6. Sign-off (run s2)
--------------------

``signoff run signoff/ohp_slice.toml -D layout=build/pre_eco/final/ohp_slice
--out build/signoff/s2 -j 12 --record`` in the clean checkout, at commit
``353cd32`` (the pending rows of section 3 already in), 2,542 s:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 18 pins over; worst u_delay_pipe.g_stage[3].data[453]$_DFF_P_/D 0.3924 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.082439 ns, 30 of 29523 endpoints miss, by 0.7185 ns in all
                      hold/func/FF:  -0.038608 ns, 229 of 29487 endpoints miss
                      hold/shift/FF: -0.038608 ns, 276 of 29501 endpoints miss
   FAIL  routing      rules/Lef58EolKeepOut/M4: 1, u_msg_port.g_fifo[1].u_store.read_data[49] and read_data[50] at 30.673 237.060 um
   FAIL  drc          rule/M4.W.3: 85 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (83.78, 265.46) ...
   PASS  ir           drop/VDD 2.5997 %, drop/VSS 2.6183 % (at most 3)
   PASS  clocks       slew/func/TT 21.662 ps (at most 60); port skew within at SS, TT and FF
   SIGNOFF FAIL ohp_slice (not signed off): 23 passed; failed: routing, drc; open: slack, electrical

Every other check passed, or was not applicable: lock (the clean checkout
stood outside the project's folder, so there was nothing to compare),
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and
record (16 figures written to ``runs/signoff.csv``). Power was 214.3 mW on
the workload, wire length 625,775 um, cell area 9,721.1 um2.

The north pins now meet M4.W.2 (43 markers in s1) but break M4.W.3, since
0.432 um is 18 minimum widths. ``flow/pins.tcl`` draws them 0.456 um deep
(19 widths) from the next run on. The IR drop of s1 (VSS 3.65% at the
keep-out's north edge) is gone with the grid's vias on that rail, and the
clock slew of s1 (32 pins, worst 253.1 ps) with the leaf dealing.
