f8 to f10: routed clock balance and last repair by threshold-voltage swaps
==========================================================================

1. Runs
-------

Runs f8 to f10 continue run f7 (f7_release.rst) from its ``eco_shift.odb``,
the database after the ECO's route of the whole level, with the stages
that this record adds. Every stage up to that database ran in f7 with the
scripts of this commit; make rebuilt only the new stages and those after
them.

- Trials v1: the new scripts, while they were written, on a copy of f7's
  ``eco_shift.odb`` in a scratch folder, eight threads.
- Run f8: ``make signoff FLOW_THREADS=13`` in f7's clone at commit
  ``c0ae0b9`` (stages ``eco_clock``, ``eco_vt``, ``eco_vt_shift``, fill and
  GDS, views, sign-off run s5, own checks).
- Run f9: the same at commit ``c8b717a``, which adds the ``extract`` stage
  (sign-off run s6 and the own checks).
- Trial v2: the shift swap session on f9's ``eco_vt.odb`` in the scratch
  folder, while its hold reading was traced (section 7).
- Run f10: the same at commit ``623c841``, whose shift swap session times
  the gated registers (sign-off run s7 and the own checks).

2. Why swaps
------------

In f7 the ECO's func session read +15.5 ps of setup on the extracted
routed database, and the route of the whole level after its repair left
-53.7 ps at sign-off. A repair that adds or moves a cell needs that route
again, and a route of only the changed nets was stopped with over a million
markers (run e4). The clock tree, balanced on a placement estimate, spread
its registers over 101.3 ps at SS against 80 ps (run k4).

A cell's twins of other threshold voltages differ from it only in the
implant layer (their LEF macros differ in the LVTN, SLVTN or no implant
shape), so a swap needs no routing. The timing of the swap sessions on the
extracted database read f7's misses exactly as sign-off run s4 did:

.. code-block:: text

   before   slow  setup  worst slack   -53.70 ps
   before   fast  hold   worst slack    -3.72 ps

3. Trials v1
------------

- Clock balance, first form: subtrees that drive a macro were left alone.
  Registers 227.5 to 328.8 ps became 248.8 to 328.7 ps (79.9 ps of skew);
  the earliest registers hung on leaves that also carry a macro join's tap.
  With joins allowed when their pins stay within 10 ps of the intended
  latency: 253.8 to 328.7 ps, 74.9 ps. ``scripts/check_clocks.tcl`` on that
  database passed at SS (74.9 ps, context 297.8 to 317.8 ps) and at FF
  (75.3 ps, every group in its window).
- Setup and hold swaps, faults found and mended: path objects read after a
  swap were stale and the session stopped with a segmentation fault in
  ``Path::vertex``; the slack bound of ``find_timing_paths`` was converted to
  seconds twice, so that the 3 ps targets acted as 0; a hold miss from a
  register's output straight into the next register's scan input had no
  cell to slow, so the launching register became the last candidate.

4. Run f8 and sign-off run s5
-----------------------------

.. code-block:: text

   balance round 1: 39 buffers slowed, registers 245.7 to 328.7 ps, skew 83.0 ps
   balance round 2: 3 buffers slowed, registers 253.8 to 328.7 ps, skew 74.9 ps
   setup round 1: 30 endpoints under 3.0 ps, 5 cells swapped, worst 10.97 ps
   hold round 1: 34 endpoints under 3.0 ps, 54 cells swapped, worst 3.02 ps
   eco_vt_shift: fast hold worst slack 6.12 ps, cells swapped 0

Sign-off run s5 passed slack, clocks and electrical, and failed routing,
drc and lvs:

.. code-block:: text

   FAIL  lvs     fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS
   FAIL  drc     fail rule/V1.M2.EN.2: 18654 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing fail rules/Min_Area/M2: 21171 ...
                 note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The clock balance session extracted the routed database and then wrote its
