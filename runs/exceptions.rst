Exceptions check on the scan-hop constraints
============================================

A scan chain passes between the core_clk, ref_clk and orx_clk trees only
through a lockup latch, and the final database has eight of them. F1 and F2
read ``constraints/vitreous_dpd_scan_hops.sdc`` after their own files, so
that each hop keeps a bound of one launching period and loses its hold
check. Without the file four hops into core_clk miss hold by up to 220 ps
(``runs/scan_leg_pass.rst``). The sign-off command's exceptions check had
counted the file's eight commands as matching no path, in a run whose file
was rewritten while it ran. This record gives clean runs on the committed
file and on the narrowed file that replaced it, and the cause.

Every run below is ``signoff run signoff/vitreous_dpd.toml --only
exceptions`` on the final database, GDS and netlist of ``make final`` at
commit c4c651a (``build/final``), each with its own ``--out`` folder under
``build/signoff``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Checkout
     - Hop file
     - Wall time
     - Peak memory
   * - ``exc_committed``
     - main checkout at ff4c0bb (ce98db5 landed during the run, with the
       same constraints)
     - eight clock-pair commands (ce98db5)
     - 4,883 s (check 4,879 s)
     - 10.2 GB over all its processes, 4.6 GB in the largest
   * - ``exc_committed_clean``
     - worktree at ce98db5
     - eight clock-pair commands (ce98db5)
     - 5,159 s (check 5,153 s)
     - 10.2 GB over all its processes, 4.6 GB in the largest
   * - ``exc_narrow``
     - worktree at ce98db5 with the narrowed file of 794fd1c
     - 16 commands, two for each lockup latch (794fd1c)
     - 5,143 s (check 5,138 s)
     - 10.0 GB over all its processes, 4.6 GB in the largest

Peak memory is the sum of the resident sizes of the run's processes, read
every 5 s. ``exc_narrow`` started while ``exc_committed`` ran, and
``exc_committed_clean`` ran beside ``exc_narrow``. A clock-tree stage run
from the main checkout ran beside all three.

The hop file in the main checkout was replaced by the narrowed one at 10:45,
after every session of ``exc_committed`` had read it (its audits wrote their
constraints at 10:30) and before the command judged the comments at the
end of the run (11:01). So the paths item of ``exc_committed`` stands, but
its reasons item, which names a line of the new file, does not.
``exc_committed_clean`` ran from a worktree whose files did not change.

Report lines
------------

The items of ``exceptions`` in each run's ``report.json``, and the figures
line. Committed file, ``exc_committed``:

.. code-block:: text

   reasons fail: 1 of 30 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/vitreous_dpd_scan_hops.sdc:47
   paths fail: 8 of 30 exceptions match no path in any mode: set_max_delay at constraints/vitreous_dpd_scan_hops.sdc:36, set_false_path at constraints/vitreous_dpd_scan_hops.sdc:38, set_max_delay at constraints/vitreous_dpd_scan_hops.sdc:41, set_false_path at constraints/vitreous_dpd_scan_hops.sdc:43, set_max_delay at constraints/vitreous_dpd_scan_hops.sdc:47 and 3 more
   blanket pass: none
   figures: exceptions=30 excepted_endpoints=160 max_delays_ns=7.1208

Committed file, ``exc_committed_clean``:

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed, 5153 s
   reasons pass: 0 of 30 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   paths fail: 8 of 30 exceptions match no path in any mode: set_max_delay at constraints/vitreous_dpd_scan_hops.sdc:36, set_false_path at constraints/vitreous_dpd_scan_hops.sdc:38, set_max_delay at constraints/vitreous_dpd_scan_hops.sdc:41, set_false_path at constraints/vitreous_dpd_scan_hops.sdc:43, set_max_delay at constraints/vitreous_dpd_scan_hops.sdc:47 and 3 more
   blanket pass: none
   figures: exceptions=30 excepted_endpoints=160 max_delays_ns=7.1208

