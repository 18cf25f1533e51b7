h1: the scan enable in the flow's shift hold stage
==================================================

1. Question
-----------

The flow's shift hold stage (``flow/shift_hold.tcl``) and the ECO's shift
session read ``constraints/shift.sdc``, which holds ``scan_en`` at 1 on the
port. That also holds every clock gate's test enable at 1, and OpenSTA
passes no rising edge through such a gate, so that the registers behind
the gates are unclocked in those sessions. Run f10 found this in the swap
session and changed only that session (``flow/eco_vt_shift.tcl``), which
holds the enable on the scan flops' SE pins instead. The probe measures
what the two earlier sessions miss, and what they repair that sign-off
would not ask for.

2. Run
------

``scripts/probe_shift_enable.tcl`` on a copy of run f7's ``post_cts.odb``
(the database that the shift hold stage reads; run f11 reproduced it),
one session for each variant, one thread each. It times mode shift as
the shift hold stage does and lists every endpoint with negative slack:

- ``port``: the SDC as written, scan enable held on the port;
- ``pins``: scan enable held on the SE pins of the scan flops only.

.. code-block:: text

   probe port: 371 endpoints with negative slack written to probe_port.txt
   probe pins: 186 endpoints with negative slack written to probe_pins.txt

   port  scan_clk mean arrival slow 262.23 ps, fast 192.31 ps
   pins  scan_clk mean arrival slow 272.03 ps, fast 200.04 ps

All misses are hold misses. At SS both variants list the same 79
endpoints. At FF:

.. list-table::
   :header-rows: 1

   * - Endpoints at FF
     - Count
     - Worst
   * - in both lists
     - 104
     - -132.2 ps
   * - only with the enable on the port: flop D pins fed by the flit inputs
       (174 ``flit_in_data``, 9 ``flit_in_odu``, 2 ``flit_in_row``, and
       ``flit_in_valid``, ``flit_in_row_start``, ``flit_in_frame_start``)
     - 188
     - -6.9 ps
   * - only with the enable on the SE pins: scan inputs of registers behind
       clock gates in the GCC framer (``entry_stream[2]``,
       ``entry_stream[104]``, ``g_stage[1].entry[21]``)
     - 3
     - -6.2 ps

In the same sessions, before their repair, the shift hold stage with the
SDC as written (2 threads, on the same copy) inserted 1,144 hold buffers
for 322 endpoints, as in f7 and f11; the same stage with the enable on the
SE pins (a working copy of the script, 2 threads) inserted 1,053 buffers
for 241 endpoints, and both ended at +3.0 ps of hold at FF by their own
timing.

3. Diagnosis
------------

Two effects of holding the enable on the port:

- The registers behind clock gates are unclocked, so their scan inputs
  are not repaired: three endpoints, up to 6.2 ps short, at this stage.
- The flit and scan port budgets use ``at_mean_arrival scan_clk``, the
  mean clock arrival over the registers that the session sees as clocked.
  Without the gated registers, which the gates make late, the mean is
  7.7 ps lower at FF (192.31 against 200.04 ps) and 9.8 ps lower at SS, so
  every input path's launch moves earlier by that much and 188 input
  paths read as hold misses of up to 6.9 ps that sign-off, which clocks
  the gated registers, does not see. With the enable on the port the
  stage inserted 91 more hold buffers in all.

Sign-off run s7 passed hold in shift at +3.0 ps because the swap session,
which holds the enable on the SE pins, mended what the earlier sessions
left; it found one endpoint under its 3 ps target on f9's database.

4. Not done
-----------

The two sessions were not changed. Changing them changes the design from
the shift hold stage on, and needs a run from there through the ECO's
route and sign-off (about three hours on 13 threads), which run f11, a
clean-checkout reproduction of the flow as it stands, did not include.

5. Since
--------

Run f13 (f13_shift_enable.rst) changed both sessions to hold the enable
on the SE pins through ``flow/shift_enable.tcl``, which the swap session
shares; the shift hold stage then inserted 893 to 1,053 hold buffers
(f14, f13) where it had inserted 1,144, and the swap session found no
shift endpoint to mend in f13 or f14.
