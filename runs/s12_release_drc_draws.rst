s12: sign-off with the release bars, and thirty more DRC window draws
======================================================================

1. Runs
-------

The clone in which run f14 ran, its build folder kept, was moved on to
commit ``f53df83``, which changes only documents and run records after
run s11. ``make -q final views`` returned 0, so no stage was out of date.
On f14's final database, with 13 threads:

- sign-off with the release bars, ``signoff run signoff/ohp_slice.toml
  --release`` (what ``make release`` runs, there with an output folder
  outside the build folder), in which no item may be open and the figures
  are held to those that run s10 recorded in ``runs/signoff.csv``;
- sign-off's drc check alone, ``signoff run signoff/ohp_slice.toml --only
  drc --seed N`` for N = 1 to 30, each with its own output folder (what
  ``make drc-draws`` runs). The check runs the deck on a draw of a fifth of
  the die's 486 windows of about 10 um; a seed draws others;
- ``scripts/drc_windows.py --gds`` on the release run's and the thirty
  runs' output folders, which places each drawn window on the die's grid
  and counts the windows that the draws covered.

2. Release run
--------------

Sign-off's last line (21 minutes 17 seconds)::

    SIGNOFF PASS ohp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check, not applicable in a run without the release bars,
passed 18 of 18 items: every figure of ``runs/signoff.csv`` was measured
again and is within its tolerance (equal in each case). Every figure of the
report equals run s11's but the bench's simulation time (10.70 s against
10.90 s): setup +12.932 ps at SS, hold +4.939 ps at FF, 49,971 synthesized
cells, cell area 9,849.8 um2, 61,200 timed endpoints, 20 exceptions over
250 endpoints, power 209.56 mW, IR drop 2.61%, mutants 90% and 90% with the
same five survivors (``doc/verification.rst``, section 7). Its drc check
ran the default draw of 98 windows and judged no marker.

3. DRC window draws
-------------------

Each of the thirty runs ended with its drc check passing (3 of 3 items)
and ``drc_violations`` 0; between 38,938 and 41,920 markers lay in 13 to 15
rules that stock blocks break too, which the check does not judge. A run
took 270 to 321 seconds.

``scripts/drc_windows.py`` placed each drawn window on the cell of the
die's 18 x 27 grid (9.816 x 9.840 um) that the extents of its file's layers
overlap most; in no draw did two windows fall on one grid cell.
The draws reached 98, 156, 197, 232, 250 and 273 distinct windows after the
first one to six draws, 326 after eleven, 353 after seventeen and 388 after
all 31; the last ten draws (seeds 21 to 30) added 0 to 4 windows each.
Of the 389 windows that hold a standard cell (fill included), 362 were
drawn; 26 drawn windows hold none.

The map below (north up) shows each window as drawn (#), not drawn and
holding a standard cell (.), or not drawn and holding none (-); 98 windows
were not drawn.
The 71 of the second kind lie over macros, whose kit views have no layout,
or in the south-east keep-out; the 27 of the first kind are spread over the
die.

.. code-block:: text

   ##############.###
   ###-##########.###
   ##############.#.#
   ############..##.#
   ################.#
   #########-##-###.#
   #####-##--##-###.#
   #########-##-#.###
   #####-###-##-.####
   #####-##--##-#####
   #####-##--.#-#####
   #####-###-##-#####
   #####-#.--##-#####
   ##################
   ############-#####
   #####-###-##-#####
   #####-###-########
   ####.###--########
   ###.#-##-###-#####
   ###.#-###-##-#####
   ###.#-##-###-#####
   ####.-##-###-##---
   ##############.#--
   ##.############---
   -####.####-###----
   -.###.#####.##----
   -#.##########.----

No judged DRC marker was found in any drawn window. The 27 windows with
cells that no draw reached were not checked, and neither this record nor
sign-off claims them clean.

4. The make targets
-------------------

With ``make release`` and ``make drc-draws`` committed (``9e7b8c9``), both
were run in the same clone: ``make release FLOW_THREADS=13`` rebuilt no
stage and ended ``SIGNOFF PASS`` with the same 29 checks and figures (20
minutes 40 seconds), and ``make drc-draws DRC_SEEDS=1`` passed the drc
check on the same 98 windows as seed 1 above, 156 distinct windows with the
release run's draw. The window count then took ``--gds`` in the target.
