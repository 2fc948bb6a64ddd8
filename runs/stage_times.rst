Stage times of make signoff
===========================

``make signoff`` builds every stage from synthesis to the final database and
then runs ``scripts/signoff.sh``, which starts the sign-off command and the
three netlist simulations side by side and runs the database checks one at a
time beside them. The newest run is last (Layout at b55d5a3). The first
tables below are taken from the logs of the runs that built the final
database of ``make final`` at commit c4c651a and checked it. Stages that were up to date in that pass are taken
from the run that last built them.

Paths are relative to ``/var/cache/vitreous_dpd``, which holds ``build/``
and the make output of the pass. A threads figure is the count in the last
``ORD-0030`` line of the stage's log. Peak memory is given only where a log states it.
OpenROAD prints it only for the router, so the other stages are marked as
not recorded.

Implementation stages
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads
     - Peak memory
     - Run and log
   * - Synthesis
     - 242 s
     - 1 (Yosys, 109% CPU)
     - 1.69 GB
     - Frozen RTL (396b706), ``build/flow/report_place.out`` (stage time) and
       ``build/synth/synth.log`` (``Peak memory: 1693900KB``)
   * - Floorplan
     - 38 s
     - 8
     - not recorded
     - Same make output
   * - Power grid
     - 142 s
     - 8
     - not recorded
     - Same make output
   * - Scan swap
     - 13 s
     - 8
     - not recorded
     - Same make output, ``build/scan/scan.log``
   * - Global placement
     - 113 s
     - 8
     - not recorded
     - Same make output, ``build/global_place/global_place.log``
   * - Placement repair
     - 626 s
     - 8
     - not recorded
     - Same make output, ``build/repair/repair.log``
   * - Detailed placement
     - 23 s
     - 8
     - not recorded
     - Same make output, ``build/detail_place/detail_place.log``
   * - Scan stitch
     - 16 s
     - 4
     - not recorded
     - ``build/flow/make_drt2.out``. The later run that wrote the stitch in
       use (2026-12-25 08:15) left no stage time.
   * - Clock tree, build
     - not recorded
     - 4
     - not recorded
     - Scan-leg trial (commit 421b147). In the fourth clock-tree run
       (f51f960) the file times in ``old_f51f960/clock_tree/`` give 298 s
       from the stage's start to ``tree.odb``.
   * - Clock tree, repair
     - not recorded
     - 4
     - not recorded
     - Same trial. The fourth run took 4,708 s from ``tree.odb`` to the
       stage's database.
   * - Clock tree, whole stage
     - 4,038 s
     - 4
     - not recorded
     - Scan-leg trial, ``pass4/trial.log``, run beside a whole sign-off run
   * - Global route
     - 4,595 s
     - 4
     - 3.2 GB in pin access, the rest not recorded
     - Same trial log, ``build/global_route/global_route.log``
   * - Detailed route
     - 6,458 s
     - 12
     - 42.6 GB
     - ``make final`` at c4c651a, ``make_final.log`` and
       ``build/detail_route/detail_route.log``
   * - Final
     - 70 s
     - 4
     - not recorded
     - Same make output, ``build/final/final.log``
   * - **Stages in all**
     - **16,374 s (4 h 33 min)**
     -
     -
     -

Sign-off step
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Wall time
     - Threads
     - Peak memory
     - Run and log
   * - Sign-off command, every check
     - 5,078 s
     - ``-j 10`` (the script passes 8)
     - not recorded
     - Whole run on the c4c651a final database, ``pass5/signoff_start``,
       ``signoff_end`` and ``signoff.log``
   * - Mode-switch netlist simulation (Icarus)
     - 9,340 s, and 30 s for the RTL part
     - 1
     - 2.37 GB
     - ``grt5_sims/mode_switch.log`` (time), run beside detailed route on
       the netlist that the final stage wrote again byte for byte. The peak
       is from a second run (11,750 s for the netlist on a busier machine)
   * - Scan shift simulation (Icarus)
     - 1,523 s
     - 1
     - 2.37 GB
     - ``grt5_sims/scan_shift.log`` (time). The peak is from a second run on
       the final netlist (1,736 s), ``/usr/bin/time -v``
   * - Reset simulation (Icarus)
     - 75 s for the netlist part
     - 1
     - 2.37 GB
     - ``grt5_sims/reset_xcheck.log`` (time), peak from a second run (80 s)
   * - Clock report
     - 270 s
     - 8
     - not recorded
     - ``pass5/``, from the start of the own checks to the end of
       ``clock_report.log``
   * - SLVT share
     - 14 s
     - not stated
     - not recorded
     - ``pass5/vt_share.log``, file times
   * - Floorplan check
     - 74 s
     - 8
     - not recorded
     - ``pass5/floorplan.log``, file times
   * - Hop exceptions
     - 75 s
     - 8
     - not recorded
     - ``build/check_hop_exceptions/``, file times (2026-12-26 06:06:24 to
       06:07:39)

