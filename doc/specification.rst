Vitreous-DPD specification
==========================

Vitreous-DPD estimates the predistortion coefficients of 16 transmit branches.
For each branch it captures the branch's reference samples and the
observation of the feedback receiver, forms 16 complex basis terms for every
sample, folds the rows into a triangular factor with a Givens array, and
solves for the coefficients by back-substitution. The block is one flat level
in ASAP7, clocked at 983.04 MHz, with ten SRAM macros on an L-shaped outline.
It was planned at about 52,000 cells, and synthesis of the frozen RTL gives
135,321 standard cells (section Outline and floorplan). Ports, packets and registers are given in
``doc/interface.rst``.

Operation
---------

A REFRESH command names the branches to refresh. The scheduler takes one
pending branch at a time, gives it to a free array together with that array's
capture bank, drives ``tap_sel`` and waits the settle time. It then strobes the
reference and observation captures, which take 512 samples of each stream by
default (64, 128 or 256 for quick tracking). The basis generator reads the
bank and sends the array one row of 17 elements for every sample from the
third on. The array folds the rows into the branch's triangular factor in one
of its two slots. When the fold ends, the back-substitution solves the slot
for the 16 coefficients and sends them in a COEFFICIENTS packet. Every capture
also gives a CAPTURE_STATUS packet with its start indices.

Two arrays share the feedback receiver, so only one capture samples at a time.
While one array folds a capture, the other array's capture can be taken. The
array folds into one slot while the back-substitution reads the other, and an
array takes a new capture only after the older slot has been released. A
stalled output stream therefore stalls the arrays and, behind them, the
captures, and nothing is lost.

The reference samples are registered on ``ref_clk`` and cross to ``core_clk``
as a timed synchronous transfer, because ``ref_clk`` is divided from
``core_clk`` on the block. The observation samples are registered on
``orx_clk`` and cross through an asynchronous FIFO of depth 8 with Gray
pointers, which the core side drains every cycle. Each stream counts its
sample slots in its own domain, and the observation capture starts at the
reference start index plus OBS_OFFSET. The alignment of the two captures
therefore depends only on OBS_OFFSET and not on the synchronizer phase of the
FIFO.

Rates and budgets
-----------------

A rotation cell applies one complex rotation every six cycles with two
pipelined 18 by 18 multipliers (12 products). Each array has P rotation
cells. The factor has 136 off-diagonal elements, and the busiest cell holds
46 of them at P = 3 and 34 at P = 4. The row interval is therefore
6 x 46 + 14 cycles at P = 3 and 6 x 34 + 16 cycles at P = 4, where the 14
and 16 cycles cover the fill of the pipeline at the start of each column
step. The table gives the results.

.. list-table::
   :header-rows: 1

   * - Quantity
     - P = 3
     - P = 4
   * - Two-port macros
     - 6
     - 8
   * - Row interval
     - 290 cycles
     - 220 cycles
   * - Fold of 510 rows
     - 147,900 cycles
     - 112,200 cycles
   * - Column-step chain limit (2 x interval / 16)
     - 36 cycles
     - 27 cycles
   * - Boundary unit, one vectoring every
     - 18 cycles
     - 13 cycles

The column steps of one row form a chain, because step i+1 needs x(i+1) from
step i. Sixteen steps of up to 24 cycles take 384 cycles, more than a row
interval, so each array keeps two rows in flight and the boundary unit
alternates between them. Row n+1 may run step i only after row n has written
every r(i,j) of that step. The chain then stays hidden as long as a column
step takes less than the column-step chain limit in the table above.

A refresh of all 16 branches takes 8 rounds on each array. Array 1 starts one
capture after array 0, so nine captures lie on the longest path. At P = 3
and in F2, where a capture of 512 samples takes about 2,100 core cycles, this
is 8 x 147,900 + 9 x 2,100 = 1,202,100 cycles. The requirement of 1.3 ms is
1,277,952 cycles, which leaves 75,852 cycles for nine settle times, the last
solve and the last packet. SETTLE is therefore limited to 8,000 cycles.

Outline and floorplan
---------------------

The die is an L: a 2:1 rectangle of width W with its lower-right corner
notched by W/3 by 0.4 H for the receiver's decimator. Its area is 13/15 of
the rectangle, or 13 W^2 / 30. Nothing is placed or routed in the notch.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Two 256x128 macros (16.72 x 84.0 um)
     - 2,809 um2
   * - Two 256x64 macros (16.72 x 42.0 um)
     - 1,404 um2
   * - Six 128x64 two-port macros (8.36 x 33.6 um) at P = 3
     - 1,685 um2
   * - Standard cells, estimate
     - 7,600 um2
   * - Scan swap, 0.073 um2 on each of about 8,800 flip-flops
     - 642 um2

