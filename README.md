# Vitreous-DPD

Vitreous-DPD estimates the predistortion coefficients of 16 transmit branches
of a 64T64R radio SoC from one time-shared feedback receiver. It captures each
branch's reference tap and the receiver's observation, forms 16 complex basis
terms per sample, folds the rows into a triangular factor in one of two
Givens arrays and solves the factor by back-substitution. Configuration,
commands and coefficients travel as packets on two 64-bit AXI4-Stream ports.
The block is one flat level, `vitreous_dpd`, in ASAP7 at 983.04 MHz
(1017.25 ps), with ten SRAM macros on an L-shaped outline.

![Routed design, signal and clock wires over the cells, run make final of commit ec528c1](runs/final_layout.png)

**Status: not signed off.** The RTL is frozen at commit 396b706 (outline W
322.70 um, H 161.35 um, bounding box 52,068 um2). `make final` from commit
ec528c1 built every stage to GDS, and the sign-off command ran every check
once on that final database, with the committed constraints unchanged
through the run (`runs/signoff_bounded_hops.rst`, written to
`runs/signoff.csv`): 24 checks pass, among them routing, drc, lvs, power,
IR drop, rtl, equivalence, gatesim and the corners check, and slew and
clock slew now pass too. Setup at the slow corner (-30.4 ps), hold of
`ref_clk_out` in shift (-228 ps) and of one input in shift (-2.5 ps), and
the count of the scan-hop exceptions stay open, as does core_clk insertion
in the project's own check. The figures below come from that database
unless a row says otherwise. The flow has one change since (commit 421b147:
delayed scan_clk legs into the ref_clk and orx_clk test muxes, and
`ref_clk_out` on a ref_clk leaf), run through global route only
(`runs/scan_leg_trial.rst`). A whole `make signoff` from a clean checkout
has not been made. Every figure through the SRAMs rests on their
typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, f1 and f2 | 0 ps | -30.4 ps, 187 of 31,720 endpoints (TNS -2,227 ps), extracted; TT +126.6 ps, FF +191.7 ps | whole sign-off run on the ec528c1 final database (`runs/signoff_bounded_hops.rst`) |
| Hold, f1 and f2 | 0 ps | +13.0 ps (SS), +9.0 ps (TT), +6.6 ps (FF) | same run |
| Setup and hold, shift | 0 ps | setup +1,871 ps; hold -228 ps (SS), -185 ps (TT), -161 ps (FF) at `ref_clk_out`, -2.5 ps (FF) at `s_axis_tdata[62]` | same run |
| Clock slew | 60 ps | 56.9 ps worst (TT) | same run |
| Slew at SS | 320 ps | no pin over (electrical passes) | same run |
| Router violations | 0 | 0 after nine iterations (1 h 36 min) | detailed route of ec528c1 (`runs/detail_route.rst`) |
| Skew within each domain | 80 ps | core_clk 77.2 ps (SS), ref_clk 10.2 ps, orx_clk 6.7 ps | `scripts/clock_report.tcl` on the ec528c1 final database (`runs/signoff_bounded_hops.rst`) |
| Insertion, core_clk and orx_clk / ref_clk | 350 / 420 ps | core_clk 466.0 ps (SS) and 304.6 ps (FF), orx_clk 178.3 ps, ref_clk 384.1 ps (SS, f1) | same script and database |
| SLVT share | 25% | 21.1% of 157,283 cells | `scripts/vt_share.tcl` on the ec528c1 final database |
| Utilization of the L, final | | 58.7% (cells 19,349 um2 and macros 5,899 um2 in the 43,026 um2 core) | `scripts/check_floorplan.tcl` on the ec528c1 final database |
| Starting utilization of the L | 54% | 53.9% (W 322.70 um, H 161.35 um) | floorplan of first placement |
| Static IR drop per rail | 3% | 1.487% (VDD), 1.519% (VSS), SRAMs at 3.0, 2.0 and 2.5 mW, ideal supplies at the M7 pins | whole sign-off run on the ec528c1 final database |
| Power at TT on the workload | | 114.6 mW (macros 66.4 mW, clock 15.4 mW, leakage 1.6 mW) | same run |
| drc and routing checks of the command | none judged | none judged (46,568 markers in 15 rules that stock blocks break too are not judged); routing 0 markers | same run |
| Mode switching, shortest ref_clk phase | 1,017 ps | 1,017.250 ps over 36,498 phases at the mux and at `ref_clk_out`, next capture bit-exact, on the ec528c1 final netlist (8,759 s in Icarus) | `sim/run_mode_switch.sh` (`runs/final_netlist_simulations.rst`) |
| Scan shift through every chain | all 8 | 8 of 8 on the ec528c1 final netlist (1,935 and 1,936 flops) | `sim/run_scan_shift.sh` (same record) |
| No unknown control output after reset | none | 14 of 14 on the ec528c1 final netlist | `sim/run_reset_xcheck.sh` (same record) |
| Netlist equal to the synthesized one | proved | equiv 6 of 6 items; structure 7 of 7 and crossings 8 of 8; rtl 7 of 7, of which 780 of 47,949 compare points rest on 20,000 random cycles and are not proved | whole sign-off run on the ec528c1 final database |
| Bench on the netlists | all pass | gatesim 24 of 24 items on the synthesized and final netlists | same run |
| Refresh of 16 branches | 1,277,951 cycles | 1,214,235 cycles with SETTLE at 8,000 | bench `test=workload` in the same run |
| Row interval at P = 3 | 290 cycles | 276 cycles, column-step chain 21 cycles | `tests/array/run.sh` |
| Cells | about 52,000 (ceiling 104,000) | 135,321 synthesized, 157,283 placed in the final database | same run |
| Bench, coverage, mutants | all pass | lines 99.3%, branches 98.5%, mutants 28 of 30 and 20 of 20 caught (bars 26 and 14) | same run |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`)
  and the design review table (`doc/design_review.rst`), which also carries the
  cases of a second review (S1 to S4).
- The bit-exact reference model and eleven committed cases, checked against
  a floating-point solve.
- The whole RTL at `ROTATION_CELLS` = 3, frozen at 396b706, with its unit
  tests and the top-level bench, whose twelve runs pass on RTL and agree with
  the reference model on every case. Coverage and mutants run in CI.
- Constraints for f1, f2 and shift, every exception with its reason. The
  scan hops between functional clocks are bounded by their launching period
  with no hold check (`constraints/vitreous_dpd_scan_hops.sdc`).
- Every stage to GDS: scan stitching, clock trees, global route with no
  overflow, detailed route with no router violation, fill and GDS, and the
  hand-off views (`make views`: SPEF, abstract LEF, Liberty for f1 and f2 at
  each corner, netlist, GDS, constraints; last run on the b93bcad database).
- The scan shift, four-state reset and mode-switch simulations pass on the
  ec528c1 final netlist; each was seen to fail on a planted fault in earlier
  runs.
- On the ec528c1 final database the whole sign-off run passes 24 checks:
  size, equivalence, rtl, structure, crossings, gatesim, bench, coverage,
  mutants, placement, macros, grid, routing, drc, lvs, power, IR drop
  (1.487% and 1.519%), corners, parasitics, sdc, constrained, goals, lock
  and design. Slew and clock slew, which failed on the b93bcad database,
  now pass. SLVT share, skew and the floorplan and scan targets pass there
  too.

Open (`signoff/pending` has a row for each miss):

- Setup misses by 30.4 ps at the slow corner in f1 and f2 (187 endpoints),
  on the boundary units' products: their SDFHx1 operand flops drive 17.9 fF
  at 229 ps of slew, and repair did not size them up although the flow
  allows it. The ECO stage (`make eco`, repair on extracted wires) took the
  b93bcad database from -58.6 to -23.8 ps on its own extraction, but its
  router needs the machine to itself and has not yet finished a run
  (`runs/eco_trial.rst`), so it is not ahead of `final`.
- In shift, `ref_clk_out` misses output hold by 228 ps at the slow corner:
  the port leaves the ref_clk tree two buffers below its test mux, while the
  mean scan_clk arrival at the registers, which its output budget counts
  from, is 507.7 ps. The clock-tree stage now delays the scan_clk legs into
  the ref_clk and orx_clk test muxes by thirteen buffers and drives the port
  from a ref_clk leaf (commit 421b147). That was built through global route
  only (`runs/scan_leg_trial.rst`): a probe at one corner then gave the port
  -7.4 ps (slow) and -31.0 ps (fast) against -247 and -167 ps before, on
  placement estimates; the routed figure at sign-off is still to come.
  `s_axis_tdata[62]` misses hold in shift by 2.5 ps at the fast corner.
- exceptions: the command counts the eight scan-hop commands as matching no
  path in any mode; the cause is not yet found.
- core_clk insertion is 466 ps at the slow corner against 350 ps. The
  core_clk pin sits at x = 37 um, far from the middle of the registers, the
  gated array trees are seven buffers deep, and the tree builder puts six
  delay buffers ahead of the ungated registers to balance them.
- A whole `make signoff` from a clean checkout has not been run: the stages
  to GDS take about seven hours and the sign-off run about two more.
- The clock-tree stage inserts about 14,600 hold buffers: most on ordinary
  scan hops, 40 to 45 ps short at the fast corner, and the worst (up to 24
  in a row) on the observation crossings with test_mode high and scan_en
  free, where scan_clk reached the orx_clk tree about 300 ps before the
  core_clk registers. With the delayed scan_clk legs the clock-tree stage
  inserted 13,663 and global route 1,204 (`runs/scan_leg_trial.rst`).
- Size. Synthesis gives 135,321 cells against the estimate of about 52,000,
  and the chains hold 1,935 flops each against the plan's 1,100. Most of the
  excess is the registers that the architecture asks for (two row sets and
  (c, s) queues in every cell, two diagonal and reciprocal sets in every
  boundary unit) and the multipliers. P = 3 stays, as the nearer of the two
  sizes.
- The macros have no power rings: rings broke the grid into islands, and the
  core straps now run over the macros.
- The factor keeps no fraction bits, so high-order coefficients of signals
  far below full scale carry errors of several percent (see the
  specification, Basis terms).
- Two mutants of the current draw survive, and both were shown by proof to
  change no output (the clock mux's own reset, bit 35 of a basis product).
- The mode-switch netlist simulation uses zero-delay cells, so it shows the
  mux logic free of short phases, not glitches from cell delays.

## Building and testing

You need the tools of the chip machine on `PATH`: `signoff` (the sign-off
command, which judges every check and is the only source of SIGNOFF PASS),
OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy, and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It runs the reference model's self-test, every unit test, the sign-off
command's function checks (`lock`, `design`, `bench`, `coverage`, `mutants`),
the four-state reset simulation and the mode-switch simulation on RTL, the
flow from synthesis through global placement with its constraint, macro and
supply checks, `signoff run --early` on the placed database, and the
floorplan and scan target check. `make place` builds through detailed
placement and `make report-place` writes the placed timing by mode. Every
stage writes its database under `build/` and runs again only when the
content of its inputs changes.

`make signoff` builds every stage to GDS (`build/final/`) and runs
`scripts/signoff.sh`: the sign-off command with every check in f1, f2 and
shift at the slow and fast corners, then the block's own checks on the final
database and netlist. Those are the scan shift through every chain, the
four-state reset simulation, the mode-switch netlist simulation, the clock
insertion and skew by domain, mode and corner (`scripts/clock_report.tcl`),
the SLVT share (`scripts/vt_share.tcl`) and the utilization of the L
(`scripts/check_floorplan.tcl`). Each writes its log and status to
`build/signoff_checks/`, and the script fails unless all pass and the command
says SIGNOFF PASS. It takes several hours: the mode-switch netlist run alone
took 137 and 146 minutes in Icarus on the last two final netlists. `make eco` repairs the
routed database on extracted wires and routes the touched nets again; it is
not yet a step of `make final`. `make report-layout` draws
the routed layout, and `make views` writes the hand-off views to
`build/views/`.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, unit boundaries, design review |
| `rtl/` | The RTL, one module per file |
| `models/` | Simulation model of the two-port macro |
| `model/` | Bit-exact reference model in Python and the case generator |
| `tb/` | Self-checking top-level testbench and its pending list |
| `tests/` | Unit tests by unit, committed cases in `tests/cases/` |
| `sim/` | Four-state reset, mode-switch and scan shift simulations |
| `constraints/` | SDC for f1, f2, shift and the implementation |
| `flow/` | Synthesis and implementation stages |
| `scripts/` | Floorplan, clock and Vt checks |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `runs/` | Run table, run records, layout picture |
