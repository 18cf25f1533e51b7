..
   ----------------------------------------------------------------------------
   release_1.1.rst  Release 1.1 of ohp_slice
   ----------------------------------------------------------------------------

=====================
ohp_slice release 1.1
=====================

Release 1.1 is the hardened slice ``ohp_slice`` of commit ``575472b``. Run
f18 built it with ``make signoff FLOW_THREADS=12`` in a fresh clone of
commit ``9791bec`` with an empty build folder, updated to ``575472b``
during its ECO stage (every script that differs between the two was first
read after the update, and the running make kept the rules of ``9791bec``,
which lack only one dependency of the views), followed by ``make
release``, ``make views`` and ``make check-views`` on the database that it built. Its
sign-off run s19 ended ``SIGNOFF PASS`` at the locked limits, every own
check passed, and the release run s20 ended ``SIGNOFF PASS`` with the
release bars. The run is recorded in ``runs/f18_release.rst``. The RTL is
that of commit ``dfecb93``, frozen. The commits after ``575472b`` add the
records of the release only.

1 Changes since release 1.0
===========================

Release 1.0 (commit ``034372f``, run f17, ``doc/release_1.0.rst``) held
+3.7 ps of hold slack at FF. Timed flat in the chip, a block's hold paths
come out a few picoseconds worse than alone (4 to 6 ps on ASAP7 blocks in
the signoff tool's notes on closing), so release 1.1 keeps a margin:

- A stage after the clock-net ECO, ``flow/eco_hold.tcl``, repairs hold at
  FF to 10 ps in mode ``func`` on the routed database. It loads the FF
  corner alone with the sign-off constraints and its own extraction of
  the routed database, so it times the block as sign-off does at FF. It
  locks every other cell and routes only the nets whose pins changed. In
  run f18 it added 176 buffers (12.8 um2) on the 175 endpoints under 10 ps,
  and sign-off's hold at FF went from +3.7 ps to +9.1 ps in both modes,
  with setup at SS unchanged. It was first run as probe e5 on
  run f17's database (``runs/e5_hold_margin.rst``).
- ``make views`` writes an SDC view for each mode and corner, with that
  corner's derates (``ohp_slice_func_SS.sdc``, ``_TT``, ``_FF``,
  ``ohp_slice_shift_SS.sdc``, ``_FF``). Release 1.0 had one SDC view a mode,
  with the SS derates.
- The shift views are written with the scan enable held on the scan
  flip-flops' SE pins, as the flow's shift repair sessions hold it, and
  the shift SDC views hold it on the port again. Release 1.0's shift
  views held it on the port, so that OpenSTA passed no clock edge through
  the clock gates: its shift models had no arc on the flit outputs, whose
  registers are gated, and its shift SDC views read back with the netlist
  gave +5.2 ps of hold at SS where sign-off read +14.4 ps.

Every other stage and constraint is that of release 1.0; of the scripts
around them, ``scripts/check_views.tcl`` reads the SDC view of its corner
and ``make view-manifest`` takes the release's number. The databases up to the clock-net ECO are byte-identical to run
f17's (compared byte for byte). The final database, DEF and netlist are
byte-identical to those of probe e5 (``runs/e5_hold_margin.rst``).

2 Figures
=========

The main figures of the release are given in the table below, with those
of release 1.0 for comparison. Setup, hold, port timing, power and the
static drop rest on the SRAMs' typical-only Liberty view, scaled to each
corner, and are estimates.

