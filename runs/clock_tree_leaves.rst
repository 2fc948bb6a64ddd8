Clock trees built from their sinks
==================================

This pass ran ``make clock_tree`` from the floorplan at commit 40551fb on
2026-12-26 (floorplan, placement, scan stitch and clock tree redone, since
the top pins moved). The figures before come from the final database of
``make final`` at c4c651a (``runs/scan_leg_pass.rst``).

Cause
-----

``scripts/clock_report.tcl`` on the c4c651a final database (extracted, f1,
slow corner), with the gate-group lines that it now prints:

.. code-block:: text

   core_clk 15103 sinks, insertion 466.1 ps (limit 350), skew 80.0 ps (limit 80): FAIL
   core_clk group u_array_0.u_clock_gate.u_icg, 5371 sinks, 10 to 10 cells below the mux, insertion 393.8 / 404.2 / 431.0 ps
   core_clk group u_array_1.u_clock_gate.u_icg, 5372 sinks, 10 to 10 cells below the mux, insertion 404.9 / 425.2 / 466.1 ps
   core_clk group ungated, 840 sinks, 11 to 11 cells below the mux, insertion 386.1 / 409.9 / 438.5 ps
   core_clk group u_ref_capture.u_writer_gate.u_icg, 160 sinks, 12 to 12 cells below the mux, insertion 416.9 / 421.6 / 427.9 ps

Each unit of the RTL had one ICG cell, so one gate clocked up to 5,372 flops
over 130 um. The tree builder hung seven buffer levels below each array gate
and put strings of delay buffers ahead of the ungated registers to match
them, and the core_clk pin stood near x = 37 um, 120 um from the middle of
the registers. The chains were stitched by location only, so most scan hops
joined flops on different branches: 8,718 of the 13,663 hold buffers of that
clock-tree stage ended on an SI pin.

Fix
---

- The floorplan puts core_clk and scan_clk on the top edge above the
  centroid of the core_clk flops, taken from the zone plan (x = 148.3 um).
- The scan stitch gives every register a leaf driver beside it, a copy of its
  unit's ICG cell (same enable and test enable, ICGx4 SLVT) or a BUFx4 SLVT
  where it is ungated, with at most 20 flops within 24 um. Each chain runs
  through its strip leaf by leaf.
- The clock tree stage no longer calls the tree builder. It runs a trunk from
  each test mux to the middle of its leaves and adds SLVT buffer levels of
  fanout 8, each buffer at the middle of its loads, so every core_clk
  register is six cells below its mux. The core_clk test mux moves beside its
  pin (before, the port and the mux drove 50 um and took 90 ps at the slow
  corner ahead of the first buffer), and the divider tap and the scan_clk
  wires to the ref_clk and orx_clk test muxes are repeated every 60 um.
- The ref_clk scan leg is sized from shift sessions at each corner (below).
- Scan capture was declared untimed, so no hold was repaired into chained D
  pins on scan_clk (a scan capture constraints file, removed again after the
  sign-off run below).

Two intermediate trees were read at placement estimates before this one. With
the test mux left where the placer had it and the tap wire unbuffered, ref_clk
reached 436.6 ps. Leaves split only by count left the leaves of the
observation writer gate 118 um wide (one flop at 434 ps), which the 24 um
span limit cured.

Figures
-------

