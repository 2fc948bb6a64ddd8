# Vitreous-DPD

Vitreous-DPD estimates the predistortion coefficients of 16 transmit branches
of a 64T64R radio SoC from one time-shared feedback receiver. It captures each
branch's reference tap and the receiver's observation, forms 16 complex basis
terms per sample, folds the rows into a triangular factor in one of two
Givens arrays and solves the factor by back-substitution. Configuration,
commands and coefficients travel as packets on two 64-bit AXI4-Stream ports.
The block is one flat level, `vitreous_dpd`, in ASAP7 at 983.04 MHz
(1017.25 ps), with ten SRAM macros on an L-shaped outline.

![Routed design, signal and clock wires over the cells, final database of the 77bc4db pass](runs/final_layout.png)

**Status: not signed off.** The RTL is frozen at commit 396b706 (outline W
322.70 um, H 161.35 um, bounding box 52,068 um2, within the outline goal of
52,000 to 52,100 um2). The latest pass ran `make final` from the scan stitch
at commit 77bc4db (global route at af444d5) and `make signoff` on its final
database (`runs/balanced_tree_pass.rst`). The sign-off command had passed 24 checks on that database when these figures were taken (lock, size, design, structure, bench, coverage, placement, grid, crossings, lvs, parasitics, corners, rtl, equiv, macros, gatesim, mutants, drc, constrained, clocks, exceptions, sdc, power, ir) and left two open, slack and electrical; routing, antenna, rebuilt, levels, goals, faults and record had not ended. The project's own checks in `make signoff` all pass on it, and the read-back of the hand-off views fails on the timing models' hold (below). A whole
`make signoff` from a clean checkout has not been run. Every figure through
the SRAMs rests on their typical-only Liberty and is an estimate.

Unless its run column says otherwise, a figure below comes from the final
database of the 77bc4db pass: the sign-off command's run on it
(`build/signoff/vitreous_dpd`) or the project's own checks in the same
`make signoff`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, f1 and f2 | 0 ps | -33.4 ps, 127 of 33,063 endpoints (TNS -1,293 ps), the boundary units' product registers | sign-off command, 77bc4db pass (`runs/balanced_tree_pass.rst`) |
| Hold, f1 and f2 | 0 ps | -13.0 ps (FF) and -5.4 ps (TT) on one SI pin fed from `scan_in[7]`; every other endpoint passes | same run |
| Setup and hold, shift | 0 ps | hold -16.1 ps (FF), -10.5 ps (TT), -5.0 ps (SS) on the same SI pin; `ref_clk_out` output hold passes | same run |
| Slew at SS | 320 ps | 2 pins over, worst 329.7 ps (67 pins and 468 ps in the 40551fb pass) | same run |
| Insertion, core_clk and orx_clk / ref_clk | 350 / 420 ps | core_clk 321.1 ps (SS) and 221.8 ps (FF), orx_clk 179.0 ps, ref_clk 396.2 ps (f1) and 390.9 ps (f2), extracted | `scripts/clock_report.tcl`, 77bc4db pass |
| Skew within each domain | 80 ps | core_clk 64.5 ps (SS) and 45.3 ps (FF), ref_clk 12.5 ps, orx_clk 21.3 ps | same script |
| Router violations | 0 | 0 after six iterations, 3,274 s at 12 threads, 20.7 GB peak | detailed route, 77bc4db pass |
| Scan shift through every chain | all 8 | 8 of 8 (1,935 and 1,936 flops) | `sim/run_scan_shift.sh` on the final netlist, 77bc4db pass, Verilator 297 s |
| No unknown control output after reset | none | 14 of 14 | `sim/run_reset_xcheck.sh`, same netlist |
| Mode switching, shortest ref_clk phase | 1,017 ps | 22 of 22, no phase under 1,017.25 ps, next capture bit-exact (zero-delay cells) | `sim/run_mode_switch.sh`, same netlist, Verilator 525 s |
| Mux select against both divided clocks, SS and FF | 0 ps | worst setup 267.4 ps, worst hold 576.5 ps over 8 gating checks in f1 and f2 | `make mux-gating` on the 77bc4db final database and the sign-off SPEFs |
| Hand-off views read back | all pass | 4 faults: the f1 and f2 models at TT and FF pass the `scan_in[7]` hold that sign-off misses (12.8 ps in the wrapper against -13.0 ps at FF); LEF pins, SPEF, netlists (139,576 equivalence cells proven) and the SDC of every mode read back clean | `make check-views` on the views of the 77bc4db database |
| SLVT share | 25% | 24.0% of 144,840 cells | `scripts/vt_share.tcl`, 77bc4db pass |
| Floorplan and scan targets | pass | pass | `scripts/check_floorplan.tcl`, 77bc4db pass |
| Timing exceptions | written reason, real paths | 16 commands for 8 lockup latches each cover paths in f1 and f2; the sign-off exceptions check passed 3 of 3 on the 40551fb database | `scripts/check_hop_exceptions.tcl`, 77bc4db pass |
| Hold buffers | | 5,007 after global route, 933 on scan hops (9,061 and 5,446 in the 40551fb pass) | `scripts/hold_buffers.tcl`, 77bc4db pass |
| Equivalence, rtl, gatesim | pass | equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24 | sign-off command, 77bc4db pass |
| drc, clocks, exceptions, sdc, constrained, macros, mutants | pass | drc 3 of 3 (113 of 561 windows), clocks 27 of 27, exceptions 3 of 3, sdc 31 of 31, constrained 26 of 26, macros 15 of 15, mutants 2 of 2 | same run |
| Power and IR drop | pass | power 4 of 4 and ir 2 of 2 pass on the 77bc4db database (its figures not yet read into this table); on the c4c651a database IR drop was 1.487% (VDD) and 1.519% (VSS) against 3% | sign-off command, 77bc4db pass; c4c651a figures from `runs/scan_leg_pass.rst` |
| Routing and antenna | pass | not yet known for the 77bc4db pass; routing 0 violations on the c4c651a database | whole sign-off run on the c4c651a final database |
| Power at TT on the workload | | 114.5 mW (macros 66.4 mW, clock 15.4 mW, leakage 1.6 mW) | same run |
| Utilization of the L, final | | 58.4% (cells 19,224 um2 and macros 5,899 um2 in the 43,026 um2 core) | `scripts/check_floorplan.tcl` on the c4c651a final database |
| Starting utilization of the L | 54% | 53.9% (W 322.70 um, H 161.35 um) | floorplan of first placement |
| Refresh of 16 branches | 1,277,951 cycles | 1,214,235 cycles with SETTLE at 8,000 | bench `test=workload` in the c4c651a run |
| Row interval at P = 3 | 290 cycles | 276 cycles, column-step chain 21 cycles | `tests/array/run.sh` |
| Cells | about 52,000 (ceiling 104,000) | 135,321 synthesized, 144,840 in the 77bc4db final database | synthesis and `scripts/vt_share.tcl` |
| Bench, coverage, mutants | all pass | lines 99.3%, branches 98.5%, mutants 28 of 30 and 20 of 20 caught (bars 26 and 14); bench and coverage pass on the 77bc4db run | sign-off command |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the integration notes (`doc/integration.rst`) and the design review table
  (`doc/design_review.rst`), which also carries the cases of a second review
  (S1 to S4).
