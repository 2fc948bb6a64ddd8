Macro supply connection
=======================

The first power grid gave each macro its own grid: a ring on M5 and M6 at
0.3 um from the macro edge, M5 straps at 2.7 um over the macro's M4 supply
pins, and connections from M4 to M7. The grid check failed on every macro:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (123.156um, 124.308um) - (133.172um, 124.596um), layer: M6.
   [WARNING PSM-0039] Unconnected instance u_ref_capture.u_bank_0.u_macro/VDD at location (15.704um, 44.064um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

pdngen trims the core straps at each macro grid's halo, so the rings and
their straps formed ten islands. The same result came with
``-grid_over_boundary`` on the macro grid. The rings were then dropped: the
core straps on M5 to M7 now run over the macros, whose obstructions stop at
M4, and the macro grid adds only the M4 to M5 vias. Both supplies then pass
the grid check:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - Grid
     - Macros on the grid
     - VDD check
     - VSS check
   * - Rings and macro straps
     - 0 of 10
     - failed
     - not reached
   * - Core straps over the macros
     - 10 of 10
     - passed
     - passed

Each macro is now fed by the M5 straps that cross it every 5.4 um. The static
IR drop of this grid has not been analysed yet, so whether the macros need
rings after all is still open.
