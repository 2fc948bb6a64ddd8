run,stage reached,mode and corner,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),cells,record
synth stock recipe,synthesis,f1 slow netlist only,-1160,-511386,,,,14698,125113,synthesis_arithmetic.rst
synth -noabc,synthesis,f1 slow netlist only,-553,-99261,,,,15061,128882,synthesis_arithmetic.rst
synth Booth and ABC area script,synthesis,f1 slow netlist only,met,0,,,,16019,134993,synthesis_arithmetic.rst
grid with macro rings,power grid (failed PSM-0069),,,,,,,,,macro_supply.rst
first placement,detailed placement,f1 slow placement parasitics ideal clocks,-199.3,-502.0,7.7,not routed,not routed,,138131,first_placement.rst
placement with stream ports on their own reset copy,detailed placement,f1 slow placement parasitics ideal clocks,-4.9,-6.3,7.7,not routed,not routed,17614,137542,first_placement.rst
placement with stream ports on their own reset copy,detailed placement,f2 slow placement parasitics ideal clocks,-4.9,-6.3,7.7,not routed,not routed,17614,137542,first_placement.rst
placement with stream ports on their own reset copy,detailed placement,shift slow placement parasitics ideal clocks,1486.5,0.0,7.7,not routed,not routed,17614,137542,first_placement.rst
scan stitch by location,scan stitch,none,,,,not routed,not routed,,137558,scan_stitch.rst
clock tree with scan hops timed,clock tree (stopped in repair),impl both corners placement parasitics,,,-257.7,not routed,not routed,,,clock_tree.rst
clock tree with unbounded setup repair,clock tree (stopped after 35 min),impl both corners placement parasitics,-31.7,,,not routed,not routed,,140490,clock_tree.rst
clock tree with scan hops excepted,clock tree,impl both corners placement parasitics,-21.6,-2288.1,-161.0,not routed,not routed,25274,155083,clock_tree.rst
global route after the second clock tree,global route,impl both corners global-route parasitics,-72.1,-17611.2,-6.7,0,not routed,25425,,global_route.rst
detailed route on the global-route database,detailed route (iteration 2 of at most 64 when recorded),none,,,,0,6665 after iteration 1,,,detail_route.rst
clock tree on chains ending on reset flops,clock tree,impl both corners placement parasitics,-25.2,-2345.5,-161.0,not routed,not routed,25273,,clock_tree.rst
global route on chains ending on reset flops,global route,impl both corners global-route parasitics,-74.2,-17588.8,2.8,0,not routed,25425,157114,global_route.rst
detailed route on chains ending on reset flops,detailed route,none,,,,0,0 router markers,,,detail_route.rst
sign-off on the final database of make final,final (GDS),f1 and f2 SS extracted; shift hold at SS,-50.6,-3143,-226.2 (shift; f1 and f2 +4.0),0,0 router markers; drc not ended,,157114,signoff_first_pass.rst
eco trial on b93bcad detailed route,ECO (stopped in routing by the out-of-memory killer),impl both corners extracted,-23.8 after repair (-58.6 before),-265.8,-220.2,0,not routed,,,eco_trial.rst
clock tree with bounded scan hops and sizable scan flops,clock tree,impl both corners placement parasitics,-20.9,-1897.7,-160.3,not routed,not routed,25274,,clock_tree.rst
whole sign-off run on the b93bcad final database,final (GDS),f1 f2 shift at SS TT FF extracted,-50.6,-3143,-226.2 (shift),0,0 judged markers,19325,157114,signoff_whole_run.rst
global route on bounded scan hops with slew margin,global route,impl both corners global-route parasitics,-62.2,-14196.1,9.4,0,not routed,25450,157283,global_route.rst
detailed route on the bounded-hop global route,detailed route (stopped in iteration 0 at 50%),none,,,,0,8333 at 50% of iteration 0,,,detail_route.rst
scan shift simulation on the bounded-hop global-route netlist,global route netlist,8 chains,,,,,,,,final_netlist_simulations.rst
reset four-state simulation on the bounded-hop global-route netlist,global route netlist,14 items,,,,,,,,final_netlist_simulations.rst
clock and Vt scripts on the bounded-hop global-route database,global route,f1 f2 slow fast placement estimates,,,,,,,157283,global_route.rst
slack constrained exceptions with the committed scan-hop file on the b93bcad final database,final (GDS),f1 f2 shift at SS TT FF extracted,-50.6,-3143,-226.2 (shift; f1 and f2 +4.0),0,,19325,157114,signoff_whole_run.rst
detailed route and final on the bounded-hop global route,GDS,none,,,,0,0 router violations,,,detail_route.rst
mode-switch simulation on the bounded-hop final netlist,final netlist,22 items,,,,,,,,final_netlist_simulations.rst
whole sign-off run on the bounded-hop final database (make final of ec528c1),final (GDS),f1 f2 shift at SS TT FF extracted,-30.4,-2227,-228.1 (shift; f1 and f2 +13.0 SS +6.6 FF),0,0 judged markers,19349,157283,signoff_bounded_hops.rst
trial: delayed scan_clk legs and ref_clk_out on a leaf (421b147),global route,impl both corners global-route parasitics,-61.2,-13549.6,14.2,0,not routed,25324,,scan_leg_trial.rst
detailed route and final on the scan-leg global route (make final at c4c651a),GDS,none,,,,0,0 router violations,19224,155570,scan_leg_pass.rst
netlist simulations on the c4c651a final netlist,final netlist,reset 14 scan 8 mode switch 22,,,,,,,,scan_leg_pass.rst
whole sign-off run on the c4c651a final database (f1 and f2 without the scan-hop file),final (GDS),f1 f2 shift at SS TT FF extracted,-28.4,-1672,-219.7 (lockup hops without the file; with it f1 and f2 +14.8 SS +5.1 FF; shift ref_clk_out -22.9 FF),0,0 judged markers,19224,155570,scan_leg_pass.rst
ECO on the c4c651a detailed route beside the sign-off run (router ended by the kernel),repair (route not finished),impl both corners extracted,-9.7,-107.2,10.0,,not routed,,,scan_leg_pass.rst
ECO on the c4c651a detailed route with the machine to itself (router ended by the kernel at 49 GB),repair (route not finished),impl both corners extracted,-9.7,-107.2,10.0,,not routed,,,scan_leg_pass.rst
ECO routing part in a session of its own on the eco_repair database (stopped: whole block rerouted),detailed route (stopped at 30% of the first iteration),none,,,,,1643781 at 30%,,,scan_leg_pass.rst
"scan-hop exceptions check on the c4c651a final database, committed file (ce98db5)",final (GDS),f1 f2 shift at SS TT FF extracted,,,,,,,,exceptions.rst
"scan-hop exceptions check on the c4c651a final database, one command pair per lockup latch (794fd1c)",final (GDS),f1 f2 shift at SS TT FF extracted,,,,,,,,exceptions.rst
"ECO routing probe: 3,523 nets reopened on the c4c651a detail route (11981e0, stopped in iteration 1)",detailed route (stopped),none,,,,,1604 after iteration 0,,,eco_route.rst
clock trees built from their sinks (40551fb),clock tree,impl both corners placement parasitics,-17.9,-668.2,14.3,not routed,not routed,24914,,clock_tree_leaves.rst
global route of the 40551fb pass (clock trees from their sinks),global route,impl both corners global-route parasitics,-61.3,-14234.4,14.9,0,not routed,24956,,clock_tree_leaves.rst
detailed route and final of the 40551fb pass,GDS,f1 slow extracted (project's extraction),-45.8,-3171.4,"26.6 (SS), 6.2 (FF)",0,0 router violations,,148776,clock_tree_leaves.rst
clock tree of the 77bc4db pass (balanced branches and sized flops),clock tree,impl both corners placement parasitics,-19.1,-810.9,6.7,not routed,not routed,24645,,balanced_tree_pass.rst
global route of the 77bc4db pass (af444d5),global route,impl both corners global-route parasitics,-65.2,-10986.1,6.6,0,not routed,24677,,balanced_tree_pass.rst
detailed route and final of the 77bc4db pass,GDS,f1 slow extracted (project's extraction),-33.4,-1293.0,"10.2 (SS), -7.1 (FF)",0,0 router violations,,144840,balanced_tree_pass.rst
sign-off command on the 77bc4db final database,GDS,f1 and f2 slow extracted (sign-off),-33.4,-1293,"-13.0 (FF, one SI pin)",0,,,144840,balanced_tree_pass.rst
ECO stages on the 77bc4db detailed route (eco_vt at 5cd93f6),GDS,f1 slow extracted (project's extraction of the ECO route),7.44,0,"4.03 (FF, f1)",0,0 router violations,,144843,eco_pass.rst
sign-off command on the ECO final database (make signoff at 1ca9041),GDS,f1 and f2 slow extracted (sign-off),7.4,0,"4.0 (FF, f1 and f2); 1.5 (FF, shift)",0,,,144843,eco_pass.rst
sign-off command on the ECO final database (make signoff at 57fee7e),GDS,f1 and f2 slow extracted (sign-off),7.4,0,"4.0 (FF, f1 and f2); 1.5 (FF, shift)",0,,,144843,rtl_check.rst
fbabd05 pass from global route (port-path hold at global route; eco_vt),GDS,f1 slow extracted (project's extraction),6.87,0,"4.50 (FF, shift, eco_hold); 4.5 (FF, f1, clock report)",0,0 router violations,,144955,port_hold.rst
release 1.1 (make signoff at 6e8dd8f from an empty build folder),GDS,f1 and f2 slow extracted (sign-off),3.4,0,"2.8 (FF, f1, f2 and shift)",0,"0 router violations; sign-off drc 2 (M4.S.1, sampled windows) and routing 2 (M4, one patch)",,144955,stage_times.rst
repaired RTL 9f6489c (stages at 5722397 from an empty build folder; 324 um outline),GDS,f1 and f2 slow extracted (sign-off),-8.8,-68.4,"1.0 (FF, f1, f2 and shift)",0,"0 router violations; sign-off drc and routing no violation",,146311,stage_times.rst
current RTL (20ceb85 phase[0] copies; stages at b55d5a3 from an empty build folder; frozen outline),GDS,f1 and f2 slow extracted (sign-off),-9.97,-17.75,"1.9 (FF, shift); 4.4 (FF, f1 and f2)",0,"0 router violations; sign-off drc and routing no violation",18808,147557,layout_b55d5a3.rst
current RTL (796a4da newton_y copies; stages at 0487ee7 from an empty build folder; eco_size),GDS,f1 and f2 slow extracted (sign-off),9.09,0,"-2.46 (FF, shift); 0.8 (FF, f1 and f2)",0,"0 router violations; sign-off drc 1 (M3.S.6) and routing 1 (Corner_Spacing/M3), one corner",19023,148951,layout_0487ee7.rst
