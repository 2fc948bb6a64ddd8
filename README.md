# Vitreous-DPD

Vitreous-DPD estimates the predistortion coefficients of 16 transmit branches
of a 64T64R radio SoC from one time-shared feedback receiver. It captures each
branch's reference tap and the receiver's observation, forms 16 complex basis
terms per sample, folds the rows into a triangular factor in one of two
Givens arrays and solves the factor by back-substitution. Configuration,
commands and coefficients travel as packets on two 64-bit AXI4-Stream ports.
The block is one flat level, `vitreous_dpd`, in ASAP7 at 983.04 MHz
(1017.25 ps), with ten SRAM macros on an L-shaped outline of 322.70 by
161.35 um.

![Floorplan of release 1.1's final database (make signoff at 6e8dd8f): cells coloured by zone (control green, capture yellow, back-substitution cyan, observation magenta, array 0 red, array 1 dark green), the ten SRAM macros in grey-blue, and a ruler along each edge for its pin group (make report-floorplan, reduced to 64 colours)](runs/floorplan.png)

## Layout of the repaired RTL

The RTL at 9f6489c mends two faults of release 1.1 against the interface: a
capture strobed while OBS_OFFSET is not valid now fails with code 4, and the
stream ports close after the second edge of `core_rst_n` low
(`runs/offset_and_port_edges.rst`). The bench, the unit tests and the reset
simulation test both, and fail on the RTL of release 1.1.

That RTL was laid out once from an empty build folder on 2026-12-28
(`make detail_route`, then `make views` and `make signoff`), with the stage
inputs of commit 5722397. Its figures are below. The run is not a release,
for two faults of the flow that it showed and that later commits mend
without a new run:

- The floorplan stage sized the L from the synthesized cell area, so the
  few new cells took the outline from 322.704 by 161.352 um to 324 by
  162 um, moved every pin, and break the die-area goal. The outline is now
  the frozen one (1b87c96, `flow/floorplan.tcl`), and
  `scripts/check_floorplan.tcl` checks it in CI. `views/` holds this run's
  views, whose LEF has the 324 um outline. Release 1.1's views
  (commit dfc1db5) keep the frozen outline.
- The scan stitch let chain 6 leave the core tree right after a
  synchronizer's first stage, whose output then drove a lockup latch, which
  the `crossings` check rejects. The stitch now keeps such flops away from
  the end of a tree's run (641360b).

The sign-off command took 2 h 11 min and ended with `SIGNOFF FAIL
vitreous_dpd (not signed off): 23 passed; failed: crossings, routing, drc,
slack, rebuilt, goals, record; not applicable: frozen, antenna, levels,
faults`. `routing`, `drc` and `rebuilt` failed only because nothing failed
under release 1.1's pending rows for them, which are now removed. The
misses:

- **`slack` fails** (52 of 54): setup at SS is -8.8 ps in f1 and in f2,
  from `u_array_1.u_boundary.phase[0]` to `product_3[27]`, 17 of 33,073
  endpoints missing by 68.4 ps in all. The post-route flavor swaps ended at
  the same -8.77 ps on the flow's extraction, with every cell of the worst
  paths already SLVT (`build/eco_vt/eco_vt.log` of the run). Release 1.1
  met this path family by 3.4 ps. No setup repair beyond the swaps exists
  after routing yet.
- **`crossings` fails** (7 of 8), on the lockup latch above.
- **`goals` fails** on the die area, 52,488 um2 against at most 52,100,
  and **`record`** on the wire length, 772,980 um against the recorded
  756,880 um, both from the 324 um outline.
- The own check `scripts/check_floorplan.tcl` fails on the outline, as it
  must. Every other own check passed.

`rtl` passed 7 of 7 in this whole run (5,077 s), where it had failed in
every earlier whole run, so its `tool:` row is gone. `drc` found no
violation in its sampled windows, and `routing` none either.

| Target | Limit | This run (stages at 5722397) | Check |
| --- | --- | --- | --- |
| Setup at SS, f1 and f2 | 0 ps | **-8.8 ps** (see above); +145.6 ps at TT, +207.3 ps at FF | sign-off `slack` 52 of 54 |
| Hold, f1, f2 and shift | 0 ps | +1.0 ps at FF (SRAM address `u_obs_capture.u_bank_0` `addr_in`), +10.8 ps at TT, +19.8 ps at SS | same |
| Setup, shift | 0 ps | +1,609.8 ps | same |
| ref_clk_out hold in shift at FF | 0 ps | -3.85 ps after detailed route; two RVT buffers ahead of the port buffer by `eco_hold` (+17.21 ps on the flow's extraction), then the block routed again with no violation | `flow/eco.tcl` |
| Insertion, core_clk / orx_clk / ref_clk | 350 / 350 / 420 ps | core_clk 328.6 ps (SS) and 229.7 ps (FF), orx_clk 193.6 ps, ref_clk 399.7 ps (f1) and 393.8 ps (f2) | `scripts/clock_report.tcl` |
| Skew within each domain | 80 ps | core_clk 72.7 ps (SS) and 54.1 ps (FF), ref_clk 13.7 ps, orx_clk 18.3 ps | same script |
| Scan shift, reset, mode switch | all pass | 8 of 8 chains, 14 of 14, 22 of 22 | `sim/` |
| SLVT share | 25% | 23.6% of 146,311 cells | `scripts/vt_share.tcl` |
| Mux select against both divided clocks, SS and FF | 0 ps | 8 of 8, worst setup +278.3 ps (f1 SS), worst hold +568.8 ps (f1 FF) | `scripts/check_mux_gating.tcl` |
| Floorplan | pass | **fails** on the outline (324 by 162 um); cells and macros fill 56.7% of the core L after repair | `scripts/check_floorplan.tcl` |
| Final netlist against the global route's | swaps and buffers only | 4,572 flavor swaps, 2 buffers | `scripts/compare_netlists.py` |
| Electrical, clocks, sdc, constrained, exceptions | pass | 19 of 19, 27 of 27, 31 of 31, 26 of 26, 3 of 3 | sign-off command |
| equiv, rtl, gatesim, lvs, grid, placement, structure, macros, corners, parasitics | pass | 6 of 6, 7 of 7, 24 of 24, 7 of 7, 7 of 7, 4 of 4, 7 of 7, 15 of 15, 14 of 14, 3 of 3 | same |
| Power, IR drop | pass | power 4 of 4, ir 2 of 2 | same |
| bench, coverage, mutants | pass | 17 of 17, 3 of 3, 2 of 2 (28 of 30 and 20 of 20) | same |
| drc, routing | pass | no violation; 3 of 4 and 5 of 7, the misses being release 1.1's stale pending rows | same |

The sign-off step began at 19:19 UTC, after stages that took 2 h 31 min
with the ECO's two runs of `eco_hold` (`runs/stage_times.rst`).

## Release 1.1

Release 1.1 is the result of one `make signoff` from a clean clone of
commit 6e8dd8f, with `build/` linked to an empty folder, started on
2026-12-27 at 21:21 UTC. Its stages built the database from synthesis to
GDS and the hand-off views in 3 h 15 min (11,711 s, `runs/stage_times.rst`),
and the sign-off step began at 00:36 UTC on 2026-12-28. The figures below
come from that run alone. `doc/release_notes.rst` lists what the release
contains. Release 1.0, the same flow at 8d084e9 before the clock-tree stage
was made to repeat, ended without a verdict when the machine stopped 2 h 36
min into its sign-off step.

**The block is not signed off.** The run ended at 03:51 UTC on 2026-12-28,
6 h 30 min after its start (23,390 s, inside the 6.5 h target by 10 s). The
sign-off command took 3 h 5 min and printed `SIGNOFF FAIL vitreous_dpd (not
signed off): 26 passed; failed: routing, drc; open: rtl, rebuilt; not
applicable: frozen, antenna, levels, faults`. Every one of the project's own checks
passed, the mux select check among them. The misses:

- **`drc` fails** (3 of 4), **and `routing` fails** (4 of 6), at one
  place. A minimum-area patch that the detailed router added to net
  `_091709_` (M4, x from 132.149 to 132.201 um, y from 59.088 to
  59.112 um) ends 1 nm inside the x range of the M4 enclosure of a power
  grid via at (132.252, 59.130), 6 nm below it. The router's own rules
  Lef58EolKeepOut/M4 and Metal_Spacing/M4 fail once each there, between
  VDD and `_091709_`, and the kit's rule M4.S.1 (vertical spacing between
  M4, 24 nm) fails twice, in one of the windows that `drc` samples
  (`runs/drc_m4_patch.rst`). The patch is already in the detailed route's
  database, whose last iteration reported no violation, and no post-route
  stage reroutes such patches yet. A search of the whole final DEF for
  signal M4 wires and patches under 24 nm from a power via's M4
  enclosure, with any overlap in x, found this shape alone (of 99,829
  shapes against 24,046 enclosures). The pads of signal vias were not
  searched. Release 1.0 passed `drc` 3 of 3 on its own sample, and its
  `routing` check had not ended.

- **`rebuilt` is open** (5 of 11). `views/` at 6e8dd8f held the views of
  release 1.0, whose clock tree differs, so the six Liberty models that the
  run rebuilt differ from them in 132 to 263 entries each (for example a
  `core_rst_n` hold constraint of 118.34 against 115.04 ps at SS). The LEF
  and the four SDC files are equal. `views/` then took this run's views.
  The stages up to global route gave equal databases in two earlier runs
  from empty build folders, and this run read the same global-route figures
  (`runs/repeatability.rst`), so a run at the current commit is expected to
  rebuild the committed views, but detailed route and the later stages have
  not been run twice from one input.
- **`rtl`** stood in `signoff/pending` as a `tool:` row
  (`runs/rtl_check.rst`). It has failed in each whole sign-off run that
  ended (at 1ca9041 and 57fee7e) and passes 7 of 7 when run alone on the
  final database of release 1.0 (2,377 s). In this run it failed again
  after 11,074 s with the figures of the earlier runs on other databases
  (2,681 of 15,498 registers' next states and 32 of 1,304 macro inputs
  differ). `equiv` passes 6 of 6, and the own check `eco_netlist` stands
  in: the final netlist differs from the global route's only by 5,230
  threshold-flavor swaps.

Every figure through the SRAMs rests on their typical-only Liberty and is an
estimate.

| Target | Limit | Release 1.1 (6e8dd8f) | Check |
| --- | --- | --- | --- |
| Setup at SS, f1 and f2 | 0 ps | +3.4 ps (worst `u_array_0.u_boundary.phase[0]` to `product_1[36]`); +111.3 ps at TT, +158.4 ps at FF | sign-off `slack` 54 of 54 |
| Hold, f1 and f2 | 0 ps | +2.8 ps at FF (`u_array_1.g_cell[0].u_cell.macro_read_address[5]` into its factor macro), +11.1 ps at TT, +21.4 ps at SS | same |
| Setup and hold, shift | 0 ps | hold +2.8 ps at FF (the same SRAM address), +11.1 ps at TT, +21.4 ps at SS; setup +1,606.7 ps | same |
| Slew, capacitance and fanout at SS | 320 ps | no pin over (19 of 19) | sign-off `electrical` |
| Insertion, core_clk and orx_clk / ref_clk | 350 / 420 ps | core_clk 323.6 ps (SS) and 223.8 ps (FF), orx_clk 178.8 ps, ref_clk 399.5 ps (f1) and 393.5 ps (f2), extracted | `scripts/clock_report.tcl` |
| Skew within each domain | 80 ps | core_clk 66.1 ps (SS) and 46.6 ps (FF), ref_clk 12.4 ps, orx_clk 21.1 ps | same script |
| Global route overflow, router violations | 0 | 0 and 0; the ECO inserted and routed nothing | `global_route`, `detail_route`, `eco_hold` |
| Scan shift through every chain | all 8 | 8 of 8 (1,935 and 1,936 flops) | `sim/run_scan_shift.sh`, Verilator |
| No unknown control output after reset | none | 14 of 14 | `sim/run_reset_xcheck.sh`, Icarus |
| Mode switching, shortest ref_clk phase | 1,017 ps | 22 of 22, no phase under 1,017.25 ps, captures bit-exact (zero-delay cells) | `sim/run_mode_switch.sh`, Verilator |
| Mux select against both divided clocks, SS and FF | 0 ps | 8 of 8, worst setup +268.8 ps (f1 SS), worst hold +575.7 ps (f1 FF) | `scripts/check_mux_gating.tcl` after the sign-off command |
| Committed views equal the rebuilt ones | 11 of 11 | **5 of 11** (see above) | sign-off `rebuilt` |
| Views read back | pass | pass: the LEF's 260 pins equal the database, the GDS and the three SPEF files equal the run's own, the netlist is proven equal to the final one (139,682 cells), the Liberty models' 429 to 439 port slacks a corner lie within 79.0 ps of sign-off's (`s_axis_tready` hold; the models carry no derate), and the constraints read on the netlist | `make check-views` |
| SLVT share | 25% | 23.4% of 144,955 cells | `scripts/vt_share.tcl` |
| Floorplan and scan targets | pass | pass; cells and macros fill 56.9% of the core L | `scripts/check_floorplan.tcl` |
| Timing exceptions | written reason, real paths | 16 commands for 8 lockup latches each cover paths in f1 and f2 | `scripts/check_hop_exceptions.tcl`; sign-off `exceptions` 3 of 3 |
| Final netlist against the global route's | swaps and buffers only | 5,230 flavor swaps, no buffer | `scripts/compare_netlists.py` |
| Equivalence, rtl, gatesim | pass | equiv 6 of 6; **rtl 4 of 6**, open on its `tool:` row; gatesim 24 of 24 | sign-off command |
| lvs, grid, crossings, placement, structure, design, size, parasitics, corners | pass | lvs 7 of 7, grid 7 of 7, crossings 8 of 8, placement 4 of 4, structure 7 of 7, design 14 of 14, size 2 of 2, parasitics 3 of 3, corners 14 of 14 | same |
| macros, drc, mutants | pass | macros 15 of 15, mutants 2 of 2; **drc 3 of 4**, M4.S.1 twice at (132.20, 59.11) (see above) | same |
| Power and IR drop | pass, 3% | IR drop 1.49% (VDD) and 1.52% (VSS), 111 mW in the drop analysis, ir 2 of 2, power 4 of 4 | same |
| Routing, clocks, sdc, constrained, goals, record | pass | **routing 4 of 6** (the patch above); clocks 27 of 27, sdc 31 of 31, constrained 26 of 26, goals 3 of 3, record 17 of 17 | same |
| Hold buffers | | 5,122 (4,874 at the clock tree, 248 at global route), none from the ECO | stage logs |
| Refresh of 16 branches | 1,277,951 cycles | 1,214,235 cycles with SETTLE at 8,000 (frozen RTL) | bench `test=workload` |
| Row interval at P = 3 | 290 cycles | 276 cycles, column-step chain 21 cycles (frozen RTL) | `tests/array/run.sh` |
| Cells | about 52,000 (ceiling 104,000) | 135,321 synthesized, 144,955 in the final database | synthesis and `scripts/vt_share.tcl` |
| Bench, coverage | all pass | bench 17 of 17, coverage 3 of 3 | sign-off command |
| `make signoff` from a clean checkout | 6.5 h | 6 h 30 min (23,390 s): stages 3 h 15 min, sign-off step 3 h 15 min | `runs/stage_times.rst` |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`) and
  the design review table (`doc/design_review.rst`), which also carries the
  cases of a second review (S1 to S4).
- The bit-exact reference model and eleven committed cases, checked against
  a floating-point solve.
- The whole RTL at `ROTATION_CELLS` = 3, frozen at 396b706 and repaired at
  9f6489c (stale OBS_OFFSET at the strobe, port edges at the core reset),
  with its unit tests and the top-level bench, whose twelve runs pass on RTL
  and agree with the reference model on every case. Coverage and mutants run
  in CI.
- Constraints for f1, f2 and shift, every exception with its reason. Each
  lockup latch's scan hop is bounded by its launching period with no hold
  check, from its launching clock to exactly the SI pins that it drives
  (`constraints/vitreous_dpd_scan_hops.sdc`). Shift mode times the D pins on
  scan_clk too, so scan capture hold is closed with shift.
- Clock trees designed from their sinks: core_clk and scan_clk enter on the
  top edge above the centroid of the core_clk flops, every register has a
  leaf driver beside it (a copy of its clock gate or a clock buffer), each
  tree is a trunk and SLVT levels of fanout 8 above the leaves, and the
  core_clk branches below the trunk are padded to the latest one.
- Every stage to GDS from an empty build folder in one run: no overflow at
  global route, no violation reported by the router, scan stitched leaf by
  leaf with every chain ending on a flip-flop that a reset clears, hold
  repaired by path class, and port-path hold repaired at global route
  (`flow/port_hold.tcl`, `runs/port_hold.rst`). In the layout of the
  repaired RTL the post-route ECO added two buffers ahead of the
  `ref_clk_out` port buffer and routed the block again, and `drc` and `rtl`
  passed.
- `make signoff` from a clean checkout inside 6.5 hours (release 1.1, by
  10 s).
- The hand-off views (`make views`, six model sessions side by side, one
  corner each, without port drivers), read back by `make check-views`.
  `views/` holds those of the layout of the repaired RTL, with its 324 um
  outline.

Open (`signoff/pending` has rows for `slack`, `crossings`, `routing` and the
own floorplan check):

- SIGNOFF PASS. The layout of the repaired RTL misses setup at SS by
  8.8 ps, breaks the frozen outline, and has one scan hop after a
  synchronizer's first stage (above). The outline and the stitch are mended
  in the flow but not yet laid out, and setup needs a repair after routing
  that does not exist yet.
- A flow that repeats exactly from any checkout. Release 1.0 and the
  fbabd05 pass ran the same scripts on equal inputs up to the scan stitch,
  yet their clock-tree stages differ in the orientation of 7 cells, because
  `optimize_mirroring` at the end of the repair session did not repeat.
  The stage now mirrors in a fresh session. Two runs at 8ce1b29 gave equal
  databases from detailed placement to global route, and release 1.1 read
  the same global-route figures, but detailed route and the later stages
  have not been run twice from one input (`runs/repeatability.rst`).
- Small margins, in sign-off: hold at FF is +1.0 ps on an SRAM address in
  the layout of the repaired RTL (+2.8 ps in release 1.1), and setup at SS
  moves by about 12 ps between layouts of nearly equal netlists (+3.4 ps in
  release 1.1, -8.8 ps in the later run).
- The two buffers ahead of the `ref_clk_out` port buffer delay the forwarded
  clock in f1 and f2 too, by about 21 ps at FF. Sign-off passed every
  interface path of that run, and an integrator's view of `ref_clk_out`
  latency moves with them.
- The ECO routes the whole block again whenever `eco_hold` inserts a buffer,
  since the touched-net router did not finish on this machine
  (`runs/eco_route.rst`). In releases 1.0 and 1.1 it inserted nothing.
- Hand-off views: the Liberty models carry no on-chip variation, because
  `write_timing_model` leaves derates out; the integration notes ask the top
  to apply the block's 5%. The hand-off SDC sources the sign-off command's
  `sdc.tcl` by its absolute path, which an integrator does not have.
- Hold buffers: 5,122 in release 1.1 as in 1.0 (4,874 at the clock tree,
  248 at global route). On scan hops the 77bc4db pass had 933 against 5,446 in the
  40551fb pass, a 5.8-fold cut and not tenfold; the releases were not
  counted by class.
- Size. Synthesis of the frozen RTL at `ROTATION_CELLS` = 3 gives 135,321
  standard cells (135,331 with the ten macros) against the estimate of about
  52,000. Its 15,482 flops make eight scan chains of 1,935 or 1,936, the
  specification's chain length. Most of the excess is the registers that the
  architecture asks for (two row sets and (c, s) queues in every cell, two
  diagonal and reciprocal sets in every boundary unit) and the multipliers.
  P = 3 stays, as the nearer of the two sizes.
- The zones are not fenced, and the placement departs from the plan: the
  basis generator lies east of the second reference macro, and the
  back-substitution spreads from about x = 19 to 114 um (picture above,
  specification section Outline and floorplan).
- The macros have no power rings: rings broke the grid into islands, and the
  core straps now run over the macros.
- The factor keeps no fraction bits, so high-order coefficients of signals
  far below full scale carry errors of several percent (see the
  specification, Basis terms).
- Two mutants of the last full draw survive, and both were shown by proof to
  change no output (the clock mux's own reset, bit 35 of a basis product).
- The mux gating check does not measure the width of a ref_clk phase with
  cell delays, so duty-cycle distortion through the legs and the gate is not
  checked against the phase rule. Verilator has two states, so the
  four-state reset simulation stays in Icarus.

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
fail), the netlist comparison on its hand-written cases (one that it must
pass, two that it must fail), the flow from synthesis through global placement with its constraint, macro and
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
hop-exceptions`), the comparison of the final netlist with the global
route's (`scripts/compare_netlists.py`, `make compare-eco`), which stands
in for the sign-off `rtl` check on the ECO's flavor swaps, and the gating
checks of the ref_clk mux with extracted
delays at SS and FF (`scripts/check_mux_gating.tcl`, `make mux-gating`),
which read the command's SPEFs and so run after it. Each writes its log and
status to `build/signoff_checks/`,
and the script fails unless all pass and the command says SIGNOFF PASS. The
scan shift and mode-switch netlist runs build in Verilator and fall back to
Icarus. `make hold-buffers` counts the hold buffers of a database by the pin
that each chain of them ends on. Between detailed route and `final`, the post-route ECO
runs in three stages (`runs/eco_route.rst`): `eco_hold` puts hold buffers
at the endpoints that miss hold in shift at FF on the routed block's
extraction (for an output port, ahead of its port buffer), `eco_route` routes the block again from the kept guides
where `eco_hold` inserted any (and copies the detailed route where it
inserted none), and
`eco_vt` swaps threshold flavors for setup and slew on that route's
extraction, which changes no wire. `make
report-layout` draws the routed layout, and `make report-floorplan` the
floorplan picture at the top of this README. `make views` writes the hand-off
views to `build/views/`: the GDS, an abstract LEF with the L on M1 to M7,
the netlist with and without supply pins, SPEF at SS, TT and FF, Liberty of
f1 and f2 at each corner (one session a corner, the six side by side) and the SDC of f1, f2 and
shift. `make check-views` reads them back against the database and the
sign-off run. `doc/integration.rst` tells you how to place and connect the
block, and `scripts/pin_table.tcl` writes its pin table.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, integration notes, unit boundaries, design review, release notes |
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
| `runs/` | Run table, run records, floorplan and layout pictures |
| `views/` | Hand-off LEF, Liberty and SDC of the latest layout run |
