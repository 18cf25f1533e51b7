Run k2: core_clk tree on the placement of f6
=============================================

1. Run
------

Run k2 rebuilt the clock stage (``flow/cts.tcl``) on a copy of run f6's
``placed.odb`` in a scratch build folder, two threads a session, while f6
used the other thirteen cores. The unchanged script reproduced f6's log line
for line. Three changes were then tried, each on top of the one before.
Every figure below is a placement estimate at SS (clock wires at M5's RC),
as the clock stage and ``scripts/check_clocks.tcl`` read it. Nothing was
routed.

2. Causes
---------

The clock check on f6's tree fails on the estimate already:

.. code-block:: text

   FAIL 363 core_clk sinks over 350 ps ... worst 373.1 ps
   unscheduled core_clk registers 13234, latency 250.7 to 373.1 ps, skew 122.4 ps
   group context at 280.2 to 315.8 ps  FAIL

The latest register after the tree builder (370.3 ps, south-west corner) is
ten cells deep. The port net and two of the tree builder's delay buffers
take 106 ps, two roots in series 40 ps, and three BUFx12 levels 87 ps; at SS
a BUFx12 takes 32.2 ps where a BUFx12f takes 24.7 ps. The last level of the
tree builder's result has twelve nets that reach a leaf buffer 101 to 140 um
away, and one of them brings 132 ps of slew to it.

Two of the flow's own steps add to that:

- Removing the tree builder's delay buffers hangs the loads of one of them,
  eight leaves of the gate tree over 213 um, on the net above it. The merge
  pipeline's output flops behind that net come 51 ps later (315.6 to
  366.7 ps) and set the balance target.
- The balance read each branch's latency after the chains of the branches
  before it had gone in. An edited net has no parasitic estimate until the
  next ``estimate_parasitics``, so its siblings read up to 54 ps early (12 ps
  on average) and 1,140 branches got one to three buffers too many. The
  latest register after the balance (370.9 ps) was at 315.6 ps before it,
  needed one buffer and got four. These are the four balance buffers that
  run k1 found ahead of the late routed sinks.

Two registers hang on level-6 nets that also drive leaf buffers, so no
balance chain reaches them (249.2 and 278.4 ps). They make most of the
122.4 ps of skew.

3. Trials
---------

The table gives the estimate after the whole clock stage, macro joins
included, for the f6 script (base) and the three changes:

- t1: the balance reads every branch's error before the round's first
  buffer goes in.
- t2: t1, with the fast buffers BUFx6f, BUFx12f and BUFx16f in the tree.
- t3: t2, and a delay buffer of the tree builder whose net spans over
  100 um is kept (one in f6's tree, with a 213 um net).

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - t1
     - t2
     - t3
   * - register latency, min to max (ps)
     - 250.7 to 373.1
     - 250.7 to 366.7
     - 299.9 to 357.2
     - 278.3 to 335.2
   * - sinks over 350 ps
     - 363
     - 13
     - 13
     - 0
   * - skew of unscheduled registers (ps)
     - 122.4
     - 116.0
     - 57.3
     - 56.9
   * - scheduled groups at SS
     - context fails
     - context fails
     - context fails
     - all pass
   * - balance delay buffers
     - 5,335
     - 4,656
     - 3,491
     - 1,232
   * - tree buffers, all clocks
     - 1,888
     - 1,888
     - 1,543
     - 1,543
   * - clock-cell inputs over 150 ps of slew (worst, ps)
     - 0 (147.3)
     - 0 (147.3)
     - 25 (237.0)
     - 32 (237.0)
   * - register clock pins, worst slew (ps)
     - 123.6
     - 123.2
     - 63.8
     - 63.8
   * - stage time, two threads (s)
     - 526
     - 326
     - 317
     - 337

At FF, t3 passed the clock check with 67.7 ps of skew and every group in its
window; the base tree failed it with 94.2 ps. ``flow/cts.tcl`` now carries
the three changes of t3.

The repair after the tree (``flow/post_cts.tcl``, after the scan chains were
cut again) was run on t3's tree as well, two threads:

.. list-table::
   :header-rows: 1

   * - Figure (estimate)
     - f6
     - t3
   * - setup at SS before the repair (ps)
     - -89.7
     - -82.4
   * - setup at SS after it (ps)
     - +10.5
     - +1.8
   * - hold endpoints found
     - 2,141
     - 2,185
   * - hold buffers inserted
     - 2,678
     - 4,019
   * - hold at FF after it (ps)
     - +0.9
     - +2.7

The narrower tree costs 1,341 more hold buffers (97.8 um2 more) and 8.7 ps
of setup on the estimate.

The shift hold repair and the global route stage were run on t3 too (two
threads; guides' parasitics at global route):

.. list-table::
   :header-rows: 1

   * - Figure
     - f6
     - t3
   * - shift hold buffers
     - 1,414
     - 1,066
   * - global route usage, overflow
     - 22.24%, 0
     - 21.93%, 0
   * - setup at SS before the repair there (ps)
     - -123.8
     - -242.0
   * - setup at SS after it (ps)
     - -18.1
     - -12.5
   * - hold at FF after it (ps)
     - -41.5
     - -14.7

Detailed routing and the ECO were not run on t3.

4. Not checked
--------------

Run k2 routed nothing. Its latest sinks are 14.8 ps under the 350 ps limit,
where run k1 asked for 15 to 20 ps of margin between the estimate and the
routed tree, and they lie behind a 145 um level-5 net, the kind of net that
k1 saw routed on M2 and M3. The fast buffers raise the slew at 32 clock-cell
inputs over 150 ps at SS (worst 237.0 ps, under the Liberty limit of
320 ps); sign-off's clock slew check at TT was not run on this tree. The
balance still cannot reach a register on a net that also drives buffers,
which did not occur in t3's tree only because the tree builder clustered 20
flops a leaf instead of 10. The 100 um rule for keeping a delay buffer rests
on this one placement. No run with these changes has yet gone through
routing, so the clock rows of ``signoff/pending`` keep the routed figures of
run f6.
