Lane, placement rules on bad inputs
===================================

The lane's CI rules (``make lane-ci``) must stop on an unconstrained
endpoint, a constraint that names nothing, an illegal macro and a supply
pin on no net. We gave each rule one bad input, from the placed flow of
P4, with copies under the build folder.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Where it stopped
     - Message
   * - ``pdu_*`` output delays left out of the func constraints
     - placement, ``check_setup``
     - ``place: constraints leave gaps``
   * - a false path from a port that does not exist
     - synthesis, and the router's stage log
     - ``synthesis: the constraints did not all apply``; in the floorplan
       log ``port 'no_such_port' not found`` and ``set_false_path does
       nothing``
   * - the grant queue moved onto a staging buffer
     - placement, legality check
     - ``detailed placement checks failed``
   * - one flop's VDD pin taken off its net
     - placement, supply check
     - ``place: 1 supply pins are on no net``

The floorplan check (``flow/check_floorplan.py``) failed on the
hand-written ``tests/cases/lane_floorplan_bad.def`` with seven faults, and
the equivalence check gave exit 1 on a placed netlist with one AND2
turned into an OR2.
