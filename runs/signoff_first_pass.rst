First sign-off of the routed block
==================================

The sign-off command ran on the final database of ``make final`` (commit
b93bcad; the final netlist is the global-route netlist byte for byte) in
three parts, each with its own ``--out``, because a single run of every
check could not finish inside the working session:

- ``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 8``
  (build/signoff/final_timing)
- ``--only size,equiv,rtl,gatesim -j 3`` (build/signoff/final_logic)
- ``--only placement,macros,grid,routing,antenna,power,ir,drc,lvs -j 6``
  (build/signoff/final_layout)

The structure and crossings checks ran on the global-route database, whose
netlist is the final one (``--only size,equiv,rtl,structure,crossings,gatesim``,
of which rtl and gatesim were stopped to leave memory to the router): size
2 of 2, structure 7 of 7, crossings 8 of 8 and equiv 6 of 6 passed.

Worst slack by mode and corner
------------------------------

From each session's ``sta.tsv`` (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - f1
     - -0.0506
     - 0.0040
     - 0.1195
     - 0.0044
     - 0.1878
     - 0.0041
   * - f2
     - -0.0506
     - 0.0040
     - 0.1195
     - 0.0044
     - 0.1878
     - 0.0041
   * - shift
     - 1.9509
     - -0.2262
     - 1.8973
     - -0.1831
     - 1.8689
     - -0.1596

