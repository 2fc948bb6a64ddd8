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

**Status: not signed off.** The design is placed, not yet given a clock tree
or routed, so the sign-off command has not been run whole. The figures below
come from commit d30bc3e (RTL unchanged since ad67fe7) and the runs named in
each row. Placed timing uses ideal clocks and placement parasitics, and every
figure through the SRAMs rests on their typical-only Liberty and is an
estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, f1 | 0 ps | -4.9 ps (core_clk, TNS -6.3 ps), placed, ideal clocks | first placement (`runs/first_placement.rst`) |
| Setup at SS, f2 | 0 ps | -4.9 ps (core_clk), placed, ideal clocks | first placement |
| Setup at SS, shift | 0 ps | +1486.5 ps, placed, ideal clocks | first placement |
| Hold at SS and FF, all modes | 0 ps | not measured: no clock tree yet | |
| Skew within each domain | 80 ps | not measured: no clock tree yet | |
| Insertion, core_clk and orx_clk / ref_clk | 350 / 420 ps | not measured: no clock tree yet | |
| SLVT share | 25% | 21.4% after placement repair | first placement |
| Starting utilization of the L | 54% | 53.9% (W 322.70 um, H 161.35 um) | floorplan of first placement |
| Static IR drop per rail | 3% | not measured | |
| Mode switching, shortest ref_clk phase | 1,017 ps | 1,017.250 ps over 36,498 phases, next capture bit-exact (RTL; a netlist from before the last RTL change also passed) | `sim/run_mode_switch.sh` |
| Refresh of 16 branches | 1,277,951 cycles | 1,214,234 cycles with SETTLE at 8,000 | bench `test=workload` under `signoff run --only bench` |
| Row interval at P = 3 | 290 cycles | 276 cycles, column-step chain 21 cycles | `tests/array/run.sh` |
| Cells | about 52,000 (ceiling 104,000) | 135,331 synthesized | synthesis (`runs/synthesis_arithmetic.rst`) |
| Bench, coverage, mutants | all pass | pass: 12 runs in 20.5 s, coverage bars met, mutants 27 of 30 and 19 of 20 caught (bars 26 and 14) | `signoff run --only lock,design,bench,coverage,mutants` |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`)
  and the design review table (`doc/design_review.rst`), which also carries the
  cases of a second review (S1 to S4).
- The bit-exact reference model and ten committed cases, checked against a
  floating-point solve.
- The whole RTL at `ROTATION_CELLS` = 3, its unit tests, and the top-level
  bench, whose twelve runs pass on RTL in about 21 s and agree with the
  reference model on every case.
- Constraints for f1, f2 and shift, and the flow through detailed placement,
  with placed core_clk slack within 5 ps of the period at the slow corner.
- The four-state reset simulation and the mode-switch simulation on RTL.

Open:

- Size. Synthesis gives 135,331 cells against the estimate of about 52,000,
  and the outline grew to 322.70 by 161.35 um. Most of the excess is the
  registers that the architecture asks for (two row sets and (c, s) queues in
  every cell, two diagonal and reciprocal sets in every boundary unit) and
  the multipliers. P = 3 stays, as the nearer of the two sizes.
- Clock trees, hold repair, routing, fill, GDS and the whole sign-off run.
  The scan chains are swapped but not stitched, so the scan shift simulation
  has only run on generated chains.
- The macros have no power rings: rings broke the grid into islands, and the
  core straps now run over the macros. The IR drop analysis will decide.
- The factor keeps no fraction bits, so high-order coefficients of signals
  far below full scale carry errors of several percent (see the
  specification, Basis terms).
- Three mutants of the current draw survive without a test. Two were shown
  by proof to change no output (the clock mux's own reset, bit 35 of a basis
  product). The third moves the moment at which a fold takes DIAG_LOAD from
  the basis generator forming the first element to the array accepting it,
  which the interface does not yet pin down. A fourth, which raises the limit
  of c in array 1 by 8, needs a rounded c above 1.0 together with a large
  factor element, and no run reaches that.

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
