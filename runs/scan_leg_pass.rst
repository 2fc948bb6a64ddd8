Scan-leg pass: detailed route, final, own checks and sign-off
=============================================================

``make final`` at commit c4c651a, run on 2026-12-26, took the global-route
database of the scan-leg clock tree (commit 421b147, ``runs/scan_leg_trial.rst``)
through detailed route and the final stage. Its final stage is that of
commit f07f9b7; c4c651a changed only the ECO stage, which is not ahead of
``final``.

Netlist that Icarus refused
---------------------------

The three netlist simulations were started on a copy of the global-route
netlist beside detailed route, and none compiled:

.. code-block:: text

   grt_netlist.v:599199: error: 'scan_leg_orx_0' has already been declared in this scope.
   grt_netlist.v:140031:      : It was declared here as a net.
   FAIL netlist: bench does not compile (see build/sim/mode_switch/netlist/compile.log)

The clock-tree stage names each scan_clk leg buffer and the net that it
drives alike, which the database allows and Verilog does not, since nets
and instances share one name space. The final stage now gives each net that
has an instance's name the suffix ``_net`` before it writes the database and
the netlist (commit f07f9b7, ``flow/finish.tcl``); it renamed 26 nets. The
same rename, applied to the global-route database in a side session, gave
the netlist that the simulations then ran on, and the final stage's netlist
is byte for byte that file (``cmp``).

Detailed route and final
------------------------

Detailed route, 12 threads, 6,458 s, peak 42.6 GB; violations after each
iteration:

.. code-block:: text

   41246  6502  5065  223  6  2  2  0
   detailed route: 0 violations left

The final stage took 70 s: 545,247 filler cells, ``finish: renamed 26 nets
that had an instance's name``.

Netlist simulations (final netlist)
-----------------------------------

.. code-block:: text

   reset_xcheck: netlist took 75 s
   14 passed, 0 failed
   scan_shift: took 1523 s
   8 passed, 0 failed
   PASS netlist: ref_clk at the mux output: 36498 phases, shortest high 1017.250 ps, shortest low 1017.250 ps, 0 under 1017 ps, 0 unknown
   PASS netlist: ref_clk_out: 36498 phases, shortest high 1017.250 ps, shortest low 1017.250 ps, 0 under 1017 ps, 0 unknown
   PASS netlist: final capture after the switches matches the reference model
   mode_switch: netlist took 9340 s
   22 passed, 0 failed

Own database checks (final database)
------------------------------------

.. code-block:: text

   clock_report: f1 slow core_clk 15103 sinks, insertion 466.1 ps (limit 350), skew 80.0 ps (limit 80), ...: FAIL
   clock_report: f1 slow ref_clk 104 sinks, insertion 372.0 ps (limit 420), skew 13.7 ps (limit 80), ...: PASS
   clock_report: f1 slow orx_clk 309 sinks, insertion 175.0 ps (limit 350), skew 6.6 ps (limit 80), ...: PASS
   clock_report: f1 slow timing: setup WNS -28.4 ps TNS -1671.7 ps, hold WNS 14.8 ps TNS 0.0 ps
   clock_report: f1 fast core_clk 15103 sinks, insertion 304.9 ps (limit 350), skew 66.5 ps (limit 80), ...: PASS
   clock_report: f1 fast timing: setup WNS 175.4 ps TNS 0.0 ps, hold WNS 5.1 ps TNS 0.0 ps
   clock_report: FAIL, 2 of 12 results failed
   vt_share: PASS, SLVT is 21.5% of 155570 cells, at most 25%
   check_floorplan: PASS (cells 19224 um2 and macros 5899 um2 fill 58.4% of the 43026 um2 core L)

f2 gives the same core_clk and orx_clk figures; its ref_clk insertion is
366.3 ps (slow). core_clk skew at the slow corner is 80.0 ps, at the limit.

Whole sign-off run, F1 and F2 without the scan-hop file
-------------------------------------------------------

