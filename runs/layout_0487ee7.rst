Layout of the current RTL (stages at 0487ee7)
=============================================

The RTL of b55d5a3 with a copy of the boundary unit's ``newton_y``
(``product_3[34:17]``) for each multiplier (796a4da), the core reset
synchronizer moved to the stream ports' enable register after global
placement (9921067), and a setup repair by cell sizing after detailed
routing (``eco_size``, 0487ee7) was laid out once on 2026-12-29, with the
stage inputs of commit 0487ee7. The build folder was empty at the start.
``make global_route``, ``make detail_route``, then ``make views``, the
views copied to ``views/``, then ``SIGNOFF_RECORD=1 SIGNOFF_CORES=12 make
signoff``. The first start of the stages was stopped during the clock tree
to add the synchronizer move; synthesis, floorplan, power grid and scan
swap were kept, since their inputs had not changed, and the stages from
global placement on ran again. Beside the stages ran ``make function`` (up
to 8 threads, during placement), the unit test of the array and the RTL
simulations, and probes of one to eight threads (the ``eco_size`` probe on
the b55d5a3 database during global and detailed route).

Why these changes
-----------------

The layout at b55d5a3 missed setup at SS by 9.97 ps, from
``u_array_1.u_boundary.product_3[18]`` to ``product_3[30]``: the one
register of ``newton_y`` fed the operand selects of all three multipliers
and the reciprocal store through 95 ps of buffering, and the post-route
flavor swaps had reached every cell of the path (``runs/layout_b55d5a3.rst``).

- Synthesis merges equal registers. A keep attribute on the three copies
  alone was not enough: the first synthesis folded ``product_3[34:17]`` into
  one copy, which then drove the other loads as well (20 ``product_3`` bits
  left in the netlist). ``flow/synth_keep.tcl`` now keeps ``product_3`` too,
  and asserts 95 bits; in the netlist ``product_3[34:17]`` carries the name
  ``newton_y``, beside ``newton_y_copy_1`` to ``_3``.
- Sizing after routing: a probe of ``flow/eco_size.tcl`` on the
  detailed-route database of b55d5a3 took setup at SS from -44.63 to
  -9.91 ps before any flavor swap (349 cells resized, 4.48 um largest move),
  where the swaps alone had ended at -9.97 ps.
- ``make check-views`` failed on the b55d5a3 views at ``s_axis_tready``
  hold at SS (123.2 ps apart, 120 allowed). A probe of that database showed
  the port's late path from ``u_core_reset_sync.u_sync.sync_1`` at
  (132.4, 82.9) um, 128 um and two wire buffers from the gate at
  (4.8, 77.5) um that it shares with ``port_enable_registered``: 608.9 ps
  late against 443.2 ps early at SS. On this run's detailed-route database
  the same probe reads 524.5 ps late (now from ``u_stream_rx.ready``) and
  415.4 ps early.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 166 s
     - 139,433 cells, 22,370 um2; 108 ``newton_y_copy`` flops over both
       boundary units
   * - Floorplan to detailed placement
     - 623 s (repair 387 s, beside ``make function``)
     - frozen outline; both synchronizer stages legalized at x = 3.62 um,
       beside ``port_enable_registered``
   * - Scan stitch
     - 56 s
     - 8 chains of 1,949 and 1,950 flops, 8 lockup latches
   * - Clock tree
     - 811 s
     - worst setup -41.24 ps on the placement estimate, TNS -6,710 ps;
       4,948 hold buffers
   * - Global route
     - 1,979 s
     - no overflow; worst setup -103.79 ps after routing and -80.26 ps
       after repair on the global-route estimate (TNS -31,175 ps); 135
       hold buffers
   * - Detailed route
     - 1,716 s, peak 21.0 GB
     - 0 violations
   * - ``eco_size``
     - 280 s
     - -50.50 ps before, -18.31 ps after on the old parasitics (TNS -6,928
       to -288 ps); 454 cells resized, largest move 5.08 um
   * - ``eco_hold``
     - 108 s
     - in shift at FF, ``u_stream_tx.skid_valid`` -22.39 ps (3 RVT BUFx2,
       +10.81 ps) and ``u_stream_rx.command_opcode[2]`` -4.30 ps (2, +17.70
       ps); no miss at ``ref_clk_out``
   * - ``eco_route``
     - 1,676 s, peak 20.7 GB
     - the whole block routed again, 0 violations
   * - ``eco_vt``
     - 244 s
     - -26.53 ps before the swaps and +9.09 ps after, on the flow's
       extraction; 4,707 cells changed flavor; SLVT 34,923 of 148,951 logic
       cells
   * - ``final``, ``views``
     - 54 s, 305 s
     -

The stages took 8,018 s (2 h 14 min), counting the stages from global
placement on once.

