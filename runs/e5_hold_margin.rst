e5: hold-margin ECO at FF on run f17's database
===============================================

1. Why
------

Sign-off times the block alone. Timed flat in the chip, with the chip's
clock tree and parasitics around it, a block's hold paths came out 4 to 6
ps worse on ASAP7 blocks (the signoff tool's notes on closing, section
"asap7, at 20,000 cells and more"). Release 1.0 held +3.7 ps at FF in both
modes (sign-off run s16), under that margin: 10 endpoints at FF were under
6 ps and 175 under 10 ps, all register to register: 137 in the delay
pipe, 25 at the stage 7 registers (``pipe_s7``), 4 at the flit output
registers (``flit_out_data``, ``flit_out_valid``), and 9 in the message
FIFO, register port, context store, GCC framer and PM/TCM builder. Each of them
had 190 ps or more of setup slack at SS in s16.

2. Run
------

``flow/eco_hold.tcl`` (commit ``9791bec``), with the extraction session
``flow/extract.tcl`` ahead of it and ``flow/finish.tcl`` after it, ran on a
copy of run f17's build folder (``eco_clock_nets.odb``, the routed database
after the clock-net ECO) with 12 threads. The stage loads the FF corner
alone with ``constraints/func.sdc`` and its FF derates, reads the
extraction of its input, repairs hold at FF to 10 ps with every other cell
locked, legalizes the new buffers, and routes only the nets whose pins
changed. Its lines:

.. code-block:: text

   == extract done in 19.5 s, wrote eco_hold.spef
   routed   FF hold worst 3.7 ps, endpoints under 10.0 ps 175, under 0 ps 0
   routed   FF setup worst 345.4 ps
   [INFO RSZ-0046] Found 175 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 176 hold buffers.
   repair   FF hold worst 10.0 ps, endpoints under 10.0 ps 0, under 0 ps 0
   hold eco buffers 176, area 12.8 um2
   max displacement            5.5 u
   nets unrouted 351
   [INFO DRT-0199]   Number of violations = 301.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   == eco_hold done in 1106.6 s, wrote eco_hold.odb
   == finish done in 26.9 s, wrote final/ohp_slice.odb

The stage's figures before the repair (worst 3.7 ps, 175 endpoints under
10 ps) are those of sign-off run s16 on f17's final database: the session
times the block as sign-off does at FF. Detailed routing of the 351 nets
took 15 minutes, most of it in the router's first pass over the whole
level.

3. Sign-off run s18
-------------------

``signoff run signoff/ohp_slice.toml -j 12`` (signoff 1.6d, no
``--record``) on the probe's final database ended ``SIGNOFF PASS
ohp_slice: 29 passed`` (the record check among them, 18 of 18 figures
against ``runs/signoff.csv`` of s16). Against s16:

.. list-table::
   :header-rows: 1

   * - Figure
     - s16 (release 1.0)
     - s18 (probe e5)
   * - hold, func and shift, FF (ps)
     - +3.701
     - +9.133
   * - hold, func, SS and TT (ps)
     - +17.277, +13.463
     - +17.214, +13.466
   * - hold, shift, SS and TT (ps)
     - +14.373, +12.861
     - +14.329, +12.849
   * - setup, func, SS (ps)
     - +14.322
     - +14.322
   * - hold endpoints at FF under 10 ps, func
     - 175
     - 4
   * - standard-cell area (um2)
     - 9,894.5
     - 9,907.3
   * - placed cells
     - 68,138
     - 68,314
   * - power at TT, bench workload (mW)
     - 209.67
     - 209.73
   * - core_clk port skew at SS (ps)
     - 44.2
     - 44.2
   * - IR drop (%)
     - 2.61
     - 2.61
   * - stock DRC markers (not judged)
     - 41,583
     - 41,586

The worst hold path at FF is now ``data_s0[113]`` to delay pipe stage 0
``data[126]`` (+9.1 ps); the stage's estimate had it at 10.0 ps before the
new nets were routed. Four endpoints came out under 10 ps (9.1 to 9.96 ps),
none under 9 ps.

4. Hold buffers
---------------

``scripts/check_hold_buffers.tcl`` on the probe's final database: 10,466
hold buffers, 763.0 um2, 7.70% of standard-cell area (limit 10%), against
10,290 and 7.58% in f17. By class, f17 in brackets: delay pipe 5,136
(4,987), scan shift 1,453 (1,435), register to macro 1,040 (1,037),
register port 724 (723), message FIFO 688 (684), flit ports 1,316 (1,316).

5. Result
---------

The stage is part of the flow from commit ``9791bec`` on, between the
clock-net ECO and fill; release run f18 builds it from a clean checkout.
