# Vitreous-DPD

Vitreous-DPD estimates the predistortion coefficients of 16 transmit branches
of a 64T64R radio SoC from one time-shared feedback receiver. It captures each
branch's reference tap and the receiver's observation, forms 16 complex basis
terms per sample, folds the rows into a triangular factor in one of two
Givens arrays and solves the factor by back-substitution. Configuration,
commands and coefficients travel as packets on two 64-bit AXI4-Stream ports.
The block is one flat level, `vitreous_dpd`, in ASAP7 at 983.04 MHz
(1017.25 ps), with ten SRAM macros on an L-shaped outline.

![Routed design, signal and clock wires over the cells, final database of the 40551fb pass](runs/final_layout.png)

**Status: not signed off.** The RTL is frozen at commit 396b706 (outline W
322.70 um, H 161.35 um, bounding box 52,068 um2, within the outline goal of
52,000 to 52,100 um2). The last whole sign-off run read the final database of
`make final` at commit c4c651a (`runs/scan_leg_pass.rst`, written to
`runs/signoff.csv`): 25 checks passed, among them routing, drc, lvs, clocks,
power, IR drop, rtl, equivalence and gatesim. Since then the clock trees are
built from their sinks (commit 40551fb, `runs/clock_tree_leaves.rst`), and a
new pass from the floorplan has reached the final database with no router
violation. The project's checks ran on it, and the sign-off command was
started on it at the end of the session; its results so far are in the
table and the record. The table gives the figures of the
c4c651a final database unless its run column names the new pass. A whole
`make signoff` from a clean checkout has not been made. Every figure through
the SRAMs rests on their typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, f1 and f2 | 0 ps | -28.4 ps, 160 of 31,720 endpoints (TNS -1,672 ps), extracted | whole sign-off run on the c4c651a final database (`runs/scan_leg_pass.rst`) |
| Setup and hold, new pass | 0 ps | setup -45.8 ps at SS in f1 and f2 (256 endpoints, TNS -3,171 ps); hold -11.0 ps at FF on two SI pins from scan_in[7]; shift hold -86 ps on 37 to 40 orx to core crossing D pins | sign-off command on the final database of the 40551fb pass (`runs/clock_tree_leaves.rst`) |
| Slew, new pass | 320 ps | 67 pins over at SS, worst 468 ps on the SE pins of the ICG copies | same run |
| Equivalence, crossings, lvs, new pass | pass | equiv 6 of 6 with the ICG copies, crossings 8 of 8, lvs 7 of 7 | same run |
| Hold, f1 and f2 | 0 ps | +14.8 ps (SS), +5.1 ps (FF), with the scan-hop file | `scripts/clock_report.tcl` on the c4c651a final database (`runs/scan_leg_pass.rst`) |
| Setup and hold, shift | 0 ps | hold at `ref_clk_out`: passes at SS, -5.5 ps (TT), -22.9 ps (FF); every other shift path passes | whole sign-off run on the c4c651a final database |
| `ref_clk_out` hold in shift, new pass | 0 ps | -0.4, -7.7 and -13.1 ps (SS, TT, FF) without a leg buffer, so the stage put in 3 BUFx2; not yet measured after them | clock tree stage of the 40551fb pass, placement estimates |
| Clock slew | 60 ps | 51.7 ps worst (TT) | whole sign-off run on the c4c651a final database |
| Slew at SS | 320 ps | 3 pins over, worst 367.8 ps (one net) | same run |
| Router violations | 0 | 0 after eight iterations (6,458 s) | detailed route of `make final` at c4c651a |
| Skew within each domain | 80 ps | core_clk 80.0 ps (SS), ref_clk 13.7 ps, orx_clk 6.6 ps, extracted | `scripts/clock_report.tcl` on the c4c651a final database |
| Insertion, core_clk and orx_clk / ref_clk | 350 / 420 ps | core_clk 466.1 ps (SS) and 304.9 ps (FF), orx_clk 175.0 ps, ref_clk 372.0 ps (SS, f1), extracted | same script and database |
| Insertion and skew, new pass | 350 / 420 ps, 80 ps | core_clk 328.6 ps (SS) and 228.6 ps (FF), skew 85.7 ps (SS, misses) and 64.9 ps (FF); ref_clk 383.7 ps (f1) and 377.7 ps (f2); orx_clk 184.9 ps; extracted | `scripts/clock_report.tcl` on the final database of the 40551fb pass |
| Hold buffers | | 9,061 after global route, 5,446 on scan hops (14,867 and 8,718 in the c4c651a pass) | `scripts/hold_buffers.tcl` on the global route database of the 40551fb pass |
| Router, new pass | 0 | 0 violations after six iterations, 4,258 s, 20.7 GB peak (6,458 s and 42.6 GB before) | detailed route of the 40551fb pass |
| Netlist simulations, new pass | all pass | scan shift 8 of 8, mode switch 22 of 22; reset 11 of 14 (scan_out[3] unknown, below) | `sim/` scripts on the final netlist of the 40551fb pass |
| SLVT share, new pass | 25% | 23.4% of 148,776 cells | `scripts/vt_share.tcl` on the same database |
| SLVT share | 25% | 21.5% of 155,570 cells | `scripts/vt_share.tcl` on the c4c651a final database |
| Utilization of the L, final | | 58.4% (cells 19,224 um2 and macros 5,899 um2 in the 43,026 um2 core) | `scripts/check_floorplan.tcl` on the c4c651a final database |
| Starting utilization of the L | 54% | 53.9% (W 322.70 um, H 161.35 um) | floorplan of first placement |
| Static IR drop per rail | 3% | 1.487% (VDD), 1.519% (VSS), SRAMs at 3.0, 2.0 and 2.5 mW, ideal supplies at the M7 pins | whole sign-off run on the c4c651a final database |
| Power at TT on the workload | | 114.5 mW (macros 66.4 mW, clock 15.4 mW, leakage 1.6 mW) | same run |
| drc and routing checks of the command | none judged | drc 3 of 3 items pass (markers in rules that stock blocks break too are not judged); routing 0 violations, 0 opens, 0 shorts | same run |
| Timing exceptions | written reason, real paths, no blanket | exceptions 3 of 3 items pass (0 of 24 exceptions match no path) with one command pair per lockup latch; the project's check finds each of its 16 commands covering a path in f1 and f2 | `signoff run --only exceptions` on the c4c651a final database with the file of commit 794fd1c (`runs/exceptions.rst`) |
| Mode switching, shortest ref_clk phase | 1,017 ps | 1,017.250 ps over 36,498 phases at the mux and at `ref_clk_out`, next capture bit-exact, on the c4c651a final netlist | `sim/run_mode_switch.sh`, 9,340 s in Icarus (`runs/scan_leg_pass.rst`) and 626 s in Verilator with the same lines (`runs/stage_times.rst`) |
| Scan shift through every chain | all 8 | 8 of 8 on the c4c651a final netlist (1,935 and 1,936 flops) | `sim/run_scan_shift.sh`, 1,523 s in Icarus and 314 s in Verilator |
| No unknown control output after reset | none | 14 of 14 on the c4c651a final netlist | `sim/run_reset_xcheck.sh` (`runs/scan_leg_pass.rst`) |
| Netlist equal to the synthesized one | proved | equiv 6 of 6 items; structure 7 of 7 and crossings 8 of 8; rtl 7 of 7, of which 780 of 47,949 compare points rest on 20,000 random cycles and are not proved | whole sign-off run on the c4c651a final database |
| Bench on the netlists | all pass | gatesim 24 of 24 items on the synthesized and final netlists | same run |
| Refresh of 16 branches | 1,277,951 cycles | 1,214,235 cycles with SETTLE at 8,000 | bench `test=workload` in the same run |
| Row interval at P = 3 | 290 cycles | 276 cycles, column-step chain 21 cycles | `tests/array/run.sh` |
| Cells | about 52,000 (ceiling 104,000) | 135,321 synthesized, 155,570 placed in the c4c651a final database | same run |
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
- Constraints for f1, f2 and shift, every exception with its reason. Each
  lockup latch's scan hop is bounded by its launching period with no hold
  check, from its launching clock to exactly the SI pins that it drives
  (`constraints/vitreous_dpd_scan_hops.sdc`), and the sign-off exceptions
  check passes on it. Shift mode times the D pins on scan_clk too, so
  scan capture hold is closed with shift.
