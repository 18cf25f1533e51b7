b2: global route and its layer reserve
======================================

1. Run
------

``flow/route.tcl`` was run twice on the same post-tree database (b1 with the
scan enable tree), 8 threads, signal routing on M2 to M7 and clock routing
on M4 to M7. Slack is from the global routes' parasitics, with both corners
loaded.

2. Quarter reserve on every layer
---------------------------------

With a quarter of every layer's tracks held back, the first pass left
overflow that took 28 extra rounds and 17 minutes to clear:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 28/50
   [INFO GRT-0018] Total wirelength: 837900 um
   global_route slow  setup  worst slack   -452.7 ps
   global_route fast  hold   worst slack    -27.2 ps
   tns max -26853.12

A quick global route of the same database with three rounds and overflow
allowed read -68 ps, so the loss came from the detours that cleared the
overflow, not from the placement. The repair that followed found 403 slew
violations on the detoured nets and was stopped at -112 ps.

3. Reserve of 15% above M3
--------------------------

Demand on M4 to M7 had been 6 to 22% of the derated tracks, so only M2 and
M3, where the cells' pins are reached, keep a quarter in reserve. The router
also ranks the 10% most critical nets first. The overflow cleared in four
rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              790382        224168           28.36%             0 /  0 /  0
   M3             1066524        302709           28.38%             0 /  0 /  0
   M4              919176        160657           17.48%             0 /  0 /  0
   M5             1071752        134396           12.54%             0 /  0 /  0
   M6              841250        244557           29.07%             0 /  0 /  0
   M7              853177         10753            1.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 724092 um

.. list-table:: Global route, before and after the change
   :header-rows: 1

   * - Figure
     - 25% on M2 to M7
     - 25% on M2 and M3, 15% above
   * - Extra rounds
     - 28
     - 4
   * - Wire length (um)
     - 837,900
     - 724,092
   * - Setup WNS at SS (ps)
     - -452.7
     - -44.0
   * - Setup TNS at SS (ps)
     - -26,853
     - -1,513
   * - Hold at FF (ps)
     - -27.2
     - -14.5
   * - Setup WNS after repair (ps)
     - -112 (stopped)
     - -9.9 (6 endpoints)

The worst path left runs from the APS engine's ODU register through a decode
that fans out to some 260 word-select loads over four buffers, 930 ps of
logic, and its launch clock arrives 70 ps after its capture clock.

4. Detailed route
-----------------

The detailed router was started from the b2b global route (its guides are
kept in the database) on 8 threads. Its first pass took 38 minutes and left
17,436 markers, most of them end-of-line keep-out, recheck and shorts on M2
and M3, where the pins are reached:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17436.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      1   2086     54    516     13    103     50    219     13    158      3      0
   eolKeepOut           0      0   3766      0    433      0    232      0     69      0     72      0     12
   Total wire length = 606318 um.

The second pass ran at about five minutes for each tenth of the die, with
the count unchanged at 17,436 after 20%, and was stopped after 58 minutes
in all. No routed database was written, so the routed DRC count, the
extracted timing, the clock check on the routed database, the GDS and the
sign-off runs are missing. The 9,454 hold buffers, most of them on the scan
inputs, add to the pin density on M2 and M3 that these markers sit on.
