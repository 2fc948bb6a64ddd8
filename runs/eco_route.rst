Post-route ECO
==============

The post-route ECO is four stages between ``detail_route`` and ``final``
(``flow/backend.mk``). Its first run, on the detailed-route database of the
77bc4db pass, is recorded in ``runs/eco_pass.rst``; ``eco_size`` came with
the layout at 0487ee7 (``runs/layout_0487ee7.rst``).

``eco_size`` (``flow/eco_size.tcl``)
   Extracts the routed wires, reads F1 at the slow corner alone and runs
   ``repair_timing`` with cell sizing alone (no buffer, clone, pin swap or
   flavor swap) towards 15 ps of setup margin. The resized cells are
   legalized with every other cell locked, and the incremental global route
   gives their nets new guides. It writes the count of resized cells, and
   with none it copies the detailed-route database unchanged.
``eco_hold`` (``flow/eco.tcl``)
   Extracts the wires of the ``eco_size`` database, reads the scan shift
   constraints at the fast corner alone, and puts RVT BUFx2 buffers at each endpoint that misses
   hold, one at a time until it has 8 ps. It opens the incremental global
   route before the first edit, legalizes the new cells with every other
   cell locked, ends the incremental global route and then removes the
   detailed wires of every net, keeping the guides.
``eco_route`` (``flow/eco_route.tcl``)
   Routes the whole block again from those guides, as ``detail_route`` does,
   at 12 threads, and writes the extraction of its own wires. Where neither
   ``eco_size`` nor ``eco_hold`` changed a cell, it copies their database
   and extraction and routes nothing.
``eco_vt`` (``flow/eco_vt.tcl``)
   Swaps threshold flavors for setup and slew on that extraction in mode F1.
   The three flavors of each cell have the same footprint, pins and
   obstructions, so no wire changes and nothing is routed.

Routing the block again rather than only the touched nets follows from the
probes below: no run of the touched-net router ended clean on this machine,
while the whole-block route from the guides is the ``detail_route`` stage
that has ended with no violation in every pass.

Three traps of the timer shaped the stages:

- The kit's clock gates carry clock arcs with the condition
  ``(ENA) + (!ENA * SE)``. In the shift constraints ``scan_en`` is held at 1,
  and OpenSTA then passes no rising edge through the gates and leaves every
  register behind them untimed. A first ``eco_hold`` run read 5.4 ps of worst
  hold slack where sign-off reads -16.1 ps. The ECO sessions read run-time
  copies of the sequential Liberty without those conditions
  (``flow/eco_common.tcl``, under ``build/eco_liberty``).
- The port budgets count from the register whose clock arrival lies nearest
  the mean, chosen when the constraints are read. Read before the
  parasitics, or with both corners loaded, the constraints chose another
  register than sign-off does. ``eco_hold`` reads them after the
  extraction with the fast corner alone, and then read the ``scan_in[7]``
  hold at -16.08 ps, as sign-off does.
- A path object of the timer does not survive an edit of the netlist: the
  first ``eco_hold`` run that found a miss stopped with signal 11 when it
  read a path's slack after inserting a buffer. Both stages now take every
  path's figures before the first edit.

Earlier form: routing the touched nets only
-------------------------------------------

The scripts of this form (``flow/eco.tcl`` and ``flow/eco_route.tcl`` as of
commit 9728887) were replaced by the stages above.

The ECO of the scan-leg pass runs in two sessions. ``make eco_repair``
(``flow/eco.tcl``) repairs the detailed-route database on its own
extraction, legalizes the changed cells and removes the wires of every net
that it touched. ``make eco`` (``flow/eco_route.tcl``) then has to route
those nets and leave the other 150,000 as they are. Its first run on the
database of ``make eco_repair`` at commit eadcbfd read 1,338,940 guides,
reached 1,643,781 violations and 47.3 GB at 30% of its first iteration and
was stopped (``runs/scan_leg_pass.rst``). The probes below ran on copies of
that database and of the detailed-route database of ``make final`` at
commit c4c651a, 8 threads unless noted, beside other jobs of the project.

How the router chooses its nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router builds its own design from the database at its first call, so a
fresh session and the session that ran ``global_route -end_incremental``
behave alike. A net whose wire is ROUTED or FIXED is marked as having
initial routing, and once any net is so marked, the first three iterations
run in the incremental rip-up mode, in which a worker takes only nets
without initial routing from its guides and pins and leaves the others as
obstacles. No option of ``detailed_route`` and no net flag chooses the nets
otherwise. The guides are read for every net that has them, though, and
track assignment lays a wire along each guide, which the router then adds
to the net on top of any wire that it already has.

Causes
~~~~~~

Three things stood in the way.

The saved wires were no longer the router's. OpenRCX orders the wire of
every net that it extracts, and ``flow/eco.tcl`` extracted the routed
database and then saved it. An ordered wire has lost the router's patches
and line-end extensions: every one of the 151,593 routed nets of the
``eco_repair`` database was ordered (none in the detailed-route database),
and ``drt::check_drc_cmd`` on one 20 um window found these violations:

.. code-block:: text

   detailed route database      9  (Lef58EolKeepOut 4, Metal Spacing 3, ...)
   eco_repair database      34740  (Short 10000, Rect Only 10000, Min Area 8666, ...)

