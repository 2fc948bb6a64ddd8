# Vitreous-DPD

Vitreous-DPD estimates the predistortion coefficients of 16 transmit branches
of a 64T64R radio SoC from one time-shared feedback receiver. It captures each
branch's reference tap and the receiver's observation, forms 16 complex basis
terms per sample, folds the rows into a triangular factor in one of two
Givens arrays and solves the factor by back-substitution. Configuration,
commands and coefficients travel as packets on two 64-bit AXI4-Stream ports.
The block is one flat level, `vitreous_dpd`, in ASAP7 at 983.04 MHz
(1017.25 ps), with ten SRAM macros on an L-shaped outline.

![Routed design, signal and clock wires over the cells, final database of the ECO on the 77bc4db pass](runs/final_layout.png)

**Status: not signed off.** The RTL is frozen at commit 396b706 (outline W
322.70 um, H 161.35 um, bounding box 52,068 um2, within the outline goal of
52,000 to 52,100 um2). The latest database is the 77bc4db pass with the
post-route ECO ahead of `final` (`runs/eco_pass.rst`), built by `make
signoff` at commit 1ca9041 from stages whose inputs match that commit. On
it every timing, slew, clock, layout and power check of the sign-off
command passes, in f1, f2 and shift at SS, TT and FF. The command's `rtl`
check fails: it finds 2,681 registers whose next state differs from the
RTL, while `equiv` in the same run proves the final netlist equal to the
synthesized one, and `rtl` passed before the ECO, which changed no logic
function. The cause is not found (`signoff/pending`). The slack and
electrical checks failed only on their own pending rows, which the run found
stale; those rows are removed, and the views are committed under
`[[rebuilt]]`, at 93627f7. A second run of the sign-off command on the same
database at that commit passed slack (54 of 54), electrical (19 of 19) and
rebuilt (11 of 11) with no pending row, and had not ended its `rtl` check
and the rest when this README was written. A
whole `make signoff` from a clean checkout has not been run. Every figure
through the SRAMs rests on their typical-only Liberty and is an estimate.

