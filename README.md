# Vitreous-DPD

Vitreous-DPD estimates the predistortion coefficients of 16 transmit branches
of a 64T64R radio SoC from one time-shared feedback receiver. It captures each
branch's reference tap and the receiver's observation, forms 16 complex basis
terms per sample, folds the rows into a triangular factor in one of two
Givens arrays and solves the factor by back-substitution. Configuration,
commands and coefficients travel as packets on two 64-bit AXI4-Stream ports.
The block is one flat level, `vitreous_dpd`, in ASAP7 at 983.04 MHz
(1017.25 ps), with ten SRAM macros on an L-shaped outline.

![Placed design, density by bin, run first placement](runs/first_placement.png)

**Status: not signed off.** The RTL is frozen at commit 396b706 (outline W
322.70 um, H 161.35 um, bounding box 52,068 um2). The flow has run through
global route, and detailed route was in its third iteration, with 6,665
violations left, when this README was written (`runs/detail_route.rst`). The databases and the figures
below come from the scripts of commit 464167a and the runs named in each
row, except the scan stitch of the routed database, which ran before commit
a675eda made the chains end on reset flops, and the router's thread count
(12 in that run, 8 now).
The whole sign-off run (`make signoff`) has not yet been made, so
`signoff/pending` lists the misses measured so far and every check not yet
run. Every figure through
the SRAMs rests on their typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, f1 and f2 | 0 ps | -72.1 ps (TNS -17,611 ps), implementation constraints, global-route parasitics | global route (`runs/global_route.rst`) |
| Hold at SS and FF, all modes | 0 ps | -6.7 ps (one endpoint), implementation constraints, global-route parasitics | global route |
| Setup at SS, shift | 0 ps | +1486.5 ps, placed, ideal clocks | first placement (`runs/first_placement.rst`) |
| Skew within each domain | 80 ps | core_clk 80.2 ps (SS), ref_clk 11.3 ps, orx_clk 7.0 ps | clock tree, second run (`runs/clock_tree.rst`) |
| Insertion, core_clk and orx_clk / ref_clk | 350 / 420 ps | core_clk 510.7 ps (SS) and 335.5 ps (FF), orx_clk 189.3 ps, ref_clk 428.3 ps (SS, f1) | clock tree, second run |
| SLVT share | 25% | 20.6% after the clock tree | clock tree, second run |
| Starting utilization of the L | 54% | 53.9% (W 322.70 um, H 161.35 um) | floorplan of first placement |
| Static IR drop per rail | 3% | not measured: needs the final database | |
| Mode switching, shortest ref_clk phase | 1,017 ps | 1,017.250 ps over 36,498 phases, next capture bit-exact, on RTL and on the stitched netlist (149 min in Icarus) | `sim/run_mode_switch.sh` |
| Scan shift through every chain | all 8 | 8 of 8 on the stitched netlist (1,935 and 1,936 flops) | `sim/run_scan_shift.sh` |
| No unknown control output after reset | none | 14 of 14 on the stitched netlist with chains ending on reset flops | `sim/run_reset_xcheck.sh` |
| Refresh of 16 branches | 1,277,951 cycles | 1,214,234 cycles with SETTLE at 8,000 | bench `test=workload` under `signoff run --only bench` |
| Row interval at P = 3 | 290 cycles | 276 cycles, column-step chain 21 cycles | `tests/array/run.sh` |
| Cells | about 52,000 (ceiling 104,000) | 135,331 synthesized, 155,083 after the clock tree | synthesis (`runs/synthesis_arithmetic.rst`) |
| Bench, coverage, mutants | all pass | pass: 12 runs in 23.2 s, lines 99.3%, branches 98.5%, mutants 28 of 30 and 20 of 20 caught (bars 26 and 14) | `signoff run --only lock,design,bench,coverage,mutants` |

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
- Constraints for f1, f2 and shift, with the scan hops between functional
  clocks excepted in `constraints/vitreous_dpd_scan_hops.sdc`.
- Scan stitching, clock trees and global route with no overflow.
- The scan shift, four-state reset and mode-switch simulations on the
  stitched netlist, each seen to fail on a planted fault.
- Structure and crossings pass on the global-route database, and gatesim
  passes every run on the synthesized netlist.

Open (`signoff/pending` has a row for each measured miss):

- The full `make signoff` run. Detailed route, fill, GDS and the sign-off
  command with every check have not yet completed, and no run has started
  from a clean checkout. The routed database in progress was built before
  the scan chains were made to end on reset flops, so it will still show
  `scan_out` unknown after reset; the next pass from the scan stitch onward
  carries the fix.
- Setup misses by 72 ps at global route on the products and accumulators of
  the rotation cells and boundary units, which missed by 4.9 ps with ideal
  clocks.
- core_clk insertion is 161 ps over its limit at the slow corner and its skew
  0.2 ps over, and ref_clk insertion 8 ps over. The core_clk pin sits at
  x = 37 um, far from the middle of the registers, and the gated array trees
  are seven buffers deep.
- In shift, scan_clk reaches the orx_clk tree 250 ps before the core_clk
  tree, and hold repair pays for it with buffers on the observation
  crossings. A delayed scan_clk leg into the orx_clk and ref_clk test muxes
  would remove the cause.
- Size. Synthesis gives 135,331 cells against the estimate of about 52,000,
  and the chains hold 1,935 flops each against the plan's 1,100. Most of the
  excess is the registers that the architecture asks for (two row sets and
  (c, s) queues in every cell, two diagonal and reciprocal sets in every
  boundary unit) and the multipliers. P = 3 stays, as the nearer of the two
  sizes.
- The macros have no power rings: rings broke the grid into islands, and the
  core straps now run over the macros. IR drop has not been analysed.
- The factor keeps no fraction bits, so high-order coefficients of signals
  far below full scale carry errors of several percent (see the
  specification, Basis terms).
- Two mutants of the current draw survive, and both were shown by proof to
  change no output (the clock mux's own reset, bit 35 of a basis product).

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
took 149 minutes in Icarus. `make report-layout` draws the routed layout.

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
