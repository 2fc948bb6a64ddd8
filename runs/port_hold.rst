Hold on the paths from input ports
==================================

This record covers the class of hold misses and small hold margins on the
paths from the block's input ports, and the change that lets the post-route
ECO leave the detailed route as it is when nothing misses.

Before
------

On the 77bc4db pass, sign-off read its only hold miss on a port path, and
the smallest hold slacks of shift at FF after the ECO are port paths too
(``runs/balanced_tree_pass.rst``, ``runs/eco_pass.rst``, and the shift FF
hold report of the sign-off run at 93627f7):

.. code-block:: text

   fail hold/shift/FF: -0.016083 ns (at least 0), scan_in[7] to u_array_1.g_cell[0].u_cell.accumulator_b[9]$_DFFE_PP_/SI; 1 of 33063 endpoints miss
   Startpoint: core_rst_n (input port clocked by scan_clk)      slack 0.0015
   Startpoint: orx_rst_n (input port clocked by scan_clk)       slack 0.0053
   Startpoint: s_axis_tdata[56] (input port clocked by scan_clk) slack 0.0055

The ECO mended ``scan_in[7]`` with three RVT BUFx2 and then had to route the
whole block again (3,638 s of the ECO's 4,311 s).

Cause
-----

The port budgets count from the register whose clock arrival lies nearest
the mean (``at_mean_arrival``), chosen when the constraints are read. The
global route stage reads them with the slow and the fast corner loaded and
before any wire is estimated; sign-off reads them at one corner on
extracted wires. The two pick different registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - Global route stage (both corners)
     - Sign-off at FF, shift and f1
   * - scan_clk
     - ``u_registers.obs_offset[23]``
     - ``u_array_0.g_cell[1].u_cell.operand_left[12]``
   * - core_clk
     - ``u_registers.obs_offset[23]``
     - ``u_basis.g_channel[0].term_2[19]``
   * - orx_clk
     - ``u_obs_capture.orx_sample_valid``
     - ``u_obs_capture.u_fifo.storage[7][15]``

On top of the reference, the estimated clock wires put the leaves of
``u_array_1.g_cell[0]``, where chains 6 and 7 begin, earlier than
extraction does.

Two probes measured the gap endpoint by endpoint. The first timed the
global route database as that stage does (both corners, constraints read
before the wires, placement estimates) and listed every endpoint with less
than 60 ps of hold at FF; the second timed the final database of the ECO as
sign-off does (FF alone, its extraction, constraints read after it), in
shift and in f1. Scripts and lists are under
``/var/cache/vitreous_dpd/probe_ports`` (not committed):

.. list-table::
   :header-rows: 1

   * - Port paths
     - Stage's hold at FF
     - Sign-off's hold at FF
     - Stage minus sign-off
   * - ``core_rst_n`` to its synchronizer
     - 22.6 ps
     - 1.6 ps (shift), 4.6 ps (f1)
     - 21.0 ps, 18.0 ps
   * - ``s_axis_tdata[56]`` to ``command_opcode[0]``
     - 22.3 ps
     - 5.5 ps (shift)
     - 16.8 ps
   * - 72 port endpoints in both lists, shift
     -
     -
     - -4.3 to 21.0 ps, mean 7.8 ps
   * - 105 port endpoints in both lists, f1
     -
     -
     - -6.7 to 18.0 ps, median 3.4 ps
   * - ``scan_in[7]`` SI, before the ECO
     - 31.7 ps
     - -16.1 ps
     - 47.8 ps
   * - ``scan_in[6]`` SI
     - 60 ps or more
     - 8.1 ps (shift), 11.1 ps (f1)
     - 52 ps or more

The stage repairs hold with a 15 ps margin, which covers the gap on none of
the scan_in paths and on few of the others. The ports timed against
ref_clk_out and orx_clk (``ref_tap_*``, ``orx_data``, ``orx_valid``) had
more than 60 ps in sign-off's f1 at FF, although the stage reads 16 to
35 ps on them.

Fix
---

``flow/port_hold.tcl`` (``repair_port_hold``), called in the global route
stage after the repair by path class, repairs hold on the paths from two
classes of ports with margins that cover the gaps measured above: 70 ps
for ``scan_in``, and 30 ps for ``core_rst_n``, ``orx_rst_n``, ``s_axis_*``
and ``m_axis_tready``. Paths that registers, macros, clock inputs or other
ports launch are set aside in that session only. The ports of ref_clk_out
and orx_clk keep the common margin, so that the interface arcs of the
hand-off models keep their values; ``scan_en`` and ``test_mode`` are
constants in every sign-off mode.

Tried on the 77bc4db global route database with placement estimates, it
inserted 29 buffers on the scan_in paths (worst hold then 70.3 ps in the
stage's timing) and 64 on the others (worst 30.3 ps), 93 in all.

``flow/eco.tcl`` now copies the detailed-route database unchanged when no
endpoint misses hold, and writes the count of its edits to
``build/eco_hold/edits.txt``; ``flow/eco_route.tcl`` then copies that
database and the extraction that ``eco_hold`` made of it, and routes
nothing. With edits it routes the whole block as before.

After
-----

The pass of commit fbabd05 ran from the global route stage on the clock
tree database of the 77bc4db pass (the stages before it have the same
inputs), with ``make views`` in a copy of the checkout and its own build
folder, beside the sign-off run of 57fee7e and a probe of the ``rtl``
check. Times from ``flow/stage.sh``:

.. list-table::
   :header-rows: 1

   * - Stage
     - 77bc4db pass
     - fbabd05 pass
   * - Global route: hold buffers by path class
     - 133 (119 endpoints)
     - 133 (119 endpoints)
   * - Global route: port paths
     - none
     - 28 on scan_in paths, 87 on the others
   * - Global route: setup and hold in the stage's timing after repair
     - -65.24 ps, +6.55 ps
     - -65.24 ps, +6.55 ps
   * - Global route, time (4 threads)
     - 3,136 s
     - 3,726 s
   * - Detailed route (12 threads)
     - 3,274 s, 0 violations, peak 20.7 GB
     - 3,597 s, 0 violations, peak 20.3 GB, 757,014 um of wire
   * - ``eco_hold``: worst shift hold at FF, extracted
     - -16.08 ps (``scan_in[7]`` SI), 3 buffers
     - +4.50 ps, nothing inserted
   * - ``eco_route``
     - 3,638 s, whole block
     - 1 s, database copied
   * - ``eco_vt``: worst setup in its own timing, SLVT cells
     - +7.44 ps
     - +6.87 ps, 33,837 of 144,955
   * - ``eco_vt``, time
     - 403 s
     - 384 s

The project's own checks in ``make signoff`` at a95f904 on that final
database (``build/signoff_checks``), against the same checks on the ECO
database of the 77bc4db pass in ``make signoff`` at 57fee7e. The last row
comes from ``scripts/compare_netlists.py`` run on its own on both passes,
since ``make signoff`` at those commits did not run it yet:

.. list-table::
   :header-rows: 1

   * - Check
     - 77bc4db pass with the ECO
     - fbabd05 pass
   * - Clock report: setup at SS, hold at FF, f1 and f2
     - +7.4 ps, +4.0 ps
     - +6.9 ps, +4.5 ps
   * - core_clk insertion and skew at SS
     - 322.0 ps, 65.0 ps
     - 320.9 ps, 64.2 ps
   * - ref_clk insertion at SS, f1 and f2
     - 398.6 ps, 392.9 ps
     - 398.9 ps, 393.3 ps
   * - SLVT share
     - 23.4% of 144,843 cells
     - 23.3% of 144,955 cells
   * - Cells and macros in the core L
     - 56.9%
     - 56.9%
   * - Scan shift, reset, mode switch
     - 8 of 8, 14 of 14, 22 of 22
     - 8 of 8, 14 of 14, 22 of 22
   * - Hop exceptions
     - pass
     - pass
   * - ``eco_netlist`` (final against global route netlist)
     - 5,154 swaps, 3 buffers, nothing else
     - 5,145 swaps, nothing else

The sign-off command on that database (``make signoff`` at a95f904) had
passed these checks when this record was written, and had not ended
rtl, goals and record:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 1328 s
   PASS  lvs          7 of 7 items passed, 2587 s
   PASS  grid         7 of 7 items passed, 4172 s
   PASS  electrical   19 of 19 items passed, 5238 s
   PASS  slack        54 of 54 items passed, 5262 s
   PASS  corners      14 of 14 items passed, 5264 s
   PASS  gatesim      24 of 24 items passed, 5584 s
   PASS  drc          3 of 3 items passed, 6121 s
   PASS  mutants      2 of 2 items passed, 6153 s
   PASS  macros       15 of 15 items passed, 6493 s
   PASS  power        4 of 4 items passed, 6889 s
   PASS  constrained  26 of 26 items passed, 7187 s
   PASS  exceptions   3 of 3 items passed, 7187 s
   PASS  clocks       27 of 27 items passed, 7187 s
   PASS  sdc          31 of 31 items passed, 7188 s
   PASS  ir           2 of 2 items passed, 7221 s
   PASS  routing      5 of 5 items passed, 7910 s

(lock, design, size, structure, bench, coverage, placement, crossings and
parasitics passed too). The worst paths in its timing reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - 77bc4db pass with the ECO (57fee7e)
     - fbabd05 pass (a95f904)
   * - Setup at SS, f1 and f2
     - +7.4 ps
     - +6.9 ps, the same endpoint (``u_array_0.u_boundary.product_1[36]``)
   * - Hold at FF, f1 and f2
     - +4.0 ps
     - +4.5 ps, the same SRAM read address
   * - Hold at FF, shift
     - +1.5 ps, ``core_rst_n`` into its synchronizer; ``orx_rst_n`` +5.3 ps
       and ``s_axis_tdata[56]`` +5.5 ps among the five worst
     - +4.5 ps, the SRAM read address; no port path among the five worst,
       whose last is +7.9 ps
   * - Setup at SS, shift
     - +1,607.2 ps
     - +1,605.9 ps

``make check-views`` at a95f904 read the views of this database back
against its sign-off run and passed in 552 s: 428 to 441 port slacks of
each model held, largest difference 79.9 ps (``s_axis_tready`` hold, at
SS), against 79.0 ps on the views of the 77bc4db ECO database.

Not checked: the hold margins of the port paths were not read endpoint by
endpoint on the new database, and whether 70 ps covers the scan_in gap of
another clock tree is not known; the ports of ref_clk_out and orx_clk were
not repaired, on the figures of the 77bc4db pass alone.