The sign-off command's own check times end with routing at 5,055 s, after
clocks, sdc, constrained and exceptions at about 4,277 s and ir at 3,941 s
(``build/signoff/pass5/report.json``).

Critical path
-------------

In ``scripts/signoff.sh`` the sign-off command and the three simulations run
side by side, and the four database checks (433 s in all) run one after
another beside them. The sign-off step therefore lasts as long as its
longest item, the mode-switch simulation with its RTL part (about 9,370 s).

.. list-table::
   :header-rows: 1

   * - Part
     - With Icarus
     - With Verilator
   * - Stages
     - 16,374 s
     - 16,374 s
   * - Sign-off step
     - 9,370 s (mode-switch simulation)
     - 5,078 s (sign-off command)
   * - Whole pass
     - 25,744 s (7 h 9 min)
     - 21,452 s (5 h 58 min)
   * - Against 6.5 h (23,400 s)
     - 2,344 s over
     - 1,948 s under

With Verilator the mode-switch script takes 626 s (section Netlist
simulations), so the sign-off command becomes the longest item of the step.
Detailed route and the sign-off command then make up 11,536 s of the
21,452 s.

Note that these runs shared the machine. The clock-tree and global-route
stages ran beside a whole sign-off run (``-j 10``), and detailed route ran
beside the three netlist simulations. A pass with the machine to itself can
be shorter.

Largest items
-------------

Detailed route (6,458 s) is the largest stage. Pin access takes 8 min,
and the router needs eight iterations over 748,478 um of wire. The first two
take 32 min each and leave 41,246 and 6,502 violations, on a core L that
is 58% filled and with the 14,867 hold buffers of the clock-tree and
global-route stages among its nets. At 12 threads it peaks at 42.6 GB of the machine's 47, so it can
take no more threads and nothing of size can run beside it.

The Icarus mode-switch simulation (9,340 s) evaluates every one of about
155,000 zero-delay cells event by event on one thread for 41,109 core
cycles, with the kit's flop and latch tables and a time precision of 1 fs.

Global route (4,595 s) spends 26 min in pin access on four threads and 32 s
in routing. The rest, about 50 min, goes to repair on the routed estimates,
which inserts 1,204 hold buffers, and to reading and writing the database.

The clock-tree stage (4,038 s) is mostly repair. In the fourth run the tree
was built in 5 min and repair took 78 min, of which hold repair inserted
14,600 buffers. With the delayed scan_clk legs it inserts 13,663.

The sign-off command (5,078 s) runs every check in f1, f2 and shift at three
corners with extraction. Its routing check ends last, at 5,055 s.

Netlist simulations
-------------------

The mode-switch and scan shift scripts build their netlist benches with
Verilator 5.046 since commit 8b7e0d4, and with Icarus when Verilator cannot
build. The Verilator figures are from the scripts at that commit on the
c4c651a final netlist with two build jobs each, as ``scripts/signoff.sh``
calls them, run side by side and measured with ``/usr/bin/time -v``.

.. list-table::
   :header-rows: 1

   * - Script
     - Icarus
     - Verilator
   * - Mode switch, whole script
     - 9,370 s (RTL 30 s, netlist 9,340 s), peak 2.37 GB
     - 626 s (RTL 38 s in Icarus, build 570 s, simulation 12 s), peak 2.72 GB
   * - Mode switch, result
     - 22 of 22
     - 22 of 22, bench log equal line for line to both Icarus runs
   * - Scan shift, whole script
     - 1,523 s (1,736 s in a second run), peak 2.37 GB
     - 314 s (build 310 s, simulation 0.5 s), peak 2.68 GB
   * - Scan shift, result
     - 8 of 8
     - 8 of 8, bench lines equal

