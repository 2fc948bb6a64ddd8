Post-route ECO on the 77bc4db pass
==================================

The ECO stages (``runs/eco_route.rst``) ran on 2026-12-27 on the
detailed-route database of the 77bc4db pass (``runs/balanced_tree_pass.rst``),
whose stages before ``eco_hold`` were up to date at the commit of this
record. The figures before come from the sign-off run on the final database
of that pass.

Misses before
-------------

.. code-block:: text

   setup, f1 and f2 at SS   -33.4 ps, 127 endpoints, TNS -1,293 ps
                            u_array_0.u_boundary.phase[8] -> product_1[29]
   hold, shift at FF        -16.1 ps (TT -10.5, SS -5.0)
                            scan_in[7] -> u_array_1.g_cell[0].u_cell.accumulator_b[9]/SI
   hold, f1 and f2 at FF    -13.0 ps (TT -5.4), same pin
   slew at SS               _151443_/B2 329.7 ps, _151442_/Y 320.7 ps, limit 320 ps

Causes
------

- Setup. The worst path is launched by an LVT SDFHx2 (88 ps from CLK to
  QN), runs through an operand mux and a 19 by 19 multiply whose cells are
  mostly SLVT but with LVT and RVT cells left in the carry chain
  (``_189032_`` BUFx3 LVT 61 ps, ``_191045_``, ``_191055_``, ``_191106_``
  RVT), and is captured by an LVT SDFHx1 with 28.7 ps of setup time. The
  stage repairs at global route worked on estimates with a margin and left
  these cells; the extracted wires took the rest of the margin.
- Hold on the ``scan_in[7]`` SI pin. The port is timed from the register
  whose clock arrival is nearest the mean (175 ps at FF in shift), and the
  first flop of chain 7 sits on a late leaf (221 ps). The path had two
  buffers, 43 ps in all. The flow's hold repair reads the implementation
  constraints, whose ports count from another reference, so it did not
  see the miss.
- Slew. ``_151442_`` is an RVT AO21x1 that drives a long net to
  ``_151443_/B2``.

Fixes
-----

- ``eco_hold``: three RVT BUFx2 ahead of the SI pin, beside its flop.
- ``eco_vt``: flavor swaps only. Cells on the failing paths go to SLVT,
  logic first, then the flops at the paths' ends. To keep the SLVT share
  under 25%, 3,000 SLVT logic cells with 250 ps or more of setup slack go
  to LVT first. The slew pin's driver goes to SLVT. No swap was undone for
  hold.