- Clock trees designed from their sinks: core_clk and scan_clk enter on the
  top edge above the centroid of the core_clk flops, every register has a
  leaf driver beside it (a copy of its clock gate or a clock buffer), and
  each tree is a trunk and SLVT levels of fanout 8 above the leaves. On
  placement estimates every domain meets insertion and skew in f1 and f2 at
  both corners; the ref_clk scan leg is sized in the tree stage from shift
  sessions at SS, TT and FF.
- Every stage to GDS on the c4c651a pass: scan stitching, clock trees, global
  route with no overflow, detailed route with no router violation, fill and
  GDS, and the hand-off views (`make views`: SPEF, abstract LEF, Liberty for
  f1 and f2 at each corner, netlist, GDS, constraints; last run on the b93bcad
  database). The new pass has no overflow at global route.
- The scan shift, four-state reset and mode-switch simulations pass on the
  c4c651a final netlist; each was seen to fail on a planted fault. The scan
  shift and mode-switch netlist runs build in Verilator and give the Icarus
  lines, in a tenth of the time.
- On the c4c651a final database the whole sign-off run passes 25 checks:
  size, equivalence, rtl, structure, crossings, gatesim, bench, coverage,
  mutants, placement, macros, grid, routing, drc, lvs, power, IR drop
  (1.487% and 1.519%), corners, parasitics, clocks, sdc, constrained,
  goals, lock and design. SLVT share, skew and the floorplan and scan
  targets pass there too.