The Icarus figures are from ``grt5_sims/`` and the second run from
``sim_verilator/icarus_rerun/``. The Verilator logs are in
``sim_verilator/commit_8b7e0d4/``:

.. code-block:: text

   - Verilator: Walltime 570.379 s (elab=13.052, cvt=165.781, bld=378.123); cpu 195.313 s on 2 threads; allocated 2735.250 MB
   PASS netlist: ref_clk at the mux output: 36498 phases, shortest high 1017.250 ps, shortest low 1017.250 ps, 0 under 1017 ps, 0 unknown
   PASS netlist: final capture after the switches matches the reference model
   - Verilator: $finish at 42us; walltime 11.816 s; speed 4.142 us/s
   mode_switch: netlist took 588 s
   22 passed, 0 failed

The first Verilator build used the kit's own sequential models, whose tables
Verilator evaluates like logic. Every chain then failed
(``sim_verilator/kit_tables/``):

.. code-block:: text

   FAIL chain 0 (scan_in[0] to scan_out[0]): 459 of 1951 bits wrong, first at pattern bit 59, it shifts as 1017 flops with an odd number of inversions
   scan_shift: 0 passed, 8 failed

A flop could take its predecessor's new bit on the same edge. The scripts
therefore use flops with nonblocking assignments, and latches and ICG cells
that follow their input while transparent, all with zero delay
(``sim/make_sim_models.py``). With them the C++ shrank from 62.8 MB to
16.9 MB for the scan bench, and the chains shift as in Icarus. Compiled at
``-O1`` the scan bench builds in 321 s, against 697 s at the default ``-Os``
(``sim_verilator/os_build/``), and the simulation stays under a second. The
mode-switch bench needs 67.8 MB of C++, since in the scan bench
``test_mode`` and ``scan_en`` are constant and most of the logic folds
away. With one build job it took 946 s (``sim_verilator/one_build_job/``).

The Verilator path was seen to fail on bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Netlist of ``break_scan_chain.py`` (a flop of chain 2 bypassed) and
       chain 5 listed one flop too long (``sim_verilator/broken_chain/``)
     - Exactly chains 2 and 5 fail, as 1,934 flops with an even number of
       inversions and as 1,935 flops. 6 passed, 2 failed, exit 1.
   * - ``--planted`` (``sim_verilator/planted/``)
     - Both planted chains caught, 10 passed, 0 failed.
   * - Netlist with ``B2`` of ``u_clock_reset.u_mux.u_gate`` on ``core_clk``
       (``sim_verilator/broken_mux/``)
     - 41,855 phases of 508.625 ps under 1017 ps at each probe and 21 bench
       errors. 19 passed, 3 failed, exit 1.

Two differences from Icarus remain. Verilator has two states and starts
every register at 0, so the unknown counts of the mode-switch check are 0
by construction, and unknown outputs stay the check of the four-state reset
simulation, which runs in Icarus only. Icarus can show a zero-width pulse
between delta cycles at the mux output, which Verilator settles first.
Neither sees glitches from cell delays, and on this netlist neither shows
a short phase.

Not run: a whole ``make signoff`` with the Verilator scripts, the reset
simulation in Verilator, and Verilator runs with random initial values.
The Icarus fallback was run only on a hand-written netlist of two chains,
with the Verilator build stopped by ``SIM_BUILD_TIMEOUT``.

Pass of commit 40551fb
----------------------

The pass with the clock trees built from their sinks ran from the floorplan
on 2026-12-26, beside other jobs up to the clock tree. Times are those that
``flow/stage.sh`` printed; the router's peak is its own ``DRT-0267`` line.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - c4c651a pass
   * - Floorplan, power grid, scan swap
     - 44 s, 256 s, 30 s
     - 38 s, 142 s, 13 s
   * - Global placement, repair, detailed placement
     - 418 s, 1,302 s, 40 s
     - 113 s, 626 s, see above
   * - Scan stitch (with the clock leaves)
     - 106 s
     - not recorded
   * - Clock tree (tree, shift sessions and repair)
     - 2,657 s
     - 4,038 s
   * - Global route
     - 3,718 s
     - 4,595 s
   * - Detailed route (six iterations)
     - 4,258 s, peak 20.7 GB
     - 6,458 s, peak 42.6 GB
   * - Final
     - 108 s
     - 70 s

