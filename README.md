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

![Floorplan of the current layout's final database (make signoff with the stage inputs of b55d5a3): cells coloured by zone (control green, capture yellow, back-substitution cyan, observation magenta, array 0 red, array 1 dark green), the ten SRAM macros in grey-blue, and a ruler along each edge for its pin group (make report-floorplan, reduced to 64 colours)](runs/floorplan.png)

## Layout of the current RTL

The figures of this section come from one `make signoff` from an empty
build folder on 2026-12-29, with the stage inputs of commit b55d5a3
(`runs/layout_b55d5a3.rst`). The RTL is the one repaired at 9f6489c (a capture
strobed while OBS_OFFSET is not valid fails with code 4, and the stream
ports close after the second edge of `core_rst_n` low,
`runs/offset_and_port_edges.rst`), with a copy of the boundary unit's
`phase[0]` for each of its three multipliers (20ceb85). The floorplan keeps
the frozen outline, and the scan stitch keeps a synchronizer's first stage
off the end of a tree's run.

**The block is not signed off.** The sign-off command ran from 06:21 to
07:55 UTC (5,618 s, `-j 12`) and printed `SIGNOFF FAIL vitreous_dpd (not
signed off): 26 passed; failed: crossings, goals, record; open: slack; not
applicable: frozen, antenna, levels, faults`. `crossings` (8 of 9),
`goals` (3 of 4) and `record` failed only because nothing failed under the
pending rows written after the layout of 5722397, which are now removed:
the die is the frozen 322.704 by 161.352 um L (52,069 um2), and no scan
chain leaves a tree right after a synchronizer's first stage. The run
wrote its figures to `runs/signoff.csv` (`--record`), so `record` compared
nothing in it. The one miss:

- **Setup at SS misses by 9.97 ps** in f1 and f2, from
  `u_array_1.u_boundary.product_3[18]` to `product_3[30]`: 4 of 33,087
  endpoints, 17.75 ps in all. `product_3[34:17]` (`newton_y`) feeds an
  operand of all three multipliers of the boundary unit, and its register
  reaches the operand selects through 95 ps of buffering. The post-route
  flavor swaps ended at the same -9.97 ps on the flow's extraction with
  every cell of the path SLVT and the share at 24.1%. Neither a copy of
  `newton_y` for each multiplier nor a post-route repair that resizes cells
  exists yet. The `phase[0]` family that missed in the layout of 5722397
  is gone.

Every own check passed.

| Target | Limit | This run (stages at b55d5a3) | Check |
| --- | --- | --- | --- |
| Setup at SS, f1 and f2 | 0 ps | **-9.97 ps** (see above); +146.9 ps at TT, +209.2 ps at FF | sign-off `slack` 52 of 54 |
| Hold, f1 and f2 | 0 ps | +4.4 ps at FF, +9.8 ps at TT, +21.3 ps at SS | same |
| Setup and hold, shift | 0 ps | hold +1.9 ps at FF (`u_ref_capture.tap_sample[24]` to `even_sample[24]`), +9.8 ps at TT, +21.3 ps at SS; setup +1,616.6 ps | same |
| ref_clk_out hold in shift at FF | 0 ps | -11.29 ps after detailed route; two RVT buffers ahead of the port buffer by `eco_hold`, then the block routed again with no violation | `flow/eco.tcl` |
| Outline | 52,000 to 52,100 um2 | 52,069 um2, 322.704 by 161.352 um | sign-off `goals` |
| Insertion, core_clk / orx_clk / ref_clk | 350 / 350 / 420 ps | core_clk 329.9 ps (SS) and 229.8 ps (FF), orx_clk 198.2 ps, ref_clk 414.6 ps (f1) and 405.8 ps (f2) | `scripts/clock_report.tcl` |
| Skew within each domain | 80 ps | core_clk 69.9 ps (SS) and 56.6 ps (FF), ref_clk 17.0 ps, orx_clk 18.5 ps | same script |
| Scan shift, reset, mode switch | all pass | 8 of 8 chains (1,935 and 1,936 flops), 14 of 14, 22 of 22 | `sim/` |
| SLVT share | 25% | 24.1% of 147,557 cells | `scripts/vt_share.tcl` |
| Mux select against both divided clocks, SS and FF | 0 ps | 8 of 8, worst setup +269.3 ps (f1 SS), worst hold +573.9 ps (f1 FF) | `scripts/check_mux_gating.tcl` |
| Floorplan and scan targets | pass | pass; cells and macros fill 57.4% of the core L | `scripts/check_floorplan.tcl` |
| Timing exceptions | written reason, real paths | 16 commands for 8 lockup latches each cover paths in f1 and f2 | `scripts/check_hop_exceptions.tcl`; sign-off `exceptions` 3 of 3 |
| Final netlist against the global route's | swaps and buffers only | 5,208 flavor swaps, 2 buffers | `scripts/compare_netlists.py` |
| Electrical, clocks, sdc, constrained | pass | 19 of 19, 27 of 27, 31 of 31, 26 of 26 | sign-off command |
| equiv, rtl, gatesim, lvs, grid, placement, structure, macros, corners, parasitics | pass | 6 of 6, 7 of 7, 24 of 24, 7 of 7, 7 of 7, 4 of 4, 7 of 7, 15 of 15, 14 of 14, 3 of 3 | same |
| drc, routing, rebuilt | pass | 3 of 3 (113 of 561 windows), 5 of 5, 11 of 11 | same |
| Power, IR drop | pass | power 4 of 4 (112.0 mW), ir 2 of 2 | same |
| bench, coverage, mutants | pass | 17 of 17, 3 of 3, 2 of 2 (the same two survivors, 15 and 28) | same |
| Cells | about 52,000 (ceiling 104,000) | 138,020 synthesized, 147,557 in the final database | synthesis and `scripts/vt_share.tcl` |
| Stages | | synthesis to views 7,886 s (2 h 11 min) of stage time (`runs/layout_b55d5a3.rst`) | `flow/stage.sh` |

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
  and with a copy of the boundary unit's `phase[0]` for each multiplier
  (20ceb85), with its unit tests and the top-level bench, whose twelve runs pass on RTL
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
  (`flow/port_hold.tcl`, `runs/port_hold.rst`). The post-route ECO adds
  hold buffers ahead of an output port's buffer where needed (two at
  `ref_clk_out` in the current layout) and then routes the block again.
