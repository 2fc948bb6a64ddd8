Release 1.1
===========

Release 1.1 is the result of one ``make signoff`` from a clean clone of
commit 6e8dd8f, with ``build/`` linked to an empty folder, started on
2026-12-27 at 21:21 UTC. Its stages built the database from synthesis to
GDS and the hand-off views in 3 h 15 min (11,711 s, ``runs/stage_times.rst``),
and the sign-off step began at 00:36 UTC on 2026-12-28. The figures below
come from that run alone. ``doc/release_notes.rst`` lists what the release
contains. Release 1.0, the same flow at 8d084e9 before the clock-tree stage
was made to repeat, ended without a verdict when the machine stopped 2 h 36
min into its sign-off step.

**The block is not signed off.** The run ended at 03:51 UTC on 2026-12-28,
6 h 30 min after its start (23,390 s, inside the 6.5 h target by 10 s). The
sign-off command took 3 h 5 min and printed ``SIGNOFF FAIL vitreous_dpd (not
signed off): 26 passed; failed: routing, drc; open: rtl, rebuilt; not
applicable: frozen, antenna, levels, faults``. Every one of the project's own checks
passed, the mux select check among them. The misses:

- ``drc`` **fails** (3 of 4), and ``routing`` **fails** (4 of 6), at one
  place. A minimum-area patch that the detailed router added to net
  ``_091709_`` (M4, x from 132.149 to 132.201 um, y from 59.088 to
  59.112 um) ends 1 nm inside the x range of the M4 enclosure of a power
  grid via at (132.252, 59.130), 6 nm below it. The router's own rules
  Lef58EolKeepOut/M4 and Metal_Spacing/M4 fail once each there, between
  VDD and ``_091709_``, and the kit's rule M4.S.1 (vertical spacing between
  M4, 24 nm) fails twice, in one of the windows that ``drc`` samples
  (``runs/drc_m4_patch.rst``). The patch is already in the detailed route's
  database, whose last iteration reported no violation, and no post-route
  stage reroutes such patches yet. A search of the whole final DEF for
  signal M4 wires and patches under 24 nm from a power via's M4
  enclosure, with any overlap in x, found this shape alone (of 99,829
  shapes against 24,046 enclosures). The pads of signal vias were not
  searched. Release 1.0 passed ``drc`` 3 of 3 on its own sample, and its
  ``routing`` check had not ended.

- ``rebuilt`` **is open** (5 of 11). ``views/`` at 6e8dd8f held the views of
  release 1.0, whose clock tree differs, so the six Liberty models that the
  run rebuilt differ from them in 132 to 263 entries each (for example a
  ``core_rst_n`` hold constraint of 118.34 against 115.04 ps at SS). The LEF
  and the four SDC files are equal. ``views/`` then took this run's views.
  The stages up to global route gave equal databases in two earlier runs
  from empty build folders, and this run read the same global-route figures
  (``runs/repeatability.rst``), so a run at the current commit is expected to
  rebuild the committed views, but detailed route and the later stages have
  not been run twice from one input.
- ``rtl`` stood in ``signoff/pending`` as a ``tool:`` row
  (``runs/rtl_check.rst``). It has failed in each whole sign-off run that
  ended (at 1ca9041 and 57fee7e) and passes 7 of 7 when run alone on the
  final database of release 1.0 (2,377 s). In this run it failed again
  after 11,074 s with the figures of the earlier runs on other databases
  (2,681 of 15,498 registers' next states and 32 of 1,304 macro inputs
  differ). ``equiv`` passes 6 of 6, and the own check ``eco_netlist`` stands
  in: the final netlist differs from the global route's only by 5,230
  threshold-flavor swaps.