(10,000 is the checker's limit for one type.) Every net of that database
also kept the global route's guides, so track assignment laid 637,965
vertical and 430,909 horizontal wires over routed nets. The guides alone
can be removed. With only the 3,617 open nets' guides left it laid 20,074
and 14,127.

The first iteration needs memory for the whole block, however few nets
it routes. Each worker keeps the shapes that it checked until its quarter
of the block is done, and with the router's windows of 7 gcells (4 um)
and a 2 um margin the kept areas add up to about the whole block. With the
guides fixed, the first iteration grew past 16 GB before 10% on a copy of
the detailed-route database with only 20 nets to route, and to 20 GB on
the ``eco_repair`` database, where it was stopped.

Fix
~~~

``flow/eco.tcl`` now detaches the router's wire of every net before it
extracts, gives OpenRCX a copy, and attaches the router's wire again, with
the ordered flag cleared, to every net that keeps its wires. It also opens
the incremental global route before the scan-leg and flop edits, and it
treats a change of threshold flavor alone as no change. The three flavors
of each of the 424 cell pairs in the database have the same pins and
obstructions on every routing and cut layer, so such a cell keeps its
wires and is not legalized.

The incremental global route removes the wires of each net that it routes
again, and it routes the nets of every resized cell, so the stage restores
the router's wire on every net outside its own list of touched nets after
``global_route -end_incremental``. That list now also holds each net whose
pin count changed, such as the output net of a cloned gate, whose old wire
would otherwise still reach the loads that moved to the clone.

``flow/eco_route.tcl`` removes the guides of every net that has wires, and
makes each routed net that lies more than 5 um from every guide of an open
net special until routing ends, since the router reads neither wires nor
guides of a special net. It then routes in steps
(``detailed_route -single_step_dr``, ``drt::detailed_route_step_drt``): one
incremental first iteration in windows of 28 gcells, then the router's own
search-and-repair schedule until the violations are gone or an iteration
removes none. A further iteration at that point is a pass over stubborn
tiles, which covered the whole block in a probe and was stopped at 20 GB.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run (database)
     - Nets routed
     - Time
     - Peak memory
     - Violations after each iteration
   * - Full detailed route (c4c651a)
     - 155,116
     - 6,458 s, 12 threads
     - 42.6 GB
     - 41246 6502 5065 223 6 2 2 0
   * - ``make eco``, fresh session (eadcbfd)
     - whole block
     - stopped after 20 min
     - 47.3 GB at 30% of iteration 0
     - 1,643,781 at 30%
   * - Guides of routed nets removed, router's schedule (eadcbfd)
     - 3,617 open
     - stopped in iteration 0
     - 20.5 GB before 10%
     - none reported
   * - Same, 20 nets opened on the detailed-route database (c4c651a)
     - 20
     - stopped in iteration 0
     - 16.4 GB before 10%
     - none reported
   * - Stepped, windows of 28, 14,545 nets set aside (eadcbfd)
     - 3,617 open
     - ended by the kernel
     - 20.5 GB at 30% of iteration 0
     - 1,076,235 at 30% (ordered wires)
   * - ``flow/eco_route.tcl``, 20 nets opened, 125,954 set aside (c4c651a)
     - 20
     - pin access 1,129 s, iteration 0 545 s
     - 16.7 GB in iteration 0
     - 38 29 29, then stopped at 20 GB in the stubborn-tile pass
   * - ``flow/eco_route.tcl`` at 11981e0, the 3,523 nets that eadcbfd left
       open opened on the detailed-route database, 15,410 set aside (c4c651a)
     - 3,523
     - pin access 803 s, iteration 0 1,108 s
     - 20.6 GB in iteration 0
     - 1604 after iteration 0 (Short 560, Metal Spacing 313, Recheck 267),
       then stopped in iteration 1 at the end of the session's time

The last run is the size of the real repair set, with the global route's
guides of those nets rather than the ECO's. Its first iteration ended
like an ordinary first iteration of this block (41,246 for the whole
route), with every net that had wires left as an obstacle. Whether the search-and-repair
iterations clear the 1,604 violations was not seen.

The repair stage ran once in an intermediate form, with the wires set
aside, the incremental global route opened first and flavor changes kept,
but with the router's wires restored only on nets that still had one
(``ECO_STAGE=eco_probe3``, on the c4c651a detailed-route database, 2,810 s
beside other jobs, peak 7.8 GB). Repair gave the figures of eadcbfd again,
and the stage touched far fewer nets:

.. code-block:: text

   [INFO RSZ-0051] Resized 1262 instances: 106 up, 0 up match, 0 down, 1156 VT
   [INFO RSZ-0032] Inserted 56 hold buffers.
   eco: 232 new or resized instances, changes of flavor alone not counted
   eco: 574 nets to route again
   eco: router wires restored on 151593 nets

Its database still had 3,617 nets without wires, because the global route
had removed those of the resized cells' nets. The restore after it, which
led to the form committed here, was checked only on the detailed-route
database (155,115 wires restored, none ordered, the wire of ``_055931_``
unchanged at 144 entries).

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The committed ``flow/eco.tcl`` has not run end to end, nor has ``make
  eco``, so no ECO database has been routed, extracted or timed. The nets
  of the 574 that it should route, its violations and its slack are not
  known.
- The pin-count rule for cloned and split nets ran on no repair.
- The ECO stages read a scan capture constraints file for a while, as the
  other stages did; no ECO run read it, and it has since been removed.
- The 29 metal-spacing violations left on M1 to M3 in the 20-net probe
  were not traced to their nets.
- No antenna check, and no check that the nets set aside kept their wires
  byte for byte, was run.
