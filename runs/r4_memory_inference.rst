r4: delay stages read as a memory
=================================

1. Failure
----------

After ``delay_pipe`` gained one clock gate for each stage, synthesis
stopped at its final check:

.. code-block:: text

   Warning: Cell ohp_slice.u_oh_merge.u_pipe.data is an unmapped internal cell of type $mem_v2.
   Warning: Cell ohp_slice.u_delay_pipe.data is an unmapped internal cell of type $mem_v2.
   ERROR: Found 2 problems in 'check -assert'.

The stages are one unpacked array, ``data[STAGES]``, each element written
on its own gated clock. The SystemVerilog reader infers every unpacked
array as a memory, and ``memory_map`` then declines it:

.. code-block:: text

   Not mapping memory \data in module \delay_pipe (write clock 1 is incompatible with other clocks).

2. Fix
------

Synthesis reads the RTL with ``--no-implicit-memories``. Every store of the
slice is a macro, so no array is meant to become a memory, and each element
is now a register of its own, named after the array element.

3. Result
---------

RTL 5faa2df, ``make ci-flow``, then ``make timing``. The run went through
twice, since the RTL changed while it ran; the figures are those of the
second pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3 (RTL d9fe5f3)
     - r4 (RTL 5faa2df)
   * - synthesized cells
     - 52,414
     - 52,346
   * - global placement WNS (ps)
     - -107.1
     - -164.3
   * - repair WNS (ps)
     - +11.0
     - -1.6
   * - placed core_clk WNS (ps)
     - +7.7
     - +5.6
   * - placed cells, taps aside
     - 55,865
     - 56,180
   * - SLVT share
     - 5.9%
     - 3.4%
   * - stage times, synthesis to detailed placement (s)
     - 503
     - 618

The floorplan check passed, and the early sign-off run gave SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passed. Of
the 200 core_clk endpoints within 50 ps of failing, 167 are in the GCC
framers, 32 are context macro pins and one is a message port register. The
worst path has 26 gates and 10 buffers from ``context_s2[69]`` to the first
HDLC stage. The context macro read addresses are reached from the
write-back stage in 12 gates and 3 buffers:

.. code-block:: text

   slack depth buffers  start -> end
     5.6    36     10  context_s2[69]$_DFF_P_/CLK -> u_gcc_framer.g_framer[0].u_framer.g_stage[1].entry[30]$_DFF_P_/D
    13.4    15      3  bei_clear_s7[1]$_SDFF_PP0_/CLK -> u_context_store.g_bank[3].g_half[1].u_sram.u_macro/raddr_in[6]

4. Not checked
--------------

As in r3: no routing, ideal clocks, no shift-mode slack.
