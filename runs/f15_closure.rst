f15: closure run with the SRAM checks scaled to the corner
==========================================================

1. Run
------

``make signoff FLOW_THREADS=12`` in a fresh clone of commit ``9f0f659``
(RTL dfecb93), with an empty build folder. It took 7,778 s from synthesis
to the end of the bench at 384 contexts. The commit carries the locked
outline goal (``die_area_um2`` at most 46,943 um2) and scales the SRAMs'
setup and hold checks to the corner (``constraints/derates.sdc``,
specification section 3). Against run f14 nothing else in the flow
changed, but the constraints are read from global placement on, so every
stage from there was run again and the tree and routes differ from f14's.

Sign-off run s13 on the final database ended ``SIGNOFF FAIL`` on its
clocks check alone, and the own clock check failed at SS and FF. Every
other sign-off check and own check passed. The block is not signed off at
this commit.

2. SRAM checks before and after
-------------------------------

The typical view gives each macro input a 50 ps setup and hold check, which
the constraints used to leave unscaled. The worst macro write endpoint at SS
on f14's final database, reported by sign-off's timing session with the
typical checks and then with the scaled ones (func, SS):

.. code-block:: text

   Startpoint: bei_clear_s7[4]$_SDFF_PP0_
   Endpoint: u_context_store.g_bank[3].g_half[0].u_sram.u_macro   (wen_in)
   typical:  -50.0000 1217.8326   library setup time      86.3168   slack (MET)
   scaled:   -68.2500 1199.5826   library setup time      68.0669   slack (MET)

