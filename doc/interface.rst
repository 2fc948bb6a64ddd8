Vitreous-DPD interface
======================

Vitreous-DPD is controlled through in-band packets on two 64-bit AXI4-Stream
ports. You send configuration writes, register reads and refresh commands on
the input stream, and the block answers with read responses, error packets,
capture status packets and coefficient packets on the output stream. The
arithmetic that turns a capture into coefficients is given in *Vitreous-DPD
specification*, section Arithmetic.

Ports
-----

All stream ports are synchronous to ``core_clk``. The tap and select are
synchronous to the forwarded ``ref_clk_out``, and the observation port to
``orx_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 983.04 MHz core clock (1017.25 ps)
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Core reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - Command stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - Command stream valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - Last beat of a command packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - Command stream ready
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - Response stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - Response stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - Last beat of a response packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - Response stream ready
   * - ``ref_clk_out``
     - out
     - 1
     -
     - ``ref_clk`` forwarded to the transmit datapath
   * - ``ref_tap_data``
     - in
     - 64
     - ``ref_clk_out``
     - Own sample in bits 31:0, neighbor sample in bits 63:32, I in the upper
       16 bits of each
   * - ``ref_tap_valid``
     - in
     - 1
     - ``ref_clk_out``
     - Tap sample valid
   * - ``tap_sel``
     - out
     - 4
     - ``ref_clk_out``
     - Branch whose samples the transmit datapath places on the tap
   * - ``orx_clk``
     - in
     - 1
     -
     - Observation clock, forwarded with the data, asynchronous to the rest
   * - ``orx_rst_n``
     - in
     - 1
     - ``orx_clk``
     - Observation reset, active low
   * - ``orx_data``
     - in
     - 32
     - ``orx_clk``
     - Observation sample, I in bits 31:16 and Q in bits 15:0
   * - ``orx_valid``
     - in
     - 1
     - ``orx_clk``
     - Observation sample valid
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     -
     - Selects ``scan_clk`` for every clock tree, held low in operation
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable, held low in operation
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - Scan chain outputs, driven low in the RTL and by the chains after scan
       insertion

Samples are 16-bit two's complement. A tap beat or an observation beat with
its valid low still counts as a sample slot. The sample indices below count
clock cycles of each stream, not valid beats, so a gap does not move the
alignment of the two streams. A capture fails at the first gap inside it.

Command packets
---------------

A command packet is a single beat with ``s_axis_tlast`` high. Command packets
are executed one at a time in arrival order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - Opcode
   * - 55:48
     - Tag, returned in the answer
   * - 47:32
     - Register address
   * - 31:0
     - Data

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Action
   * - 0x00
     - NOP
     - None. Send one after every core reset (see Resets).
   * - 0x01
     - WRITE
     - Writes the data to the register at the address. No answer unless it
       fails.
   * - 0x02
     - READ
     - Reads the register at the address. Answered by a READ_RESPONSE.
   * - 0x03
     - REFRESH
     - Marks every branch whose bit is set in data bits 15:0 as pending.

A command that fails is answered by an ERROR packet with one of the codes
below.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - A malformed packet of more than one beat. The decoder discards its beats
       through the one with ``s_axis_tlast`` and sends one ERROR packet, which
       carries the opcode, tag and address of the first beat and can be sent
       before the last beat has arrived.
   * - 2
     - An unknown opcode
   * - 3
     - A READ or WRITE of an address that does not exist, or a WRITE to a
       read-only register
   * - 4
     - A WRITE of a value outside the range of the register. The register is
       left unchanged.

Response packets
----------------

The first beat of every response packet carries the packet type in bits 63:56.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats
     - First beat
     - Further beats
   * - 0x80
     - RESET_NOTICE
     - 1
     - 55:32 zero, 31:0 the ID value 0x44504431
     -
   * - 0x81
     - COEFFICIENTS
     - 17
     - 55:48 sequence number, 47:40 zero, 39:36 branch, 35:34 length code,
       33 array, 32 slot, 31:0 reference start index
     - Beat k (1 to 16) holds coefficient k-1, I in bits 63:32 and Q in 31:0
   * - 0x82
     - READ_RESPONSE
     - 1
     - 55:48 tag, 47:32 address, 31:0 register value
     -
   * - 0x83
     - CAPTURE_STATUS
     - 2
     - 55:48 sequence number, 47:40 status code, 39:36 branch, 35:34 length
       code, 33 array, 32 mode (1 for F2), 31:0 zero
     - 63:32 reference start index, 31:0 observation start index
   * - 0x84
     - ERROR
     - 1
     - 55:48 tag, 47:40 error code, 39:32 opcode, 31:16 address, 15:0 zero
     -

Coefficients are 32-bit two's complement with 16 fraction bits. The sequence
number counts capture starts from zero after the core reset and wraps at 256.

