Floorplan check on a moved pin
==============================

1. Run
------

To see the floorplan check fail, ``flit_out_data[5]`` of the r3 placed
database was moved to the south edge in a copy, and the check was run on
that copy:

.. code-block:: text

   read_db build/flow/placed.odb
   place_pin -pin_name {flit_out_data[5]} -layer M4 -location {20.0 0.25} -pin_size {0.072 0.5}
   write_db build/flow/bad/moved_pin.odb

   CHECK_DB=build/flow/bad/moved_pin.odb openroad -exit scripts/check_floorplan.tcl

2. Result
---------

The check failed with exit status 1:

.. code-block:: text

   FAIL  port flit_out_data[5] on the south edge, expected east
   FAIL  east edge has 1037 flit pins, expected 1038
   FAIL  1 flit bits differ in layer or height between the edges
   FLOORPLAN CHECK FAILED: 3 failures

The same check passes on the unchanged database (r3_placement.rst).

3. The flow's own stops
-----------------------

Two of the flow's stops were also seen to fire, on a copy of the r3
floorplan database with edited copies of the SDC outside the repository:

.. list-table::
   :header-rows: 1

   * - Edit
     - Stage output
   * - ``get_ports {flit_inn_*}`` in place of ``flit_in_*``
     - ``Error: func.sdc, 42 get_ports flit_inn_* matches nothing``
   * - flit output delays removed
     - ``There are 1038 unconstrained endpoints`` and the stage stops

The illegal-macro and open-supply stops were not provoked.