At 54% utilization of the L, the planned sizes give an L of 26,190 um2, so W
is about 246 um and H about 123 um. The floorplan stage derives the outline
again from the synthesized area.

The RTL is frozen at commit 396b706. Its synthesized netlist has 135,331
cells and 16,057 um2 of cells, and at the same utilization the outline is
W = 322.70 um and H = 161.35 um (322.704 by 161.352 um on the track grid), a
bounding box of 52,069 um2 with a core L of
43,026 um2. Later RTL changes need a reason from a report, a review or a
failing test.

The floorplan follows the data flow. The control column at the left edge
holds both streams, the decoder, the registers and the scheduler, next to
their pins. The two 256x128 macros are placed on the bottom edge in MY and R0
with their pins facing a channel between them. This channel holds the
reference packers and the basis generator, and the tap pins enter it from the
bottom. The back-substitution lies above them.

Array 0 fills the column to the right, and array 1 the area above the notch,
reaching left over the two 256x64 macros. These are placed near the notch
with their pins facing the observation FIFO. The orx registers are placed in
a channel along the edges of the notch, next to the observation pins. In each
array the rotation cells stand against the pin edge of their macro, with the
boundary unit among them, so that the broadcast of (c, s) travels less than
40 um. Each zone is sized by area to at most 60% local utilization before
repair, because scan, the clock tree and repair add 8 to 24% of cell area.

The zones are not fenced. They set the places of the macros and pins, and
the placer is free inside the core. In the final database of the fbabd05
pass (``make report-floorplan``) the control column, the two arrays and the
observation FIFO lie where the plan puts them, but the basis generator is
placed along the bottom edge east of the second 256x128 macro (x of about 90
to 155 um), the channel between the two macros holds control and
observation cells with the reference packers, and the back-substitution
spreads from about x = 19 to 114 um.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - Left, upper half
     - ``s_axis_*``
     - 67
   * - Left, lower half
     - ``m_axis_*``
     - 67
   * - Bottom
     - ``ref_tap_*``, ``tap_sel``, ``ref_clk_out``
     - 70
   * - Notch, inner edges
     - ``orx_clk``, ``orx_data``, ``orx_valid``, ``orx_rst_n``
     - 35
   * - Top
     - clocks, ``core_rst_n``, test and scan
     - 21

Signals use M1 to M7. The power grid has rails on M1 and M2 and straps on M5
to M7, with its pins on M7. The straps run over the macros, whose M4 supply
pins are reached from M5. The macros have no rings, because rings split the
grid into islands that were not connected to the pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - F1
     - F2
     - Shift
   * - ``core_clk``
     - port, from the digital PLL
     - 1017.25 ps
     - 1017.25 ps
     -
   * - ``ref_clk``
     - divider and glitch-free mux on the block
     - 2034.5 ps
     - 4069.0 ps
     -
   * - ``ref_clk_out``
     - ``ref_clk`` forwarded on its port
     - 2034.5 ps
     - 4069.0 ps
     -
   * - ``orx_clk``
     - port, forwarded with the observation data
     - 2034.5 ps
     - 4069.0 ps
     -
   * - ``scan_clk``
     - port
     -
     -
     - 10 ns

``core_clk`` enters on the top edge above the centroid of its registers,
which the floorplan script computes from the zone plan (x = 148 um). It
passes a test mux beside the pin, which selects ``scan_clk`` when
``test_mode`` is high. ``scan_clk`` enters beside it.

``ref_clk`` is made by a two-bit counter whose bits give divide-by-2 and
divide-by-4. The counter is clocked from a tap beside the ``core_clk`` test
mux, and the wire from the tap to the counter is repeated every 60 um. A
glitch-free mux selects a leg, and a test mux follows. The ``ref_clk`` tree
drives the reference registers at the bottom edge and the ``ref_clk_out``
port. Because the transmit datapath clocks its tap and select registers with
``ref_clk_out``, the tap keeps its phase to the ``ref_clk`` of the block
through every reset and mode change. ``orx_clk`` has a small tree of its own
at the notch, behind a test mux.

