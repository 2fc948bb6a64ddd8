Synthesis of the arithmetic
===========================

The first synthesis of the full RTL with the stock ORFS recipe (ABC speed
script, the platform's full- and half-adder map) missed core_clk by more than
a whole period before any wire was placed. The worst path ran from the phase
register of a boundary unit through seven ABC buffers, the operand select and
an 18-bit product into ``u_array_1.u_boundary.product_2[37]``:

.. code-block:: text

   u_array_1.u_boundary.phase[0]$_SDFF_PP0_/CLK ... 7 x BUFx2_ASAP7_75t_SL
   ... FAx1 and HAxp5 ripple, then 9 x (HAxp5, AND3x1, NOR2x1) carry chain
   2131   data arrival time
   -1160   slack (VIOLATED)

The carry of the product's final adder rippled through half-adder cells, and
Yosys's generic ABC pass inside ``synth`` took 15 of the 18 minutes. Four
recipes were compared on the netlist alone, mode F1, slow corner, ideal
clocks and no wires. The RTL was still being written, so the cell counts also
move with its edits.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Cells
     - Area (um2, macros included)
     - Synthesis time
     - core_clk WNS (ps)
     - TNS (ps)
   * - Stock
     - 125,113
     - 20,597
     - 17 min 42 s
     - -1,160
     - -511,386
   * - ``SYNTH_ARGS = -noabc``
     - 128,882
     - 20,960
     - 6 min 22 s
     - -553
     - -99,261
   * - Hierarchical (``SYNTH_HIERARCHICAL = 1``, keep size 0)
     - 131,923
     - 21,075
     - 9 min 16 s
     - not read
     - not read
   * - ``-noabc``, ``-booth``, no adder map, ``ABC_AREA = 1``
     - 134,993
     - 21,918
     - 4 min 15 s
     - met
     - 0

The hierarchical netlist declares ports as ``input signed``, which OpenROAD's
Verilog reader rejects (STA-0171), so it was not timed. The last recipe maps
products to Booth multipliers with Kogge-Stone carries and was kept in
``flow/config.mk``. It takes 7% more area than the stock one and leaves 23.5%
of the cells SLVT, close to the 25% limit, which later repair must respect.

Not checked here: timing with wires, which the placement record gives, and
the fast corner.
