# Vitreous-DPD

Vitreous-DPD estimates the predistortion coefficients of 16 transmit branches
of a 64T64R radio SoC from one time-shared feedback receiver. It captures each
branch's reference tap and the receiver's observation, forms 16 complex basis
terms per sample, folds the rows into a triangular factor in one of two
Givens arrays and solves the factor by back-substitution. Configuration,
commands and coefficients travel as packets on two 64-bit AXI4-Stream ports.
The block is one flat level, `vitreous_dpd`, in ASAP7 at 983.04 MHz
(1017.25 ps), with ten SRAM macros on an L-shaped outline.

![Routed design, signal and clock wires over the cells, run make final of commit c4c651a](runs/final_layout.png)

**Status: not signed off.** The RTL is frozen at commit 396b706 (outline W
322.70 um, H 161.35 um, bounding box 52,068 um2). `make final` at commit
c4c651a built the scan-leg clock tree (commit 421b147) through detailed route
and the final stage to GDS, and the sign-off command ran every check once on
that final database (`runs/scan_leg_pass.rst`, written to
`runs/signoff.csv`): 25 checks pass, among them routing, drc, lvs, clocks,
power, IR drop, rtl, equivalence and gatesim. Open are setup at the slow
corner (-28.4 ps), `ref_clk_out` hold in shift (-22.9 ps at the fast
corner) and three slew pins (368 ps against 320); the exceptions check is
open as a `tool:` row, with the project's own check standing in; core_clk
insertion misses in the project's own check. For that run F1 and F2 left
out the scan-hop file, which then proved to be needed: they read it again
since (commit dd2fcaa). The figures below come from that database unless a
row says otherwise. A whole `make signoff` from a clean checkout has not
been made. Every figure through the SRAMs rests on their typical-only
Liberty and is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, f1 and f2 | 0 ps | -28.4 ps, 160 of 31,720 endpoints (TNS -1,672 ps), extracted | whole sign-off run on the c4c651a final database (`runs/scan_leg_pass.rst`) |
| Hold, f1 and f2 | 0 ps | +14.8 ps (SS), +5.1 ps (FF), with the scan-hop file | `scripts/clock_report.tcl` on the c4c651a final database (same record) |
| Setup and hold, shift | 0 ps | hold at `ref_clk_out`: passes at SS, -5.5 ps (TT), -22.9 ps (FF); every other shift path passes | whole sign-off run on the c4c651a final database |
| Clock slew | 60 ps | 51.7 ps worst (TT) | same run |
| Slew at SS | 320 ps | 3 pins over, worst 367.8 ps (one net) | same run |
| Router violations | 0 | 0 after eight iterations (6,458 s) | detailed route of `make final` at c4c651a (`runs/scan_leg_pass.rst`) |
| Skew within each domain | 80 ps | core_clk 80.0 ps (SS), ref_clk 13.7 ps, orx_clk 6.6 ps | `scripts/clock_report.tcl` on the c4c651a final database |
| Insertion, core_clk and orx_clk / ref_clk | 350 / 420 ps | core_clk 466.1 ps (SS) and 304.9 ps (FF), orx_clk 175.0 ps, ref_clk 372.0 ps (SS, f1) | same script and database |
| SLVT share | 25% | 21.5% of 155,570 cells | `scripts/vt_share.tcl` on the c4c651a final database |
| Utilization of the L, final | | 58.4% (cells 19,224 um2 and macros 5,899 um2 in the 43,026 um2 core) | `scripts/check_floorplan.tcl` on the c4c651a final database |
| Starting utilization of the L | 54% | 53.9% (W 322.70 um, H 161.35 um) | floorplan of first placement |
| Static IR drop per rail | 3% | 1.487% (VDD), 1.519% (VSS), SRAMs at 3.0, 2.0 and 2.5 mW, ideal supplies at the M7 pins | whole sign-off run on the c4c651a final database |
| Power at TT on the workload | | 114.5 mW (macros 66.4 mW, clock 15.4 mW, leakage 1.6 mW) | same run |
| drc and routing checks of the command | none judged | drc 3 of 3 items pass (markers in rules that stock blocks break too are not judged); routing 0 violations, 0 opens, 0 shorts | same run |
| Scan-hop exceptions cover paths | every clock pair | 2 to 4 hold and max-delay paths for each of the four pairs, in f1 and f2 | `scripts/check_hop_exceptions.tcl` on the c4c651a final database |
| Mode switching, shortest ref_clk phase | 1,017 ps | 1,017.250 ps over 36,498 phases at the mux and at `ref_clk_out`, next capture bit-exact, on the c4c651a final netlist (9,340 s in Icarus) | `sim/run_mode_switch.sh` (`runs/scan_leg_pass.rst`) |
| Scan shift through every chain | all 8 | 8 of 8 on the c4c651a final netlist (1,935 and 1,936 flops) | `sim/run_scan_shift.sh` (same record) |
| No unknown control output after reset | none | 14 of 14 on the c4c651a final netlist | `sim/run_reset_xcheck.sh` (same record) |
| Netlist equal to the synthesized one | proved | equiv 6 of 6 items; structure 7 of 7 and crossings 8 of 8; rtl 7 of 7, of which 780 of 47,949 compare points rest on 20,000 random cycles and are not proved | whole sign-off run on the c4c651a final database |
| Bench on the netlists | all pass | gatesim 24 of 24 items on the synthesized and final netlists | same run |
| Refresh of 16 branches | 1,277,951 cycles | 1,214,235 cycles with SETTLE at 8,000 | bench `test=workload` in the same run |
| Row interval at P = 3 | 290 cycles | 276 cycles, column-step chain 21 cycles | `tests/array/run.sh` |
| Cells | about 52,000 (ceiling 104,000) | 135,321 synthesized, 155,570 placed in the final database | same run |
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
  with no hold check (`constraints/vitreous_dpd_scan_hops.sdc`), read in f1,
  f2 and the implementation; `scripts/check_hop_exceptions.tcl` shows each
  of its clock pairs covering paths.
