v2: views of run f16 without the ports' driving cells
=====================================================

``make views check-views FLOW_THREADS=12`` at commit ``b68b728`` on run
f16's final database (``runs/f16_closure.rst``), after ``make release``.
Against record v1 (run f15, ``runs/v1_views.rst``) the timing models and
the block's port table of ``scripts/port_timing.tcl`` are written from
constraints read without ``set_driving_cell`` (``flow/ideal_drivers.tcl``);
v1's models carried the SDC's BUFx4 driver in every arc, since
``set_drive 0`` leaves a driving cell in force in OpenSTA. Each session
printed that it skipped the one ``set_driving_cell`` of its SDC (six func
sessions, reading the SDC twice each for SS, TT and FF, and two shift
sessions). On run f15's database, the func model at SS written both ways
differs by 8 ps in the flit outputs' clock to output (390.96 against
398.90 ps at the smallest load), and the SDC view written again is
byte-identical to v1's.

Read-back, from the logs of ``make check-views``:

.. code-block:: text

   check_views.py: GDS and LEF read back, every check passed
   netlist  68157 instances, 2265 ports
   spef     SS  1225 unannotated drivers, 0 of them with loads, 0 partially unannotated   (also TT and FF)
   sdc      func  3 clocks  worst slack setup 14.32  hold 17.28 ps      (SS)
   check_views.tcl netlist func SS: passed    (and func TT, FF, shift SS, FF)
   check_views.tcl model func SS: passed      (and func TT, FF, shift SS, FF)
   check-views: every view read back and every model arc within tolerance

Over the 119 model arcs compared (three ports of each interface, each
corner and mode), the largest difference to the block timed without
derates is 0.01 ps on setup and hold (90 arcs) and 0.75 ps on clock to
output (29 arcs). The models' difference to the block's derated timing is
the table of the integration notes, section 1.

The SDC views are read at every corner with the slow corner's derates, so
the netlist step's worst hold at FF reads -7.48 ps there, with the SS macro
hold checks on FF delays; at FF with its own derates the block's
own hold is +3.7 ps (sign-off run s14).