ECO stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - ``eco_hold``, 8 threads
     - 270 s
     - not measured
     - extracted shift hold at FF -16.08 ps on the ``scan_in[7]`` SI pin,
       the only endpoint below 0; three buffers bring it to 9.07 ps; worst
       shift hold at FF then 2.22 ps; 145,595 nets lose their wires, none
       lacks a guide
   * - ``eco_route``, 12 threads
     - 3,638 s (router 2,957 s, 49 min)
     - 20.9 GB (router's report)
     - violations after each iteration 41,905, 6,358, 5,109, 211, 12, 0; no net
       without wires
   * - ``eco_vt``, 8 threads
     - 403 s
     - 4.2 GB (sampled every 10 s)
     - F1 at SS, on the new route's extraction: setup -31.23 ps before
       (TNS -1,448 ps), 7.44 ps after; F1 hold at FF 4.03 ps before and
       after, no swap undone; one slew driver to SLVT
   * - ``final``, 4 threads
     - 66 s
     - not measured
     - fill, netlist, GDS

``eco_vt`` changed the flavor of 5,154 cells (``build/eco_vt/swaps.txt``):
3,000 SLVT to LVT, 1,636 RVT to SLVT and 518 LVT to SLVT, of which 49 are
flops (42 SDFHx1 and 7 SDFHx2, LVT to SLVT). The SLVT share went from
34,692 to 33,846 of 144,843 logic cells (24.0% to 23.4%). The logic rounds
alone stopped at -10.05 ps, with every logic cell of the worst paths in
SLVT; the flops at the paths' ends took the rest. The worst path after the
stage is ``u_array_0.u_boundary.phase[0]`` to ``product_1[36]``, 7.44 ps,
all SLVT from its launch flop (SDFHx4) to its capture flop.

The new route's own extraction read -31.23 ps of setup where the 77bc4db
route read -33.4 ps: the route from the same guides differs in its details,
and the ECO decides its swaps on the wires that it keeps.

Results
-------

``make signoff`` ran on the ECO's final database at commit 1ca9041 (started
01:34:44, ``SIGNOFF_RECORD=1``). The sign-off command's timing, by mode and
corner (worst slack over every path group, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Slew misses
   * - f1 and f2
     - SS
     - +7.4
     - +21.4
     - 0
   * - f1 and f2
     - TT
     - +116.9
     - +11.1
     - 0
   * - f1 and f2
     - FF
     - +164.4
     - +4.0
     - 0
   * - shift
     - SS
     - +1,607.2
     - +16.9
     - 0
   * - shift
     - TT
     - +1,642.5
     - +9.0
     - 0
   * - shift
     - FF
     - +1,661.6
     - +1.5
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (77bc4db final)
     - After (ECO final)
   * - Setup at SS, f1 and f2
     - -33.4 ps, 127 endpoints
     - +7.4 ps
   * - Hold at FF, f1 and f2
     - -13.0 ps (``scan_in[7]`` SI)
     - +4.0 ps (``u_array_1.g_cell[0].u_cell.macro_read_address[5]`` to
       the factor SRAM)
   * - Hold at FF, shift
     - -16.1 ps (``scan_in[7]`` SI)
     - +1.5 ps (``core_rst_n`` into its synchronizer)
   * - Slew at SS
     - 2 pins, worst 329.7 ps
     - none
   * - core_clk insertion and skew, SS
     - 321.1 ps, 64.5 ps
     - 322.0 ps, 65.0 ps
   * - SLVT share
     - 24.0%
     - 23.4%
   * - Router violations
     - 0
     - 0

The run ended at 04:43:01 (11,261 s) with this verdict line:

.. code-block:: text

   SIGNOFF FAIL vitreous_dpd (not signed off): 25 passed; failed: rtl, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack and electrical checks failed only on their pending rows, which
the run found stale ("nothing fails under the pending row ...: remove the
row"); every item of the design in them passed. Routing (5 of 5), power (4
of 4, 111.1 mW at TT on the workload), IR drop (1.49% on VDD, 1.52% on VSS),
goals (3 of 3), drc, lvs, grid, macros, mutants, crossings, equiv, gatesim,
clocks, constrained, exceptions and sdc passed. With ``--record`` the run
wrote its 15 main figures to ``runs/signoff.csv`` (``record`` not applicable
in that run).

The ``rtl`` check failed 2 of its 6 items:

.. code-block:: text

   fail registers: 2681 of 15498 registers' next states differ from the RTL:
     u_back_substitution.next_slot, slot_release_0, slot_release_1,
     u_array_0.g_cell[0].u_cell.queue_c[0][0], ... and 2676 more
   fail macros: 32 of 1304 macro inputs differ from the RTL:
     u_ref_capture.u_bank_1.u_macro/addr_in[0], ... and 27 more

Its list of points has 3 registers that differ (the three above), 2,678
without a partner, 757 undecided and 94 only in the final netlist (the
eight lockup latches and flops of generic names). The cause is not found.
Against a real difference stand the same run's ``equiv``, which proves the
final netlist equal to the synthesized one (6 of 6), ``rtl`` passing 7 of 7
on the 77bc4db final database, and the ECO's edits: flavor swaps, whose
Liberty functions and flop next states are equal in every flavor for all
73 swapped pairs (compared in the kit's SS files), and three buffers on the
``scan_in[7]`` SI path, which ``scan_en`` = 0 leaves out. The combinational
cone of ``u_back_substitution.next_slot[0]`` holds one swapped cell, a
BUFx2. The check's last SAT step (``yosys-abc``) started at 04:19:51, and
its log and counterexample file were still empty when the check ended
12 min later. The whole check took about 3 h against 85 min on the 77bc4db
database, with a second sign-off run, the views and CI on the machine, so a
time-out under load is the first suspect; it is not shown. The project's checks in the same
``make signoff`` passed: scan shift 8 of 8 (271 s), reset simulation 14 of
14 (60 s), mode switch 22 of 22 (522 s), clock report (core_clk 322.0 ps and
65.0 ps at SS, 222.7 ps and 45.8 ps at FF; ref_clk 398.6 ps in f1; orx_clk
178.9 ps), SLVT share, floorplan (56.9% of the core L) and hop exceptions.
``make check-views`` passed on the views written from this database, and
the mux gating check, which follows the sign-off command, passed 8 of 8
(worst setup 268.7 ps, worst hold 575.9 ps).

The pending rows for slack and electrical were then removed, and the views
committed under ``[[rebuilt]]``, at 93627f7, and the sign-off command was
started again on the same database at that commit (``--out
build/signoff2/vitreous_dpd``, 04:01). By 06:27 (8,350 s) it had passed
lock, rebuilt (11 of 11), size, design, structure, bench, coverage,
placement, crossings, equiv, lvs, mutants, gatesim, drc, grid, electrical
(19 of 19), parasitics, slack (54 of 54), corners and power, with no
pending row; its ``rtl`` check and the rest had not ended when the session
stopped. The ``rtl`` row went back
into ``signoff/pending`` afterwards.

What was not checked
--------------------

- The ECO stages read only mode F1 for setup and scan shift for hold; F2
  and the other corners are read by sign-off alone.
- The hold buffers are the only remedy of the ``scan_in[7]`` miss. The
  flow's hold repair still reads port budgets from another reference than
  sign-off, so a later pass can miss again on a port path.
