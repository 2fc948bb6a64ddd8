Vitreous-DPD release notes
==========================

Changes after release 1.1
-------------------------

These changes are not in a release yet.

* The RTL at 9f6489c fails a capture with code 4 when OBS_OFFSET was not
  valid at its strobe, so an observation reset during the settle no longer
  gives a good status on a broken index relation, and the stream ports
  close after the second edge at which ``core_rst_n`` is sampled low, so
  that no beat is transferred at the third. The interface and the
  integration notes say so.
* The boundary unit gives each of its three multipliers a copy of
  ``phase[0]`` (20ceb85) and of ``newton_y`` (796a4da), the floorplan keeps
  the frozen outline, the scan stitch keeps a synchronizer's first stage
  off the end of a tree's run, global placement puts the core reset
  synchronizer beside the stream ports' enable register, and a post-route
  stage resizes cells for setup (``eco_size``). One layout with the stage
  inputs of 0487ee7 ran from an empty build folder and met setup at SS
  (+9.09 ps), the outline, the crossings and the views' read-back; it
  misses hold in shift at FF by 2.46 ps at one input-port path and has one
  M3 corner spacing error (``runs/layout_0487ee7.rst``). ``views/`` holds
  its views. The chains now hold 1,949 or 1,950 flip-flops.

Release 1.1
-----------

Release 1.1 of Vitreous-DPD is the result of one ``make signoff`` from a
clean clone of commit 6e8dd8f, with ``build/`` linked to an empty folder.
The run started on 2026-12-27 at 21:21 UTC on the project's 15-core
machine and built every stage from synthesis to GDS and the hand-off views
in 3 h 15 min. Every view and figure of the release comes from that run.
It differs from release 1.0 in the clock-tree stage, which now mirrors its
cells in a fresh session so that the stage repeats, and in the views,
which are its own.

The block is not signed off. The run ended at 03:51 UTC on 2026-12-28, after 6 h 30 min, and the sign-off command gave ``SIGNOFF FAIL``: 26 checks passed, ``drc`` and ``routing`` failed at one router patch, and ``rtl`` and ``rebuilt`` stand open on their pending rows. The project's own checks all passed. ``runs/release_1_1.rst`` gives every figure. The LEF and the four SDC files equal
release 1.0's, so an integrator who read release 1.0 gets the same
outline, pins and constraints, and timing models that differ by up to
10.7 ps at SS.

