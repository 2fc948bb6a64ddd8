Balanced core_clk branches, sized launch flops and reset chain ends
===================================================================

This pass ran ``make final`` from the scan stitch at commit 77bc4db (global
route at af444d5, which only drops the flop sizing from that stage) on
2026-12-26. The figures before come from the final database of the 40551fb
pass (``runs/clock_tree_leaves.rst``) and its sign-off run.

Causes
------

Four misses of the 40551fb final database had causes that the reports show
directly.

- Skew and the worst setup path. Extracted, the core_clk clock reached the
  four top-level buffers below the trunk end at 115 to 144 ps and the
  second-level buffers at 161 to 205 ps, because the top-level buffers stand
  29 to 132 um from the trunk end. The worst setup path
  (``u_array_1.u_boundary.operand_x[16]`` to ``product_3[28]``, -45.8 ps)
  was launched under the latest branch at 289 ps and captured under the
  earliest at 236 ps.
- The same path started at an SDFHx1 driving 19.6 fF with 255 ps of slew
  and 159 ps from CLK to QN. At global route, 658 SDFHx1 flops drove their
  QN with more than 100 ps of slew, and the bounded setup repair had sized
  none of the operand flops.
- Slew. Every ICG copy shares its unit gate's SE net, and one BUFx24 drove
  71 SE pins spread over an array (468 ps at SS against 320 ps, 67 pins).
- Reset simulation. Chain 3 ended on ``u_array_0.u_sequencer.bs_data[34]``,
  taken for a reset flop from its ``$_SDFFE_`` name, but that register loads
  zero on ``bs_accept`` and has no reset.

Fixes
-----

- The clock tree stage pads every core_clk branch that the clock reaches
  more than 8 ps before the latest one with an SLVT BUFx4 ahead of its top
  buffer, measured on placement estimates (``balance_trunk_branches``).
- The clock tree stage sizes every SDFHx1 whose QN slew exceeds 100 ps to
  SDFHx2, or to SDFHx4 beyond 200 ps, before setup repair
  (``flow/size_flops.tcl``). The same step at global route stopped
  repair_design with EST-0104 (inconsistent parasitics state) in the first
  run, so that stage no longer sizes flops.
- The scan stitch gives the SE pins of the leaf ICGs a BUFx4 for every 12
  gates, beside them.
- The scan stitch ends a chain on a flop whose D-pin gate, through buffers
  and inverters, has an input on the reset tree of ``core_reset``,
  ``ref_reset`` or the orx_clk reset synchronizer (136 nets).
- Hold repair ran by path class for the first time (``flow/hold_repair.tcl``):
  15 ps of margin on every path but the 13,992 scan hops under one leaf,
  then 3 ps on all.

Clock tree and global route
---------------------------

The scan stitch (83 s) found 136 nets on the reset trees and added 162 SE
buffers for the leaf ICGs of the six unit gates. Chains 2 and 3 now end on
``u_obs_capture.write_address[7]`` and
``u_array_0.g_cell[1].u_cell.macro_write_enable``. The clock tree stage took
1,927 s (2,657 s before):

.. code-block:: text

   clock tree: core branch arrivals, round 0: clock_core_level_3_3 231.5, clock_core_level_3_2 206.7, clock_core_level_3_1 227.0, clock_core_level_3_0 229.8 ps
   clock tree: core branch arrivals, round 1: clock_core_level_3_3 230.4, clock_core_level_3_2 230.8, clock_core_level_3_1 226.5, clock_core_level_3_0 229.3 ps
   clock tree: core branches padded with 1 buffers
   size flops: QN slew over 100.0 ps, 588 SDFHx1 to SDFHx2, 43 to SDFHx4
   hold repair: 13992 scan hops under one leaf get a 3 ps margin, every other path 15 ps
   [INFO RSZ-0032] Inserted 4874 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   clock tree: after repair
   worst slack max -19.07

The first global route run stopped at the flop sizing step (EST-0104). The
second, without it, took 3,136 s (3,718 s before), with no overflow:

.. code-block:: text

   global route: after routing
   worst slack max -71.38
   global route: after repair
   worst slack max -65.24
   tns max -10986.14
   worst slack min 6.55
   [INFO RSZ-0032] Inserted 133 hold buffers.

Setup on global-route estimates is no better than in the 40551fb pass
(-61.3 ps), and the worst endpoints are again the boundary units' product
registers (457 endpoints after repair).

Hold buffers on the global route database (``make hold-buffers``), by the
pin that each chain of them ends on:

.. list-table::
   :header-rows: 1

   * - Ends on
     - 40551fb pass
     - This pass
   * - SI pin (scan hop)
     - 5,446
     - 933
   * - Logic input
     - 2,207
     - 2,678
   * - D pin
     - 454
     - 594
   * - Macro input
     - 458
     - 496
   * - Several loads, output ports, lockup latches
     - 496
     - 306
   * - All
     - 9,061
     - 5,007

The scan-hop buffers fell by a factor of 5.8 and all hold buffers by 1.8,
not the tenfold cut that was aimed at. The buffers on logic inputs and D
pins grew, since D-pin hold on scan_clk is repaired again (the orx to core
crossings) and the balanced branches moved some launch and capture pairs.

The four-state reset simulation on the global route netlist passes 14 of 14
(79 s), where the 40551fb netlist passed 11.

Detailed route and final
------------------------

``make detail_route`` took 3,274 s on 12 threads (4,258 s before) and left
no violation, at a 20.7 GB peak. The final stage took 66 s. The project's
checks on the final database and netlist (``make signoff``, which started
the sign-off command beside them at 21:05):

.. code-block:: text

   clock_report: f1 slow core_clk 15103 sinks, insertion 321.1 ps (limit 350), skew 64.5 ps (limit 80): PASS
   clock_report: f1 slow ref_clk 104 sinks, insertion 396.2 ps (limit 420), skew 12.5 ps (limit 80): PASS
   clock_report: f1 slow orx_clk 309 sinks, insertion 179.0 ps (limit 350), skew 21.3 ps (limit 80): PASS
   clock_report: f1 slow timing: setup WNS -33.4 ps TNS -1293.0 ps, hold WNS 10.2 ps TNS 0.0 ps
   clock_report: f1 fast core_clk 15103 sinks, insertion 221.8 ps (limit 350), skew 45.3 ps (limit 80): PASS
   clock_report: f1 fast timing: setup WNS 153.0 ps TNS 0.0 ps, hold WNS -7.1 ps TNS -7.1 ps
   vt_share: PASS, SLVT is 24.0% of 144840 cells, at most 25%
   check_floorplan: PASS
   check_hop_exceptions: PASS, 16 commands for 8 lockup latches
   reset_xcheck: 14 passed, 0 failed (netlist 57 s)
   scan_shift: 8 passed, 0 failed (297 s)
   mode_switch: 22 passed, 0 failed (netlist 525 s)

F2 gives the same core_clk and orx_clk figures, and ref_clk 390.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, project's extraction)
     - 40551fb pass
     - This pass
   * - core_clk skew, SS / FF
     - 85.7 / 64.9 ps
     - 64.5 / 45.3 ps
   * - core_clk insertion, SS / FF
     - 328.6 / 228.6 ps
     - 321.1 / 221.8 ps
   * - ref_clk insertion, f1 / f2, SS
     - 383.7 / 377.7 ps
     - 396.2 / 390.9 ps
   * - orx_clk insertion, SS
     - 184.9 ps
     - 179.0 ps
   * - Setup at SS, WNS / TNS
     - -45.8 / -3,171 ps
     - -33.4 / -1,293 ps
   * - Hold at FF, WNS
     - 6.2 ps
     - -7.1 ps (one endpoint)
   * - Reset simulation
     - 11 of 14
     - 14 of 14
   * - Cells
     - 148,776
     - 144,840
   * - SLVT share
     - 23.4%
     - 24.0%
   * - Clock tree + global route + detailed route
     - 10,633 s
     - 8,337 s

Sign-off command on the final database
---------------------------------------

