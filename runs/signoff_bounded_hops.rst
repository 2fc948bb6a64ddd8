Whole sign-off run on the bounded-hop final database
====================================================

``signoff run signoff/vitreous_dpd.toml -j 10 --record --out
build/signoff/pass4`` ran every check once, from 23:55 to 01:47 (6,705 s),
on the final database, GDS and netlist of ``make final`` from commit ec528c1
(detailed route in ``runs/detail_route.rst``, fifth run). The constraints,
configuration and flow stayed unchanged in the working tree while it ran.
Beside it ran the clock-tree and global-route stages of a trial
(``runs/scan_leg_trial.rst``) in a separate checkout and build folder, and
the project's own database checks. It wrote ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL vitreous_dpd (not signed off): 24 passed; failed: clocks, electrical; open: slack, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

clocks and electrical failed only on their own pending rows, which nothing
fails under any more:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 3169 s
           fail pending/*: nothing fails under the pending row vitreous_dpd:electrical:*: remove the row
   FAIL  clocks       27 of 28 items passed, 5517 s
           fail pending/*: nothing fails under the pending row vitreous_dpd:clocks:*: remove the row

So the 20% slew margin of global-route repair cleared the 89 pins over the
320 ps limit of the b93bcad database, and the divider tap placed half way
to the divider flops cleared their 86 ps of clock slew (worst clock-pin slew
now 56.9 ps at TT against 60). Both rows are removed.

Open items
----------

.. code-block:: text

   fail setup/f1/SS: -0.030411 ns (at least 0), u_array_1.u_boundary.operand_x[19]$_DFFE_PP_/QN to u_array_1.u_boundary.product_2[36]$_DFFE_PP_/D; 187 of 31720 endpoints miss, by 2.227 ns in all
   fail setup/f2/SS: -0.030411 ns (at least 0), (the same path)
   fail output_hold/shift/SS: -0.22806 ns (at least 0), scan_clk to ref_clk_out; 1 of 80 endpoints miss, by 0.2281 ns in all
   fail output_hold/shift/TT: -0.18481 ns (at least 0), scan_clk to ref_clk_out
   fail output_hold/shift/FF: -0.16147 ns (at least 0), scan_clk to ref_clk_out
   fail hold/shift/FF: -0.002494 ns (at least 0), s_axis_tdata[62] to u_stream_rx.command_opcode[6]$_DFFE_PP_/D; 1 of 31720 endpoints miss, by 0.002494 ns in all
   fail paths: 8 of 30 exceptions match no path in any mode: set_max_delay at constraints/vitreous_dpd_scan_hops.sdc:36, set_false_path at constraints/vitreous_dpd_scan_hops.sdc:38, set_max_delay at constraints/vitreous_dpd_scan_hops.sdc:41, set_false_path at constraints/vitreous_dpd_scan_hops.sdc:43, set_max_delay at constraints/vitreous_dpd_scan_hops.sdc:47 and 3 more

- Setup: -30.4 ps at SS in f1 and f2 (was -50.6 ps, 223 endpoints, on the
  b93bcad database). The worst path starts at an SDFHx1 operand flop of a
  boundary unit that drives 17.9 fF at 229 ps of slew (155 ps from clock to
  QN) into the multiplier. Repair did not size these flops up although the
  flow allows SDFHx2 to x4. TT and FF pass (+126.6 and +191.7 ps).
- Shift, ``ref_clk_out``: the port leaves the ref_clk tree two buffers below
  its test mux, so its output arrives about 230 ps (SS) before the mean
  scan_clk arrival at the registers (507.7 ps at SS), from which its output
  budget counts.
- Shift, ``s_axis_tdata[62]``: a new hold miss of 2.5 ps at FF; the input
  reaches its register through little logic.
- exceptions: all eight commands of ``constraints/vitreous_dpd_scan_hops.sdc``
  are counted as matching no path in any mode. The command's audit lists
  each with a count of 0 pins in f1 and f2. The cause is not yet found: a
  probe session that searched those paths with ``-from`` the clock and
  ``-through`` the lockup latches had not ended after ten minutes and was
  stopped. A second probe, on the global-route database of commit 421b147
  (no filler cells, placement estimates, slow corner, f1 constraints and
  the scan-hop file), ran ``report_checks -through`` the eight latch
  outputs alone and had printed nothing when its 25-minute limit ended it,
  while whole-design reports in the same kind of session end within five
  minutes. So the searches through the lockup latches do not end here,
  which may be what leaves the command's count at 0; rewriting the
  commands with the latches (``-from`` their cells) and the capturing
  flops (``-to`` their cells) in place of clocks and ``-through`` is the
  next step. Where no path matches, the hops are timed in f1 and f2 as
  ordinary paths between the two clocks; f1 and f2 hold passes at every
  corner either way.

f1 and f2 hold pass at every corner: +13.0 ps (SS), +9.0 ps (TT), +6.6 ps
(FF). Shift setup passes (+1,870 ps at FF).

Checks that pass, with their figures
------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 5 of 5; 0 router violations, 752,414 um of wire and 1,517,224 vias
   * - drc
     - 3 of 3; no judged marker in 113 of 561 windows; 46,568 markers in
       15 rules that stock blocks break too are not judged
   * - lvs
     - 7 of 7 (metal and vias traced to the cells' pins; the kit has no
       LVS deck)
   * - power
     - 114.6 mW at TT on the workload (internal 71.2, switching 16.8,
       leakage 1.6, clock 15.4, macros 66.4 mW)
   * - ir
     - 1.487% on VDD (10.4 mV) and 1.519% on VSS (10.6 mV), limit 3%,
       with ideal supplies at the 30 M7 pin shapes of each rail
   * - rtl
     - 7 of 7; 780 of 47,949 compare points rest on 20,000 random cycles
       and are not proved
   * - equiv, structure, crossings, gatesim, bench, coverage, mutants,
       placement, macros, grid, corners, parasitics, sdc, constrained,
       size, lock, design, goals
     - all items pass (gatesim 24 of 24, crossings 8 of 8, constrained
       26 of 26, sdc 31 of 31)

Project checks on the same database
-----------------------------------

.. code-block:: text

   clock_report: f1 slow core_clk 15103 sinks, insertion 466.0 ps (limit 350), skew 77.2 ps (limit 80), ...: FAIL
   clock_report: f1 slow ref_clk 104 sinks, insertion 384.1 ps (limit 420), skew 10.2 ps (limit 80), ...: PASS
   clock_report: f1 slow orx_clk 309 sinks, insertion 178.3 ps (limit 350), skew 6.7 ps (limit 80), ...: PASS
   clock_report: f1 fast core_clk 15103 sinks, insertion 304.6 ps (limit 350), skew 64.6 ps (limit 80), ...: PASS
   clock_report: f1 slow timing: setup WNS -30.4 ps TNS -2226.9 ps, hold WNS 13.0 ps TNS 0.0 ps
   clock_report: FAIL, 2 of 12 results failed
   vt_share: PASS, SLVT is 21.1% of 157283 cells, at most 25%
   info  cells 19349 um2 and macros 5899 um2 fill 58.7% of the 43026 um2 core L after repair
   check_floorplan: PASS

The two clock_report failures are core_clk insertion at the slow corner in
f1 and f2 (466.0 ps against 350). f2 gives the same core_clk and orx_clk
figures and ref_clk 377.7 ps (SS). The scan shift (8 of 8), reset (14 of 14)
and mode-switch (22 of 22) simulations ran on this final netlist
(``runs/final_netlist_simulations.rst``).
