Trial: delayed scan_clk legs and ref_clk_out on a ref_clk leaf
==============================================================

Diagnosis
---------

A probe session on the global-route database of commit f51f960 read the
shift constraints at one corner at a time and listed the scan_clk arrival
at every register clock pin, grouped by the functional clock that the f1
constraints give each register (mean of the latest arrival, placement
estimates):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk registers (estimate)
     - ref_clk registers
     - orx_clk registers
   * - slow
     - 656.9 ps
     - 364.6 ps
     - 342.1 ps
   * - fast
     - 411.2 ps
     - 217.6 ps
     - 200.6 ps

In shift, OpenSTA stops scan_clk at the clock gates (their SE pin is held
at 1), so the core_clk figure adds the offset that the 840 ungated core_clk
registers show between shift and f1 (193.3 ps slow, 115.4 ps fast) to each
gated register's f1 arrival. The ref_clk and orx_clk trees are shallow, so
in shift they run about 300 ps (slow) and 200 ps (fast) ahead of the
core_clk registers: every crossing between the trees needs hold buffers in
the implementation constraints, where test_mode and scan_en are free, and
``ref_clk_out`` misses its output hold in shift. The same probe showed the
port's path: the tree builder hung the port buffer on a branch of its own,
two buffers below the ref_clk test mux, so the port left the tree about
40 ps ahead of the ref_clk registers.

Change (flow/clock_tree.tcl)
----------------------------

After the tree is built: the port buffer of ``ref_clk_out`` moves to the
ref_clk leaf net nearest to it (11.3 um away) and the two tree buffers
that then drive nothing are removed; and thirteen LVT BUFx2 are put on the
scan_clk leg of the ref_clk and of the orx_clk test mux (Liberty: about
22 ps each at SS and 12.5 ps at FF, about 290 and 165 ps in all). The
functional legs are untouched. The change was tried on the saved tree of
f51f960 in a probe session first, then run as the clock-tree and
global-route stages in a separate checkout and build folder, beside the
sign-off run of ``runs/signoff_bounded_hops.rst``:

.. code-block:: text

   clock tree: ref_clk_out buffer output236 on leaf clknet_3_6_0_net236_regs, 11.3 um away
   clock tree: removed clkbuf_1_0__f_net236, which drove only clknet_1_0__leaf_net236
   clock tree: removed clkbuf_0_net236, which drove only clknet_0_net236
   clock tree: scan_clk reaches u_clock_reset.u_ref_test_mux.u_mux through 13 BUFx2_ASAP7_75t_L
   clock tree: scan_clk reaches u_clock_reset.u_orx_test_mux.u_mux through 13 BUFx2_ASAP7_75t_L

Clock-tree stage (implementation constraints, both corners, placement parasitics)
--------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - f51f960 (fourth run)
     - Trial
   * - Hold before repair, WNS and TNS
     - -307.6 ps, -68,449 ps
     - -200.5 ps, -43,806 ps
   * - Hold buffers inserted
     - 14,600
     - 13,663
   * - Hold after repair, WNS and TNS
     - -160.3 ps, -12,819 ps
     - -100.5 ps, -5,657 ps
   * - Setup after repair, WNS and TNS
     - -20.9 ps, -1,898 ps
     - -20.9 ps, -1,898 ps
   * - Stage time
     - 5,008 s
     - 4,038 s

The endpoints left at the end of hold repair are the ``tap_sel`` outputs
(-102 ps), whose output budget counts from ``ref_clk_out``. Those are a
multi-corner artefact of the repair session: with both corners loaded, a
generated clock's latency up to its source is taken from the slow corner at
the fast one too, and ``ref_clk_out`` now follows the whole ref_clk tree.
At one corner the path is about 50 ps clear (clock to output of the
launching register plus the port buffer, against the port buffer of the
forwarded clock).

Global-route stage
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - f51f960 (fourth run)
     - Trial
   * - Overflow
     - 0
     - 0 (M2 42.6%, M3 38.9%)
   * - Setup after repair, WNS and TNS
     - -62.2 ps, -14,196 ps
     - -61.2 ps, -13,550 ps
   * - Hold after repair, WNS
     - +9.4 ps (462 hold buffers)
     - +14.2 ps (1,204 hold buffers)
   * - Design area
     - 25,450 um2
     - 25,324 um2
   * - Stage time
     - 5,897 s
     - 4,595 s

Probe of the trial's global-route database, one corner a session
------------------------------------------------------------------

The shift constraints (placement estimates) give:

.. code-block:: text

   shift slow: mean scan_clk arrival 592.6 ps
   ref_clk_out (output)                  582.50  575.05   -7.44 (VIOLATED)
   shift fast: mean scan_clk arrival 358.5 ps
   ref_clk_out (output)                  360.93  329.90  -31.03 (VIOLATED)
   f1 fast: tap_sel[3] (output)          247.54  490.51  242.97 (MET)

On the f51f960 database the same kind of probe had ``ref_clk_out`` at
-247 ps (slow) and -167 ps (fast). The worst shift hold of the probe at
either corner is ``ref_clk_out`` itself; f1 hold at the fast corner is
+2.0 ps at worst. So the legs take the port most of the way but not all:
at the fast corner the thirteen buffers give about 30 ps less than the
core_clk tree's lead, as buffers speed up less from slow to fast than the
tree does. Sign-off's mean scan_clk arrival on the ec528c1 database was
507.7 ps at SS against this probe's 592.6 ps (extracted wires, and its own
treatment of the clock gates in shift), so the port's figure at sign-off is
still to be measured. The ``tap_sel`` outputs carry about 240 ps of hold
margin in f1 at the fast corner: repair padded them for the multi-corner
latency of ``ref_clk_out``; their output budget is 45% of the ref_clk
period, so the padding costs no setup miss in this probe (worst f1 setup
at the fast corner +155 ps).

Result
------

The change is taken into the flow as run (thirteen buffers), and its
clock-tree and global-route databases are those of the next ``make
final``. Three more buffers on each leg (about 66 ps slow, 37 ps fast) would
close the probe's figures; that is left for the routed database, where
sign-off's own mean can be read first. Total hold buffers went from 15,062
to 14,867: most stay on ordinary scan hops inside the core_clk tree.