Clock tree stage database, placement estimates, after repair (slow corner
unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - c4c651a (extracted)
     - 40551fb clock tree
   * - core_clk insertion, f1 and f2
     - 466.1 ps
     - 333.0 ps
   * - core_clk skew
     - 80.0 ps
     - 73.8 ps
   * - core_clk insertion, fast corner
     - 304.9 ps
     - 228.8 ps
   * - ref_clk insertion, f1 / f2
     - 372.0 / 366.3 ps
     - 402.3 / 396.9 ps
   * - orx_clk insertion
     - 175.0 ps
     - 191.0 ps
   * - Cells below the core_clk mux
     - 10 to 12
     - 6
   * - Leaf drivers
     -
     - 1,349 ICG copies, 143 buffers
   * - Clock-tree stage time
     - about 2.3 h with global route
     - 2,657 s

Every gate group lies within the core_clk skew figure (mean insertion 284.6
to 299.0 ps); the latest sinks are the factor macros' read clocks, each on a
leaf of its own.

Hold buffers of the clock tree stage (``scripts/hold_buffers.tcl``, by the
pin that each chain of hold buffers ends on):

.. list-table::
   :header-rows: 1

   * - Ends on
     - c4c651a pass
     - 40551fb
   * - SI pin (scan hop)
     - 8,718
     - 5,375
   * - Logic input
     - 2,091
     - 2,112
   * - Several loads
     - 1,761
     - 475
   * - D pin
     - 621
     - 454
   * - Macro input
     - 460
     - 457
   * - Output port or lockup latch
     - 12
     - 15
   * - All
     - 13,663
     - 8,888

The cut is 35%, not tenfold. A probe of the tree before repair (fast corner,
impl constraints) found 5,372 SI endpoints of core_clk and 5,415 of scan_clk
with hold slack between 0 and 15 ps, and only about 50 SI endpoints below 0.
The hops under one leaf are thus hold-safe, and the buffers on them come from
the 15 ps hold margin of the repair, which covers the error of placement
estimates against extraction on long clock paths.

A probe on the tree before repair tried the margin by path class. Of the
15,484 hops, 13,992 join two flops of one leaf. With a hold false path on
their SI pins for the probe, SI endpoints under 15 ps fell from 10,899 to
1,820, and after ``unset_path_exceptions`` on the same pins they were 10,899
again, with 102 under 3 ps. ``set_disable_timing -from CLK -to SI`` on those
instances removed only 54 (10,845), so it does not take the hold check off.
A repair with a 3 ps margin for the hops under one leaf and 15 ps for every
other path would thus buffer about 1,900 SI pins in place of 5,446.

Shift output hold at ref_clk_out, measured in the clock tree stage with the
shift constraints (placement estimates, no leg buffer yet):

.. code-block:: text

   clock tree: shift hold at ref_clk_out -0.4 ps at the slow corner
   clock tree: shift hold at ref_clk_out -7.7 ps at the typical corner
   clock tree: shift hold at ref_clk_out -13.1 ps at the fast corner
   clock tree: ref_clk scan leg lengthened by 3 to 3 buffers

Setup after the stage's repair is -17.9 ps (TNS -668 ps) at the slow corner.
Before repair the worst endpoints were the enables of the ICG copies
(-151 ps, ``u_array_0.u_clock_gate.u_icg_leaf_380/ENA``), which repair took
up; the worst after repair are the boundary units' product registers again.

Global route
------------

``make global_route`` on that clock tree took 3,718 s (4,595 s in the
c4c651a pass) with no overflow:

.. code-block:: text

   global route: after routing
   worst slack max -66.54
   global route: after repair
   worst slack max -61.30
   tns max -14234.42
   worst slack min 14.93
   [INFO RSZ-0032] Inserted 173 hold buffers.

It added 173 hold buffers (1,204 in the c4c651a pass), 9,061 in all. On
placement estimates the same database misses setup on 67 endpoints, worst
-19.2 ps: the boundary units' product registers (42), the rotation cells'
registers (9), the stream transmitter's output data (10), two basis
partial sums and the two falling-edge enables of the ref_clk mux. The worst
path runs from ``u_array_0.u_boundary.operand_d[3]`` through about 30 cells
of multiplier and adder to ``product_1[29]``, 955 ps of logic. The c4c651a
pass read -61.2 ps at global route, so the new tree has not changed this
class.

Detailed route and final
------------------------

``make detail_route`` took 4,258 s on 12 threads (6,458 s in the c4c651a
pass) and left no violation, with a peak of 20.7 GB (42.6 GB before):

.. code-block:: text

   41453  6457  5360  186  3  0
   detailed route: 0 violations left

The final stage took 108 s and renamed no net, since the clock tree stage
no longer gives a net its buffer's name. The project's checks on the final
database and netlist:

.. code-block:: text

   clock_report: f1 slow core_clk 15103 sinks, insertion 328.6 ps (limit 350), skew 85.7 ps (limit 80): FAIL
   clock_report: f1 slow ref_clk 104 sinks, insertion 383.7 ps (limit 420), skew 12.5 ps (limit 80): PASS
   clock_report: f1 slow orx_clk 309 sinks, insertion 184.9 ps (limit 350), skew 19.9 ps (limit 80): PASS
   clock_report: f1 fast core_clk 15103 sinks, insertion 228.6 ps (limit 350), skew 64.9 ps (limit 80): PASS
   clock_report: f1 slow timing: setup WNS -45.8 ps TNS -3171.4 ps, hold WNS 26.6 ps TNS 0.0 ps
   clock_report: f1 fast timing: setup WNS 168.1 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps
   vt_share: PASS, SLVT is 23.4% of 148776 cells, at most 25%
   check_floorplan: PASS
   check_hop_exceptions: PASS, 16 commands for 8 lockup latches
   scan_shift: took 335 s
   8 passed, 0 failed
   FAIL netlist: reset 1: control outputs known after settling (321 violations, unknown: scan_out (bits 00001000))
   11 passed, 3 failed

F2 gives the same core_clk figures and ref_clk 377.7 ps. Insertion now
meets every limit extracted. The core_clk skew misses by 5.7 ps at the slow
corner: the earliest sink is an array_1 leaf at 242.9 ps, the latest the
factor macros' read clocks at 328.6 ps, each on an ICGx4 leaf of its own
driving a 25 fF pin, and the ungated leaves reach 324.2 ps. Setup on the
project's extraction is -45.8 ps (-28.4 ps on the c4c651a database), again
on the boundary units' products.

The reset simulation fails on scan_out[3]. Chain 3 ends on
``u_array_0.u_sequencer.bs_data[34]``, which the scan stitch took for a reset
flop from its ``$_SDFFE_`` name, but that name comes from a load of zero on
``bs_accept``, and the register has no reset in the RTL. The stitch needs a
better test of a reset than the cell name.

Sign-off command on the final database
---------------------------------------

``signoff run`` started on this final database at landing and had these
results before the record was written (the rest had not ended):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 2124 s
   PASS  crossings    8 of 8 items passed, 1161 s
   PASS  lvs          7 of 7 items passed, 1279 s
   OPEN  electrical   10 of 19 items passed, 4191 s
   fail slew/f1/SS: 67 pins over; worst u_array_1.u_clock_gate.u_icg_leaf_459/SE 0.4676 ns (at most 0.32)
   OPEN  slack        47 of 54 items passed, 4200 s
   fail setup/f1/SS: -0.045843 ns, u_array_1.u_boundary.operand_x[16]$_DFFE_PP_/QN to u_array_1.u_boundary.product_3[28]$_DFFE_PP_/D; 256 of 33063 endpoints miss
   fail hold/f1/FF: -0.010957 ns, scan_in[7] to u_array_1.g_cell[0].u_cell.accumulator_b[9]$_DFFE_PP_/SI; 2 of 33050 endpoints miss
   fail hold/shift/FF: -0.084391 ns, u_obs_capture.u_fifo.write_gray[0]$_SDFFE_PP0P_/QN to u_obs_capture.u_fifo.u_write_gray_sync.sync_0[0]$_DFF_P_/D; 40 of 33063 endpoints miss

Equivalence passes with the ICG copies. Three findings follow.

- Shift mode times the D pins on scan_clk, because the SDFH cell's hold
  check on D does not depend on SE. The scan capture file had stopped hold
  repair on exactly those pins, and the orx_clk tree no longer has a
  delayed scan_clk leg, so the orx to core crossings miss hold in shift by
  up to 86 ps (37 to 40 endpoints). The capture file is removed and the
  specification now says that shift closes capture hold; the flow repairs
  D-pin hold on scan_clk again from the next clock tree run.
- The SE pins of the ICG copies see up to 468 ps of slew: the scan_en
  tree was not rebuilt for the 1,349 new loads.
- In f1 and f2 two SI pins fed from scan_in[7] miss hold at the fast corner
  by 11 ps.

Not checked
-----------

The sign-off command's checks that had not ended at the time of writing
(drc, routing, power, IR drop, clocks, exceptions and others) are not
known. The mode-switch netlist simulation passed 22 of 22 in Verilator (499 s). ``make clock-report``
read this database with placement estimates. The hold margin by path class
(a small margin for hops under one leaf) was not run as a repair; only the
probe above counted its effect.
