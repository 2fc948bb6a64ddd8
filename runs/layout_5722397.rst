Layout of the RTL of 9f6489c (stages at 5722397)
=================================================

The RTL that mends the stale OBS_OFFSET at the strobe and the stream port
edges at the core reset (9f6489c, ``runs/offset_and_port_edges.rst``) was
laid out once from an empty build folder on 2026-12-28 (``make
detail_route``, then ``make views`` and ``make signoff``), with the stage
inputs of commit 5722397. The sign-off step began at 19:19 UTC, after
stages that took 2 h 31 min with the ECO's two runs of ``eco_hold``. The
sign-off command took 2 h 11 min.

Verdict
-------

``SIGNOFF FAIL vitreous_dpd (not signed off): 23 passed; failed: crossings,
routing, drc, slack, rebuilt, goals, record; not applicable: frozen,
antenna, levels, faults``. ``routing``, ``drc`` and ``rebuilt`` failed only
because nothing failed under the pending rows of release 1.1 for them.

- ``slack`` (52 of 54): setup at SS was -8.8 ps in f1 and in f2, from
  ``u_array_1.u_boundary.phase[0]`` to ``product_3[27]``, 17 of 33,073
  endpoints missing by 68.4 ps in all. The post-route flavor swaps
  (``eco_vt``) took the flow's extraction from -25.7 to -8.77 ps and ended
  there, with every cell of the worst paths already SLVT. In release 1.1
  the same path family, in array 0, met by 3.4 ps.
- ``crossings`` (7 of 8): scan chain 6 left the core tree right after
  ``u_obs_capture.u_fifo.u_write_gray_sync.sync_0[3]``, whose QN then drove
  the lockup latch ``scan_lockup_6_0`` as well as ``sync_1[3]``.
- ``goals`` (die area): 52,488 um2 against at most 52,100. The floorplan
  stage then sized the L from the synthesized cell area, and the few new
  cells of the repair took the outline from 322.704 by 161.352 um to 324 by
  162 um. The LEF of the run reads ``SIZE 324 BY 162``, so every pin lay up
  to 1.3 um from the pin table.
- ``record``: wire length 772,980 um against the recorded 756,880 um, on
  that outline.
- The own check ``scripts/check_floorplan.tcl`` failed on the outline.
  Every other own check passed.

Where setup was lost
--------------------

A probe of the final database with the sign-off SPEF at SS (f1, the slow
corner alone loaded) grouped every D pin under 20 ps of slack by the
startpoint of its worst path. All 36 endpoints under 10 ps, in both arrays,
start at the boundary unit's ``phase[0]``: 17 below zero and 19 from 0 to
10 ps, all in ``product_1``, ``product_2`` and ``product_3``. The next
group, the rotation cells' products from their operand registers, lies from
10 ps up. On the worst path ``phase[0]``'s QN reaches the operand selects
through five buffers, 140 ps of the 1,017 ps period, since that one register
drove the selects and product enables of all three multipliers (over a
hundred loads).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - This run
   * - Setup at SS, f1 and f2
     - 0 ps
     - -8.8 ps; +145.6 ps at TT, +207.3 ps at FF
   * - Hold, f1, f2 and shift
     - 0 ps
     - +1.0 ps at FF (SRAM address ``u_obs_capture.u_bank_0`` ``addr_in``),
       +10.8 ps at TT, +19.8 ps at SS
   * - Setup, shift
     - 0 ps
     - +1,609.8 ps
   * - ref_clk_out hold in shift at FF
     - 0 ps
     - -3.85 ps after detailed route; two RVT buffers ahead of the port
       buffer by ``eco_hold`` (+17.21 ps on the flow's extraction), then the
       block routed again with no violation
   * - Insertion, core_clk / orx_clk / ref_clk
     - 350 / 350 / 420 ps
     - 328.6 ps (SS) and 229.7 ps (FF); 193.6 ps; 399.7 ps (f1) and
       393.8 ps (f2)
   * - Skew within each domain
     - 80 ps
     - core_clk 72.7 ps (SS) and 54.1 ps (FF), ref_clk 13.7 ps, orx_clk
       18.3 ps
   * - Scan shift, reset, mode switch
     - all pass
     - 8 of 8, 14 of 14, 22 of 22
   * - SLVT share
     - 25%
     - 23.6% of 146,311 cells
   * - Mux select against both divided clocks
     - 0 ps
     - 8 of 8, worst setup +278.3 ps, worst hold +568.8 ps
   * - Final netlist against the global route's
     - swaps and buffers only
     - 4,572 flavor swaps, 2 buffers

Mends
-----

The floorplan keeps the frozen outline (1b87c96), the scan stitch keeps a
synchronizer's first stage off the end of a tree's run in every chain
(641360b), and the boundary unit has a copy of ``phase[0]`` for each
multiplier, kept apart in synthesis by ``flow/synth_keep.tcl``. The next
layout run took all three.