.. list-table:: Open items of release 1.1
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Sign-off ``drc`` and ``routing``
     - ``drc`` 3 of 4 (M4.S.1 twice at (132.20, 59.11) um in one sampled
       window), ``routing`` 4 of 6 (M4 end-of-line and spacing between VDD
       and one net at the same place)
     - A minimum-area patch of the detailed router ends 1 nm inside the x
       range of a power grid via's M4 enclosure, 6 nm below it. No
       post-route stage trims or reroutes such patches yet.
   * - Sign-off ``rebuilt``
     - 5 of 11. The committed Liberty models (release 1.0's) differ from
       the rebuilt ones in 132 to 263 entries each
     - Release 1.0's clock tree differs. ``views/`` now holds release
       1.1's views.
   * - Sign-off ``rtl``
     - 4 of 6, the figures of earlier whole runs. Passes 7 of 7 when run alone on release 1.0's database (2,377 s)
     - A ``tool:`` row (``runs/rtl_check.rst``). ``equiv`` passes 6 of 6,
       and the own check ``eco_netlist`` stands in (5,230 flavor swaps, no
       other change).
   * - Margins
     - Setup +3.4 ps at SS, hold +2.8 ps at FF (f1, f2 and shift)
     - Setup rests on the post-route threshold-flavor swaps. The worst hold
       path ends on an SRAM read address.

Release 1.0
-----------

Release 1.0 of Vitreous-DPD is the result of one ``make signoff`` from a
clean clone of commit 8d084e9, with ``build/`` linked to an empty folder.
The run started on 2026-12-27 at 13:41 UTC on the project's 15-core
machine, built every stage from synthesis to GDS and the hand-off views in
3 h 8 min, and then started the sign-off command and the project's own checks.
Every view and figure of the release comes from that run.

The block is not signed off. The sign-off command failed ``rebuilt``, and
its ``rtl`` check, which has failed in every whole run that ended, had not
ended when a stop of the machine ended the run at about 19:25 UTC, 2 h 36 min
into the sign-off step. ``power``, ``routing``, ``goals`` and ``record`` had
not ended either, and the mux select check that follows the command had not
run, so the run printed no verdict. Open items describes the misses, and
the README at commit c94ae61 gives the figures of every other check.

Contents
~~~~~~~~

``make views`` (part of ``make signoff``) writes the views below into
``build/views/`` from the final database. The LEF, the Liberty models and
the SDC files are also committed under ``views/``. The LEF and SDC files
there equal the release run's, and the Liberty models are those of a later
``make signoff`` at 6e8dd8f, whose clock-tree stage gave equal databases in two runs.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - In the repository
   * - Layout
     - ``vitreous_dpd.gds``
     - no, written by ``make signoff``
   * - Abstract
     - ``vitreous_dpd.lef``: the L outline, pins on M4 and M5, obstructions
       on M1 to M7
     - ``views/``
   * - Timing models
     - ``vitreous_dpd_f1_SS.lib``, ``vitreous_dpd_f1_TT.lib``,
       ``vitreous_dpd_f1_FF.lib`` and the same three for f2
     - ``views/``
   * - Constraints
     - ``vitreous_dpd_f1.sdc``, ``vitreous_dpd_f2.sdc``,
       ``vitreous_dpd_shift.sdc``, ``vitreous_dpd_scan_hops.sdc``
     - ``views/``
   * - Netlists
     - ``vitreous_dpd.v`` and ``vitreous_dpd_pg.v`` (with supply pins)
     - no, written by ``make signoff``
   * - Parasitics
     - ``vitreous_dpd_SS.spef``, ``vitreous_dpd_TT.spef``,
       ``vitreous_dpd_FF.spef``
     - no, written by ``make signoff``

The documents that go with the views are the specification
(``doc/specification.rst``), the interface (``doc/interface.rst``) and the
integration notes (``doc/integration.rst``), which tell you how to place,
connect and constrain the block.

To build the release yourself, clone the repository at the release commit,
link ``build/`` to an empty folder on a disk with about 10 GB free, and run
``make signoff``. With the machine's tools on ``PATH`` (see the README) the
stages take about 3 h 10 min on the project's machine, the sign-off step
follows (its time is in ``runs/stage_times.rst``), and ``build/views/`` then
holds the views.
Because the flow does not yet repeat exactly (see below), your Liberty
models can differ from the committed ones by a few picoseconds.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Sign-off ``rebuilt``
     - The six Liberty models committed at 8d084e9 differ from the release
       run's in 78 to 102 entries each, by up to about 2 ps. The LEF and
       the SDC files are equal.
     - The committed models came from an earlier pass of the same flow
       (fbabd05). From a scan stitch equal line for line, the clock-tree
       stage of the release run gave 7 cells another orientation, and the
       later stages followed. ``views/`` now holds the views of a later run at 6e8dd8f, not the release run's
       models.
   * - Sign-off ``rtl``
     - Fails inside the whole run. Passes 7 of 7 when run alone on the
       same final database (2,377 s).
     - The result depends on the run around the check, on a netlist equal
       byte for byte. It stands as a ``tool:`` row, and the own check
       ``eco_netlist`` stands in (``runs/rtl_check.rst``).
   * - Margins
     - Setup +5.8 ps at SS, hold +3.8 ps at FF (f1, f2 and shift)
     - Setup rests on the post-route threshold-flavor swaps, which stopped
       short of their +10 ps target. The worst hold path ends on an SRAM
       read address.
   * - Repeatable flow
     - 7 cells of the clock-tree stage
     - ``optimize_mirroring`` at the end of the clock tree's repair session.
       After the release the stage mirrors in a fresh session and repeated
       in two runs; the later stages are not yet tested
       (``runs/repeatability.rst``).

Every figure through the SRAMs rests on their typical-only Liberty and is
an estimate. The README lists the other open points (size, ECO routing,
derates in the Liberty, hold-buffer count, placement against the zone plan).