The worst macro input endpoints of each database are given in the table
below, in ps (sign-off's per-endpoint slack of mode func).

.. list-table::
   :header-rows: 1

   * - Database and checks
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - f14, typical checks (50 ps)
     - +86.3
     - +41.9
     - +4.9
   * - f14, scaled checks
     - +68.1
     - +23.7
     - +2.4
   * - f15, scaled checks
     - +59.6
     - +24.8
     - +4.4

No macro endpoint fails at either corner. The worst setup path of the
block is not at a macro (section 6), and f12's worst class, the clear
sweep's writes into the APS macros, no longer binds.

3. Stages
---------

Seconds from ``build/flow/stage_times.txt``; results from the stage logs,
f14's in brackets where they differ notably.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis to detailed placement
     - 374
     - 49,971 cells synthesized; 176.688 x 265.680 um die
   * - clock tree, scan chains cut by leaf
     - 200
     - every join within 6.0 ps of its target on the estimate
   * - repair after the tree
     - 189
     - 3,861 hold buffers (4,872); setup +3.4 ps at SS, hold +2.8 ps at
       FF on the estimate
   * - shift hold
     - 69
     - 1,486 hold buffers
   * - global route
     - 320
     - no overflow, 21.91% of resources; setup -1.8 ps after the repair
   * - detailed route
     - 1,721
     - 16,104, 1,465, 555, 13, 1, 1, then no marker
   * - ECO, func
     - 134
     - extracted: setup +7.2 ps, hold -35.5 ps at FF before the repair;
       3,982 hold buffers
   * - ECO, shift and route
     - 2,016
     - 961 hold buffers; whole level routed again: 16,413, 1,511, 708, 4,
       1, 1, then no marker
   * - clock balance
     - 50
     - 6 and then 0 buffers slowed; registers 254.8 to 329.3 ps at SS,
       skew 74.5 ps (81.4 ps before it)
   * - swaps, func and shift
     - 146
     - setup +14.52 ps at SS, hold +3.85 ps at FF; no swap needed
   * - fill, GDS
     - 30
     -

4. Sign-off run s13
-------------------

``signoff -j 12 --record`` (signoff 1.6d) on the final database:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 406 s
   PASS  drc          3 of 3 items passed, 803 s
   PASS  routing      5 of 5 items passed, 959 s
   FAIL  clocks       12 of 16 items passed, 1152 s
           fail slew/func/TT: 70.789 ps (at most 60), flit_out_valid$_SDFF_PP0_/CLK; 1 of 13456 pins over
           fail port_skew/func/TT/core_clk: 0.051006 ns (at most 0.05), data_s0[843]$_DFF_P_/CLK at 0.282, mean 0.231; 12 of 2076 port registers over
           fail port_skew/func/FF/core_clk: 0.056568 ns (at most 0.05), data_s0[843]$_DFF_P_/CLK at 0.2614, mean 0.2048; 112 of 2076 port registers over
           fail slew/shift/TT: 70.789 ps (at most 60), flit_out_valid$_SDFF_PP0_/CLK; 1 of 13456 pins over
   PASS  sdc          22 of 22 items passed, 1154 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL ohp_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report, f14's run s10 in brackets: setup +14.519 ps at SS
(+12.932), +257.0 ps at TT and +350.0 ps at FF in func, +4,353.9 ps at SS
in shift; hold +3.850 ps at FF in both modes (+4.939), +15.6 ps (func) and
+13.8 ps (shift) at SS; die 46,942 um2 against the goal of 46,943 um2;
standard-cell area 9,894.0 um2, 68,136 placed cells, wire length 619,810
um, no router violation, no judged DRC marker (41,577 stock markers not
judged); IR drop 2.61% (18.3 mV); power 209.78 mW at TT on the bench's
workload; 100% of lines and 99.3% of branches; mutants 90% and 90%.
Setup, hold and power rest on the SRAMs' typical-only view and are
estimates. ``runs/signoff.csv`` is the file that ``--record`` wrote.

5. Causes of the clock misses
-----------------------------

The misses were traced on sign-off's database and parasitics of run s13 in
OpenROAD sessions of their own; they are listed with their rows in
``signoff/pending``.

- Port skew at FF and TT. The level-5 tree net
  ``clknet_5_5__leaf_core_clk_regs`` is driven from (107.4, 114.8) um in
  the centre channel, next to the GCC join tap that also hangs on it, and
  reaches seven leaf buffers near the west edge (x = 3.6 to 27.8 um, y =
  89.9 to 105.3 um) over 178 um of wire with no repeater (112 um on M4,
  50 um on M5; 31 fF and 4.1 kohm of segments in the SPEF). At FF the leaf
  inputs see 236 to 264 ps of slew and arrive 80 to 88 ps after the
  driver, and the 144 registers under them (flit input registers
  ``data_s0``, ``u_flit_ingress.fold_s1``, ``bip_x_s2`` and ``s3``, part of
  ``u_gcc_framer.reset_discard``) lie at 250 to 261 ps, against 181 to
  249 ps for every other register. The same cluster sets the own check's
  skew at FF (80.4 ps against 80 ps).
- Clock slew at TT. ``flit_out_valid$_SDFF_PP0_`` is the far load of the
  leaf net ``clknet_leaf_211_core_clk_regs`` (18 loads); its clock pin sees
  74.5 ps at SS and 70.8 ps at TT, 23 ps after the leaf buffer at SS.
- FIFO write join at SS. The first FIFO's write clock is joined through
  the tap ``clkjoin_fifo_write_19_tap`` (BUFx2) over a long wire to its
  join buffer, whose input sees 90 ps of slew at SS, so the pin lies at
  105.5 ps against 88 +/- 15 ps. The msg_clk joins keep no offset (f14:
  13.5 ps after, inside the window).

Making the late cluster earlier has a bound: at FF the paths from its
registers to others have at least 15 ps of hold slack, so it can move
earlier by about 7 to 12 ps only, unless hold is repaired with it.

6. Worst paths by class
-----------------------

``make worst-paths`` on run s13's timing reports (``scripts/worst_paths.py``;
each report holds the five worst paths of every group, so these are the
five worst of the mode). Slack in ps.