Narrowed file, ``exc_narrow``:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5138 s
   reasons pass: 0 of 24 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   paths pass: 0 of 24 exceptions match no path in any mode
   blanket pass: none
   note: nothing fails under the pending row vitreous_dpd:exceptions:* in signoff 1.6d: remove the row if its fault is mended
   figures: exceptions=24 excepted_endpoints=192 max_delays_ns=7.1208

.. list-table::
   :header-rows: 1

   * - Item
     - Committed file (``exc_committed_clean``)
     - Narrowed file (``exc_narrow``)
   * - reasons
     - pass, 0 of 30 without a reason
     - pass, 0 of 24 without a reason
   * - paths
     - fail, 8 of 30 match no path
     - pass, 0 of 24 match no path
   * - blanket
     - pass
     - pass
   * - excepted endpoints
     - 160
     - 192

The command counts an exception once for each line of the file that makes
it, so the 16 commands of the loop are two of the 24. Each of them covers
one endpoint in f1 and one in f2 (``audit.tsv``), which takes the excepted
endpoints from 160 to 192.

Cause
-----

The check's audit (``timing/f1/SS/audit.tcl`` of a run, proc ``covered``)
takes each held-back exception's own ``-from``, ``-through`` and ``-to``
arguments, applies every ``set_max_delay`` but no false path yet, and
counts the endpoints that ``find_timing_paths -path_delay min_max`` finds
with those arguments. Its ``audit.tsv`` in ``exc_committed`` gives 0 for
each of the eight hop commands in f1 and in f2, while the mode files' own
crossing commands cover 1 to 33 endpoints each.

A session of OpenROAD on the same database (f1, fast corner, no parasitics,
no hop file read) shows that this search finds nothing whenever ``-from``
names a clock and ``-through`` names the output pin of the register that
launches the path, which for a hop is the lockup latch's Q. Each query ran
first in a session of its own:

.. list-table::
   :header-rows: 1

   * - Query (max and min)
     - Paths
   * - ``-from core_clk -through scan_lockup_6_0/Q -to`` its SI pin
     - 0
   * - ``-from ref_clk -through scan_lockup_0_1/Q -to`` its SI pin
     - 0
   * - ``-from core_clk -through`` a flop's QN ``-to scan_lockup_6_0/D``
     - 0
   * - ``-from core_clk -through scan_lockup_*/Q -to ref_clk`` (the committed
       command's arguments)
     - 0
   * - ``-from core_clk -to`` the SI pin, or ``-through`` Q ``-to`` the SI
       pin, for every latch
     - 1

The exceptions themselves hold. With the committed file read, worst hold
in f1 and f2 is +14.8 ps at SS in ``exc_committed``. The whole sign-off run
of ``runs/scan_leg_pass.rst``, on the same database without the file, gave
-219.7 ps on ``scan_lockup_5_1``. Only the path search with the
commands' own arguments comes back empty, so the check can never count a
command of that form. The search also depends on what ran before it in a
session (the same latch query gave 1 path after three other queries).
After ``set_max_delay`` commands that name a latch (by ``-through`` its Q,
``-from`` its clock pin or ``-from`` the cell) had been applied, the next
search did not end within 5 to 30 minutes, while with commands of the form
``-from`` clock ``-to`` SI pin it took 35 s. That is likely why the probes
of ``runs/signoff_bounded_hops.rst`` never ended.

Change
------

The hop file (commit 794fd1c) now makes two commands for each lockup latch
that the scan stitch made:

.. code-block:: tcl

   set_max_delay $hop_bound -ignore_clock_latency -from $launch_clock -to $scan_inputs
   set_false_path -hold -from $launch_clock -to $scan_inputs

``scan_inputs`` is exactly the SI pins that the latch's Q drives
(``get_fanout -endpoints_only``), and ``launch_clock`` is found by walking
the latch's clock pin back through clock buffers and clock gates to the
tree's test mux (``u_clock_reset.u_core_test_mux.u_mux`` and the like). The
walk reads the netlist alone, so it gives the same tree before and after
the clock tree is built and in every mode. The bounds are unchanged: one
core_clk or orx_clk period, and four core_clk periods for ref_clk (and
ref_clk_f2 in the implementation). No command names ``-through``, since
every path into those SI pins leaves the latch anyway. The file does
nothing before the chains are stitched (read on the detail-place database,
no latch).

It was read in sessions on the final database in f1, in f2, and with
``constraints/vitreous_dpd_impl.sdc`` with ref_clk_f2 present and deferred.
In every one, each latch's SI pin lost its hold check from the functional
clock and its setup path became bounded, and in the implementation the
scan_clk paths through the latches stayed timed. The sign-off runs' own
timing of f1 and f2 is the same with either file: worst hold +14.8 ps (SS)
and +5.1 ps (FF).

The latch ``scan_lockup_5_0`` drives the SI pin of the first stage of the
orx_clk reset synchronizer, which the mode files already bound and free of
hold. Its two commands repeat that in f1 and f2, and the project's check
counts them as shared.

Project check
-------------

``scripts/check_hop_exceptions.tcl`` (``make hop-exceptions``) now judges
each command by itself. In f1 and f2 at the fast corner it times every hop
SI pin with the mode's file, reads the hop file while noting its commands,
and times the pins again. Each command must name one latch's launching
clock and exactly its SI pins, and cover a path in f1 or f2: a hold check
that the command removes, or a setup path that it bounds. A hop pin that
keeps a hold check or ends without a positive bounded slack fails.

.. list-table::
   :header-rows: 1

   * - Hop file
     - Result
   * - narrowed (794fd1c)
     - PASS, 16 commands for 8 lockup latches, each covering 1 path in f1
       and 1 in f2 (those of ``scan_lockup_5_0`` shared with the mode files)
   * - ``tests/cases/hop_exceptions/scan_hops_without_orx_to_core.sdc``
     - FAIL, 12 results: the SI pins of ``scan_lockup_5_1`` and
       ``scan_lockup_6_1`` keep hold checks from orx_clk and have no
       bound, in both modes, and neither latch has a command
   * - committed (ce98db5)
     - FAIL: none of its eight commands names one latch's SI pins

Hop timing from the project check on the narrowed file (f1, fast corner,
no parasitics; f2 is within 1.3 ps on hold):

.. list-table::
   :header-rows: 1

   * - Latch
     - Hop
     - Hold slack without the file
     - Bounded setup slack with it
   * - ``scan_lockup_0_1``
     - ref_clk to core_clk
     - -46.6 ps
     - 4,031.2 ps
   * - ``scan_lockup_1_1``
     - ref_clk to core_clk
     - -46.9 ps
     - 4,031.3 ps
   * - ``scan_lockup_5_1``
     - orx_clk to core_clk
     - -99.0 ps
     - 1,997.3 ps
   * - ``scan_lockup_6_1``
     - orx_clk to core_clk
     - -108.6 ps
     - 1,997.3 ps

The hops from core_clk had positive hold slack without the file (517 to
594 ps, and ``scan_lockup_5_0`` has no hold check in the mode files) and
are bounded at about 980 ps of slack.

Not checked
-----------

- Only the exceptions check ran, not the whole timing group.
- The project check and the probe sessions ran at the fast corner without
  parasitics. The sign-off runs timed all corners with extracted parasitics.
- The hop file was not read on a database before its clock tree was built.
  The clock-tree stage that was running when the file landed had read the
  committed file at 10:23. The same stage, run again from 11:41 with the
  new tree structure, read the narrowed file, and a session on its database
  (``build/clock_tree`` of 12:24, implementation constraints) found the tree
  of all eight latches, no hold check from a functional clock left on their
  SI pins and every hop bounded.