Open (`signoff/pending` has a row for each miss of the last sign-off run):

- Setup at the slow corner: -28.4 ps extracted on the c4c651a database, and
  -45.8 ps in the sign-off command on the new pass (-61.3 ps on its
  global-route estimates).
- On the new pass, shift hold misses on the orx to core crossing D pins by
  up to 86 ps, because the flow had stopped repairing D-pin hold on
  scan_clk for scan capture; shift mode times those pins too, so that
  change is undone and the next clock tree run repairs them again. The SE
  pins of the ICG copies see up to 468 ps of slew, and two SI pins fed from
  scan_in[7] miss hold by 11 ps at the fast corner. The worst class is still the boundary units' product
  registers (a product register, its operand mux and a 19 by 19 multiplier
  in one cycle), with the rotation cells' products, two basis partial sums,
  the stream transmitter's output data and the ref_clk mux enables behind
  it. The better tree did not change this class, so the next step is the
  post-route ECO on the new pass and, if it leaves more than it recovers, a
  pipelined product in `dpd_boundary_unit`.
- The post-route ECO does not yet route end to end. Its causes are found
  (`runs/eco_route.rst`): the repair's extraction rewrote every saved wire,
  and every net kept its guides. The stage now restores the router's wires
  on untouched nets and keeps guides only on open nets; a probe routed
  3,523 reopened nets through the first iteration at 20.6 GB. It is not yet
  ahead of `final`.
- Hold buffers: 9,061 after global route of the new pass against 14,867
  before, not the tenfold cut aimed at. About 10,900 scan hops under one
  leaf have 0 to 15 ps of hold slack and only 56 below zero, so the 15 ps
  repair margin puts most of the 5,446 scan-hop buffers on hops that are
  already safe. The clock tree and global route stages now give those hops
  a 3 ps margin and every other path 15 ps (commit 7fd44f7); a probe counts
  about 1,900 SI pins left to buffer, but no stage has run with it yet.
- Three pins on one net see 368 ps of slew at the slow corner against 320
  (c4c651a database); global route now repairs slew and capacitance with a
  20% margin.
- core_clk insertion (466.1 ps) and `ref_clk_out` shift hold (-22.9 ps) miss
  on the c4c651a database. On the new pass insertion meets every limit
  extracted, but core_clk skew is 85.7 ps at the slow corner against 80: the
  factor macros' read clocks, each on an ICGx4 leaf driving a 25 fF pin, are
  the latest sinks. Its shift hold awaits the sign-off command.
- The reset simulation of the new pass's netlist leaves scan_out[3] unknown:
  chain 3 ends on a register that the scan stitch took for a reset flop
  from its `$_SDFFE_` cell name, which comes from a load of zero and not a
  reset.
- A whole `make signoff` from a clean checkout has not been run. From the
  logs of the c4c651a pass it needs about 6 h (`runs/stage_times.rst`), with
  the netlist simulations in Verilator beside the sign-off command.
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
  mux logic free of short phases, not glitches from cell delays. Verilator
  has two states, so the four-state reset simulation stays in Icarus.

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
`scripts/signoff.sh`: the sign-off command with every check in f1, f2 and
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
that each chain of them ends on. `make eco_repair` repairs the routed
database on extracted wires and `make eco` routes the nets that it opened
(`runs/eco_route.rst`); neither is yet a step of `make final`. `make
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
