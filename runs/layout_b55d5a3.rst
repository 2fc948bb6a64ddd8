Layout of the current RTL (stages at b55d5a3)
=============================================

The RTL of 9f6489c with a copy of the boundary unit's ``phase[0]`` for each
multiplier (20ceb85, kept apart in synthesis by ``flow/synth_keep.tcl``)
was laid out once on 2026-12-29 from an empty build folder, with the
frozen outline (1b87c96), the scan stitch that keeps a synchronizer's first
stage off the end of a tree's run (641360b), and the stage inputs of
commit b55d5a3. ``make detail_route``, then ``make views``, the views
copied to ``views/``, then ``SIGNOFF_RECORD=1 SIGNOFF_CORES=12 make
signoff``. Nothing else of size ran beside the stages; short probes (one
to eight threads) ran beside global route, detailed route and ``eco_route``.

A first start of the same stages stopped twice before this run, and both
causes are mended in the commits above. The synthesis hook at first
converted every process before flattening, so ``u_sync.sync_1`` of the
observation reset synchronizer took the name of the output port that it
drives and the scan stitch stopped (6603ffa). The clock tree's setup repair
then stopped OpenROAD with a failed journal assertion in its last-gasp pass
(SIGABRT), which both bounded setup repairs now skip (b55d5a3).

Stages
------

The stages took 7,886 s (2 h 11 min) in all, not counting the two stopped
starts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 151 s
     - 138,020 cells; ``phase_0_copy[0..2]`` in both boundary units
   * - Floorplan to detailed placement
     - 451 s by the databases' times (repair 219 s)
     - frozen outline 322.704 by 161.352 um; worst setup +0.01 ps with
       ideal clocks
   * - Scan stitch
     - 62 s by the databases' times
     - 8 chains of 1,935 and 1,936 flops, 8 lockup latches; no
       synchronizer first stage ends a tree's run, so none was moved. Its
       seven ``sync_0`` flops each drive an inverter to their ``sync_1``
       and the SI pin of a flop of their own tree (probe of the stitched
       database)
   * - Clock tree
     - 905 s
     - worst setup -42.68 ps on the placement estimate, TNS -1,948 ps;
       5,174 hold buffers
   * - Global route
     - 1,976 s
     - no overflow; worst setup -92.79 ps after routing and -77.62 ps
       after repair on the global-route estimate (TNS -16,348 ps); 119
       hold buffers
   * - Detailed route
     - 1,781 s, peak 20.9 GB
     - 0 violations
   * - ``eco_hold``
     - 140 s
     - ``ref_clk_out`` in shift at FF -11.29 ps; two RVT BUFx2 ahead of its
       port buffer, +9.52 ps on the cell delays
   * - ``eco_route``
     - 1,864 s
     - the whole block routed again, 0 violations
   * - ``eco_vt``, ``final``, ``views``
     - 235 s, 47 s, 274 s
     - -44.6 ps before the swaps and -9.97 ps after, on the flow's
       extraction; 5,208 cells changed flavor

Where setup stands
------------------

Sign-off reads setup at SS -9.97 ps in f1 and f2, from
``u_array_1.u_boundary.product_3[18]`` to ``product_3[30]``: 4 of 33,087
endpoints miss, by 17.75 ps in all. The flow's own extraction gave the same
-9.97 ps at the end of ``eco_vt``.

``product_3[34:17]`` is ``newton_y``, which feeds an operand of all three
multipliers of the boundary unit. Its register's QN drives a BUFx4f and a
CKINVDCx8 (51 fF together) before the operand selects, 95 ps of the path,
and the rest is the multiplier of ``product_3``. Every cell of the path is
SLVT after the swaps, and the swaps stopped there with the SLVT share at
24.1%, under the 24.8% that they may reach.

The ``phase[0]`` copies removed the family that missed in the layout of
5722397. At global route, on the placement estimate, the paths that miss
start at ``operand_d`` and ``operand_x`` (into ``product_1`` to
``product_3``), at the ``phase`` copies, at ``product_1`` and ``product_3``
(into ``product_2`` and ``product_3``), and at the rotation cells'
``operand_left``, all within 32 ps of each other: the boundary unit's three
multipliers take their operands through selects of three to five sources in
the same cycle, and no one family sets the limit. The global-route estimate
was 19 ps worse than in the layout of 5722397 (-77.6 against -58.4 ps),
after a clock-tree repair that stopped at 26 of its 100 iterations, having
mended the endpoint that it works on.

Not done in this run: a copy of ``newton_y`` for each multiplier, as for
``phase[0]``, and a setup repair after routing that resizes cells (it needs
the whole block routed again, about 30 minutes).

Sign-off
--------

See the README for the verdict and every figure of this run. The own
checks all passed: scan shift 8 of 8, reset 14 of 14, mode switch 22 of 22,
clock report (core_clk 329.9 ps at SS and 229.8 ps at FF, skew 69.9 and
56.6 ps; ref_clk 414.6 ps in f1 and 405.8 ps in f2; orx_clk 198.2 ps), SLVT
24.1% of 147,557 cells, floorplan (57.4% of the core L), hop exceptions 16
commands for 8 lockup latches, the final netlist against the global
route's (5,208 flavor swaps, 2 buffers), and the mux gating check after the
command (8 of 8, worst setup +269.3 ps, worst hold +573.9 ps).

``make check-views`` on this run's views, after the sign-off command, failed
on 2 of its items: the f1 and f2 Liberty models at SS give ``s_axis_tready``
315.5 ps of hold slack in the wrapper against 192.3 ps in sign-off, 123.2 ps
apart where the script allows 120 ps (81.0 ps at TT, 57.4 ps at FF). The
LEF check, its planted bad case, the GDS, SPEF, netlist equivalence (142,337
cells proven) and constraint parts passed.