.. list-table::
   :header-rows: 1

   * - Table
     - Start and end
     - Slack
     - Class
   * - setup, func, SS
     - ``context_s2[69]`` to GCC framer stage 1 ``entry[10]``, ``[23]``,
       ``[30]``, ``[33]``, ``[2]``
     - +14.5, +16.0, +17.0, +17.6, +19.2
     - GCC framer
   * - hold, func, FF
     - delay pipe stage 2 to 3 (``data[498]``), FIFO 0 write data to
       ``wen_in``, stage 3 to 4 (``data[42]``, ``[265]``), ``data_s0[440]``
       to stage 0
     - +3.8, +4.4, +5.1, +5.6, +7.3
     - delay pipe, message FIFO
   * - setup, shift, SS
     - ``cfg_addr[0]``, ``cfg_write``, ``cfg_addr[15]``, ``[12]``, ``[13]``
       to the register port's host registers
     - +4,353.9 to +4,356.7
     - register port
   * - hold, shift, FF
     - the four delay-pipe paths above and ``data_s0[466]`` to stage 0
     - +3.8 to +7.4
     - delay pipe

What limits each class, and what would be tried next:

- GCC framer: the context word register drives the framer's first stage
  across the floorplan (S2 to the framer's four steps of the 16-step HDLC
  dependence). Next: useful skew on the framer's stage-1 leaves, or clones
  of the ``context_s2`` framer bits placed at the framer by the repair.
- Delay pipe: stage-to-stage paths of the 1,024-bit pipe are a single wire
  between neighbouring flops, so hold rests on the clock spread between
  adjacent leaves and on hold buffers (half the hold-buffer area, section
  7). Next: the pipe's stages on common leaves, which shrinks the spread
  instead of padding it.
- Message FIFO: the write data register to the macro's write enable at
  FF, against the 52.5 ps hold check. Next: a larger hold margin at the
  macro inputs in the ECO's repair.
- Register port in shift: 4.35 ns of slack; nothing to do.

7. Hold buffers by class
------------------------

``make check-cells`` on the final database (``scripts/check_hold_buffers.tcl``,
each buffer in the class of most of its sinks):

.. code-block:: text

   class                       buffers   area um2  share %
   scan shift                     1435      104.6     1.06
   flit ports                     1316       95.9     0.97
   message FIFO                    684       49.9     0.50
   register port                   723       52.7     0.53
   register to macro              1037       75.6     0.76
   delay pipe                     4987      363.6     3.67
   other classes                   108        8.0     0.08
   total                         10290      750.1     7.58
   hold buffers 10290, area 750.1 um2 of 9894.0 um2 standard-cell area (7.58%, limit 10%)

The delay pipe holds 48% of the hold buffers, placed on the stage-to-stage
wires at FF; scan shift and the flit ports take most of the rest. The
total stays under the 10% budget.

8. Own checks
-------------

``make -k backend-checks`` and ``make bench-384`` after sign-off, and the
clock check at FF and TT run again by hand after make stopped at SS:

.. code-block:: text

   unscheduled core_clk registers 13234, latency 254.8 to 329.3 ps, skew 74.5 ps   (SS)
   fifo_write   msg_clk       2      88.0      90.5     105.5 FAIL
   CLOCK CHECK FAILED at SS: 1 failures
   FAIL  skew 80.4 ps over 80 ps
   CLOCK CHECK FAILED at FF: 1 failures
   hold buffers 10290, area 750.1 um2 of 9894.0 um2 standard-cell area (7.58%, limit 10%)
   cells 68136: LVT 61919, SLVT 5914 (8.68%, limit 32%), RVT 303
   SCAN SHIFT PASSED
   XPROP PASSED: control outputs known for 400 cycles after reset

Every other scheduled group lies within its window at SS and FF
(``doc/clock_groups.rst``, generated from this database). All twelve bench
runs passed at 384 contexts with 8 cycles of latency.

9. Open
-------

``make release`` was not run on this database, because the clocks check
fails. The clock misses stand in ``signoff/pending`` and the README states
that the block is not signed off. The clock-net ECO probe e4
(``runs/e4_clock_nets.rst``) mended all of them on a copy of this
database. Run f16 (``runs/f16_closure.rst``) made it a stage and closed
every miss from a clean checkout; this run stands as recorded.