- The bit-exact reference model and eleven committed cases, checked against
  a floating-point solve.
- The whole RTL at `ROTATION_CELLS` = 3, frozen at 396b706, with its unit
  tests and the top-level bench, whose twelve runs pass on RTL and agree with
  the reference model on every case. Coverage and mutants run in CI.
- Constraints for f1, f2 and shift, every exception with its reason. Each
  lockup latch's scan hop is bounded by its launching period with no hold
  check, from its launching clock to exactly the SI pins that it drives
  (`constraints/vitreous_dpd_scan_hops.sdc`). Shift mode times the D pins on
  scan_clk too, so scan capture hold is closed with shift.
- Clock trees designed from their sinks: core_clk and scan_clk enter on the
  top edge above the centroid of the core_clk flops, every register has a
  leaf driver beside it (a copy of its clock gate or a clock buffer), each
  tree is a trunk and SLVT levels of fanout 8 above the leaves, and the
  core_clk branches below the trunk are padded to the latest one. Insertion
  and skew meet their limits in every domain, extracted, in f1 and f2 at
  both corners.
- Every stage to GDS with no overflow at global route and no router
  violation, scan stitched leaf by leaf with every chain ending on a
  flip-flop that a reset clears, hold repaired by path class.
- The scan shift (8 of 8), four-state reset (14 of 14) and mode-switch
  (22 of 22) netlist simulations, and the gating checks of the ref_clk mux
  with extracted delays at SS and FF. Each of these checks was seen to fail
  on a bad input.
- The hand-off views (`make views`) and their read-back (`make
  check-views`), last run on the views of the 40551fb final database.

Open (`signoff/pending` has a row for each miss):

