Detailed route
==============

Detailed route (``flow/detail_route.tcl``) started on the global-route
database, which has no overflow, with 12 threads. Its first start stopped at
once:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layer flags were dropped, since ``open_stage`` already sets the routing
layers, and the stage was started again.

Pin access took 9 minutes. The first iteration took 29 minutes and ended
with 41,017 violations, most of them end-of-line keep-outs on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41017.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   2811      0    359      0    104      0      3      0      0
   Metal Spacing      281      0    983      0   1896      0    105      0     10      0      0
   Short                0      2   3473    139    666     13     82      5     29      1     13
   eolKeepOut           0      0  17205      0   1318      0    412      0     12      0      0
   [INFO DRT-0267] cpu time = 05:18:26, elapsed time = 00:29:05, memory = 38468.38 (MB), peak = 40790.86 (MB)
   Total wire length = 757390 um.

The second iteration took 32 minutes and left 6,665 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6665.
   [INFO DRT-0267] cpu time = 05:49:48, elapsed time = 00:32:09, memory = 39565.27 (MB), peak = 42603.10 (MB)

The third iteration had just started when this record was written. The run
had not finished, so no routed database, fill, GDS or extraction exists yet,
and no routed timing is known.

The router's memory is the limit on this machine: 38 to 42 GB of the 47 GB
at 12 threads, so the stage now uses 8.

Second run, on the chains that end on reset flops
-------------------------------------------------

``make final`` from commit b93bcad, on the third global-route database, at
10 threads. Pin access took 8 minutes, and the router converged after six
iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40625.
   [INFO DRT-0267] cpu time = 05:15:20, elapsed time = 00:34:09, memory = 38003.89 (MB), peak = 40074.43 (MB)
   [INFO DRT-0199]   Number of violations = 6391.
   [INFO DRT-0267] cpu time = 05:52:05, elapsed time = 00:37:37, memory = 39345.45 (MB), peak = 42139.53 (MB)
   [INFO DRT-0199]   Number of violations = 5146.
   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 752474 um.
   Total number of vias = 1516240.
   [INFO DRT-0267] cpu time = 16:53:20, elapsed time = 01:50:18, memory = 38648.14 (MB), peak = 42139.53 (MB)
   detailed route: 0 violations left

The stage took 7,188 s. Ten threads peaked at 42.1 GB, about as much as 12
had in the first run, so the router's memory here follows the design more
than the thread count. The final stage (fill, DEF, netlist, GDS) then took
101 s, and its netlist is byte for byte the global-route stage's.

Fourth run, on the global route of the bounded scan hops (stopped)
------------------------------------------------------------------

``make final`` from commit f51f960 started the stage at 19:58 with twelve
threads, on the global-route database of the fourth global-route run. Pin
access ended after about 10 minutes, and the first iteration had reached
half of the die at 18 minutes:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 8333 violations.
       elapsed time = 00:15:41, memory = 32199.96 (MB).

At that rate the six iterations would have ended near 21:55, after the
working session, so the stage was stopped at 20:27 and no database was
written. The next ``make final`` runs it again from the saved global-route
database.

Fifth run, on the same global route, to the end
-----------------------------------------------

``make final`` from commit ec528c1 (whose flow and constraints for these
stages are those of f51f960 and e87a0c3) ran the stage again from the saved
global-route database at 22:07, with twelve threads and only the mode-switch
netlist simulation (one core, 1 GB) beside it. It converged to no violation
in nine iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41560.
   [INFO DRT-0199]   Number of violations = 6480.
   [INFO DRT-0199]   Number of violations = 4955.
   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 752414 um.
   Total number of vias = 1517224.
   [INFO DRT-0267] cpu time = 17:21:13, elapsed time = 01:36:12, memory = 38788.60 (MB), peak = 42801.57 (MB)
   detailed route: 0 violations left

Wire on M2 to M7: 201,682, 314,305, 163,150, 39,446, 33,364 and 464 um.
The peak of 42.8 GB left about 3 GB of the machine free, so nothing of size
can run beside this stage. The final stage then placed 540,916 filler
cells and wrote the DEF, netlist and GDS in 71 s. Its netlist is byte for
byte the global-route stage's (``cmp``), so the scan shift and reset
simulations on that netlist (``runs/final_netlist_simulations.rst``) are
those of the final netlist.