- Every stage to GDS: scan stitching, clock trees with delayed scan_clk legs
  into the ref_clk and orx_clk test muxes, global route with no overflow,
  detailed route with no router violation, fill and GDS, and the hand-off
  views (`make views`: SPEF, abstract LEF, Liberty for f1 and f2 at each
  corner, netlist, GDS, constraints; last run on the b93bcad database).
- The scan shift, four-state reset and mode-switch simulations pass on the
  c4c651a final netlist; each was seen to fail on a planted fault in earlier
  runs.
- On the c4c651a final database the whole sign-off run passes 25 checks:
  size, equivalence, rtl, structure, crossings, gatesim, bench, coverage,
  mutants, placement, macros, grid, routing, drc, lvs, power, IR drop
  (1.487% and 1.519%), corners, parasitics, clocks, sdc, constrained,
  goals, lock and design. SLVT share, skew and the floorplan and scan
  targets pass there too.

Open (`signoff/pending` has a row for each miss):

- Setup misses by 28.4 ps at the slow corner in f1 and f2 (160 endpoints).
  The worst path is about 30 cells of carry logic inside a boundary unit's
  product register, launched 57 ps later on the array_0 clock tree than it
  is captured. The ECO stage (five more buffers on the ref_clk scan leg,
  SDFHx2 for the SDFHx1 flops that start failing paths, then repair on
  extracted wires) takes this database from -28.4 to -9.7 ps on its own
  extraction and repairs the slew pins, but its router was ended twice by
  the kernel for want of memory (49 GB in its first iteration with the
  machine to itself, in the session that also held the timer). Split into
  `make eco_repair` and `make eco`, the routing part in a session of its
  own read the guides of every net and set out to route the whole block
  again (47 GB and 1.6 million violations at 30% of its first iteration),
  so it was stopped. No form of the stage routes on this machine yet, and
  it is not ahead of `final`.
- In shift, `ref_clk_out` misses output hold by 5.5 ps (TT) and 22.9 ps
  (FF): the scan_clk leg of 13 buffers still leaves the port a little ahead
  of the mean scan_clk arrival at the registers. The ECO stage's five more
  buffers on that leg are meant to close it.
- Three pins on one net see 368 ps of slew at the slow corner against 320.
- exceptions (`tool:` row): the command counts the eight scan-hop commands
  as matching no path, yet they do (without them four hops miss hold by up
  to 220 ps); `scripts/check_hop_exceptions.tcl` stands in.
- core_clk insertion is 466 ps at the slow corner against 350 ps, with
  skew at 80.0 ps. The core_clk pin sits at x = 37 um, far from the middle
  of the registers, the gated array trees are seven buffers deep, and the
  tree builder puts six delay buffers ahead of the ungated registers to
  balance them.
- A whole `make signoff` from a clean checkout has not been run: the stages
  to GDS take about seven hours and the sign-off run about two more.
- The clock-tree stage's net names for the scan_clk leg buffers equal the
  buffers' names, which Verilog refuses; the final stage renames the 26
  nets (`flow/finish.tcl`), and the clock-tree stage keeps the clash until
  it is next changed.
- The clock-tree stage inserts 13,663 hold buffers with the delayed scan_clk
  legs (about 14,600 before): most on ordinary scan hops, 40 to 45 ps short
  at the fast corner, and on the observation crossings with test_mode high
  and scan_en free. Global route adds 1,204 (`runs/scan_leg_trial.rst`).
- Size. Synthesis of the frozen RTL at `ROTATION_CELLS` = 3 gives 135,321
  standard cells (135,331 with the ten macros, `build/synth/synth_stat.txt`)
  against the estimate of about 52,000. Its 15,482 flops make eight scan
  chains of 1,935 or 1,936, the specification's chain length. Most of the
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
the SLVT share (`scripts/vt_share.tcl`), the utilization of the L
(`scripts/check_floorplan.tcl`) and the coverage of the scan-hop exceptions
(`scripts/check_hop_exceptions.tcl`, `make hop-exceptions`), which stands in
for the command's exceptions check. Each writes its log and status to
`build/signoff_checks/`, and the script fails unless all pass and the command
says SIGNOFF PASS. It takes several hours: the mode-switch netlist run alone
took 146 and 156 minutes in Icarus on the last two final netlists.
`make eco_repair` lengthens the ref_clk scan leg, upsizes the flops that
start failing setup paths and repairs the routed database on extracted
wires; `make eco` then routes in a session of its own, which so far routes
the whole block again and runs out of memory (`runs/scan_leg_pass.rst`).
Neither is yet a step of `make final`. `make report-layout` draws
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