The clock tree stage is faster because it builds no tree with the tree
builder and repairs 8,888 hold buffers in place of 13,663. The detailed
route held half the memory of the c4c651a pass, and its first iteration
took 1,212 s against 1,895 s. The stages from the floorplan to the final
database took 12,937 s (3 h 36 min). On the final netlist the scan shift
run took 335 s and the mode-switch run 499 s in Verilator; the sign-off
command did not run on this pass.

Pass of 77bc4db
---------------

The pass of commit 77bc4db (global route at af444d5) ran from the scan
stitch, with the balanced core_clk branches, the flop sizing in the clock
tree stage and hold repair by path class (``runs/balanced_tree_pass.rst``).
Times are those that ``flow/stage.sh`` printed in the make output under
``logs/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - 40551fb pass
     - 77bc4db pass
   * - Scan stitch
     - 106 s
     - 83 s
   * - Clock tree (4 threads)
     - 2,657 s
     - 1,927 s
   * - Global route (4 threads)
     - 3,718 s
     - 3,136 s (a first run stopped at the flop sizing, EST-0104)
   * - Detailed route (12 threads)
     - 4,258 s, peak 20.7 GB
     - 3,274 s, peak 20.7 GB
   * - Final
     - 108 s
     - 66 s
   * - Scan shift, Verilator
     - 335 s
     - 297 s
   * - Mode switch, Verilator
     - 499 s
     - 525 s (netlist)
   * - Reset simulation, Icarus
     -
     - 57 s (netlist)

The clock tree stage is shorter because hold repair by path class inserted
4,874 buffers where the single 15 ps margin inserted 8,888, and the
detailed route follows the smaller netlist (144,840 cells against 148,776).

Post-route ECO of the 77bc4db pass
----------------------------------

