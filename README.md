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

![Floorplan of the current layout's final database (make signoff with the stage inputs of 0487ee7): cells coloured by zone (control green, capture yellow, back-substitution cyan, observation magenta, array 0 red, array 1 dark green), the ten SRAM macros in grey-blue, and a ruler along each edge for its pin group (make report-floorplan, reduced to 64 colours)](runs/floorplan.png)

## Layout of the current RTL

The figures of this section come from one `make signoff` on 2026-12-29
with the stage inputs of commit 0487ee7, whose build folder was empty at
the start (`runs/layout_0487ee7.rst`). The RTL is the one repaired at
9f6489c (a capture strobed while OBS_OFFSET is not valid fails with code
4, and the stream ports close after the second edge of `core_rst_n` low,
`runs/offset_and_port_edges.rst`), with a copy of the boundary unit's
`phase[0]` (20ceb85) and of `newton_y`, `product_3[34:17]` (796a4da), for
each of its three multipliers. The floorplan keeps the frozen outline, the
scan stitch keeps a synchronizer's first stage off the end of a tree's
run, global placement puts the core reset synchronizer beside the stream
ports' enable register, and after routing `eco_size` resizes cells for
setup ahead of the hold ECO and the flavor swaps.

**The block is not signed off.** The sign-off command ran from 17:07 to
18:57 UTC (6,655 s, `-j 12`) and printed `SIGNOFF FAIL vitreous_dpd (not
signed off): 26 passed; failed: routing, drc, slack; not applicable:
frozen, antenna, levels, faults, record`. Setup at SS is met (+9.09 ps in
f1 and f2), and `slack` failed on its two setup rows only because nothing
fails under them any more; they are removed. The misses:

- **Hold in scan shift at FF misses by 2.46 ps**, from `s_axis_tdata[59]`
  to `u_stream_rx.command_opcode[3]`, 1 of 33,324 endpoints. The path had
  +18.2 ps on the extraction that `eco_hold` reads; `eco_route` then
  routed the whole block again, a lighter net made the path's AO21 22 ps
  faster, and no hold check or repair follows that route.
- **One M3 corner spacing** between nets `_048768_` and `net1168` at
  (53.31, 91.86) um: the deck's M3.S.6 in `drc` and the router's own
  Corner_Spacing/M3 in `routing`, where the detailed route and `eco_route`
  each reported no violation.

Own checks: `floorplan` and `eco_netlist` failed inside that run with the
scripts of 0487ee7, on a sound database (a stitched flop whose SI shares
its D net, and a CKINVDCx8 resized to an INVx11); both scripts were mended
at 8cecf91 and pass on the same final database. Every other own check
passed.

| Target | Limit | This run (stages at 0487ee7) | Check |
| --- | --- | --- | --- |
| Setup at SS, f1 and f2 | 0 ps | +9.09 ps; +146.5 ps at TT, +207.4 ps at FF | sign-off `slack` |
| Hold, f1 and f2 | 0 ps | +0.8 ps at FF, +9.4 ps at TT, +20.1 ps at SS | same |
| Setup and hold, shift | 0 ps | **hold -2.46 ps at FF** (see above), +5.0 ps at TT, +13.5 ps at SS; setup +1,621.4 ps | same |
| Outline | 52,000 to 52,100 um2 | 52,069 um2, 322.704 by 161.352 um | sign-off `goals` |
| Insertion, core_clk / orx_clk / ref_clk | 350 / 350 / 420 ps | core_clk 322.4 ps (SS) and 223.9 ps (FF), orx_clk 176.6 ps, ref_clk 389.4 ps (f1) and 380.6 ps (f2) | `scripts/clock_report.tcl` |
| Skew within each domain | 80 ps | core_clk 72.6 ps (SS) and 53.1 ps (FF), ref_clk 18.5 ps, orx_clk 17.6 ps | same script |
| Scan shift, reset, mode switch | all pass | 8 of 8 chains (1,949 and 1,950 flops), 14 of 14, 22 of 22 | `sim/` |
| SLVT share | 25% | 23.4% of 148,951 cells | `scripts/vt_share.tcl` |
| Mux select against both divided clocks, SS and FF | 0 ps | 8 of 8, worst setup +266.5 ps (f1 SS), worst hold +576.5 ps (f1 FF) | `scripts/check_mux_gating.tcl` |
| Floorplan and scan targets | pass | pass (at 8cecf91); cells and macros fill 57.9% of the core L | `scripts/check_floorplan.tcl` |
| Timing exceptions | written reason, real paths | 16 commands for 8 lockup latches each cover paths in f1 and f2 | `scripts/check_hop_exceptions.tcl`; sign-off `exceptions` 3 of 3 |
| Final netlist against the global route's | swaps, resizes and buffers only | 4,624 flavor swaps, 454 resizes, 5 buffers (at 8cecf91) | `scripts/compare_netlists.py` |
| Views read back | pass | pass; Liberty port slacks within 65.2 ps of sign-off | `make check-views` |
| Electrical, clocks, sdc, constrained | pass | 19 of 19, 27 of 27, 31 of 31, 26 of 26 | sign-off command |
| equiv, rtl, gatesim, lvs, grid, placement, structure, macros, corners, parasitics, crossings | pass | 6 of 6, 7 of 7, 24 of 24, 7 of 7, 7 of 7, 4 of 4, 7 of 7, 15 of 15, 14 of 14, 3 of 3, 8 of 8 | same |
| drc, routing, rebuilt | pass | **3 of 4** and **4 of 5** (one M3 corner, above), 11 of 11 | same |
| Power, IR drop | pass | power 4 of 4 (112.7 mW), ir 2 of 2 | same |
| bench, coverage, mutants | pass | 17 of 17, 3 of 3, 2 of 2 (the same two survivors, 15 and 28) | same |
| Cells | about 52,000 (ceiling 104,000) | 139,423 synthesized, 148,951 in the final database | synthesis and `scripts/vt_share.tcl` |
| Stages | | synthesis to views 8,018 s (2 h 14 min) of stage time (`runs/layout_0487ee7.rst`) | `flow/stage.sh` |

Release 1.1 (commit 6e8dd8f, the RTL before the repair) is described in
`doc/release_notes.rst`, and its figures are in `runs/release_1_1.rst`.

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`) and
  the design review table (`doc/design_review.rst`), which also carries the
  cases of a second review (S1 to S4).
- The bit-exact reference model and eleven committed cases, checked against
  a floating-point solve.
- The whole RTL at `ROTATION_CELLS` = 3, frozen at 396b706, repaired at
  9f6489c (stale OBS_OFFSET at the strobe, port edges at the core reset)
  and with copies of the boundary unit's `phase[0]` (20ceb85) and
  `newton_y` (796a4da) for each multiplier, with its unit tests and the top-level bench, whose twelve runs pass on RTL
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
  (`flow/port_hold.tcl`, `runs/port_hold.rst`). The post-route ECO
  resizes cells for setup, adds hold buffers (ahead of an output port's
  buffer where the miss is at the port) and then routes the block again.
- Setup at SS in f1 and f2 (+9.09 ps in the current layout): the `newton_y`
  copies and `eco_size`, which took the routed block from -50.5 to
  -18.3 ps before the flavor swaps.
- The frozen outline (322.704 by 161.352 um, sign-off `goals`), and scan
  chains that never leave a tree right after a synchronizer's first stage
  (sign-off `crossings` 8 of 8 in the current layout).
- `make signoff` from a clean checkout inside 6.5 hours (release 1.1, by
  10 s; the current layout's stages took 2 h 14 min and its sign-off
  command 1 h 51 min).
- The hand-off views (`make views`, six model sessions side by side, one
  corner each, without port drivers). `views/` holds those of the current
  layout (stages at 0487ee7), which sign-off `rebuilt` found equal to the
  rebuilt ones (11 of 11) and `make check-views` read back (pass).

Open (`signoff/pending` has the rows of shift hold at FF and of the M3
corner under `drc` and `routing`):

- SIGNOFF PASS. The current layout misses hold in shift at FF by 2.46 ps
  at one input-port path, and has one M3 corner spacing error (above). The
  post-route ECO checks hold before its whole-block route only, so a path
  that the route makes faster is not seen (`runs/layout_0487ee7.rst`); a
  hold check after `eco_route` with a second round, or a route that keeps
  the untouched nets' wires, is not written. The M3 corner was not studied.
- A flow that repeats exactly from any checkout. Release 1.0 and the
  fbabd05 pass ran the same scripts on equal inputs up to the scan stitch,
  yet their clock-tree stages differ in the orientation of 7 cells, because
  `optimize_mirroring` at the end of the repair session did not repeat.
  The stage now mirrors in a fresh session. Two runs at 8ce1b29 gave equal
  databases from detailed placement to global route, and release 1.1 read
  the same global-route figures, but detailed route and the later stages
  have not been run twice from one input (`runs/repeatability.rst`).
- Small margins, in sign-off: hold at FF is -2.46 ps in shift and +0.8 ps
  in f1 and f2 in the current layout (+2.8 ps in release 1.1), and setup at
  SS is +9.09 ps (+3.4 ps in release 1.1, -8.8 ps at 5722397, -9.97 ps at
  b55d5a3). `eco_size` reads setup in f1 at SS only, and hold after it is
  repaired only in shift at FF.
- Setup repair before routing: the clock tree's and the global route's
  bounded repairs work on one endpoint each (`-repair_tns 0`), and skip the
  last-gasp pass, which stopped OpenROAD 26Q2 with a journal assertion on
  the current netlist. The clock tree's repair stopped after 26 of its 100
  iterations once that endpoint was mended.
- The ECO routes the whole block again whenever `eco_size` or `eco_hold`
  changes a cell, since the touched-net router did not finish on this
  machine (`runs/eco_route.rst`). In releases 1.0 and 1.1 it changed
  nothing; in the current layout it resized 454 cells and inserted 5 hold
  buffers, and routed again (28 min). That route moves hold by tens of ps
  on single paths (the shift miss above). The two hold buffers that the
  b55d5a3 layout put ahead of `ref_clk_out` were not needed here.
- Hand-off views: the Liberty models carry no on-chip variation, because
  `write_timing_model` leaves derates out; the integration notes ask the top
  to apply the block's 5%. The hand-off SDC sources the sign-off command's
  `sdc.tcl` by its absolute path, which an integrator does not have.
- Hold buffers: 5,122 in release 1.1 as in 1.0 (4,874 at the clock tree,
  248 at global route). On scan hops the 77bc4db pass had 933 against 5,446 in the
  40551fb pass, a 5.8-fold cut and not tenfold; the releases were not
  counted by class.
- Size. Synthesis of the current RTL at `ROTATION_CELLS` = 3 gives 139,423
  standard cells against the estimate of about 52,000. Its 15,595 chained
  flops make eight scan chains of 1,949 or 1,950. Most of the excess is the registers that the
  architecture asks for (two row sets and (c, s) queues in every cell, two
  diagonal and reciprocal sets in every boundary unit) and the multipliers.
  P = 3 stays, as the nearer of the two sizes.
- The zones are not fenced, and the placement departs from the plan: the
  back-substitution lies in two parts from about x = 26 to 154 um, and
  array 0 reaches down into the south half (picture above, specification
  section Outline and floorplan).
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
pass, three that it must fail), the flow from synthesis through global placement with its constraint, macro and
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
in for the sign-off `rtl` check on the ECO's resizes and flavor swaps, and the gating
checks of the ref_clk mux with extracted
delays at SS and FF (`scripts/check_mux_gating.tcl`, `make mux-gating`),
which read the command's SPEFs and so run after it. Each writes its log and
status to `build/signoff_checks/`,
and the script fails unless all pass and the command says SIGNOFF PASS. The
scan shift and mode-switch netlist runs build in Verilator and fall back to
Icarus. `make hold-buffers` counts the hold buffers of a database by the pin
that each chain of them ends on. Between detailed route and `final`, the post-route ECO
runs in four stages (`runs/eco_route.rst`): `eco_size` resizes cells for
setup in F1 at SS on the routed block's extraction, `eco_hold` puts hold
buffers at the endpoints that miss hold in shift at FF on the same
database's extraction (for an output port, ahead of its port buffer),
`eco_route` routes the block again from the kept guides where either
changed a cell (and copies the detailed route where neither did), and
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