- The frozen outline (322.704 by 161.352 um, sign-off `goals`), and scan
  chains that never leave a tree right after a synchronizer's first stage
  (sign-off `crossings` 8 of 8 in the current layout).
- `make signoff` from a clean checkout inside 6.5 hours (release 1.1, by
  10 s; the current layout's stages took 2 h 11 min and its sign-off
  command 1 h 34 min).
- The hand-off views (`make views`, six model sessions side by side, one
  corner each, without port drivers). `views/` holds those of the current
  layout (stages at b55d5a3), which sign-off `rebuilt` found equal to the
  rebuilt ones (11 of 11).

Open (`signoff/pending` has the two rows of setup at SS and one of
`scripts/check_views.tcl`):

- SIGNOFF PASS. The current layout misses setup at SS by 9.97 ps in f1 and
  f2 (above), in the boundary unit's multipliers, whose operand selects
  take three to five sources each: after the `phase[0]` copies, the paths
  that miss at global route (on the placement estimate) start at
  `operand_d`, `operand_x`, the `phase` registers and the products
  (`newton_y` among them), all within about 32 ps of each other
  (`runs/layout_b55d5a3.rst`). No setup repair that
  resizes cells runs after routing, and the flavor swaps stop once every
  cell of the worst path is SLVT.
- `make check-views` fails on the current views: the f1 and f2 models at SS
  give `s_axis_tready` a hold slack of 315.5 ps in the wrapper against
  192.3 ps in sign-off, 123.2 ps apart where the script allows 120 ps (at
  TT 81.0 and at FF 57.4 ps apart). The LEF, GDS, SPEF, netlist and
  constraints parts pass. The models carry nominal delays without the 5%
  derate and one clock-to-output time; why this port's gap grew from
  79.0 ps in release 1.1 was not studied.
- A flow that repeats exactly from any checkout. Release 1.0 and the
  fbabd05 pass ran the same scripts on equal inputs up to the scan stitch,
  yet their clock-tree stages differ in the orientation of 7 cells, because
  `optimize_mirroring` at the end of the repair session did not repeat.
  The stage now mirrors in a fresh session. Two runs at 8ce1b29 gave equal
  databases from detailed placement to global route, and release 1.1 read
  the same global-route figures, but detailed route and the later stages
  have not been run twice from one input (`runs/repeatability.rst`).
- Small margins, in sign-off: hold at FF is +1.9 ps in shift and +4.4 ps in
  f1 and f2 in the current layout (+2.8 ps in release 1.1), and setup at SS
  moves by about 12 ps between layouts of nearly equal netlists (+3.4 ps in
  release 1.1, -8.8 ps at 5722397, -9.97 ps now).
- Setup repair before routing: the clock tree's and the global route's
  bounded repairs work on one endpoint each (`-repair_tns 0`), and skip the
  last-gasp pass, which stopped OpenROAD 26Q2 with a journal assertion on
  the current netlist. The clock tree's repair stopped after 26 of its 100
  iterations once that endpoint was mended.
- The two buffers ahead of the `ref_clk_out` port buffer delay the forwarded
  clock in f1 and f2 too. Sign-off passed every interface path of the
  current layout, and an integrator's view of `ref_clk_out` latency moves
  with them.
- The ECO routes the whole block again whenever `eco_hold` inserts a buffer,
  since the touched-net router did not finish on this machine
  (`runs/eco_route.rst`). In releases 1.0 and 1.1 it inserted nothing; in
  the last two layouts it inserted two buffers and routed again (31 min).
- Hand-off views: the Liberty models carry no on-chip variation, because
  `write_timing_model` leaves derates out; the integration notes ask the top
  to apply the block's 5%. The hand-off SDC sources the sign-off command's
  `sdc.tcl` by its absolute path, which an integrator does not have.
- Hold buffers: 5,122 in release 1.1 as in 1.0 (4,874 at the clock tree,
  248 at global route). On scan hops the 77bc4db pass had 933 against 5,446 in the
  40551fb pass, a 5.8-fold cut and not tenfold; the releases were not
  counted by class.
- Size. Synthesis of the current RTL at `ROTATION_CELLS` = 3 gives 138,020
  standard cells against the estimate of about 52,000. Its 15,487 chained
  flops make eight scan chains of 1,935 or 1,936, the
  specification's chain length. Most of the excess is the registers that the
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