``signoff run signoff/vitreous_dpd.toml -j 10 --record``, every check, on
that final database, 5,078 s. For this run the configuration at commit
1d1b9b3 had taken ``constraints/vitreous_dpd_scan_hops.sdc`` out of F1 and
F2, on the reasoning that with scan_en held at 0 no lockup latch output
reaches a timed pin, which would explain why the exceptions check had
counted its eight commands as matching no path:

.. code-block:: text

   SIGNOFF FAIL vitreous_dpd (not signed off): 25 passed; failed: electrical, exceptions; open: slack
   fail setup/f1/SS: -0.028426 ns (at least 0), u_array_0.u_boundary.product_3[20]$_DFFE_PP_/QN to u_array_0.u_boundary.product_3[32]$_DFFE_PP_/D; 160 of 31720 endpoints miss, by 1.672 ns in all
   fail hold/f1/SS: -0.21971 ns (at least 0), scan_lockup_5_1/Q to u_array_1.u_sequencer.slot_of[1]$_DFFE_PP_/SI; 4 of 31714 endpoints miss, by 0.4896 ns in all
   fail hold/f1/FF: -0.17083 ns (at least 0), scan_lockup_5_1/Q to u_array_1.u_sequencer.slot_of[1]$_DFFE_PP_/SI; 4 of 31714 endpoints miss, by 0.4155 ns in all
   fail output_hold/shift/TT: -0.005454 ns (at least 0), scan_clk to ref_clk_out; 1 of 80 endpoints miss, by 0.005454 ns in all
   fail output_hold/shift/FF: -0.022948 ns (at least 0), scan_clk to ref_clk_out; 1 of 80 endpoints miss, by 0.02295 ns in all
   fail slew/f1/SS: 3 pins over; worst _148247_/B 0.3678 ns (at most 0.32), _150295_/A2 0.3677 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row vitreous_dpd:exceptions:*: remove the row

What it decided:

- The reasoning was wrong. The SI pins are timed in F1 and F2 whatever
  scan_en is, and without the file four hops between clocks through lockup
  latches missed hold by up to 220 ps (orx_clk latch ``scan_lockup_5_1`` to
  a core_clk flop). The file's commands therefore do match paths there,
  and the exceptions check's count of none is the command's error. The
  configuration reads the file in F1 and F2 again (commit dd2fcaa), the
  row in ``signoff/pending`` is a ``tool:`` row, and
  ``scripts/check_hop_exceptions.tcl`` (``make hop-exceptions``) stands in:
  on this database each clock pair of the file covers 2 to 4 hold and
  max-delay paths in F1 and F2, and the case
  ``tests/cases/hop_exceptions/scan_hops_without_orx_to_core.sdc`` fails it on the pair
  orx_clk>core_clk.
- The scan_clk legs work: ``ref_clk_out`` output hold in shift went from
  -228 / -185 / -161 ps (SS / TT / FF, ec528c1) to a pass at SS, -5.5 ps at
  TT and -22.9 ps at FF. The ECO stage adds five buffers to the ref_clk leg.
- ``s_axis_tdata[62]`` no longer misses hold in shift.
- Setup at SS is -28.4 ps (was -30.4), 160 endpoints (was 187). The worst
  path is about 30 cells of carry logic inside a boundary unit's product
  register, launched 57 ps later on the array_0 clock tree than it is
  captured.
- Three pins on one net (``_148246_/Y``) see 368 ps of slew at SS against
  320 ps; the electrical check, which passed on ec528c1, fails on them.
- Everything else passes: lock, size, structure, design, bench, coverage,
  crossings, equiv, lvs, gatesim, grid, placement, mutants, macros, drc,
  parasitics, corners, power, rtl, ir, constrained, clocks, sdc, routing,
  goals.

The figures that ``--record`` wrote to ``runs/signoff.csv`` are this run's;
its ``hold_slack_ns`` of -0.2197 is the lockup hop that only the run without
the hop file times. With the file, ``scripts/clock_report.tcl`` reads the
worst F1 and F2 hold on this database as +14.8 ps (slow) and +5.1 ps (fast).

ECO stage on this database, first attempt
-----------------------------------------