Every figure through the SRAMs rests on their typical-only Liberty and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 (6e8dd8f)
     - Check
   * - Setup at SS, f1 and f2
     - 0 ps
     - +3.4 ps (worst ``u_array_0.u_boundary.phase[0]`` to ``product_1[36]``); +111.3 ps at TT, +158.4 ps at FF
     - sign-off ``slack`` 54 of 54
   * - Hold, f1 and f2
     - 0 ps
     - +2.8 ps at FF (``u_array_1.g_cell[0].u_cell.macro_read_address[5]`` into its factor macro), +11.1 ps at TT, +21.4 ps at SS
     - same
   * - Setup and hold, shift
     - 0 ps
     - hold +2.8 ps at FF (the same SRAM address), +11.1 ps at TT, +21.4 ps at SS; setup +1,606.7 ps
     - same
   * - Slew, capacitance and fanout at SS
     - 320 ps
     - no pin over (19 of 19)
     - sign-off ``electrical``
   * - Insertion, core_clk and orx_clk / ref_clk
     - 350 / 420 ps
     - core_clk 323.6 ps (SS) and 223.8 ps (FF), orx_clk 178.8 ps, ref_clk 399.5 ps (f1) and 393.5 ps (f2), extracted
     - ``scripts/clock_report.tcl``
   * - Skew within each domain
     - 80 ps
     - core_clk 66.1 ps (SS) and 46.6 ps (FF), ref_clk 12.4 ps, orx_clk 21.1 ps
     - same script
   * - Global route overflow, router violations
     - 0
     - 0 and 0; the ECO inserted and routed nothing
     - ``global_route``, ``detail_route``, ``eco_hold``
   * - Scan shift through every chain
     - all 8
     - 8 of 8 (1,935 and 1,936 flops)
     - ``sim/run_scan_shift.sh``, Verilator
   * - No unknown control output after reset
     - none
     - 14 of 14
     - ``sim/run_reset_xcheck.sh``, Icarus
   * - Mode switching, shortest ref_clk phase
     - 1,017 ps
     - 22 of 22, no phase under 1,017.25 ps, captures bit-exact (zero-delay cells)
     - ``sim/run_mode_switch.sh``, Verilator
   * - Mux select against both divided clocks, SS and FF
     - 0 ps
     - 8 of 8, worst setup +268.8 ps (f1 SS), worst hold +575.7 ps (f1 FF)
     - ``scripts/check_mux_gating.tcl`` after the sign-off command
   * - Committed views equal the rebuilt ones
     - 11 of 11
     - **5 of 11** (see above)
     - sign-off ``rebuilt``
   * - Views read back
     - pass
     - pass: the LEF's 260 pins equal the database, the GDS and the three SPEF files equal the run's own, the netlist is proven equal to the final one (139,682 cells), the Liberty models' 429 to 439 port slacks a corner lie within 79.0 ps of sign-off's (``s_axis_tready`` hold; the models carry no derate), and the constraints read on the netlist
     - ``make check-views``
   * - SLVT share
     - 25%
     - 23.4% of 144,955 cells
     - ``scripts/vt_share.tcl``
   * - Floorplan and scan targets
     - pass
     - pass; cells and macros fill 56.9% of the core L
     - ``scripts/check_floorplan.tcl``
   * - Timing exceptions
     - written reason, real paths
     - 16 commands for 8 lockup latches each cover paths in f1 and f2
     - ``scripts/check_hop_exceptions.tcl``; sign-off ``exceptions`` 3 of 3
   * - Final netlist against the global route's
     - swaps and buffers only
     - 5,230 flavor swaps, no buffer
     - ``scripts/compare_netlists.py``
   * - Equivalence, rtl, gatesim
     - pass
     - equiv 6 of 6; **rtl 4 of 6**, open on its ``tool:`` row; gatesim 24 of 24
     - sign-off command
   * - lvs, grid, crossings, placement, structure, design, size, parasitics, corners
     - pass
     - lvs 7 of 7, grid 7 of 7, crossings 8 of 8, placement 4 of 4, structure 7 of 7, design 14 of 14, size 2 of 2, parasitics 3 of 3, corners 14 of 14
     - same
   * - macros, drc, mutants
     - pass
     - macros 15 of 15, mutants 2 of 2; **drc 3 of 4**, M4.S.1 twice at (132.20, 59.11) (see above)
     - same
   * - Power and IR drop
     - pass, 3%
     - IR drop 1.49% (VDD) and 1.52% (VSS), 111 mW in the drop analysis, ir 2 of 2, power 4 of 4
     - same
   * - Routing, clocks, sdc, constrained, goals, record
     - pass
     - **routing 4 of 6** (the patch above); clocks 27 of 27, sdc 31 of 31, constrained 26 of 26, goals 3 of 3, record 17 of 17
     - same
   * - Hold buffers
     - 
     - 5,122 (4,874 at the clock tree, 248 at global route), none from the ECO
     - stage logs
   * - Refresh of 16 branches
     - 1,277,951 cycles
     - 1,214,235 cycles with SETTLE at 8,000 (frozen RTL)
     - bench ``test=workload``
   * - Row interval at P = 3
     - 290 cycles
     - 276 cycles, column-step chain 21 cycles (frozen RTL)
     - ``tests/array/run.sh``
   * - Cells
     - about 52,000 (ceiling 104,000)
     - 135,321 synthesized, 144,955 in the final database
     - synthesis and ``scripts/vt_share.tcl``
   * - Bench, coverage
     - all pass
     - bench 17 of 17, coverage 3 of 3
     - sign-off command
   * - ``make signoff`` from a clean checkout
     - 6.5 h
     - 6 h 30 min (23,390 s): stages 3 h 15 min, sign-off step 3 h 15 min
     - ``runs/stage_times.rst``
