First placement
===============

The full RTL (``ROTATION_CELLS`` = 3) was taken through synthesis, floorplan,
power grid, scan swap, global placement, timing repair and detailed
placement. All timing below is at the slow corner (SS, 0.63 V, 100 C) with
placement parasitics, ideal clocks, 3% setup uncertainty, 5% OCV and 10% on
the macros, whose Liberty is typical only, so figures through the macros are
estimates.

.. image:: first_placement.png
   :width: 600

The picture shows the placement density of the final run, written by
``flow/report_density.tcl``. ``first_placement_reports.txt`` holds the
summaries of all three modes and the density table.

Size
----

Synthesis gives 135,331 cells and 16,057 um2 of cells beside 5,899 um2 of
macros, against the 52,000 cells and 7,600 um2 that the plan estimated. The
two Givens arrays hold 13,400 um2 of it, each 6,700 um2 where the plan had
2,600. With 15,484 flops counted as SDFHx1 (+0.073 um2 each) the L comes out
at W = 322.70 um and H = 161.35 um instead of 240 by 120:

.. code-block:: text

   cells 17307.1 um2 with 15484 flops as scan flops, macros 5898.8 um2
   die W 322.70 H 161.35, notch at x 215.14 y 64.80, core L 43026.1 um2, utilization 53.9%
   zones: array 1 needs 12046 um2, 9921 um2 above the notch, extends 30.0 um left

Array 1 does not fit above the notch at 60%, so it extends 30 um to the left
over the observation banks.

Findings
--------

The first run missed core_clk by 199 ps on one path, from the core reset
synchronizer through the whole reset buffer tree to ``m_axis_tvalid``, which
the RTL gated with the synchronized reset:

.. code-block:: text

   Startpoint: u_clock_reset.u_core_reset_sync.u_sync.sync_1$_DFF_P_
   Endpoint: m_axis_tvalid (output port clocked by core_clk)
      426.7   data required time
     -629.4   data arrival time
     -199.3   slack (VIOLATED)

The RTL now gates the stream ports with a low-fanout copy of the core reset,
and the path no longer appears among the worst 20.

The global placer left three cells in the notch, which has no rows, even with
a placement blockage over it, and the floorplan check failed on them. The
global placement stage now legalizes its result, so the check reads a legal
placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Worst internal core_clk path (ps)
   * - First placement
     - f1
     - -199.3
     - -502.0
     - -10.8
   * - Stream ports on their own reset copy
     - f1
     - -4.9
     - -6.3
     - -4.9
   * - Stream ports on their own reset copy
     - f2
     - -4.9
     - -6.3
     - -4.9
   * - Stream ports on their own reset copy
     - shift
     - 1,486.5
     - 0
     - not timed

Path shapes
-----------

Repair ended with two paths below zero and a wall of paths within 2 ps of
it. All of the worst 20 in F1 and F2 are the rotation cells' and boundary
units' 18-bit products: 25 to 37 stages, 900 to 950 ps of cell delay and 11
to 48 ps of wire, with fanout of at most 10. Wires are short because each
product stays within its own cell's logic, so a better placement will not
help them, and the margin must come from the RTL's pipelining or from the
clock tree's useful skew.

.. code-block:: text

   -4.9  25 stages  cell 947.4  wire 12.0  fanout 10  u_array_0.g_cell[2].u_cell.operand_left[12] -> u_array_0.g_cell[2].u_cell.product_a[30]
    0.1  33 stages  cell 941.9  wire 12.7  fanout 10  u_array_1.u_boundary.phase[4] -> u_array_1.u_boundary.product_1[36]
    1.5  34 stages  cell 902.9  wire 48.4  fanout 10  u_array_0.u_boundary.phase[0] -> u_array_0.u_boundary.product_1[29]

The ref_clk and ref_clk_out groups keep 572 ps or more, and the observation
crossings 267 ps or more against their one-period bounds.

Density by zone
---------------

.. list-table::
   :header-rows: 1

   * - Zone
     - Free area (um2)
     - Cell area (um2)
     - Density
   * - observation
     - 440
     - 173
     - 39.3%
   * - capture
     - 2,188
     - 1,096
     - 50.1%
   * - back_substitution
     - 4,477
     - 2,302
     - 51.4%
   * - control
     - 627
     - 183
     - 29.2%
   * - array_1
     - 10,533
     - 5,316
     - 50.5%
   * - array_0
     - 16,347
     - 8,544
     - 52.3%

Every zone stays under 60%. The zones are not fenced: the placer follows the
connections, so the basis generator's registers sit in the array 0 zone next
to the capture channel, and a part of array 1 sits over the observation
banks in the array 0 zone. After repair 21.4% of the cells are SLVT.

Not done
--------

Hold is 7.7 ps with ideal clocks and has not been repaired. The clock tree,
the fast corner, global routing (overflow) and the IR drop were not run. In
shift mode OpenSTA passes no clock through a clock gate whose SE is held at
1, so the registers behind the six gates are not timed by this report.