The leg enables of the glitch-free mux are registered on the falling edge of
``core_clk`` and change only while the counter is zero, when both legs are
low, so that no phase is shorter than one ``core_clk`` period. Two checks
show this. The zero-delay mode-switch netlist simulation switches ten times each way and checks every phase and the
bit-exact capture after each switch. ``make mux-gating``
(``scripts/check_mux_gating.tcl``) then times each product term of the mux
gate with the delays of the routed database, as a data check between the
divider leg and its enable. It runs for f1 and f2 at SS and FF with extracted
parasitics, one session for each. Each enable must settle before the next
rising edge of ``core_clk``, on which a leg can rise, and must not move before
its leg has fallen. The check relies on the RTL moving the enables only while
both legs are low. It does not measure the width of a ``ref_clk`` phase, so
duty-cycle distortion through the legs and the gate is not checked against
the phase rule. The pulse-width checks of sign-off timing hold each register's
clock pin to its cell's own minimum only.

Every register reaches its tree through a leaf driver placed among at most
20 registers within 24 um (width plus height). Where the RTL gates the clock,
the leaf is a copy of the unit's ICG cell with the same enable and test
enable, and elsewhere it is a clock buffer, so gated and ungated registers
sit at the same depth. Each macro clock pin has a separate leaf. Above the
leaves, each tree is a trunk from its test mux to the middle of its leaves,
then levels of SLVT buffers with at most eight loads each, each buffer placed
at the middle of its loads.

The scan stitch stage builds the leaves, and the clock tree stage builds the
levels and the trunk. The branches below the end of the ``core_clk`` trunk
stand 29 to 132 um from it. The stage therefore pads each branch that the
clock reaches more than 8 ps before the latest one, on placement estimates,
with an SLVT BUFx4 ahead of its top buffer.

.. list-table:: Clock trees
   :header-rows: 1

   * - Tree
     - Registers
     - Leaves
     - Levels below the trunk
   * - ``core_clk``
     - 15,103
     - 1,455
     - 3
   * - ``ref_clk``
     - 104
     - 11
     - 1
   * - ``orx_clk``
     - 309
     - 26
     - 1

The trees are not matched to each other. The paths between ``core_clk`` and
``ref_clk`` are timed both ways with their real latencies and no exception,
and hold is repaired on the crossing bits. Insertion delay must be 350 ps or
less for ``core_clk`` and ``orx_clk`` and 420 ps or less for ``ref_clk``, and
skew within each domain 80 ps or less, in both modes at both corners.

In shift every tree runs on ``scan_clk``, and ``ref_clk_out`` must not change
before the mean ``scan_clk`` arrival at the registers. The clock tree stage
measures that output hold at the slow, typical and fast corners in separate
sessions and puts LVT BUFx2 into the ``scan_clk`` leg of the ``ref_clk``
test mux until every corner has 15 ps of slack.

Scan capture (``test_mode`` high, ``scan_en`` low) is not a separate mode.
The hold check of the SDFH cell on D does not depend on SE, so shift mode
also times the D pins on ``scan_clk`` at SS, TT and FF, which are the capture
paths. The implementation repairs hold on them, and the sign-off
run in shift mode checks their hold, so capture hold is closed with shift.

Timing budgets
--------------

Setup uncertainty is 3% of each period and hold uncertainty is 10 ps. Paths
are timed at SS (0.63 V, 100 C) with maximum RC for setup and at SS and FF
for hold, with 5% on-chip variation on cells and nets and 10% more on the
macros, whose views are typical only. Figures through the macros are
therefore estimates.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Counted from
     - F1
     - F2
   * - ``s_axis_*``, ``m_axis_*``
     - 560 ps in and out
     - mean ``core_clk`` arrival
     - 560 ps
     - 560 ps
   * - ``ref_tap_*``
     - 40% of the ``ref_clk`` period
     - ``ref_clk_out`` pin
     - 814 ps
     - 1628 ps
   * - ``tap_sel``
     - 45% of the ``ref_clk`` period
     - ``ref_clk_out`` pin
     - 916 ps
     - 1831 ps
   * - ``orx_data``, ``orx_valid``
     - 35% of the ``orx_clk`` period
     - ``orx_clk`` pin
     - 712 ps
     - 1424 ps
   * - other timed ports
     - 50% of their clock's period
     -
     -
     -
   * - every port in scan shift
     - 3 ns in and out
     - ``scan_clk``
     -
     -