``make signoff`` started the sign-off command at 21:05. These results were
in when this record was written (6,022 s into the run); routing, antenna,
power, IR drop, rebuilt, levels, goals, faults and record had not ended,
and are not known for this database.

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, placement, grid
   PASS  crossings    8 of 8 items passed, 2000 s
   PASS  lvs          7 of 7 items passed, 2133 s
   OPEN  electrical   16 of 19 items passed, 4318 s
         fail slew/f1/SS: 2 pins over; worst _151443_/B2 0.3297 ns (at most 0.32), _151442_/Y 0.3207 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 4323 s
   OPEN  slack        45 of 54 items passed, 4331 s
         fail setup/f1/SS: -0.033365 ns (at least 0), u_array_0.u_boundary.phase[8]$_SDFF_PP0_/QN to u_array_0.u_boundary.product_1[29]$_DFFE_PP_/D; 127 of 33063 endpoints miss, by 1.293 ns in all
         fail hold/f1/FF: -0.012975 ns (at least 0), scan_in[7] to u_array_1.g_cell[0].u_cell.accumulator_b[9]$_DFFE_PP_/SI; 1 of 33050 endpoints miss
         fail hold/shift/FF: -0.016083 ns (at least 0), scan_in[7] to u_array_1.g_cell[0].u_cell.accumulator_b[9]$_DFFE_PP_/SI; 1 of 33063 endpoints miss
   PASS  corners      14 of 14 items passed, 4331 s
   PASS  rtl          7 of 7 items passed, 5136 s
   PASS  equiv        6 of 6 items passed, 5422 s
   PASS  macros       15 of 15 items passed, 5445 s
   PASS  gatesim      24 of 24 items passed, 5448 s
   PASS  mutants      2 of 2 items passed, 5578 s
   PASS  drc          3 of 3 items passed, 5769 s
   PASS  constrained  26 of 26 items passed, 6021 s
   PASS  clocks       27 of 27 items passed, 6021 s
   PASS  exceptions   3 of 3 items passed, 6022 s
   PASS  sdc          31 of 31 items passed, 6022 s

F2 reads as f1. Hold on the same pin also misses at TT (-5.4 ps in f1 and
f2, -10.5 ps in shift) and at SS in shift (-5.0 ps).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 40551fb pass
     - This pass
   * - Setup at SS, f1 and f2
     - -45.8 ps, 256 endpoints, TNS -3,171 ps
     - -33.4 ps, 127 endpoints, TNS -1,293 ps
   * - Hold at FF, f1 and f2
     - -11.0 ps, 2 SI pins from scan_in[7]
     - -13.0 ps, 1 SI pin from scan_in[7]
   * - Hold in shift
     - -86 ps, 37 to 40 D pins of the orx to core crossings
     - -16.1 ps (FF), the same SI pin
   * - ``ref_clk_out`` output hold in shift
     - passed
     - passed
   * - Slew at SS
     - 67 pins, worst 468 ps
     - 2 pins, worst 329.7 ps

The worst setup path is now launched and captured under one top-level
branch (``clock_core_level_3_1``), 53 ps apart at the flops
(``u_icg_leaf_295`` at 284 ps, ``u_icg_leaf_259`` at 231 ps), and its
logic, a phase mux and a 19 by 19 multiply, is about 955 ps at SS.
Balancing the branches and sizing the launch flops recovered 12.4 ps of WNS
and 60% of TNS, but the class still misses. The 53 ps between two leaves of
one branch shows that the levels below the top one are not balanced yet, and
the same padding applied to the second level is a further fix at the tree. The next step is the
post-route ECO on this database and, if it leaves more than it recovers, a
pipelined product in ``dpd_boundary_unit``, with the review that a change
of pipeline depth needs.

The remaining hold miss is the first flop of chain 7, whose leaf is among
the latest of array_1 while ``scan_in[7]`` is timed from the mean clock
arrival. The flow repaired it with two BUFx2 on placement and global-route
estimates, which extraction finds 13 to 16 ps short at FF.

Not checked
-----------

- Hold by path class was judged only by the sign-off hold results above; the
  3 ps margin on hops under one leaf was not compared with extraction hop by
  hop.
- The balancing pads were measured on placement estimates only; the
  extracted branch arrivals were not read.
- The clock tree stage log of this run was overwritten by a rerun that was
  stopped at once (a comment change in ``flow/size_flops.tcl`` had changed
  its input hash); the lines above were kept from the log before that.

Hand-off views and mux gating
-----------------------------

``make views`` wrote the views of this database in 1,793 s, and ``make
mux-gating`` passed 8 of 8 gating checks (worst setup 267.4 ps at SS, worst
hold 576.5 ps at FF). ``make check-views`` read them back:

.. code-block:: text

   check_views: lef: 260 pins equal the database in name, direction, layer, edge and location; supply pins on M7; obstructions are the L on M1 to M7 (6 s)
   check_views: equivalence_final: ... Of those cells 139576 are proven and 0 are unproven.
   check_views: constraints: f1 reads on vitreous_dpd.v with clocks core_clk orx_clk ref_clk ref_clk_out
   check_views: FAIL vitreous_dpd_f1_FF: scan_in[7] hold misses by -13.0 ps in sign-off and passes in the wrapper (12.8 ps)
   check_views: FAIL, 4 faults

The four faults are the f1 and f2 models at TT and FF, which carry no
derates and so pass the hold that sign-off misses.