A CAPTURE_STATUS carries code 1 if the reference capture failed, and
otherwise the code of the observation capture. Where several failures of the
observation capture arise in one cycle, code 4 is given before 3 and 3
before 2.

.. list-table:: Capture status codes
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - Good. Both captures are complete and the bank goes to its array.
   * - 1
     - ``ref_tap_valid`` was low on a sample of the reference capture
   * - 2
     - ``orx_valid`` was low on a sample of the observation capture
   * - 3
     - The observation start index had already passed when the capture was
       strobed
   * - 4
     - OBS_OFFSET was not valid at the strobe, or the observation FIFO was
       reset by ``orx_rst_n`` during the capture

Registers
---------

Registers are 32 bits wide. Bits that a register does not define read as zero
and are ignored on a write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x44504431
     - 31:0 block identifier
   * - 0x0001
     - MODE
     - RW
     - 0
     - 0: requested carrier mode, 0 for F1 and 1 for F2
   * - 0x0002
     - CAPTURE_LENGTH
     - RW
     - 3
     - 1:0 length code: 0, 1, 2 and 3 give 64, 128, 256 and 512 samples
   * - 0x0003
     - SETTLE
     - RW
     - 256
     - 12:0 settle time in core cycles, 0 to 8000
   * - 0x0004
     - OBS_OFFSET
     - RW
     - 0
     - 31:0 observation index offset, modulo 2^32
   * - 0x0005
     - DIAG_LOAD
     - RW
     - 64
     - 16:0 starting value of each diagonal element r(i,i), 1 to 131071
   * - 0x0006
     - STATUS
     - RO
     -
     - See below

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - Active mode, as the clock mux reports it (1 for F2)
   * - 1
     - Mode change in progress
   * - 2
     - OBS_OFFSET valid
   * - 3
     - A capture is settling
   * - 4
     - A capture is sampling
   * - 5
     - Array 0 holds a capture or a slot that is not yet solved
   * - 6
     - Array 1 holds a capture or a slot that is not yet solved
   * - 7
     - The back-substitution is solving or sending
   * - 31:16
     - Pending branch mask

Refreshing a branch
-------------------

A REFRESH sets the pending bit of each branch in its mask. The scheduler takes
the lowest-numbered pending branch as soon as all of these hold:

* no capture is settling or sampling,
* no mode change is in progress,
* OBS_OFFSET is valid,
* an array is free.

Array 0 is taken when both arrays are free. An array is free when its capture
bank holds no capture that is still being read into rows, and the factor slot
that its next fold will use has been released by the back-substitution. Each
array folds into its two slots in turn.

The scheduler then clears the pending bit, drives ``tap_sel`` with the branch,
and waits SETTLE core cycles. It then assigns the next sequence number and
strobes both captures. The reference capture takes the first reference sample
whose slot arrives after the strobe. Its index is the reference start index n0.
The observation capture takes the samples from observation index
n0 + OBS_OFFSET (modulo 2^32) on. Each capture takes L samples, where L is set
by CAPTURE_LENGTH as latched at the strobe.

Each capture stops at its end or at its first failure. The CAPTURE_STATUS
packet is sent when both have stopped. On a good capture the array folds the
bank's rows into its slot, the back-substitution solves the slot, and a
COEFFICIENTS packet follows with the same sequence number. A failed capture
frees its bank when both have stopped and is not retried.

The reference index counts ``ref_clk`` cycles. After a core reset,
``ref_clk_out`` restarts in F1 and the ``ref_clk`` domain stays in reset for
its first four rising edges. The tap sample taken at the fifth rising edge of
``ref_clk_out`` has reference index 0, and each later rising edge adds one.

The observation index counts words at the output of the observation FIFO, one
for each ``orx_clk`` cycle, from the time that the FIFO leaves reset. The
sample taken at the rising edge of ``orx_clk`` at which the write side of the
FIFO leaves reset has observation index 0. When ``orx_rst_n`` is the last
reset to end, that is the third rising edge of ``orx_clk`` at which
``orx_rst_n`` is high. When the core reset ends last, it is the third rising
edge of ``orx_clk`` after the core reset has ended. The core reset reaches
that domain through a synchronizer, so this edge is known only to within one
cycle.

Both indices wrap at 2^32. The observation capture waits for index
n0 + OBS_OFFSET. If that index lies in the half of the index space behind the
observation index at the time of the strobe, the observation capture fails
with code 3.

OBS_OFFSET is valid only between a write to it and the next event that breaks
the relation between the two indices. These events are a core reset, an
observation reset and a completed mode change. While OBS_OFFSET is not valid,
pending branches wait. After each of these events you measure the loop delay
again and write OBS_OFFSET. A write that takes effect while ``orx_rst_n`` is
low, or up to the second rising edge of ``core_clk`` at which it is sampled
high, leaves OBS_OFFSET invalid.

Changing the mode
-----------------