.. table:: Figures of release 1.1

   ===========================  =======================================  =========================  ==================
   Figure                       Release 1.1                              Release 1.0                Source (1.1)
   ===========================  =======================================  =========================  ==================
   Outline                      176.688 x 265.680 um, 46,942 um2         the same                   s19
   Cells                        68,314 placed, 19 macros                 68,138                     s19
   Standard-cell area           9,907.3 um2                              9,894.5 um2                s19
   Setup, func, SS              +14.3 ps                                 +14.3 ps                   s19
   Hold, func and shift, FF     +9.1 ps                                  +3.7 ps                    s19
   Hold, func and shift, SS     +17.2 ps, +14.3 ps                       +17.3 ps, +14.4 ps         s19
   core_clk port skew           44.2, 40.1 and 37.4 ps                   44.2, 40.1 and 37.4 ps     s19
   Register skew                75.5 ps at SS, 62.4 ps at FF             75.5 ps, 62.4 ps           f18 clock check
   Hold buffers                 7.70% of standard-cell area              7.58%                      f18 cell check
   Static drop                  2.60% (VDD), 2.61% (VSS)                 2.60% (VDD), 2.61% (VSS)   s19
   Power at TT, bench workload  209.73 mW                                209.67 mW                  s19
   Abutment                     0.074 um on M5, limit 0.072 um           0.074 um on M5             f18 abutment check
   ===========================  =======================================  =========================  ==================

3 Views
=======

The views of the release are the files of ``build/flow/views`` and
``build/flow/final`` that run f18 wrote. Their sizes and SHA-256 sums are
listed in the table below, which ``make view-manifest`` wrote from the
release run's build folder. What each view holds is given in the
integration notes (``doc/integration.rst``, section 1), and
``make check-views`` read every view back in run f18.

.. include:: release_1.1_views.rst

4 Open items
============

Nothing is open in sign-off, ``signoff/pending`` is empty, and the release
bars passed. The items below lie outside sign-off's checks or in the
inputs of the block, and are given with their reason and what chip
integration must do. Against release 1.0, the SDC views' derates are no
longer open, and the hold margin is wider.

.. table:: Open items of release 1.1

   ==============================  ==============================================  ==============================================
   Item                            Reason                                          For chip integration
   ==============================  ==============================================  ==============================================
   SRAM timing views               the platform's SRAM macros have a typical       take setup, hold, port timing, power and drop
                                   Liberty view only, scaled to each corner by     as estimates until the macros' corner views
                                   derates (specification, section 3)              are known
   Timing model derates            ``write_timing_model`` sets the SDC's derates   add the variation derate to the slice's
                                   aside, so the models hold the block's timing    instance, or time the paths across its pins
                                   without the 5% variation derate and the SRAM    flat with its netlist and SPEF
                                   derates (3.9 to 21.2 ps optimistic in run
                                   f18)
   SPEF per corner                 the kit has one set of extraction rules, so     none
                                   the three SPEF files hold the same values
   Macro layout and LVS            the platform has no layout for the SRAM         merge the macros' layout when it exists and
                                   macros, which the GDS holds as empty cells,     run LVS on the merged GDS
                                   and no LVS deck; sign-off's LVS traces metal
                                   to the cells' pins
   Stock DRC markers               41,586 markers    in rules that stock blocks    run the chip's deck on the merged GDS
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
   Static drop share               the block's own drop is 2.61% from feed         keep the chip grid's drop to the M7 straps
                                   points held at the nominal supply, against its  within the chip's budget less the block's
                                   3% limit                                        share
   Hold margin                     hold at FF is +9.1 ps in both modes, the        time the slice's hold paths flat in the chip;
                                   flat chip may take 4 to 6 ps of it; a chip      a chip derate beyond the 5% of sign-off would
                                   derate beyond sign-off's 5% is not covered      need a new hold repair
   Flow's macro hold at SS         the flow's two-corner repair sessions read the  none
                                   SRAMs' hold check at SS as 52.5 ps, not 68.25
                                   ps; sign-off reads each corner alone and
                                   passes
   Memory test                     no memory built-in self-test is provided; scan  test the macros by the chip's own means, if
                                   covers the registers only                       needed
   Mutant survivors                five survivors that no run can show             none
                                   (``doc/verification.rst``, section 7)
   ==============================  ==============================================  ==============================================
