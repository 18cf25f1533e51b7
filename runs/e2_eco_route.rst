Runs e2 and e3: the ECO stage's detailed route and margins
===========================================================

Both trials start from the routed database of run f4 (``routed.odb``, flow
of commit ``1820b27``), with ``flow/eco.tcl`` of this record's commits run
directly by ``openroad -threads 2`` in a scratch build folder, while run f5
used the other thirteen cores. Neither trial was taken to a finished route.

e2: every signal wire removed before the route
----------------------------------------------

Commit ``0ee56be``. In f4 the ECO stage removed the wires of the nets that
its repairs touched (2,551 nets) and ran ``detailed_route`` on the rest of
the routed level. That route took all nets through track assignment again
(280,172 vertical and 214,946 horizontal wires, as many as in the stage's
own first route) and reported 694,491 markers at 30% of its first pass,
against 3,853 at the same point of the first route.

In e2 the func session repaired and legalized as before (12 slew buffers,
26 cells resized, 1,266 hold buffers, 283 s), the shift session added 29
hold buffers, and then every signal wire was removed (65,511 nets), the
guides kept, and the level routed again:

.. code-block:: text

   signal wires removed 65511, routing again on the guides
   [INFO DRT-0184] Done with 280172 vertical wires in 7 frboxes and 214946 horizontal wires in 10 frboxes.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 3942 violations.

At 30% the count matches the first route of f4 (3,853), so the old wires
of the untouched nets were what the f4 ECO route ran into. The trial was
stopped there, since on two threads the whole route would have taken about
twelve hours. The stage now routes the whole level once, in the shift
session, for both modes' repairs.

e3: repair margins
------------------

Commit ``d080e04``. The repair's own figures after the func session, on the
extracted parasitics of f4's routed database (changed nets without wire
parasitics):

.. list-table::
   :header-rows: 1

   * - Margins (setup, hold)
     - Setup WNS before, after (ps)
     - Cells resized
     - Hold endpoints
     - Hold buffers
   * - 5 ps, 5 ps (e2)
     - -82.4, +7.4
     - 26
     - 1,172
     - 1,266
   * - 15 ps, 10 ps (e3)
     - -82.4, +15.8
     - 24
     - 2,938
     - 3,441

The 3,441 buffers were legalized with no failure (largest move 10.6 um).
Since routing every net again moves each path's slack by a few picoseconds,
the stage now repairs with 15 ps of setup margin and 10 ps of hold margin.
The hold buffers of e3 are about 1% of cell area, against a budget of 10%.

In both trials the setup repair reported ``makeBufferedNet failed`` for the
driver of the clear sweep's write-data fan-out to the APS macros
(``_43346_``) and met its margin by resizing cells on the path instead.
