Run,RTL commit,Stage reached,WNS (ps),TNS (ps),Hold (ps),Overflow,DRC,Cells,Area (um2),Record
r01,c17936f,placement,-3903.1,-3903.1,-8.3,not run,not run,50400,7019.3,r01_first_placement.rst
r02,a83e065,placement,+2.0,0.0,-10.6,0 (trial route),not run,52895,7361.3,r02_lvt_rvt.rst
r03,e6c3fa0,placement,-0.3,-0.3,-11.5,not run,not run,46604,6364.4,r03_flat.rst
r04,a83e065,clock tree (r02 netlist),-53.1,-580.0,+10.0,not run,not run,62273 instances,not read,r04_first_tree.rst
r05,7536acf,clock tree,-118.3,-555.7,+9.8,not run,not run,46693 placed,6363.6 placed,r05_reset_fanout.rst
r06,70aba9e,clock tree,+0.8,0.0,+9.9,not run,not run,47256 placed,6466.0 placed,r06_tree_met.rst
r07,70aba9e,global route (not converged),not timed,not timed,not timed,51301 (no extra iterations),not run,47256 placed,6466.0 placed,r07_route_congestion.rst
r08,70aba9e,placement; global route trial,+2.8,0.0,-10.9,34530 (no extra iterations),not run,47425,6492.1,r08_density.rst
r09,70aba9e,clock tree; global route trial,-12.8,-36.3,+7.7,29244 (placement trial),not run,47597 placed,6531.9 placed,r09_spread.rst
r10,70aba9e,global route (stage stopped at GRT-0116),-207.5 (global route),-14585.9,-58.4 (FF),19 (2 markers),not run,47597 placed,6531.9 placed,r10_global_route.rst
r11,70aba9e,global route; repair_timing stopped,-273.9 (global route),-33315.1,-62.1 (FF),19 (2 markers),not run,47597 placed,6531.9 placed,r11_groute_repair.rst
r12,70aba9e,detailed route first pass (stopped),not timed,not timed,not timed,19 (2 markers),47834 (first pass),47597 placed,6531.9 placed,r12_detailed_route.rst
r13,0e62c94,global route,-34.5 (global route),-1273.1,-14.2 (FF),0,see routed rows,47233 placed,6456.1 placed,r13_registered_match.rst
r14,0e62c94,detailed route second pass (stopped),not timed,not timed,not timed,0,27283 (first pass); 19510 (second pass at 70%),47233 placed,6456.1 placed,r14_detailed_route.rst
r15,0e62c94,detailed route (one pass),-21.9 (routed),-265.3,-20.9 (FF),0,26771,see record,see record,r15_first_layout.rst
r16,0e62c94,ECO (detailed route stopped at DRT-1231),+1.0 (repair estimate),0.0 (repair estimate),+10.0 (repair estimate),0,not run,see record,see record,r16_eco.rst
r17,0e62c94,detailed route to the router's end,-19.4 (routed),-184.3,-24.9 (FF),0,2,47233 placed,6456.1 placed,r17_full_route.rst
r18,0e62c94,ECO (detailed route stopped),+0.2 (repair estimate),0.0 (repair estimate),+10.0 (repair estimate),0,1215874 at 30% of the first pass,see record,see record,r18_eco.rst
r19,0e62c94,make signoff (final database from the r17 route),-30.0 (sign-off),-212.8,-24.9 (FF),0,2,see record,7009.1 final,r19_signoff.rst
r20,0e62c94,ECO (first pass of its detailed route; stopped in the second),-33.9 before repair (route SPEF),-236.5,-24.9 (FF) before repair,0,12211 after the first pass,see record,see record,r20_eco_reroute.rst
r21,0e62c94,make signoff from a clean checkout (SRAM gap 0.576 um; final database from the route),-48.2 (sign-off),-515.6,-74.3 (FF),0,0,47199 placed,7011.3 final,r21_clean_signoff.rst
r22,ae540ba,global route (stopped in its repair; structured clock tree; 20% slew margins),-493.2 at global route (+24.0 after the tree),-8988.4,-135.9 at global route (+9.3 FF after the tree),12 after 30 iterations,not run,48478 placed,6682.4 placed,r22_tree_groute.rst
r23,ae540ba,global route (stopped; 10% slew margins),-390.7 at global route (+23.3 after the tree),-6244.6,-91.1 at global route (+9.3 FF after the tree),8 after 30 iterations (24335 before),not run,47998 placed,6594.7 placed,r23_placement_spread.rst
r24,ae540ba,global route (stopped in its 22nd iteration; registers seeded in the bands),+20.2 after the tree,0.0,+9.8 (FF) after the tree,23800 before iterations,not run,48030 placed,6603.2 placed,r24_seeded_bands.rst
r25,ae540ba and 0e62c94,global route without iterations (seed variants; r21 settings; r21 netlist with seeds and free),+20.9 to +24.0 placed,0.0,see record,2415 (r21 netlist free) to 67999 before iterations,not run,47867 to 48287 placed,6543.3 to 6643.3 placed,r25_seed_variants.rst
r26,ae540ba,global route without iterations (lane fences; synthesis buffers removed),+22.0 placed (V1); -15.8 at global route before repair,0.0 placed,+9.8 (FF) after the tree (V1),84 before iterations (V1; 24335 in r23; C2 0 after 13 iterations),not run,44350 placed (V1),6783.2 placed (V1),r26_synthesis_buffers.rst
r27,ae540ba,make signoff from a clean clone (stages to the route at f2c1fab; ECO and after at f8105f2),+5.5 (sign-off),0.0,-0.9 (FF; 1 endpoint),0 (no extra iterations),0,48175 final,7396.5 final,r27_closing_run.rst
r28,ae540ba,make signoff from a clean clone at 3c1c95c (two-round ECO),+20.5 (sign-off),0.0,+16.6 (FF),0 (no extra iterations),0,50064 final,7535.7 final,r28_eco_rounds.rst
r29,ae540ba,make signoff from a clean clone at 359be21 (every stage),+17.0 (sign-off),0.0,+16.0 (FF),0 (no extra iterations),0,50131 final,7535.0 final,r29_closing_run.rst
r30,ae540ba,make signoff from a clean clone at 1b49ee6 (every stage; repeats r29),+17.0 (sign-off),0.0,+16.0 (FF),0 (no extra iterations),0,50131 final,7535.0 final,r30_clean_rebuild.rst
r31,ae540ba,make signoff from a clean clone at 4db4dbd; stopped in the detailed route (286 violations after pass 5),-27.6 (global route),-461.9 (global route),+17.2 (FF; global route),0 (no extra iterations),286 (pass 5; stopped),50294 (tree),not read,r31_tree_balance.rst
r32,ae540ba,make signoff from a clean clone at 6939173 (every stage; balanced tree),+1.6 (sign-off),0.0,+8.0 (FF),0 (no extra iterations),0,50160 final,7546.7 final,r32_closing_run.rst
r33,ae540ba,make signoff from a clean clone at c3f27b2 (every stage; leaf driver sized for clock slew); sign-off at 582ba43 with its views,+16.7 (sign-off),0.0,+6.8 (FF),0 (no extra iterations),0,50159 final,7546.5 final,r33_closing_run.rst
r34,ae540ba,make signoff from a clean clone at b901a37 (every stage; the committed views are r33's); its own signoff passes,+16.7 (sign-off),0.0,+6.8 (FF),0 (no extra iterations),0,50159 final,7546.5 final,r34_closing_run.rst
r35,ae540ba + eco/nan_fixed.patch,release 1.2 ECO on r34's final database (24 cells; whole-block reroute keeps other wires); its signoff passes (with --record),+12.0 (sign-off),0.0,+6.8 (FF),not run (ECO),0,50183 final,7549.1 final,r35_nan_fixed_eco.rst
r37,ae540ba (+ eco/nan_fixed.patch for 1.2),make signoff from a clean clone at cc08be0 (1.1 every stage and the 1.2 ECO on its own final database); both signoffs pass with --record,+16.7 / +12.0 (sign-off),0.0,+6.8 (FF),0 (no extra iterations),0,50159 / 50183 final,7546.5 / 7549.1 final,r37_clean_release.rst
r38,ae540ba (+ eco/nan_fixed.patch for 1.2),make signoff from a clean clone at eed8d3f on a new machine (as r37) then signoff --release for both; all four signoffs pass,+16.7 / +12.0 (sign-off),0.0,+6.8 (FF),0 (no extra iterations),0,50159 / 50183 final,7546.5 / 7549.1 final,r38_second_machine.rst
r39,ae540ba (+ eco/nan_fixed.patch for 1.2),make signoff from a clean clone at a6785e3 as the start of a 1.3 ECO; stopped in placement after 7 min when 1.3 went to a new layout,not timed,not timed,not timed,not run,not run,not read,not read,r40_release_1_3.rst
r40,2983c50,new layout of release 1.3 (every stage; SDC of be99d6b) then make signoff at 5ac1953 and signoff --release; both pass,+11.1 (sign-off),0.0,+5.2 (FF),0 (no extra iterations),0,49394 final,7458.1 final,r40_release_1_3.rst
