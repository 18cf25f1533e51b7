e4: clock-net ECO probe on run f15's routed database
====================================================

1. Run
------

``scripts/probe_clock_nets.tcl`` (now ``flow/eco_clock_nets.tcl``) ran on a copy of run f15's build folder,
on ``eco_vt_shift.odb`` (the routed database after the swaps, before fill)
and its parasitics from an extraction session of its own. It finds the
three causes of f15's clock misses by query (``runs/f15_closure.rst``,
section 5), chooses each new or resized cell on the placement estimate,
legalizes the changed cells with every other cell locked, removes the wires
of the six touched nets and routes the level incrementally. The fill and
GDS stage (``flow/finish.tcl``) then ran on its output, and sign-off's
clocks and slack checks and the own clock check judged the result. The
probe is not a stage of the flow yet, so ``make`` does not rebuild its
database.

The queries found exactly the three causes, and the probe made the changes
in the table below.

.. list-table::
   :header-rows: 1

   * - Query
     - Found
     - Change
   * - clock net whose wire alone delays a buffer load by more than 60 ps
       at FF
     - ``clknet_5_5__leaf_core_clk_regs``, its seven west-edge leaf
       buffers (78 to 88 ps)
     - new BUFx16f_ASAP7_75t_L at their centroid (9.9, 97.5) um, driving
       the seven leaves on a new clock net with the clock rule
   * - register clock pin over 60 ps of slew at SS
     - ``flit_out_valid$_SDFF_PP0_/CLK`` on ``clknet_leaf_211_core_clk_regs``
     - new BUFx4f_ASAP7_75t_SL a third of the way from the leaf buffer
   * - scheduled macro pin out of its window at SS behind a tap over the
       slew limit
     - FIFO 0 write clock behind ``clkjoin_fifo_write_19_tap``
     - tap BUFx2 to BUFx3 (SLVT)

The cluster buffer was chosen from nine sizes and threshold voltages as
the one that moves the 157 sinks below it between 7 and 12 ps earlier at
FF (the hold bound of f15's record) and no more than 2 ps later at SS:
BUFx16f in LVT, -10.9 ps at FF and +0.7 ps at SS on the estimate. The
SLVT twin gave -13.7 ps at FF.

The stage took 1,429 s on 12 threads, 24 minutes of it in the detailed
route, which redid track assignment for every net and swept the whole die
in each of its first passes (66, 28, then 1, 1 and no violation).

2. Results
----------

Sign-off's clocks and slack checks (``signoff run --only clocks,slack``)
on the filled database, against run s13 on f15's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - s13 (f15)
     - e4
   * - core_clk port skew, SS / TT / FF
     - 45.2 / 51.0 / 56.6 ps
     - 44.2 / 40.1 / 37.4 ps
   * - clock slew at TT
     - 70.8 ps
     - 42.0 ps
   * - setup at SS (func)
     - +14.5 ps
     - +14.3 ps
   * - hold at FF (both modes)
     - +3.85 ps
     - +3.70 ps
   * - hold at SS (func / shift)
     - +15.6 / +13.8 ps
     - +17.3 / +14.4 ps
   * - sign-off checks
     - clocks 12 of 16
     - clocks 16 of 16, slack 42 of 42

The own clock check (``scripts/check_clocks.tcl``) on the probe's output:

.. code-block:: text

   unscheduled core_clk registers 13234, latency 253.8 to 329.4 ps, mean 282.8 ps, skew 75.5 ps
   fifo_write   msg_clk       2      88.0      90.6      93.0 pass
   clock check passed at SS
   unscheduled core_clk registers 13234, latency 181.0 to 243.4 ps, mean 204.7 ps, skew 62.4 ps
   fifo_write   msg_clk       2      63.0      54.3      57.6 pass
   clock check passed at FF

Every scheduled group lies within its window at SS and FF.

A whole sign-off run on the probe's filled database (``signoff run
signoff/ohp_slice.toml -j 12`` in a clone of commit ``b86675a``, 1,350 s)
then ended::

    SIGNOFF PASS ohp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with no router violation and no judged DRC marker. This is not the
block's sign-off, because ``make`` does not build this database.

3. Open
-------

The probe is the first fix of the f15 misses and it mends all of them on a
copy of the database. To close the block, it must become a stage of the
flow (after the swaps, with an extraction stage ahead of it that reads
``eco_vt_shift.odb``, and fill after it), and the closure run must be made
again from a clean checkout, with ``make release`` on its database. The
probe's choice rests on the placement estimate, and its arrival figures
take the slow and fast corners from one two-corner session.

The script is now the stage ``flow/eco_clock_nets.tcl`` (it reads
``eco_nets.spef`` and writes ``eco_clock_nets.odb``), and closure run f16
(``runs/f16_closure.rst``) made it from a clean checkout: the same three
changes, sign-off ``SIGNOFF PASS`` and ``make release`` passing.