The ECO stages ran on 2026-12-27 on the detailed-route database of the
77bc4db pass (``runs/eco_pass.rst``), each with the machine nearly to
itself.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - ``eco_hold`` (8 threads)
     - 270 s
     - not measured
   * - ``eco_route`` (12 threads)
     - 3,638 s, of which the router 2,957 s
     - 20.9 GB (router's report)
   * - ``eco_vt`` (8 threads)
     - 403 s
     - 4.2 GB (sampled every 10 s)
   * - ``final`` (4 threads)
     - 66 s
     - not measured

The three stages add 4,311 s (1 h 12 min) to a pass. The whole-block route
of ``eco_route`` is most of it, about as long as ``detail_route`` itself.

The sign-off step of ``make signoff`` at 1ca9041 on the ECO database began
at 01:34:44. The three netlist simulations ended within 9 min (scan shift
271 s, reset simulation 60 s, mode switch 522 s, all Verilator but the
reset run), and the sign-off command ended at 04:43:01, after 11,261 s,
with ``make views`` (1,819 s), ``make check-views``, a whole CI run and,
from 04:01, a second sign-off run on the machine. Its ``rtl`` check alone
took about 3 h, against 85 min in the 77bc4db run. The mux gating check
followed from 04:43:01 and passed 8 of 8 in about 13 min.

Sign-off step at 57fee7e and the pass of fbabd05
------------------------------------------------

``make signoff`` at 57fee7e ran on 2026-12-27 in a clean clone whose
``build/`` held the stages of the 77bc4db pass and its ECO; every stage was
up to date by its input hashes, so only ``scripts/signoff.sh`` ran. It took
12,287 s from start to end:

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - Sign-off command, ``-j 8``
     - 11,622 s (07:26:48 to 10:40:30); its ``rtl`` check 9,901 s, the
       longest; ``routing`` ended last, at 11,584 s, and ``clocks``,
       ``sdc``, ``constrained`` and ``exceptions`` at 10,741 s
   * - Scan shift, reset and mode-switch simulations, beside it
     - 306 s, 77 s and 570 s
   * - Mux gating check, after it
     - 647 s

The ``rtl`` check on the detailed-route database before the ECO took
2,012 s when run alone (``runs/rtl_check.rst``), so it is the ECO netlist
that makes it the longest item.

The pass of commit fbabd05 (``runs/port_hold.rst``) ran from the global
route on the clock-tree database of the 77bc4db pass, beside that sign-off
step, in a build folder of its own. Times from ``flow/stage.sh``:

.. list-table::
   :header-rows: 1

   * - Stage
     - 77bc4db pass
     - fbabd05 pass
   * - Global route (4 threads)
     - 3,136 s
     - 3,726 s
   * - Detailed route (12 threads)
     - 3,274 s, peak 20.7 GB
     - 3,597 s, peak 20.3 GB
   * - ``eco_hold``
     - 270 s
     - 172 s, nothing to repair
   * - ``eco_route``
     - 3,638 s
     - 1 s, database copied
   * - ``eco_vt``
     - 403 s
     - 384 s
   * - ``final``
     - 66 s
     - 81 s
   * - ``views``
     - 1,819 s, six sessions one after another
     - 449 s, six sessions side by side (315 s for the sessions)

From synthesis to the views, with the earlier stages taken from the
40551fb pass (synthesis 242 s, floorplan, grid and scan swap 330 s,
placement 1,760 s, scan stitch 83 s) and the clock tree from the 77bc4db
pass (1,927 s), the flow of fbabd05 adds up to about 12,750 s (3 h 33 min),
against 16,950 s for the 77bc4db pass with the whole-block ECO route and the sequential
views. With the sign-off step of 57fee7e (12,287 s) a whole ``make
signoff`` would take about 25,000 s (6 h 57 min), over the 6.5 h aim. The
``rtl`` check is the longest item of that step on the ECO netlist (9,901 s,
against 2,012 s before the ECO); how long the sign-off command takes when
``rtl`` ends early was not measured.

Release run at 8d084e9
----------------------

``make signoff`` ran from a clean clone of commit 8d084e9 with ``build/``
linked to an empty folder, started at 13:41:05 UTC on 2026-12-27. Short
``signoff run --only rtl`` probes (one core each) and a document build ran
beside it. Times are those that ``flow/stage.sh`` printed. Peak memory is
the largest sum of the resident sizes of the run's processes while the
stage ran, sampled every 5 s from ``/proc`` (a sampler outside the
repository), and the router's own ``DRT-0267`` peak for detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads
     - Peak memory
   * - Synthesis
     - 268 s
     - Yosys, one
     - 2.4 GB (Yosys alone 1.69 GB by its own log)
   * - Floorplan
     - 41 s
     - 8
     - 1.2 GB
   * - Power grid
     - 170 s
     - 8
     - 1.7 GB
   * - Scan swap
     - 17 s
     - 8
     - 0.6 GB
   * - Global placement
     - 141 s
     - 8
     - 0.8 GB
   * - Placement repair
     - 660 s
     - 8
     - 1.1 GB
   * - Detailed placement
     - 21 s
     - 8
     - 0.8 GB
   * - Scan stitch
     - 79 s
     - 4
     - 1.5 GB
   * - Clock tree
     - 1,714 s
     - 4
     - 5.2 GB
   * - Global route
     - 3,493 s
     - 4
     - 6.0 GB
   * - Detailed route
     - 3,411 s, 0 violations
     - 12
     - 20.3 GB (router peak 20,265 MB)
   * - ``eco_hold``
     - 193 s, nothing to repair
     - 8
     - 2.9 GB
   * - ``eco_route``
     - 1 s, database copied
     - 12
     - not measurable
   * - ``eco_vt``
     - 430 s
     - 8
     - 4.1 GB
   * - ``final``
     - 97 s
     - 4
     - 3.3 GB
   * - ``views``
     - 543 s
     - six sessions side by side
     - 17.0 GB
   * - **Stages in all**
     - **11,279 s (3 h 8 min)**
     -
     -

The sign-off step started at 16:49:16, 11,291 s after the start.
It was ended at about 19:25 UTC, 2 h 36 min in, by a stop of the machine,
which ended every run on it. By then the sign-off command had not ended its
``rtl``, ``power``, ``routing``, ``goals`` and ``record`` checks, and the
mode checks that follow it (``mux_gating``) had not run, so the whole time
of the release run is unknown.

Runs at 8ce1b29
---------------

Two clean clones of commit 8ce1b29 ran side by side from 19:27 UTC on
2026-12-27 with ``build/`` linked to empty folders (``make signoff`` and,
niced, ``make views``; ``runs/repeatability.rst``). Times are those that
``flow/stage.sh`` printed, first run / second run: synthesis 185 / 184 s,
floorplan 25 / 27 s, power grid 108 / 108 s, scan swap 14 / 13 s, global
placement 91 / 91 s, repair 493 / 493 s, detailed placement 16 / 16 s, scan
stitch 71 / 72 s, clock tree 1,498 / 1,500 s and global route 3,107 /
3,097 s, in all 5,608 s to global route in the first run against 6,604 s in
the release run at 8d084e9 (the clock-tree stage, now with a second
session, took 1,498 s against 1,714 s). Global route peaked at about
5.9 GB a run. The machine stopped about 8 minutes into the two detailed
routes, so no later stage has a time from these runs.

Release 1.1 at 6e8dd8f
----------------------

``make signoff`` ran from a clean clone of commit 6e8dd8f with ``build/``
linked to an empty folder, started at 21:21:38 UTC on 2026-12-27. A CI run
at 5fe0fdf ran beside it for its first 23 minutes (synthesis to detailed
placement), and ``make check-views`` beside its sign-off step. Times are
those that ``flow/stage.sh`` printed, and peak memory is the largest sum of
the resident sizes of the run's processes, sampled every 5 s from
``/proc`` as for the release run at 8d084e9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Threads
     - Peak memory
   * - Synthesis
     - 226 s
     - Yosys, one
     - 2.5 GB
   * - Floorplan
     - 34 s
     - 8
     - 1.2 GB
   * - Power grid
     - 127 s
     - 8
     - 1.7 GB
   * - Scan swap
     - 14 s
     - 8
     - 0.4 GB
   * - Global placement
     - 143 s
     - 8
     - 0.8 GB
   * - Placement repair
     - 516 s
     - 8
     - 1.1 GB
   * - Detailed placement
     - 23 s
     - 8
     - 0.8 GB
   * - Scan stitch
     - 96 s
     - 4
     - 1.5 GB
   * - Clock tree
     - 1,759 s
     - 4
     - 5.2 GB
   * - Global route
     - 3,714 s
     - 4
     - 6.0 GB
   * - Detailed route
     - 3,675 s, 0 violations
     - 12
     - 20.8 GB
   * - ``eco_hold``
     - 212 s, nothing to repair
     - 8
     - 3.0 GB
   * - ``eco_route``
     - 1 s, database copied
     - 12
     - not measurable
   * - ``eco_vt``
     - 557 s
     - 8
     - 4.1 GB
   * - ``final``
     - 96 s
     - 4
     - 3.3 GB
   * - ``views``
     - 501 s
     - six sessions side by side
     - 17.0 GB
   * - **Stages in all**
     - **11,711 s (3 h 15 min)** from the start to the sign-off step
     -
     -

The stages took 432 s longer than at 8d084e9, most of it in global route
(3,714 s against 3,493 s) and detailed route (3,675 s against 3,411 s).
The global route read the same figures as the two runs at 8ce1b29 (1,214,645 vias, worst slack -65.24 ps), which
took 3,107 s and 3,097 s in an earlier session, so its time varies by
about a fifth with the machine and the load beside it.

The sign-off step of release 1.1 began at 00:36:49 UTC on 2026-12-28,
11,711 s after the start. Times are from the lines that
``scripts/signoff.sh`` printed.

.. list-table::
   :header-rows: 1

   * - Item
     - Wall time
   * - Sign-off command, ``-j 8``
     - 11,106 s (00:36:49 to 03:41:55), ``SIGNOFF FAIL``; its longest
       checks were ``rtl`` (11,074 s), ``routing`` (9,699 s), ``ir``
       (8,860 s) and ``power`` (8,275 s)
   * - Mode-switch netlist simulation, beside it
     - 658 s (617 s for the netlist), Verilator
   * - Scan shift simulation, beside it
     - 322 s, Verilator
   * - Four-state reset simulation, beside it
     - 86 s, Icarus
   * - Mux select check, after the command
     - 573 s
   * - Peak memory of the whole step
     - 27.3 GB, at its start
   * - **Sign-off step**
     - **11,679 s (3 h 15 min)**

``make signoff`` thus took 23,390 s (6 h 29 min 50 s) from an empty build
folder, 10 s inside 6.5 hours, with ``make check-views`` and two CI runs
beside its sign-off step.

Layout of the repaired RTL
--------------------------

The layout of the RTL of 9f6489c ran from an empty build folder on
2026-12-28 in the main checkout: ``make detail_route`` from 16:48 UTC, then
``make views`` and ``make signoff``. The first two ``eco_hold`` runs stopped
on the ``ref_clk_out`` port (the stage then did not repair ports, and its
first port code found no driver), and the third, with ``flow/eco.tcl`` of
5722397, inserted two buffers. Times are from the stage runner's lines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synth, floorplan, pdn, scan
     - 134, 24, 97 and 9 s
   * - global_place, repair, detail_place
     - 58, 324 and 14 s
   * - scan_stitch, clock_tree
     - 61 and 865 s
   * - global_route
     - 1,965 s
   * - detail_route
     - 1,895 s, 0 violations, peak 20.9 GB
   * - eco_hold (third run), eco_route
     - 153 s, 1,655 s (the whole block again, 0 violations, peak 20.7 GB)
   * - eco_vt, final, views
     - 169, 38 and 220 s
   * - Sign-off command, ``-j 8``
     - 19:19:53 to 21:30:50 (7,857 s); its longest checks were
       ``routing`` (7,851 s), ``ir`` (7,569 s) and ``constrained``,
       ``clocks`` and ``sdc`` (7,459 s)
   * - Mode-switch, scan shift and reset simulations, beside it
     - ended at 19:24:30, 19:22:09 and earlier

Layout at b55d5a3
-----------------

The layout of the current RTL ran on 2026-12-29 from an empty build folder
(``runs/layout_b55d5a3.rst``). Times are those that ``flow/stage.sh``
printed, and for the stages from the floorplan to the scan stitch the
times of their databases, since the make output of that start was written
over. Synthesis is the second run of the day; the first two starts of the
later stages stopped (the scan stitch and the clock tree's repair) and are
not counted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 151 s
   * - Floorplan, power grid, scan swap, global placement, repair, detailed
       placement
     - 451 s (repair 219 s)
   * - Scan stitch
     - 62 s
   * - Clock tree
     - 905 s
   * - Global route
     - 1,976 s
   * - Detailed route (12 threads)
     - 1,781 s, router peak 20.9 GB
   * - ``eco_hold``, ``eco_route``, ``eco_vt``
     - 140 s, 1,864 s (the whole block routed again), 235 s
   * - ``final``, ``views``
     - 47 s, 274 s
   * - **Stages in all**
     - **7,886 s (2 h 11 min)**
   * - Sign-off command (``-j 12``)
     - 5,618 s (06:21 to 07:55 UTC); ``routing`` ended last
   * - Scan shift, reset and mode-switch simulations beside it
     - 206 s, 45 s (netlist part), 418 s (netlist part)


Layout at 0487ee7
-----------------

The layout of the current RTL ran on 2026-12-29 (``runs/layout_0487ee7.rst``).
The build folder was empty at the start; the first start was stopped
during the clock tree, and the stages from global placement on ran again
with the stage inputs of 0487ee7. Times are those that ``flow/stage.sh``
printed. ``make function`` and the RTL simulations ran beside the
placement stages, and probes of up to eight threads beside global and
detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis
     - 166 s
   * - Floorplan, power grid, scan swap, global placement, repair, detailed
       placement
     - 623 s (repair 387 s)
   * - Scan stitch
     - 56 s
   * - Clock tree
     - 811 s
   * - Global route
     - 1,979 s
   * - Detailed route (12 threads)
     - 1,716 s, router peak 21.0 GB
   * - ``eco_size``, ``eco_hold``, ``eco_route``, ``eco_vt``
     - 280 s, 108 s, 1,676 s (the whole block routed again), 244 s
   * - ``final``, ``views``
     - 54 s, 305 s
   * - **Stages in all**
     - **8,018 s (2 h 14 min)**
   * - Sign-off command (``-j 12``)
     - 6,655 s (17:06:47 to 18:57:42 UTC); ``routing`` ended last
   * - Scan shift, reset and mode-switch simulations beside it
     - 208 s, 48 s, 419 s
