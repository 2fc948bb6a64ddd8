Scan stitching
==============

The scan stage (``flow/scan_stitch.tcl``) stitched the detailed placement of
the design with the stream ports on their own reset copy into eight chains.
It cuts the die into eight vertical strips with equal flop counts, and each
chain runs down and up 5 um columns of its strip, so that it starts and ends
near the top edge, where ``scan_in`` and ``scan_out`` are placed. The flops of
the ref_clk and orx_clk trees are taken as one block where the snake first
meets them, so a chain changes tree at most twice for each of them.

.. code-block:: text

   scan: 15482 scan flops
   scan:   15073 on the core tree
   scan:   307 on the orx tree
   scan:   102 on the ref tree
   scan: chain 5 passes from the core tree to the orx tree at u_clock_reset.u_orx_reset_sync.u_sync.sync_0$_DFF_P_
   scan: chain 6, 1935 flops, 2 lockup latches, 4364 um between flops, last u_array_1.g_cell\[1\].u_cell.macro_write_address\[4\]$_DFFE_PP_
   scan: traced 15482 flops from scan_out back to scan_in

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Wire between flops (um)
   * - 0
     - 1,935
     - 2 (ref tree)
     - 4,384
   * - 1
     - 1,935
     - 2 (ref tree)
     - 4,397
   * - 2
     - 1,935
     - 0
     - 4,395
   * - 3
     - 1,936
     - 0
     - 4,544
   * - 4
     - 1,935
     - 0
     - 4,198
   * - 5
     - 1,935
     - 2 (orx tree)
     - 4,670
   * - 6
     - 1,935
     - 2 (orx tree)
     - 4,364
   * - 7
     - 1,936
     - 0
     - 4,445

Legalization moved the 8 latches and 8 input buffers by 0.5 um at most.

Decisions
---------

The two divider flops ``u_clock_reset.u_divider.count[0]`` and ``count[1]``
are left out of the chains. The clock tree stage clocks them from a tap one
buffer below the core_clk root, about 300 ps ahead of the registers, so the
next flop of a chain would need that much hold delay on its ``SI`` net. That
net is the divider output, which lies on the ref_clk source path, where the
resizer inserts nothing. Their ``SI`` stays on their own ``D`` net, so they
keep counting in shift. In shift mode the ref_clk tree runs from scan_clk, so
nothing depends on their state.

The first lockup latches were placed half way between the two flops. A latch
is a sink of the launching flop's tree, and at that place the ref_clk tree
reached one of them 557 ps after the root. The latches now stand beside the
launching flop.

No chain ends on a synchronizer's first stage. Chain 5 passes into the orx
tree at ``u_orx_reset_sync.u_sync.sync_0``, through a latch. In the
functional modes ``scan_en`` is held low, so that path does not exist there.

Not checked
-----------

The scan shift simulation has not yet run on a netlist with these chains,
because no final netlist existed when this record was written. The chain
description is written to ``build/scan/chains.txt`` and copied to
``build/final/vitreous_dpd.chains`` by the final stage.
