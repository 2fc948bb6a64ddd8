Netlist simulations of the routed block
=======================================

The global-route stage of ``make final`` (commit b93bcad) wrote
``build/global_route/vitreous_dpd.v``. The three project simulations ran on
a copy of it while detailed route ran. The final stage's netlist,
``build/final/vitreous_dpd.v``, was then compared with that copy by ``cmp``
and is the same file byte for byte, since detailed route and fill change no
logic, so these results are those of the final netlist.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Time
   * - ``sim/run_reset_xcheck.sh --netlist``
     - 14 passed, 0 failed: control outputs known after each reset and with
       the observation reset alone, on RTL and netlist
     - 67 s
   * - ``sim/run_scan_shift.sh --netlist --chains``
     - 8 passed, 0 failed: each chain (1,935 or 1,936 flops, as many
       inversions) shifts its pattern through
     - 1,177 s
   * - ``sim/run_mode_switch.sh --netlist``
     - 22 passed, 0 failed: 10 switches each way while running; 36,498
       ref_clk phases at the mux output and at ``ref_clk_out``, shortest high
       and low 1,017.250 ps; the captures after the switches match the
       reference model bit for bit
     - 8,224 s for the netlist part

The lines of the mode-switch run on the netlist:

.. code-block:: text

   PASS netlist: mode switches: 10 F1 to F2, 10 F2 to F1
   PASS netlist: ref_clk at the mux output: 36498 phases, shortest high 1017.250 ps, shortest low 1017.250 ps, 0 under 1017 ps, 0 unknown
   PASS netlist: ref_clk_out: 36498 phases, shortest high 1017.250 ps, shortest low 1017.250 ps, 0 under 1017 ps, 0 unknown
   PASS netlist: final capture after the switches matches the reference model
   mode_switch: netlist took 8224 s

The netlist cells are zero-delay models, so the mode-switch run shows the
mux logic free of short phases, not glitches that cell delays could add.

Next pass, global-route netlist
-------------------------------

The global route of commit f51f960 writes the netlist that detailed route
and the final stage keep. On it:

.. code-block:: text

   PASS vitreous_dpd: chain 7 (scan_in[7] to scan_out[7]): 1936 flops, 1936 inversions, 1952 bits shifted through
   scan_shift: took 1637 s
   8 passed, 0 failed
   reset_xcheck: netlist took 73 s
   14 passed, 0 failed

The mode-switch netlist simulation then ran on a copy of the same file,
beside the detailed route of ``make final`` (commit ec528c1). The final
stage's netlist is byte for byte that copy (``cmp``), so all three results
are those of the final netlist that sign-off read:

.. code-block:: text

   PASS netlist: mode switches: 10 F1 to F2, 10 F2 to F1
   PASS netlist: ref_clk at the mux output: 36498 phases, shortest high 1017.250 ps, shortest low 1017.250 ps, 0 under 1017 ps, 0 unknown
   PASS netlist: ref_clk_out: 36498 phases, shortest high 1017.250 ps, shortest low 1017.250 ps, 0 under 1017 ps, 0 unknown
   PASS netlist: final capture after the switches matches the reference model
   mode_switch: netlist took 8759 s
   22 passed, 0 failed