``make eco`` (commit 408cf07) ran on the detailed-route database beside the
sign-off run. Its own extraction (OpenRCX, the platform's rules, both
corners) agreed with sign-off's setup figure:

.. code-block:: text

   eco: before repair (extracted)
   worst slack max -28.43
   tns max -1671.65
   worst slack min 4.39
   eco: scan_clk reaches u_clock_reset.u_ref_test_mux.u_mux through 5 more BUFx2_ASAP7_75t_L
   eco: 37 SDFHx1 path start flops upsized to SDFHx2
   worst slack max -26.71
   tns max -1284.61
   [INFO RSZ-0034] Found 27 slew violations.
   [INFO RSZ-0038] Inserted 31 buffers in 22 nets.
       final |       0 |    1262 |        0 |      2 |     0 |    +0.0% |   -9.688 |     -107.2 |      -75.0 |     20 | u_array_0.u_boundary.product_1\[23\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 1262 instances: 106 up, 0 up match, 0 down, 1156 VT
   [INFO RSZ-0032] Inserted 56 hold buffers.
   eco: 1348 new or resized instances
   eco: 3616 nets to route again

Setup went from -28.4 to -9.7 ps (TNS -1,672 to -107 ps, 20 endpoints),
mostly by faster Vt; the 27 slew pins were repaired. The router then
started its first iteration and the kernel's out-of-memory killer ended the
stage at 28.4 GB resident, with the sign-off run beside it:

.. code-block:: text

   Out of memory: Killed process 5781 (openroad.bin) total-vm:29183284kB, anon-rss:28351140kB, file-rss:12kB, shmem-rss:0kB, UID:0 pgtables:56152kB oom_score_adj:500

It was started again with the machine to itself. The repair repeated
exactly (same counts and slacks at the same thread count); pin access took
20 minutes, and in the first routing iteration the stage grew from 28.5 GB
at 10% to 45.8 GB at 20% and was ended again by the kernel, at 49.0 GB:

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:05:01, memory = 28498.70 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:09:29, memory = 45752.45 (MB).
   Out of memory: Killed process 7129 (openroad.bin) total-vm:49970296kB, anon-rss:49001948kB, file-rss:32kB, shmem-rss:0kB, UID:0 pgtables:96724kB oom_score_adj:0

The router works over the whole block even for 3,616 nets, and in the
repair session it carries the timer and the extracted wires too. The stage
is now two: ``make eco_repair`` (``flow/eco.tcl``: extraction, the leg, the
flops, repair, legalization and the global route of the touched nets) and
``make eco`` (``flow/eco_route.tcl``: the router alone, 12 threads, then
extraction and the timing report). The repair part then ran as
``make eco_repair`` (commit eadcbfd) in 1,767 s with the same figures:

.. code-block:: text

   [INFO RSZ-0032] Inserted 56 hold buffers.
   eco: 1348 new or resized instances
   eco: 3616 nets to route again
   Design area 25336 um^2 51% utilization.
   eco_repair: done in 1767 s (build/eco_repair/vitreous_dpd.odb)

The routing part (``make eco``) then started on that database and was
stopped after 20 minutes:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     1338940
       Completing 20% with 0 violations.
       elapsed time = 00:06:09, memory = 40620.39 (MB).
       Completing 30% with 1643781 violations.
       elapsed time = 00:09:13, memory = 47342.29 (MB).

In a session of its own the router reads the guides of every net and
routes the whole block again, rather than the 3,616 touched nets that the
incremental global route names within one session; at 47.3 GB and 1.6
million violations a third of the way through its first iteration it
would not have ended on this machine. Neither form of the stage routes
here yet. What remains to try: route in the repair session after the
timer's parasitics are dropped and at fewer threads, or keep in the saved
database the guides of the touched nets only.

Three attempts at a further step of the stage, which put one buffer ahead
of each register input whose worst hold path starts at a stream input, to
cover the shift budget, crashed OpenROAD in probes on the global-route
database (signal 6 and signal 11 in ``sta::Properties::getProperty`` for
the startpoint of hold paths). That step was dropped; the sign-off run
above then showed no stream input missing hold in shift.
