CI flow checks on the cluster
=============================

``make ci-flow`` takes the cluster through global placement
(``3_3_place_gp``) and runs ``flow/scripts/ci_checks.tcl`` on it;
``make floorplan-check`` then runs ``scripts/check_floorplan.py`` on the same
database. Each detector was run once on a bad input. The bad inputs were
written into ``build/flow/nsu_cluster/bad/`` for the run and are not kept in
the repository.

.. list-table::
   :header-rows: 1

   * - Detector
     - Bad input
     - Result
   * - unconnected supply
     - the first global placement with spare cells (real fault)
     - 960 lines like ``CI FAIL supply: spare_g00_nor2x1_1/VDD is not on a
       POWER net``; exit 1
   * - unconnected supply
     - spare cells marked dont_touch before ``global_connect`` (real fault)
     - ``[WARNING ODB-0383] spare_g07_nor2x1_0 is marked do not touch and
       will be skipped in global connections`` in the placement log, then the
       same CI failures
   * - constraint that matches nothing
     - SDC copy with ``set_load 5 [get_ports px_result*]``
     - ``CI FAIL sdc: [WARNING STA-0366] port 'px_result*' not found.``; exit 1
   * - unconstrained endpoint
     - SDC copy without output delays on ``px_valid`` and ``px_data``
     - ``CI FAIL constrained: Warning: There are 33 unconstrained
       endpoints.`` and one line for each port; exit 1
   * - illegal macro
     - database copy with ``u_gbuf_1`` moved onto ``u_gbuf_0``
     - ``CI FAIL macro u_gbuf_1/u_macro: overlaps u_gbuf_0/u_macro``; exit 1
   * - floorplan check
     - database copy with ``u_gbuf_0`` in R0 and ``px_valid`` moved to the
       west edge
     - four ``FAIL`` items (pin side, bus pins between the SRAMs, macro
       orientation, macro edge) and ``FLOORPLAN CHECK FAIL (4)``; exit 1

The two supply faults were real: the spare cell script added cells after
the grid step, whose connection rules are not kept in the database, and
then marked them dont_touch before connecting them. The script now adds its
own connection rules and sets dont_touch after ``global_connect``. At
global placement the cells are not yet on their rows, so the grid itself is
checked with ``check_power_grid -floorplanning`` and each cell by its supply
pins.

After the fixes ``make ci-flow floorplan-check`` passed on the cluster::

    CI flow checks: passed (sdc, constrained endpoints, macros, supplies)
    FLOORPLAN CHECK PASS

The scan chain check is off (``--chains``) until the chains are stitched,
and its line says so. With the stages already built the CI part takes
about 25 s; from a clean build folder the cluster's synthesis, floorplan
and global placement add about 6 minutes on 8 threads.