The stream ports keep 1017.25 - 560 - 30.5 = 427 ps inside the block, which
is enough for a register next to each pin.

The orx to core crossings are bounded by ``set_max_delay -ignore_clock_latency`` with the hold check removed,
because the Gray pointers and the word that they guard are read only after
two synchronizer stages.

Resets and mode changes
-----------------------

``core_rst_n`` and ``orx_rst_n`` are sampled by two flip-flops of their
domain, on assertion and on release alike, so a reset takes effect and ends
on a rising clock edge. An asynchronous assertion would otherwise reach the
clock divider and the stream handshakes between clock edges, where it could
cut a ``ref_clk`` phase or drop ``s_axis_tready`` while the fabric samples it.

Every other register uses a synchronous reset, because ASAP7 has no scan
flip-flop with an asynchronous reset. The observation FIFO is reset as one
unit, and each reset is carried into the other domain by a synchronizer.
``interface.rst`` gives what each reset clears and its minimum length.

A mode change is a step of the scheduler, taken when no capture is settling
or sampling. The scheduler moves the mux, waits until it reports the new leg
and a full settle time has passed, and invalidates OBS_OFFSET, because the
two indices advance at different rates while the transmit datapath and the
receiver change rate. Captures wait until software writes OBS_OFFSET again.

Scan
----

Scan uses eight chains of SDFH flip-flops (SDFHx1, or SDFHx2 and SDFHx4
where a flip-flop drives a heavy load), stitched after placement. The die is
cut into eight vertical strips of equal flip-flop count, and each chain runs
through its strip leaf by leaf. Most scan hops then join two flip-flops under
one clock leaf driver and need no hold buffer. The flow repairs hold with
15 ps of margin over the hold uncertainty, and with 3 ps on those hops,
whose launch and capture share every clock cell.

The current RTL puts 15,595 flip-flops on the chains, so each chain holds
1,949 or 1,950 of them (chain file of ``make final`` with the stage inputs
of commit 0487ee7), and a shift through the longest chain takes 1,950
``scan_clk`` cycles. A lockup latch is placed
where a chain passes from one clock tree to another.

Each chain ends on a flip-flop that a reset clears, so that ``scan_out`` is
known once a reset is over. The flow takes a flip-flop as cleared when the
gate that drives its D pin has an input on the reset tree of ``core_reset``,
``ref_reset`` or the orx_clk reset synchronizer. No chain ends on the first
stage of a synchronizer.

In shift mode ``test_mode`` and ``scan_en`` are high and ``scan_clk`` reaches
every register through the test muxes. Each clock gate of ``dpd_clock_gate``
is copied at layout into the leaf gates described under Clocks, which are
SLVT ICGx4 cells. Their test enable is on ``scan_en``, which reaches them
through one buffer for every 12 gates.

Arithmetic
----------

The result of every step below is defined exactly, and the RTL, the reference
model and the testbench's model must agree bit for bit. All values are two's
complement integers. ``a >> n`` is an arithmetic shift, which rounds toward
minus infinity. ``rnd(a, n)`` is ``(a + 2^(n-1)) >> n``. ``sat(a, n)`` limits
``a`` to the range of an n-bit signed number. ``min`` and ``max`` limit as
usual. Complex values are written as pairs (I, Q) and every operation applies
to each part unless stated.

Basis terms
~~~~~~~~~~~

A capture of length L gives the own samples x(n), the neighbor samples u(n)
and the observation y(n), for n = 0 to L-1, each 16-bit I and Q. Sample n of
the reference capture has index n0 + n, and sample n of the observation
capture has index n0 + OBS_OFFSET + n. For a sample v, these functions are
used:

* ``p(v) = (vI*vI + vQ*vQ) >> 15``, unsigned, at most 65536,
* ``m(v, q) = ((vI*q) >> 15, (vQ*q) >> 15)`` for an unsigned q,
* ``cube(v) = m(v, p(v))`` and ``fifth(v) = m(cube(v), p(v))``.

Row n is formed for n = 2 to L-1, which gives L-2 rows. Its elements are
``e_t >> 3`` for each part of the terms below, so that every element fits in
18 bits. The factor's elements saturate at 18 bits. Signals at the usual
crest factors stay well inside that range over 510 rows, but a capture held
at full scale saturates the fifth-order columns within about 60 rows.

The factor keeps no fraction bits, so the cube and fifth-order terms of a
signal well below full scale are only a few LSB wide. Their coefficients then
carry errors of several percent against a floating-point solve, while the fit
to the observation stays within 0.5% on the committed cases
(``model/check_qr.py``).