own: ``extract_parasitics`` rewrites each net's wire in its own order and
drops the router's patch rectangles, and the DEF of the final database had
none (79.7 MB against f7's 111.7 MB). Before f7, the ECO's shift session
removed and routed every wire after its extraction, so no database kept a
rewritten wire.

Fix (commit ``c8b717a``): ``flow/extract.tcl`` extracts in a session that
writes no database, and the swap stages read its SPEF. In trial v1 the
nets of the swapped database, written as DEF, equalled those of
``eco_shift.odb`` line for line; 100 components differed, in their masters.

5. Run f9 and sign-off run s6
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - extract
     - 47
     - SPEF of f7's last route
   * - eco_clock
     - 93
     - 45 clock cells slowed (19 BUFx16f, 7 BUFx2, 13 ICGx4 SLVT to LVT;
       2 BUFx16f and one ICGx4 LVT to RVT; three context join buffers);
       registers 253.8 to 328.7 ps at SS, skew 74.9 ps
   * - eco_vt, func
     - 134
     - setup -64.67 to +10.97 ps at SS with 5 cells to SLVT (the clear
       sweep's buffer tree into the APS macros); hold -1.94 to +3.02 ps at
       FF with 54 cells to RVT (25 launching registers, 25 inverters, 4
       buffers)
   * - eco_vt, shift
     - 130
     - hold +6.12 ps at FF in the session's reading, nothing swapped
   * - fill, GDS
     - 58
     -

``signoff run signoff/ohp_slice.toml -j 13 --record`` on the final database
of f9, with ``signoff/pending`` empty:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 499 s
   PASS  electrical   13 of 13 items passed, 747 s
   PASS  slack        42 of 42 items passed, 750 s
   PASS  drc          3 of 3 items passed, 1399 s
   PASS  routing      5 of 5 items passed, 1917 s
   PASS  clocks       16 of 16 items passed, 2177 s
   SIGNOFF PASS ohp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +10.97 ps at SS in func (TT +218.6 ps, FF +330.8 ps), shift
+4,365.8 ps; hold +3.02 ps at FF in func and +0.78 ps in shift (a scan
input port into a delay-pipe register's scan input), SS +12.2 ps, TT
+7.3 ps. Port skew on core_clk 38.0 ps at SS, 42.2 ps at TT, 46.4 ps at FF
against 50 ps; clock-pin slew 43.7 ps at TT against 60 ps. DRC on 98 of
486 windows with no judged marker, IR drop 2.61%, power 209.5 mW,
standard-cell area 9,840.1 um2 and wire length 622,365 um, as in f7. The
other checks passed as in s4 (coverage 100% and 99.3%, mutants 90% and
90%). Sign-off took 36 minutes.

6. Own checks
-------------

``make signoff`` ran the own checks on the final database of f9 after
sign-off, one session each:

.. code-block:: text

   unscheduled core_clk registers 13234, latency 253.8 to 328.7 ps, mean 273.6 ps, skew 74.9 ps
   context      core_clk     16     303.0     297.8     317.8 pass
   clock check passed at SS
   unscheduled core_clk registers 13234, latency 177.3 to 252.6 ps, mean 197.2 ps, skew 75.3 ps
   clock check passed at FF
   hold buffers 9890, area 721.0 um2 of 9840.1 um2 standard-cell area (7.33%, limit 10%)
   cells 67297: LVT 61466, SLVT 5437 (8.08%, limit 32%), RVT 394
   SCAN SHIFT PASSED
   XPROP PASSED: control outputs known for 400 cycles after reset

Insertion delay was 328.7 ps at SS, and every scheduled group lay in its
window at both corners. The scan shift ran through all sixteen chains of the
final netlist; the bench at 384 contexts passed its twelve runs. The
context group's latest pin (317.8 ps) lies 0.2 ps inside its window at SS,
as it did in f7: the balance only adds delay, and that join was late.

7. Run f10 and sign-off run s7
------------------------------

The shift session of f9 read +6.12 ps of hold where s6 read +0.78 ps, from
``scan_in[7]`` into the scan input of ``u_delay_pipe.g_stage[1].data[481]``.
In trial v2 (on f9's ``eco_vt.odb`` in the scratch folder) the session's
timer gave that register's clock pin no arrival and the path no hold
check: ``constraints/shift.sdc`` holds ``scan_en`` at 1, which also holds the
test enable of every clock gate at 1, and OpenSTA passes no rising edge
through such a gate, so every gated register was untimed in the session.
Sign-off times them. A first try that freed ``scan_mode`` instead read the
same +6.12 ps, since the gates' test enable is ``scan_en``.

Fix (commit ``623c841``): the shift session applies the SDC's case
analysis on ``scan_en`` to the registers' SE pins and not to the port. In
trial v2 it then read +0.53 ps and shift setup +4,363.9 ps (s6: +4,365.8
ps), and slowed one buffer. Run f10 is ``make signoff FLOW_THREADS=13`` in
f7's clone at that commit; make ran ``eco_vt`` again (its script changed),
with the same 59 swaps, then:

.. code-block:: text

   == eco_vt_shift
   before   fast  hold   worst slack     0.53 ps
   hold round 1: 1 endpoints under 3.0 ps, 1 cells swapped, worst 3.02 ps
   after    fast  hold   worst slack     3.02 ps

(``wire10035``, BUFx16f LVT to RVT, on the scan input path above.)

``signoff run signoff/ohp_slice.toml -j 13 --record`` on the final database
of f10 ended ``SIGNOFF PASS ohp_slice: 28 passed``, in 30 minutes. Hold at
FF is now +3.02 ps in both modes (func and shift); every other figure of
s6 stands as it was (setup +10.97 ps at SS, port skew on core_clk 38.0,
42.2 and 46.4 ps at SS, TT and FF, clock-pin slew 43.7 ps, IR drop 2.61%,
power 209.5 mW, no judged DRC marker on 98 of 486 windows).

The own checks on the final database of f10 gave the figures of f9
(clock checks passed at SS and FF, skew 74.9 and 75.3 ps; 9,890 hold
buffers, 7.33%; SCAN SHIFT PASSED; XPROP PASSED), with one more RVT cell:

.. code-block:: text

   cells 67297: LVT 61465, SLVT 5437 (8.08%, limit 32%), RVT 395

The bench at 384 contexts passed its twelve runs. ``.ci/run`` passed (exit
0) on a clean clone of commit ``623c841`` in 15 minutes 42 seconds, ten
threads, with an empty HOME.

8. Not checked
--------------

The stages before ``eco_shift.odb`` were not run again for f8 to f10; a
clean checkout runs them with the same scripts as f7. The earlier shift
sessions of the flow (``flow/shift_hold.tcl`` and the ECO's shift session)
still read ``constraints/shift.sdc`` with ``scan_en`` held at the port, so
their hold repair left the gated registers untimed in shift; only the
swap session and sign-off time them. Changing them needs a run from the
clock tree on, which this record does not include.