- Setup at the slow corner: -33.4 ps on 127 endpoints, all in the boundary
  units' product registers (a product register, its operand mux and a 19 by
  19 multiplier in one cycle, about 955 ps of logic). The balanced branches
  and the sized launch flops recovered 12.4 ps from -45.8 ps. The next steps
  are the post-route ECO on this database, padding the second tree level as
  the top one is padded, and, if those leave a miss, a pipelined product in
  `dpd_boundary_unit` with the review that a change of pipeline depth needs.
- Hold on one pin, the SI of the first flop of chain 7 fed from `scan_in[7]`:
  -13.0 ps at FF in f1 and f2, and -16.1 ps at FF in shift. Its leaf is among
  the latest of array_1, and two hold buffers sized on estimates are short
  once the wires are extracted.
- Slew: two pins at 329.7 and 320.7 ps against 320 ps at the slow corner.
- The post-route ECO does not yet route end to end (`runs/eco_route.rst`);
  it is not ahead of `final`.
- The sign-off command's run on the 77bc4db database had not ended its
  routing, antenna, rebuilt, levels, goals, faults and record checks when
  these figures were taken.
- Hand-off views: `make views` wrote them from the 77bc4db database in
  1,793 s, and `make check-views` fails with 4 faults. The Liberty models
  carry no on-chip variation, so the TT and FF models pass the `scan_in[7]`
  hold that sign-off misses, and the hand-off SDC sources the
  sign-off command's `sdc.tcl` by its absolute path, which an integrator
  does not have. The views are not committed, since the database is not
  signed off.
- Hold buffers: 5,007 after global route (9,061 in the 40551fb pass), 933 of
  them on scan hops (5,446). The cut on scan hops is 5.8-fold, not tenfold.
- A whole `make signoff` from a clean checkout has not been run. From the
  stage times of the 77bc4db pass (`runs/stage_times.rst`) the stages from
  the scan stitch take about 2.3 h and the sign-off command about 2.7 h.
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
- Two mutants of the last full draw survive, and both were shown by proof to
  change no output (the clock mux's own reset, bit 35 of a basis product).
- The mux gating check does not measure the width of a ref_clk phase with
  cell delays, so duty-cycle distortion through the legs and the gate is not
  checked. Verilator has two states, so the four-state reset simulation
  stays in Icarus.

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
ref_clk mux gating check on a mux with a rising-edge select (which must
fail), the flow from synthesis through global placement with its constraint, macro and
supply checks, `signoff run --early` on the placed database, and the
floorplan and scan target check. `make place` builds through detailed
placement and `make report-place` writes the placed timing by mode. Every
stage writes its database under `build/` and runs again only when the
content of its inputs changes.

`make signoff` builds every stage to GDS (`build/final/`) and runs
`scripts/signoff.sh` (with `SIGNOFF_RECORD=1`, the sign-off command also
writes its main figures to `runs/signoff.csv`, after a change that moves
them): the sign-off command with every check in f1, f2 and
shift at the slow and fast corners, then the block's own checks on the final
database and netlist. Those are the scan shift through every chain, the
four-state reset simulation, the mode-switch netlist simulation, the clock
insertion and skew by domain, mode, corner and gate group
(`scripts/clock_report.tcl`), the SLVT share (`scripts/vt_share.tcl`), the
utilization of the L (`scripts/check_floorplan.tcl`) and the coverage of the
scan-hop exceptions (`scripts/check_hop_exceptions.tcl`, `make
hop-exceptions`), and the gating checks of the ref_clk mux with extracted
delays at SS and FF (`scripts/check_mux_gating.tcl`, `make mux-gating`),
which read the command's SPEFs and so run after it. Each writes its log and
status to `build/signoff_checks/`,
and the script fails unless all pass and the command says SIGNOFF PASS. The
scan shift and mode-switch netlist runs build in Verilator and fall back to
Icarus. `make hold-buffers` counts the hold buffers of a database by the pin
that each chain of them ends on. Between detailed route and `final`, the post-route ECO
runs in three stages (`runs/eco_route.rst`): `eco_hold` puts hold buffers
at the endpoints that miss hold in shift at FF on the routed block's
extraction, `eco_route` routes the block again from the kept guides, and
`eco_vt` swaps threshold flavors for setup and slew on that route's
extraction, which changes no wire. `make
report-layout` draws the routed layout. `make views` writes the hand-off
views to `build/views/`: the GDS, an abstract LEF with the L on M1 to M7,
the netlist with and without supply pins, SPEF at SS, TT and FF, Liberty of
f1 and f2 at each corner (one session a corner) and the SDC of f1, f2 and
shift. `make check-views` reads them back against the database and the
sign-off run. `doc/integration.rst` tells you how to place and connect the
block, and `scripts/pin_table.tcl` writes its pin table.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, integration notes, unit boundaries, design review |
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
