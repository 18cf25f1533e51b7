c1 and c2: clock tree with the tree builder's delay buffers out and branches balanced
======================================================================================

1. Cause
--------

Run f2 left 104.9 ps of skew and 363.8 ps of insertion on core_clk. The
clock paths of its extremes, read from the tree stage's database at SS,
showed two separate causes:

.. code-block:: text

   latest ungated register, 362.3 ps:
     core_clk_port_buffer   27.7 -> delaybuf_20_core_clk 68.9 -> delaybuf_21_core_clk 98.0
     -> clkbuf_regs_0_core_clk 125.5 -> ... -> clkbuf_leaf_15_core_clk_regs 360.9
   earliest gated register, 258.9 ps:
     core_clk_port_buffer   27.7 -> clkbuf_0_core_clk 86.9 -> ... -> clkbuf_leaf_17_core_clk 181.7
     -> u_icg (ICGx4) 203.9 -> clkbuf_0_..gated_clk 231.4 -> clkbuf_4_6__f_..gated_clk 258.5

The tree builder treats the 79 clock gates as macros, clusters them in
fours over up to 168 um, and then puts delay buffers (``delaybuf_*``, 22 in
all) ahead of the register tree and of some gates to match its estimate of
the gated branches. The two ahead of the register tree added 57 ps to all
4,938 ungated registers, and the gates' own clock pins spread from 163 to
270 ps. The command's ``-delay_buffer_derate`` option changed nothing: the
installed command tests for the key with a malformed ``info exists``, so the
value is never passed on.

2. Change (flow/cts.tcl)
------------------------

* After the tree, every ``delaybuf_*`` buffer is taken out (its loads join
  its input net).
* Branch balance: every net of the core_clk tree whose loads are registers
  only (behind a gate or not) is a branch, with the buffer or gate driving
  it. Each branch whose registers' mean latency is more than 0.6 of a
  buffer's step below the target gets a chain of BUFx2 (SLVT) beside its
  clock input. The target is 40 ps before the latest register, so only
  delay is added and no branch is taken past it. The step is measured
  after each round (18.3 ps at SS).
* The tree builder's dummy loads stay (run c1 without them, c2 with them).
* Scan chains are cut again by clock leaf after the tree, in a stage of
  their own (``flow/scan_restitch.tcl``): 1,668 leaf changes along the
  sixteen chains, lengths and ports unchanged.

3. Figures
----------

``make check-clocks`` (scripts/check_clocks.tcl) on the tree stage's
database of run c2, placement parasitics, at SS and FF:

.. code-block:: text

   core_clk sinks 13262, insertion delay max 331.7 ps at u_flit_ingress.processed_s1$_SDFF_PP0_/CLK
   unscheduled core_clk registers 13234, latency 275.1 to 331.7 ps, mean 292.6 ps, skew 56.6 ps
   group        clock      pins  intended       min       max result
   context      core_clk     16     303.0     301.0     306.6 pass
   bip          core_clk      2     303.0     300.8     300.9 pass
   aps          core_clk      4     203.0     199.2     207.6 pass
   gcc          core_clk      4     303.0     291.6     302.3 pass
   fifo_read    core_clk      2     303.0     294.3     294.7 pass
   fifo_write   msg_clk       2      88.0      79.7      81.6 pass
   clock check passed at SS

   core_clk sinks 13262, insertion delay max 248.6 ps at flit_out_row_start$_DFF_P_/CLK
   unscheduled core_clk registers 13234, latency 193.6 to 248.6 ps, mean 209.2 ps, skew 55.0 ps
   context      core_clk     16     218.0     210.8     223.5 pass
   bip          core_clk      2     218.0     221.3     221.4 pass
   aps          core_clk      4     146.0     141.5     148.0 pass
   gcc          core_clk      4     218.0     204.5     210.6 pass
   fifo_read    core_clk      2     218.0     206.5     206.7 pass
   fifo_write   msg_clk       2      63.0      50.1      51.6 pass
   clock check passed at FF

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics)
     - f2
     - c1 (no dummy loads)
     - c2
   * - delay buffers of the tree builder
     - 22
     - 0
     - 0
   * - balance buffers (BUFx2)
     - 0
     - 935
     - 944
   * - register latency min to max (ps)
     - 258.9 to 363.8
     - 263.9 to 330.4
     - 275.1 to 331.7
   * - skew (ps)
     - 104.9
     - 66.5
     - 56.6

These figures are on placement estimates; the routed tree is judged again on
the routed database (run f3).

4. Trials on the way
--------------------

Two earlier versions of the balance were run and dropped: hanging each gate
or leaf on another tap of the tree oscillated (80 to 96 branches moved in
each of four passes, ending at 232.7 to 392.6 ps), and chains that were
also taken out again when a branch overshot ended with a corrupted
OpenROAD session (an error on a mangled rule name). The version above only
adds buffers. One run with ``-macro_clustering_size 1`` stopped in the tree
builder with ORD-2008 (unknown master term type).