The command's own lines (equiv's only failing item is a pending row left
for a check that then passed; the row is removed):

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 2206 s
         fail slew/f1/SS: 89 pins over; worst _150709_/B 0.3709 ns (at most 0.32), _148701_/B 0.3705 ns (at most 0.32)
   OPEN  slack        46 of 54 items passed, 2215 s
         fail setup/f1/SS: -0.050599 ns (at least 0), u_array_1.u_boundary.operand_x[0]$_DFFE_PP_/QN to u_array_1.u_boundary.product_3[35]$_DFFE_PP_/D; 223 of 31712 endpoints miss, by 3.143 ns in all
         fail output_hold/shift/SS: -0.22617 ns (at least 0), scan_clk to ref_clk_out; 1 of 80 endpoints miss, by 0.2262 ns in all
         fail hold/shift/SS: -0.015798 ns (at least 0), scan_in[6] to u_array_1.g_cell[0].u_cell.macro_read_enable$_SDFF_PP0_/SI; 1 of 31720 endpoints miss, by 0.0158 ns in all
   PASS  size         2 of 2 items passed, 80 s
   FAIL  equiv        6 of 7 items passed, 641 s
         fail pending/*: nothing fails under the pending row vitreous_dpd:equiv:*: remove the row

Setup, f1 and f2 at SS
----------------------

Setup improved from -74.2 ps at global route to -50.6 ps with extracted
parasitics; 223 endpoints miss. The worst paths start at the boundary
units' operand registers and end on their product registers:

.. code-block:: text

   0.4316 ^ u_array_1.u_boundary.operand_x[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   6   21.1488    0.2748    0.1650    0.5967 ^ u_array_1.u_boundary.operand_x[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...  29 cells of the 18-bit product ...
   1.4019 ^ u_array_1.u_boundary.product_3[35]$_DFFE_PP_/D
   1.3513   data required time
   -0.0506  slack (VIOLATED)

The operand flop drives six gates and 21 fF with a slew of 275 ps, so its
clock-to-output is 165 ps, a sixth of the period. The flow's repair keeps
``SDF*`` cells out of its choices, so it never sizes a scan flop up
(SDFHx2 to SDFHx4); the next pass should let repair size them, or buffer
the operand fan-out in the RTL's register stage.

Slew, SS, all modes
-------------------

89 pins are over the 320 ps limit, up to 371 ps; the worst net,
``_081739_``, is driven by an AO32x1 into four NOR2 gates. The limits held
with the flow's global-route estimates and not with extracted wires: repair
of the design needs a slew margin, or a last repair on the routed database.

Shift
-----

``ref_clk_out`` misses output hold by 226 ps at SS: it leaves the ref_clk
tree at its root, which scan_clk drives in shift, about 200 ps before the
mean scan_clk arrival at the registers, against which the limits count
every port in shift. Commit 7fdf39a tried timing the port as a forwarded
clock in shift; the constrained check, whose shift session read that file,
then found the port without an output delay (``endpoints/shift``), which
the limits give every port in shift, so commit 604189f took it back. A
port tapped lower in the ref_clk tree would remove the cause.
``scan_in[6]`` misses hold by 15.8 ps at SS into one scan flop of the
first rotation cell, and by 8.4 ps at FF.

Other checks
------------

.. code-block:: text

   OPEN  clocks       24 of 27 items passed, 4630 s
         fail slew/f1/TT: 86.071 ps (at most 60), u_clock_reset.u_divider.count[0]$_SDFF_PP0_/CLK; 2 of 15494 pins over
   OPEN  constrained  22 of 26 items passed, 4629 s
         fail crossings/f1: core_clk to orx_clk: no bound on the paths to u_clock_reset.u_orx_reset_sync.u_sync.sync_0$_DFF_P_/SI, u_obs_capture.u_fifo.storage[5][0]$_DFFE_PP_/SI; orx_clk to core_clk: no bound on the paths to u_array_1.u_sequencer.slot_of[1]$_DFFE_PP_/SI, u_obs_capture.odd_sample[29]$_DFFE_PP_/SI
   OPEN  exceptions   1 of 3 items passed, 4627 s
         fail paths: 1 of 23 exceptions match no path in any mode: set_false_path at constraints/vitreous_dpd_scan_hops.sdc:26 ...
   FAIL  gatesim      24 of 25 items passed, 3667 s
   FAIL  lvs          7 of 8 items passed, 768 s
   FAIL  grid         7 of 8 items passed, 414 s
   FAIL  antenna      0 of 1 items passed, 148 s
   PASS  placement    4 of 4 items passed, 310 s
   PASS  macros       15 of 15 items passed, 1723 s
   FAIL  rtl          7 of 8 items passed, 4330 s

For rtl, gatesim, lvs, grid and antenna the only failing item is a pending row
for a check that then passed (``nothing fails under the pending row``); the
rows are removed. The divider flops' tap buffer stands beside the core_clk
test mux, away from the two flops, hence their clock slew. The scan hops
through lockup latches are false paths in f1 and f2, and the constrained
check wants every path between clocks bounded; one of the six false paths
that the loop makes, one per pair of functional clocks, matches no path.

The project's own checks on the final database: ``scripts/clock_report.tcl``
(core_clk insertion 464.6 ps at SS against 350, skew 77.8 ps; ref_clk
386.8 ps; orx_clk 174.4 ps; every figure at FF within its limit),
``scripts/vt_share.tcl`` (SLVT 21.4% of 157,114 cells) and
``scripts/check_floorplan.tcl`` at the final stage (pass, utilization of
the L 58.6% after repair), after the scan part of that check was made to
trace enables through repair buffers (commit a33141c).

The routing, power, ir and drc checks had not ended when this record
was written, about 50 minutes into their run. The 38 drc windows that had
finished held about 22,000 markers in their reports, mostly via-enclosure
rules (V4.M5.AUX.2, V6.M7.AUX.2, V2.M3.AUX.2), LIG.S.4-5 and M4.S.5. The
command counts only the rules that stock blocks don't break, so how many of
these stand has not been judged.

Hold cost of the scan_clk skew
------------------------------

The observation FIFO's read path in f1 shows what the hold repair on test
paths costs: 24 BUFx2 hold buffers between ``storage[5][20]`` and
``read_data[20]``, because in test mode scan_clk reaches the orx_clk tree
about 250 ps before the core_clk tree. The path still meets its one-period
bound (0.19 ns of slack), but the 14,586 hold buffers of the clock-tree
stage come mostly from this skew.