At global route, on the placement estimate (probe of the global-route
database), the worst families start at ``phase_0_copy`` into ``newton_y``
(-38.3 ps), ``product_1`` into ``product_2`` (-36.3 ps), ``operand_d`` into
``product_1`` (-35.2 ps) and at the port ``m_axis_tready`` into
``u_stream_tx.out_data`` (-31.8 ps), where the layout at b55d5a3 had
``operand_x`` into ``product_3`` first (-32.2 ps). The copies moved the
misses off ``newton_y``'s fanout and onto the four registers that now load
the same product bits.

Sign-off
--------

The sign-off command ran from 17:06:47 to 18:57:42 UTC (6,655 s, ``-j 12``)
and ended:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2663 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (53.31, 91.86) in vitreous_dpd; stock blocks have none
   FAIL  slack        53 of 56 items passed, 4060 s
           fail hold/shift/FF: -0.002463 ns (at least 0), s_axis_tdata[59] to u_stream_rx.command_opcode[3]$_DFFE_PP_/D; 1 of 33324 endpoints miss, by 0.002463 ns in all
           fail pending/setup/f1/SS: nothing fails under the pending row vitreous_dpd:slack:setup/f1/SS: remove the row
           fail pending/setup/f2/SS: nothing fails under the pending row vitreous_dpd:slack:setup/f2/SS: remove the row
   FAIL  routing      4 of 5 items passed, 6646 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _048768_ and net1168 at 53.307 91.863 um
   SIGNOFF FAIL vitreous_dpd (not signed off): 26 passed; failed: routing, drc, slack; not applicable: frozen, antenna, levels, faults, record

Setup at SS is met: +9.09 ps in f1 and f2 (+146.5 ps at TT, +207.4 ps at
FF); the setup rows of ``signoff/pending`` are removed. Hold: +0.8 ps at FF
in f1 and f2, +9.4 ps at TT, +20.1 ps at SS; in shift -2.46 ps at FF, +5.0
ps at TT, +13.5 ps at SS. ``crossings`` 8 of 8, ``goals`` 3 of 3 (52,069
um2), ``rebuilt`` 11 of 11, ``electrical`` 19 of 19, ``power`` 4 of 4
(112.7 mW), ``ir`` 2 of 2, and the rest as the README lists. The run wrote
its figures to ``runs/signoff.csv`` (``--record``).

The shift hold miss: on the extraction that ``eco_hold`` reads (the
``eco_size`` database), ``s_axis_tdata[59]`` to ``command_opcode[3]`` had
+18.2 ps; ``eco_hold`` repaired ``skid_valid`` (-22.39 ps) and
``command_opcode[2]`` (-4.30 ps) and left it. ``eco_route`` then routed the
whole block again, the net of ``input156``, which drives this path's AO21,
fell from 14.2 to 7.8 fF, the AO21 from 55.7 to 33.6 ps, and the flow's own
extraction of the routed block reads -2.12 ps, -2.46 ps after ``eco_vt``.
No hold check or repair follows the reroute.

The M3 marker: the deck's M3.S.6 and the router's Corner_Spacing/M3 find
the same corner between nets ``_048768_`` and ``net1168``; ``detail_route``
and ``eco_route`` each reported 0 violations. The shapes were not studied
further.

Own checks in the same ``make signoff``: scan shift 8 of 8 (208 s), reset
14 of 14, mode switch 22 of 22 (netlist 404 s), clock report (core_clk
322.4 ps and skew 72.6 ps at SS, 223.9 and 53.1 ps at FF; ref_clk 389.4 ps
in f1 and 380.6 ps in f2, skew 18.5 ps; orx_clk 176.6 ps, skew 17.6 ps),
SLVT 23.4% of 148,951 cells, hop exceptions 16 commands for 8 lockup
latches, and the mux gating check after the command (8 of 8, worst setup
266.5 ps, worst hold 576.5 ps). ``floorplan`` and ``eco_netlist`` failed
there, with the scripts of 0487ee7, on a sound database: the first counted
``port_enable_registered``, whose SI shares its D net with ``sync_1``'s QN,
as unstitched (15,594 of 15,595), and the second took the resize of a
CKINVDCx8 to an INVx11 for another function. Both scripts were mended at
8cecf91 and pass on this run's final database (chains 15,595 of 15,595
traced, 57.9% of the core L; 4,624 flavor swaps, 454 resizes, 5 buffers),
and ``make check-floorplan-bad`` shows the chain trace failing on a moved
SI pin.

``make check-views`` on this run's views passed: LEF 260 pins, GDS and SPEF
equal, netlists proven equal (143,696 cells), constraints read, and the
Liberty port slacks within 65.2 ps of sign-off (``tap_sel[0]`` hold at SS;
``s_axis_tready`` hold 45.3 ps at TT and 35.6 ps at FF, where the b55d5a3
views had 123.2 ps at SS).