Unless its run column says otherwise, a figure below comes from the final
database of the ECO on the 77bc4db pass: the sign-off command's run on it
in `make signoff` at commit 1ca9041 (`build/signoff/vitreous_dpd`), or the
project's own checks in the same `make signoff`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, f1 and f2 | 0 ps | +7.4 ps (worst `u_array_0.u_boundary.phase[0]` to `product_1[36]`); +116.9 ps at TT, +164.4 ps at FF; -33.4 ps on 127 endpoints before the ECO | sign-off command, 1ca9041 (`runs/eco_pass.rst`) |
| Hold, f1 and f2 | 0 ps | +4.0 ps at FF, +11.1 ps at TT, +21.4 ps at SS | same run |
| Setup and hold, shift | 0 ps | hold +1.5 ps at FF (`core_rst_n` into its synchronizer), +9.0 ps at TT, +16.9 ps at SS; setup +1,607 ps | same run |
| Slew at SS | 320 ps | no pin over (2 pins at up to 329.7 ps before the ECO) | same run |
| Insertion, core_clk and orx_clk / ref_clk | 350 / 420 ps | core_clk 322.0 ps (SS) and 222.7 ps (FF), orx_clk 178.9 ps, ref_clk 398.6 ps (f1) and 392.9 ps (f2), extracted | `scripts/clock_report.tcl`, same `make signoff` |
| Skew within each domain | 80 ps | core_clk 65.0 ps (SS) and 45.8 ps (FF), ref_clk 12.5 ps, orx_clk 21.3 ps | same script |
| Router violations | 0 | 0 after the ECO's whole-block route, 3,638 s at 12 threads, 20.9 GB peak | `eco_route` stage |
| Scan shift through every chain | all 8 | 8 of 8 (1,935 and 1,936 flops) | `sim/run_scan_shift.sh` on the final netlist, Verilator 271 s |
| No unknown control output after reset | none | 14 of 14 | `sim/run_reset_xcheck.sh`, same netlist, 60 s |
| Mode switching, shortest ref_clk phase | 1,017 ps | 22 of 22, no phase under 1,017.25 ps, next capture bit-exact (zero-delay cells) | `sim/run_mode_switch.sh`, same netlist, Verilator 522 s |
| Mux select against both divided clocks, SS and FF | 0 ps | 8 of 8 gating checks pass in f1 and f2 at SS and FF, worst setup 268.7 ps, worst hold 575.9 ps | `make mux-gating` in the same `make signoff` |
| Hand-off views read back | all pass | pass: 440 or 441 port slacks of each model held against sign-off, largest difference 79.0 ps (tolerance 120 ps); LEF, SPEF, netlists and the SDC of every mode read back clean | `make check-views` on the views of this database |
| Committed views equal the rebuilt ones | all | 11 of 11 (sign-off `rebuilt`) | sign-off command at 93627f7 |
| SLVT share | 25% | 23.4% of 144,843 cells (24.0% before the ECO) | `scripts/vt_share.tcl`, same `make signoff` |
| Floorplan and scan targets | pass | pass; cells and macros fill 56.9% of the core L | `scripts/check_floorplan.tcl`, same `make signoff` |
| Timing exceptions | written reason, real paths | 16 commands for 8 lockup latches each cover paths in f1 and f2; the sign-off exceptions check passes | `scripts/check_hop_exceptions.tcl` and the sign-off command |
| Hold buffers | | 5,010 (5,007 after global route, 3 from the ECO), 933 on scan hops | `scripts/hold_buffers.tcl` on the 77bc4db global route; `eco_hold` |
| Equivalence, rtl, gatesim | pass | equiv 6 of 6 and gatesim 24 of 24 pass; rtl fails 2 of 6 items (2,681 of 15,498 registers and 32 of 1,304 macro inputs differ, cause not found; 7 of 7 before the ECO) | sign-off command, 1ca9041 |
| drc, lvs, grid, macros, mutants, crossings, placement | pass | drc 3 of 3 (a sample of the die's windows), lvs 7 of 7, grid 7 of 7, macros 15 of 15, mutants 2 of 2, crossings 8 of 8, placement 4 of 4 | same run |
| Power and IR drop | pass | power 4 of 4, 111.1 mW at TT on the workload; IR drop 1.49% (VDD) and 1.52% (VSS) against 3% | same run |
| Routing, goals | pass | routing 5 of 5; goals 3 of 3 (die area 52,069 um2, refresh 1,214,200 cycles) | same run |
| Refresh of 16 branches | 1,277,951 cycles | 1,214,235 cycles with SETTLE at 8,000 | bench `test=workload` in the c4c651a run |
| Row interval at P = 3 | 290 cycles | 276 cycles, column-step chain 21 cycles | `tests/array/run.sh` |
| Cells | about 52,000 (ceiling 104,000) | 135,321 synthesized, 144,843 in the final database | synthesis and `scripts/vt_share.tcl` |
| Bench, coverage, mutants | all pass | lines 99.3%, branches 98.5%, mutants 28 of 30 and 20 of 20 caught (bars 26 and 14); bench and coverage pass | sign-off command |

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
- The post-route ECO as three stages of `make final` (`runs/eco_route.rst`,
  `runs/eco_pass.rst`): hold buffers on the routed block's extraction, a
  whole-block route from the kept guides, and threshold-flavor swaps that
  keep every wire. It closed setup (-33.4 to +7.4 ps at SS), the `scan_in[7]`
  hold (-16.1 to +9.1 ps in shift at FF, in the stage's own timing) and slew
  (2 pins to none).
- Setup, hold and slew in f1, f2 and shift at SS, TT and FF, and every
  other check of the sign-off command that judges the design but `rtl`, on
  the ECO database.
- The scan shift (8 of 8), four-state reset (14 of 14) and mode-switch
  (22 of 22) netlist simulations, and the gating checks of the ref_clk mux
  with extracted delays at SS and FF. Each of these checks was seen to fail
  on a bad input.
- The hand-off views (`make views`), committed under `views/` with the
  sign-off command's `rebuilt` check, and their read-back (`make
  check-views`), which passes on the views of the ECO database.

Open (`signoff/pending` has a row for the one miss of the sign-off command,
`rtl`):

- SIGNOFF PASS. The run at 1ca9041 failed on `rtl` and on the two stale
  pending rows; the run at 93627f7 passed slack and electrical with no
  pending row but had not ended its `rtl` check when this was written.
- The sign-off `rtl` check on the ECO database: 2,681 of 15,498 registers'
  next states and 32 of 1,304 macro inputs differ from the RTL, and 52 RTL
  registers find no partner. The same run's `equiv` proves the final
  netlist equal to the synthesized one (6 of 6); the ECO changed threshold
  flavors, whose Liberty functions and flop next states are equal in every
  flavor for all 73 swapped pairs, and added three buffers on a scan-in
  path that `scan_en` = 0 leaves out. That run shared the machine with a
  second sign-off run, the views and CI, and its `rtl` check took about 3 h
  against 85 min before. The cause is not found.
- A whole `make signoff` from a clean checkout has not been run, and release
  1.0 waits on it. Summed from the stage times of the latest passes
  (`runs/stage_times.rst`), synthesis to detailed route takes about 2.7 h,
  the ECO 1.2 h, the views 0.5 h and the sign-off command 2 to 2.6 h: about
  7 h, over the aim of 6.5 h.
- Small margins. Shift hold at FF is +1.5 ps on `core_rst_n` into its
  synchronizer, and f1 and f2 hold at FF +4.0 ps on an SRAM read address;
  setup at SS is +7.4 ps. A route of the same guides moved the worst setup
  by 2.2 ps (`runs/eco_pass.rst`).
- The `scan_in[7]` hold was mended by the ECO alone. The flow's hold repair
  reads port budgets from another reference register than sign-off, so a
  later pass can miss again on a port path.
- The ECO routes the whole block again (49 min) rather than only the nets
  that it touched, since the touched-net router did not finish on this
  machine (`runs/eco_route.rst`).
- Hand-off views: the Liberty models carry no on-chip variation, because
  `write_timing_model` leaves derates out; the integration notes ask the
  top to apply the block's 5%. The hand-off SDC sources the sign-off
  command's `sdc.tcl` by its absolute path, which an integrator does not
  have.
- Hold buffers: 933 on scan hops (5,446 in the 40551fb pass), a 5.8-fold
  cut, not tenfold.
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
