Stale OBS_OFFSET at the strobe and port edges at the core reset
===============================================================

Two faults of the RTL of release 1.1 (commit 2e96cef) against the interface
were mended at 9f6489c, and the bench gained steps that fail on the old RTL
(c297041).

Capture across an observation reset
-----------------------------------

The scheduler checked the OBS_OFFSET valid bit only when it took a branch.
The settle state then strobed both captures and latched ``capture_offset``
whatever the bit had become, and the observation capture cleared its record
of a FIFO reset at the strobe and set it only while busy. An observation
reset between the take and the strobe therefore left no trace. The capture
waited until the restarted observation index reached n0 + OBS_OFFSET, took
samples that were not the loop's response, and reported code 0.

The scheduler now latches the valid bit together with the offset, and the
observation capture starts its reset record from the inverse of that bit, so
such a capture fails with code 4 as soon as its target is known. A reset
that is in effect in the strobe cycle, before the valid bit is cleared,
lasts 16 ``orx_clk`` cycles and is still in effect once the capture is busy,
where the existing record takes it.

The ``orx_reset`` run now ends with resets at 35 points from 5 to 110 core
cycles after ``tap_sel`` changes, with SETTLE 100, one cycle apart from 76 to
104 across the strobe, and at every third point in F2, each of which must
give code 4 within 4,000 cycles. A reset early in a settle of 8,000 followed
by a new OBS_OFFSET write must give a good capture, checked bit for bit.

Stream ports at the third edge
------------------------------

``port_enable`` was registered from the reset synchronizer output and fell
at the third edge of ``core_rst_n`` low, together with ``core_reset``.
``s_axis_tready`` and ``m_axis_tvalid`` were still high before that edge, so
a command beat was taken there and then cleared unexecuted, and a response
beat was transferred. The bench judged the ports only from the fourth edge,
and the four-state reset simulation from just after the third.

The enable is now the registered copy ANDed with the inverted synchronizer
output. It falls after the second edge sampled low and still rises after
the third edge sampled high. The bench judges the ports from the sample
before the third edge, and ``core_reset`` ends with a probe that drives both
ports by hand through twelve core resets, offering a beat and raising
``m_axis_tready`` under a waiting READ_RESPONSE 0 to 5 cycles after each end
of the reset. The reset simulation opens its window at the second edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 2e96cef
     - RTL of 9f6489c
   * - ``tests/bench/run.sh``, twelve runs
     - 10 pass. ``core_reset`` and ``resets_together`` fail at their first
       core reset (``s_axis_tready`` not low). ``orx_reset`` fails at the
       first settle point (no CAPTURE_STATUS within 4,000 cycles)
     - 12 pass
   * - The port probe alone
     - fails at its first reset
     - command and response beats taken at edges 1 and 2 when offered
       there, otherwise at edge 68 or later (the reset holds through edge
       67)
   * - The settle sweep alone
     - fails at the first point (code 0, expected 4)
     - 47 captures fail with code 4, the last one is good and bit-exact
   * - ``sim/run_reset_xcheck.sh`` on RTL
     - 5 of 7, both core resets with 3 violations each
     - 7 of 7
   * - ``tests/capture/run.sh``
     - not run
     - 79 of 79, among them a strobe with the valid bit clear (code 4)
   * - ``tests/control/run.sh``
     - not run
     - 20 of 20, the clock and reset unit's ports closed two edges after
       ``core_rst_n`` falls
   * - ``make function``
     - not run
     - lock, design, bench 17 of 17, coverage 3 of 3, mutants 28 of 30 and
       20 of 20

The sweep and probe rows of the old RTL are from the two steps run as runs
of their own, before they were folded into ``orx_reset`` and
``core_reset`` to keep the bench at twelve runs, the most that the
sign-off command's design check allows.