.. list-table::
   :header-rows: 1

   * - t
     - Term
     - t
     - Term
   * - 0
     - x(n)
     - 9
     - u(n)
   * - 1
     - x(n-1)
     - 10
     - u(n-1)
   * - 2
     - x(n-2)
     - 11
     - u(n-2)
   * - 3
     - cube(x(n))
     - 12
     - m(u(n), p(x(n)))
   * - 4
     - cube(x(n-1))
     - 13
     - m(x(n), p(u(n)))
   * - 5
     - cube(x(n-2))
     - 14
     - cube(u(n))
   * - 6
     - fifth(x(n))
     - 15
     - m(m(u(n), p(x(n))), p(x(n)))
   * - 7
     - fifth(x(n-1))
     - 16
     - y(n), the target
   * - 8
     - fifth(x(n-2))
     -
     -

Factor update
~~~~~~~~~~~~~

A factor slot holds the real diagonal d(i) for i = 0 to 15 (17-bit unsigned,
1 to 131071), the complex elements r(i,j) for 0 <= i < j <= 16 (18-bit I and
Q), and a reciprocal (y(i), k(i)) for each diagonal element. Column 16 is the
target column. A fold starts with every d(i) equal to DIAG_LOAD and every
r(i,j) equal to zero. Each row updates all (y(i), k(i)), so their values
before the first row are not used. Each row x(0..16) is then folded in, step
by step:

.. code-block:: text

   for i = 0 to 15:
       (c, s, d(i), y(i), k(i)) = vector(d(i), x(i))
       for j = i+1 to 16:
           r_new = rotate_r(c, s, r(i,j), x(j))
           x(j)  = rotate_x(c, s, r(i,j), x(j))
           r(i,j) = r_new

The value of x(16) after step 15 is the residual and is discarded.

The vectoring ``vector(d, x)`` is:

.. code-block:: text

   S  = d*d + xI*xI + xQ*xQ                 36-bit unsigned, never zero
   k  = (leading zeros of S in 36 bits) >> 1   0 to 17
   m  = S << (2*k)                           2^34 <= m < 2^36
   a  = m >> 28                              64 to 255
   y0 = T(a)
   h  = m >> 18
   t  = (y0*y0) >> 16
   u  = (h*t) >> 18
   y  = (y0*(196608 - u)) >> 17              one Newton step
   c  = min(rnd(d*y, 18 - k), 65536)
   sI = max(min(rnd(xI*y, 18 - k), 65536), -65536)
   sQ = max(min(rnd(xQ*y, 18 - k), 65536), -65536)
   d  = min(rnd(h*y, 16 + k), 131071)

T is a seed table of 1/sqrt, ``T(a) = floor(65536 / sqrt((a + 0.5) / 256) +
0.5)``, evaluated in IEEE double precision. c has 16 fraction bits, so 65536 is
1.0. The pair (y, k) stands for 1/d as ``y * 2^(k - 34)``.

The rotations are:

.. code-block:: text

   rotate_r: rI = sat(rnd(c*rI + sI*xI + sQ*xQ, 16), 18)
             rQ = sat(rnd(c*rQ + sI*xQ - sQ*xI, 16), 18)
   rotate_x: xI = sat(rnd(c*xI - sI*rI + sQ*rQ, 16), 18)
             xQ = sat(rnd(c*xQ - sI*rQ - sQ*rI, 16), 18)

Each uses the old r(i,j) and x(j). Every product is 18 by 18 bits.

Back-substitution
~~~~~~~~~~~~~~~~~

With z(i) = r(i,16), the coefficients c(15) down to c(0) are:

.. code-block:: text

   for i = 15 down to 0:
       acc  = z(i) * 65536 - sum over j = i+1 to 15 of r(i,j) * c(j)
       c(i) = sat(rnd(accI * y(i), 34 - k(i)), 32), and likewise for Q

The complex product is (rI*cI - rQ*cQ, rI*cQ + rQ*cI), and acc is exact (it
needs 55 bits). Each c(i) is 32 bits with 16 fraction bits, and the c(j) used
for later i are these limited values.

Starting every diagonal element at DIAG_LOAD rather than zero keeps a term
that a capture barely excites from taking a large coefficient. With a zero
start, one small nonzero element of a quiet neighbor's term would become the
whole diagonal element, and the target's residual in that row would be
divided by it.
