..
   ----------------------------------------------------------------------------
   release_1.0.rst  Release 1.0 of ohp_slice
   ----------------------------------------------------------------------------

=====================
ohp_slice release 1.0
=====================

Release 1.0 is the hardened slice ``ohp_slice`` of commit ``034372f``. Run
f17 built it with ``make signoff FLOW_THREADS=12`` in a fresh clone of that
commit with an empty build folder, followed by ``make release`` and ``make
views`` on the database that it built. Its sign-off run s16 ended ``SIGNOFF PASS`` at the
locked limits, every own check passed, and the release run s17 ended
``SIGNOFF PASS`` with the release bars. The run is recorded in
``runs/f17_release.rst``. The RTL is that of commit ``dfecb93``, frozen.
The commits after ``034372f`` add the abutment check (``make
check-abutment``, run on this release's GDS) and the records of the
release. They change no stage, constraint or view script.

1 Figures
=========

The main figures of the release are given in the table below. Setup, hold,
port timing, power and the static drop rest on the SRAMs' typical-only
Liberty view, scaled to each corner, and are estimates.

.. table:: Figures of release 1.0

   ===========================  =======================================  ==================
   Figure                       Value                                    Source
   ===========================  =======================================  ==================
   Outline                      176.688 x 265.680 um, 46,942 um2         s16
   Cells                        68,138 placed, 19 macros                 s16
   Standard-cell area           9,894.5 um2                              s16
   Setup, func, SS              +14.3 ps                                 s16
   Hold, func and shift, FF     +3.7 ps                                  s16
   core_clk port skew           44.2, 40.1 and 37.4 ps at SS, TT and FF  s16
   Register skew                75.5 ps at SS, 62.4 ps at FF             f17 clock check
   Hold buffers                 7.58% of standard-cell area              f17 cell check
   Static drop                  2.60% (VDD), 2.61% (VSS)                 s16
   Power at TT, bench workload  209.67 mW                                s16
   Abutment                     0.074 um on M5 against 0.072 um          f17 abutment check
   ===========================  =======================================  ==================

2 Views
=======

The views of the release are the files of ``build/flow/views`` and
``build/flow/final`` that run f17 wrote. Their sizes and SHA-256 sums are
listed in the table below, which ``make view-manifest`` wrote from the
release run's build folder. What each view holds is given in the
integration notes (``doc/integration.rst``, section 1), and
``make check-views`` read every view back in run f17.

.. include:: release_1.0_views.rst

3 Open items
============

Nothing is open in sign-off, ``signoff/pending`` is empty, and the release
bars passed. The items below lie outside sign-off's checks or in the
inputs of the block, and are given with their reason and what chip
integration must do.

.. table:: Open items of release 1.0

   ==============================  ==============================================  ==============================================
   Item                            Reason                                          For chip integration
   ==============================  ==============================================  ==============================================
   SRAM timing views               the platform's SRAM macros have a typical       take setup, hold, port timing, power and drop
                                   Liberty view only, scaled to each corner by     as estimates until the macros' corner views
                                   derates (specification, section 3)              are known
   Timing model derates            ``write_timing_model`` sets the SDC's derates   add the variation derate to the slice's
                                   aside, so the models hold the block's timing    instance, or time the paths across its pins
                                   without the 5% variation derate and the SRAM    flat with its netlist and SPEF
                                   derates (3.9 to 21.2 ps optimistic in run f17)
   SDC views                       each SDC view is written in the slow session    read it with the SS views, or replace its
                                   and carries the SS derates                      derates at TT and FF
   SPEF per corner                 the kit has one set of extraction rules, so     none
                                   the three SPEF files hold the same values
   Macro layout and LVS            the platform has no layout for the SRAM         merge the macros' layout when it exists and
                                   macros, which the GDS holds as empty cells,     run LVS on the merged GDS
                                   and no LVS deck; sign-off's LVS traces metal
                                   to the cells' pins
   Stock DRC markers               41,583 markers in rules that stock blocks       run the chip's deck on the merged GDS
                                   break too are not judged by sign-off
   Keep-out strap ends             the six M7 supply straps over the keep-out's    keep the monitor's sense wires 0.25 um clear
                                   column start 0.252 um inside its north edge,    of the keep-out's north edge where they cross
                                   and the M5 supply straps with their M4 via      the straps' columns
                                   landings reach 0.023 um into it, so that the
                                   rail on that edge has its vias; no signal
                                   wire enters it
   Abutment                        checked for the mirrored pair only (``make      abut the slices in mirrored pairs on their
                                   check-abutment``); the nearest shapes across    south edges, and run the chip's deck across
                                   the edge are 0.074 um apart on M5 against the   the joined edges
                                   kit's widest M5 spacing of 0.072 um
   Static drop share               the block's own drop is 2.61% from feed points  keep the chip grid's drop to the M7 straps
                                   held at the nominal supply, against its 3%      within the chip's budget less the block's
                                   limit                                           share
   Hold margin                     hold at FF is +3.7 ps in both modes (delay      none for the block; a chip derate beyond the
                                   pipe, from the west-edge flit input registers)  5% of sign-off would need a new hold repair
   Flow's macro hold at SS         the flow's two-corner repair sessions read the  none
                                   SRAMs' hold check at SS as 52.5 ps, not 68.25
                                   ps; sign-off reads each corner alone and
                                   passes
   Memory test                     no memory built-in self-test is provided; scan  test the macros by the chip's own means, if
                                   covers the registers only                       needed
   Mutant survivors                five survivors that no run can show             none
                                   (``doc/verification.rst``, section 7)
   ==============================  ==============================================  ==============================================
