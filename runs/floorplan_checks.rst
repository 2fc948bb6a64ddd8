Flow checks on a broken copy
============================

The CI checks were run once on a scratch copy of the placed design
(``build/global_place/vitreous_dpd.odb``) with three faults: OBS1 moved onto
OBS0 and turned to R180, one flop's VDD pin disconnected, and a copy of the
implementation constraints with the stream output delays left out and a
pattern that matches no instance. Every check failed on its fault and passed
on the unbroken design.

.. code-block:: text

   check_floorplan: build/flow/negative/broken.odb (start)
     FAIL  every macro in R0 or MY (1 not: {u_obs_capture.u_bank_1.u_macro R180})
     FAIL  u_obs_capture.u_bank_1.u_macro (R180) faces the notch edge from 9.6 um
   check_floorplan: FAIL (2)

   [WARNING STA-0349] instance 'no_such_unit.*' not found.
     FAIL  no unconstrained endpoint (67: {m_axis_tdata[0]} {m_axis_tdata[10]} ...)
     FAIL  10 macros legal (3 faults: {u_obs_capture.u_bank_0.u_macro overlaps u_obs_capture.u_bank_1.u_macro} ...)
     FAIL  every supply pin connected (1 loose: _254409_/VDD)
   check_stage: FAIL (3)

``flow/ci.sh`` fails on the STA-0349 line of that log. The overlap is found
by ``flow/check_stage.tcl`` only, because ``scripts/check_floorplan.tcl``
holds the design to its targets and leaves legality to the CI check.

Not tried on a bad input: the signal wire checks of ``check_floorplan``,
because no database is routed yet, and the chain check, because the chains
are not stitched yet.