A write to MODE only records the request. The scheduler takes the change as
a separate step as soon as no capture is settling or sampling, and before any
pending branch. A capture that is settling when MODE is written therefore runs
to its end in the old mode. A write of the value that MODE already holds
starts no change, and writing the active mode back before the change is taken
withdraws the request. STATUS bit 1 is set from the write until the change
has ended. The scheduler takes these steps:

1. It stops taking pending branches.
2. It moves the glitch-free clock mux to the requested leg.
3. It waits until the mux reports the new leg.
4. It waits SETTLE core cycles.
5. It clears the OBS_OFFSET valid bit.

Folds and solves go on during a mode change. Every phase of ``ref_clk`` and
``ref_clk_out`` lasts at least one ``core_clk`` period during the change.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n`` low
     - 64 ``core_clk`` cycles
     - Every register of the core and ref_clk domains, the observation FIFO
       on both sides, the clock divider and mux (back to F1), the pending
       mask, the sequence number, every capture, fold and solve
   * - ``orx_rst_n`` low
     - 16 ``orx_clk`` cycles
     - The ``orx_clk`` registers and the whole observation FIFO, the
       observation index, and the OBS_OFFSET valid bit. A capture that is
       settling or sampling fails with code 4, unless OBS_OFFSET is written
       again before its strobe or its observation capture has already
       stopped. Nothing else changes.

Both resets are synchronized by two flip-flops on the rising edge of the
domain that they clear, so every reset takes effect and ends on a clock edge
of that domain. ``core_clk`` must run during a core reset, and ``orx_clk``
during an observation reset. ``orx_clk`` must also run during a core reset,
because the core reset reaches the observation FIFO's write side through a
synchronizer on ``orx_clk``.

The core reset is in effect from the third rising edge of ``core_clk`` at
which ``core_rst_n`` is sampled low to the third rising edge at which it is
sampled high. While it is in effect, ``ref_clk_out`` is held low. The
``ref_clk`` domain leaves reset eight core cycles after the core domain, once
``ref_clk`` runs again.

The stream ports close one edge earlier. ``s_axis_tready`` and
``m_axis_tvalid`` are low after the second rising edge of ``core_clk`` at
which ``core_rst_n`` is sampled low, so no beat is transferred at the third.
A beat offered in the first two cycles of ``core_rst_n`` low may still be
accepted (at the first and second edges), because the logic behind the port
is not yet in reset. The ports open again after the third rising edge at
which ``core_rst_n`` is sampled high.

You may present a beat in the first cycle after the core reset ends, and it is
accepted when ``s_axis_tready`` is high. The decoder discards every beat up to
and including the first one with ``s_axis_tlast``, because a packet may have
been cut by the reset. Send a NOP first. The first packet on the output stream
is a RESET_NOTICE, which also closes a packet that the reset cut short.

The observation FIFO is reset as one unit. Each side holds its pointers at
zero while the reset of either side is asserted. The reset of the other side
arrives through a synchronizer.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - REFRESH of a branch that is already pending
     - Merged. The branch is captured once.
   * - REFRESH of a branch that is settling, sampling, folding or solving
     - The branch becomes pending again and gets a new capture after the
       current one. Both give packets.
   * - Both arrays finish a fold in the same cycle
     - Array 0 is solved first, then array 1.
   * - A READ_RESPONSE and a coefficient packet are ready together
     - Packets never interleave. The order of priority is RESET_NOTICE,
       READ_RESPONSE or ERROR, CAPTURE_STATUS, COEFFICIENTS, and a packet that
       has started is sent whole first. The output holds two beats. The next
       packet is chosen as soon as the output has room for its first beat,
       which can be while the beat before it still waits at the port, so a
       packet that becomes ready during a stall goes after the one already
       chosen.
   * - MODE written during a capture or its settle time
     - The capture ends in the old mode, then the mode changes.
   * - CAPTURE_LENGTH or OBS_OFFSET written during a capture
     - The capture keeps the values latched at its strobe. The new value
       applies from the next strobe.
   * - SETTLE written while a capture settles
     - The settle that is running keeps its value.
   * - DIAG_LOAD written during a capture or a fold
     - The fold keeps the value latched when the basis generator forms the
       first element of its first row. A write after that applies from the
       next fold. The first row can be formed long after the CAPTURE_STATUS,
       while the array ends its previous fold, so a write between the strobe
       of a capture and its COEFFICIENTS packet may apply to that fold or to
       the next.
   * - ``m_axis_tready`` held low
     - Nothing is lost. Solved slots wait, then the arrays wait for a free
       slot, then captures wait for a free array. A command is executed only
       once the answer of the command before it has entered the output, so
       ``s_axis_tready`` falls, and a WRITE behind a READ can take effect long
       after it was accepted.
   * - ``s_axis_tvalid`` with ``s_axis_tready`` low
     - The beat is held by the sender and taken later.
   * - Malformed or unknown packet
     - One ERROR packet, no other effect
