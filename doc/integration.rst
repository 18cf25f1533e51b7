..
   ----------------------------------------------------------------------------
   integration.rst  Notes for chip integration of ohp_slice
   ----------------------------------------------------------------------------

==============================
Integration notes
==============================

The slice is delivered as a hardened block with its GDS, LEF abstract, Liberty
model per corner, netlist, SPEF and the constraints of both modes. Eight copies
sit side by side on the chip, each abutting the next on its south edge. This
note gives what the chip must provide and what it can rely on.

1 Views
=======

``make views`` writes the hand-off views under ``build/flow/views`` from the
final database. They are listed in the table below.

.. table:: Hand-off views

   ========================  =====================================================
   View                      Content
   ========================  =====================================================
   ohp_slice.gds             layout, macros as the platform's abstracts
   ohp_slice.lef             abstract with pins on M4 and M6 and M7 supply straps
   ohp_slice_SS.lib          timing model at the slow corner
   ohp_slice_TT.lib          timing model at the typical corner
   ohp_slice_FF.lib          timing model at the fast corner
   ohp_slice.v               final netlist
   ohp_slice_*.spef          parasitics per corner
   ohp_slice_func.sdc        mode ``func``
   ohp_slice_shift.sdc       mode ``shift``
   ========================  =====================================================

Each timing model is written in an OpenROAD session that holds only its own
corner, so the fast model carries the fast clock-to-output delays.

2 Pins and edges
================

Flits enter on the west edge and leave on the east edge, above the keep-out,
in the same bit order on both, so that a slice's output can run straight to the
line-side framer. Each flit edge carries about 630 pins on M4 and 400 on M6.
The message, register, clock, reset and test pins are on the north edge. The
south edge has no pins and abuts the next slice.

The south-east corner, a fifth of the width by a quarter of the height, is
kept free of cells and signal wiring for the chip's process and voltage
monitor and its sense wires, which the chip routes through it.

3 Clocks and resets
===================

core_clk must arrive at the slice's clock pin so that the slice's own
insertion delay (350 ps or less at every sink) matches the other seven slices.
The three clocks are asynchronous, and each reset may be applied alone (see
the interface document, section 2). Every reset must be low for at least two
cycles of its clock. In scan shift one 100 MHz scan clock drives all three clock
pins, and 16 chains run from ``scan_in`` to ``scan_out``.

4 Power
=======

The supplies enter on the M7 straps of the block. The static drop within the
block is analysed with feed points every 20 um along each M7 strap, which stand
for the chip's vias from its own grid. The drop limit of 3% per rail applies to
the block alone, measured from those points, so the chip's grid down to the
M7 straps takes its own share of the chip's total budget on top of it.

5 Latency
=========

The latency from flit input to flit output is 8 core_clk cycles, the same for
every flit, and the output ports are driven straight from registers.
