run,id,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,stdcell_area_um2,utilization_pct
atb_part first cut with stand-ins,trial8,working tree,detailed placement,-292.1,-47.2,-50.5,0.0999,not routed,6257.9,51.0
atb_part first cut retimed with one source latency,trial8-sdc,working tree,detailed placement,-232.1,,-50.5,0.0999,not routed,6257.9,51.0
atb_part synthesis of the complete RTL for the outline,outline,working tree,synthesis,,,,,,6158.5,
atb_part complete RTL on the new outline,rtl1,working tree,detailed placement,-239.9,-45.3,-62.2,0.0997,not routed,7306.9,51.1
vortex_atb synthesis with the partition as a black box,top-synth,working tree,synthesis,,,,,,5145.5,
atb_part complete RTL with the core moved in from the outer edge,rtl3,working tree,detailed placement,-214.6,-15.2,-51.3,0.0986,not routed,7333.0,51.6
vortex_atb floorplan with four partition abstracts of rtl3,top-floorplan,working tree,floorplan,,,,,not routed,5145.5,
atb_part RTL of commit dca2c8d (three-stage tree adders),rtl4,dca2c8d,detailed placement,-134.6,-4.85,-56.0,,not routed,7249.3,51.0
atb_part RTL 65420a1 placed (flow 93f4c3c),route1-place,93f4c3c,detailed placement,-3.5,-0.016,,,not routed,7272.1,51.2
atb_part route1 first global route (M4 derated 0.25),route1-grt1,93f4c3c,global route,,,,2,not routed,,
atb_part route1 global route and repair (M4 derated 0.15),route1,93f4c3c,global route,5.1,0.0,8.1,0,8 after detailed route (database lost),,56.0
atb_part RTL 32070b3 with stack gaps and M5 every 2.7 um placed,route2-place,baea4a9,detailed placement,-4.3,-0.020,,,not routed,,
atb_part route2 first global route (M4 0.15),route2-grt1,baea4a9,global route,,,,87,not routed,,
atb_part route2 global route and repair (M4 0.05 and M6 0.10),route2,8613cc3,global route,5.1,0.0,8.0,0,,,
vortex_atb with the new grid on interim partition views (route1 global route),top-route2,baea4a9,global route,,,15.0,0,22 after iteration 4 (stopped),,
vortex_atb route2 detailed route ending after iteration 4,top-route3,f8ffd11,detailed route,,,,0,22,,
atb_part route2's flow on a new machine with the detailed route ending after iteration 4,route3,3436130,detailed route,-23.4,-2.19,-3.5,0,3300,7915.0,
atb_part route3 with the HB delay cells freed (Makefile change not kept),route4,working tree,global route,-23.5,-2.10,-7.9,0,not routed,,
vortex_atb on views of partition route3's tree with the hclk delay line,top-route4,3436130,detailed route,13.6,,15.0,0,14,,
atb_part route5's flow with the pin block padded and the HB delay cells freed,route6,77c55bd,detailed route,-26.2,-2.28,-15.9,0,73,,
atb_part route6 after the first ECO round (sign-off figures),route6-eco1,b08f9ee,ECO,-38.7,,-7.9,,42,7660.2,
atb_part route6 after the second ECO round with slew repair (sign-off figures),route6-eco2,d5b6645,ECO,-116.2,,-7.4,,12,7663.6,
vortex_atb on partition route3's final views with the new scan port buffers (stopped: scan_en tree missing),top-route5,b08f9ee,detailed route,15.4,,15.0,0,36 (stopped),,
vortex_atb on partition route6's views with the scan trees built before the port buffers,top-route6,d5b6645,detailed route,,,15.0,0,16,,
atb_part with the Q/dO window widened to 59 um and the spine pins spread (sign-off figures),route7,21c87a0,detailed route,-46.6,-0.474,-18.0,0,0,7626.7,
atb_part route7 after one ECO round (stopped by the slack check),route7-eco,de83d31,ECO,-92.4,,-19.9,,0,,
vortex_atb with the cut-pitched grid on route7's global-route views (stopped for top-route8),top-route7,2f06dc7,detailed route,,,15.0,0,stopped in iteration 0,,
vortex_atb with the IR grid on route7's global-route views,top-route8,ac0a7fc,detailed route,,,15.0,0,see runs/vortex_atb_route.rst,,
"atb_part with trunk registers moved, a fanout limit of 32 and delay chains at their registers (sign-off figures)",route8,3121144,detailed route,-43.2,-0.620,-25.8,0,0,7646.8,
atb_part trial with a tree of two sink-clustering levels (stopped at global route),route8b,3121144,global route,-61.9,,-7.8,0,not routed,,
atb_part route8 ECO round (stopped in detailed route),route8-eco,3121144,ECO,5.0,,-17.3,,6994 after iteration 0 (stopped),,
vortex_atb with the outline abstract on route7's final views,top-route9,3121144,detailed route,10.0,,14.8,0,16,,
vortex_atb top-route9 after its ECO round (flow figures with route7's views),top-route9-eco,3121144,ECO,22.3,,9.6,,0,,
atb_part route8 ECO first try with the new steps (two DRT-1231 stops; stopped at 4081 markers from iteration 17),route8-eco3,e53baf1,ECO,5.0,,3.6,,4081 (stopped),,
atb_part route8 ECO round with clock-leaf and port-register moves and port hold cells (one-corner reading with sign-off's extraction),route8-eco4,e53baf1,ECO,-36.2,,-15.0,,0,,
vortex_atb top-route9 second round on route8's views (flow's check),top-route9-eco2,e53baf1,ECO,15.6,,15.0,,0,,
vortex_atb top-route9 round in shift with the slow corner alone (stopped in its repair),top-route9-shift2,e53baf1,ECO,,,-400.6,,not routed,,
"atb_part route8 made again from committed files on the replaced machine (ECO stage's reading before its repair)",route8r,760d9e9,detailed route,-43.2,-0.619,-25.6,0,0,,
"forwarding change trial on route8r's main route (stopped in detailed route iteration 0)",change-r8r,096d818,change ECO,-291.4,-63.5,-384.8,,18802 at 40% of iteration 0 (stopped),,
"atb_part route8r measured ECO round with global-route estimates (stopped by the slack check)",route8r-eco-m,096d818 + check_placement step,ECO,-55.6,-0.325,5.1,,0,,
"atb_part route8r measured ECO round, delay cells from a table (sign-off figures)",route8r-eco-t,e2cdcba,ECO,0.0,0.0,-4.4,,0,7665.7,54.9
"vortex_atb made again from committed files on route8r's main-route views, no ECO (scratch STA in func; shift hold -29.0 ps)",top-route10,d0a0497,detailed route,18.8,0.0,-3.6,0,19 (iteration cap 5),,
"atb_part route8r second measured ECO round (sign-off figures, SIGNOFF PASS)",route8r-eco-t2,448f3a1,ECO,6.4,0.0,6.4,,0,7667.7,54.9
"vortex_atb top-route10 ECO round in shift (sign-off run limited to six groups: slack, clocks, routing and levels pass, electrical fails)",top-route10-eco,448f3a1,ECO,18.8,0.0,2.7,,0,,
"vortex_atb top-route10 second ECO round in shift (whole sign-off run: SIGNOFF FAIL on one clock pin, the moved latch's; flat timing passes)",top-route10-eco2,working tree before 25a9a05,ECO,18.7,0.0,2.7,,0,6667.7,
"vortex_atb top-route10 third ECO round in shift (SIGNOFF PASS; flat timing and port budgets pass)",top-route10-eco3,25a9a05,ECO,18.8,0.0,2.6,,0,6671.2,
"forwarding change on route8r-eco-t2, incremental route of the touched nets (stopped in detailed route iteration 3)",change-t2,dad6739,change ECO,20.0,0.0,6.8,10984,22701 at 90% of iteration 3 (stopped),,
"forwarding change on route8r-eco-t2, every signal net routed again (stopped in global route)",change-t2-all,3409416,change ECO,20.0,0.0,6.8,overflow left after 30 extra iterations,not routed,,
"forwarding change from a copy of the write word, read mux folded by synthesis (stopped before detailed route)",change-t3,working tree,change ECO,4.5,0.0,6.8,37208,not routed,,
"forwarding change from a copy of the write word, read word kept (stopped before detailed route)",change-t4,097f6e3,change ECO,4.5,0.0,6.8,2065,not routed,,
"forwarding change, new cells placed by their own nets (detailed route stopped at iteration 11)",change-t5,ad0672d,change ECO,6.4,0.0,6.8,0,3037,,
"forwarding change, new cells padded by two sites (stopped in detailed route iteration 2)",change-t6,ad0672d,change ECO,6.6,0.0,6.8,0,3227,,
"forwarding change, new cells padded by four sites (stopped in detailed route iteration 1)",change-t7,ad0672d,change ECO,6.7,0.0,6.8,0,18331,,
"forwarding change, registers placed by their own nets, routed (own reading, flow extraction)",change-t8,85e46ce,change ECO,-61.4,-1.363,7.3,0,0,,
"atb_part route8r made a second time from committed files on a replaced machine (markers and first ECO reading as route8r)",route8r-remake,2b42b05,detailed route,-43.2,-0.619,-25.6,0,0,,
"vortex_atb on the reset change (RTL 3dadb86), on route8r's main-route views (global route; make top-timing)",top-route11,3dadb86,global route,5.8,0.0,10.7,0,not routed,,
"vortex_atb on the reset change (RTL 3dadb86), routed on route8r's main-route views, no ECO (make top-timing in func; crossings pass)",top-route11,3dadb86,detailed route,-15.1,-0.735,-2.5,0,11 (iteration cap 5),,
"atb_part route8r-eco-t2 made again by make part-views on route8r-remake (eco_check as route8r-eco-t2; no sign-off run)",route8r-eco-t2-remake,2b42b05,ECO,6.45,0.0,6.79,,0,,
"atb_part route8r-eco-t2 made again (route8r-eco-t2-remake): signoff run, SIGNOFF PASS (29 checks)",route8r-eco-t2-remake,b09a7d2,sign-off,6.4,0.0,6.4,,0,,
"vortex_atb on RTL fe9d3f7, laid out on the partition's final views (make top-final), no ECO (make top-timing in func)",top-route12,b09a7d2,detailed route,2.4,0.0,-0.1,0,15 (iteration cap 5),,
"vortex_atb top-route12 after its one round in shift (delay cells to 25 ps, block-pin buffers, southern trunk delay cell, lockup moves of chains 0 to 6); eco_check in shift",top-route12-eco,f12703e,ECO,616.37,0.0,12.72,,0,,
"vortex_atb top-route12-eco: signoff run, SIGNOFF PASS (30 checks); flat timing fails hold at FF (-4.4 ps func, -4.6 ps shift, northern return-bus inputs); port budgets pass",top-route12-eco,64af770,sign-off,1.2,0.0,0.05,,0,,
"atb_part forwarding change on the remade partition (layout stage; markers and reading as change-t8)",change-r8,b09a7d2,detailed route,-61.42,-1.363,7.27,,0,,
"atb_part change-r8's timing round: stopped at DRT-1231, restarted route stalled near 6,000 markers; run again with the pin freed, routed to 0 and stopped by its check (leaf 18 moved, 53 registers)",change-r8-eco,f12703e,ECO,-26.09,,-32.48,,0,,
"atb_part change-r8's timing round with the overloaded leaf split: stopped in repair_design (EST-0104) before the parasitics were set up again",change-r8-eco2,64af770,ECO,,,,,not routed,,
"vortex_atb to global route on trial views of the remade partition's tree database with the corrected derates, hold buffers alone (global route stopped on overflow)",top-trial-views,649a0eb,global route,,,,8553,not routed,,
"vortex_atb as top-trial-views, HB delay cells allowed from the tree step on (make top-timing TOP_TIMING_STAGE=grt, func)",top-trial-views2,649a0eb + HB cells,global route,12.6,0.0,-39.9,0,not routed,,
"vortex_atb as top-trial-views2, with a second hold pass with buffers alone after the tree (make top-timing TOP_TIMING_STAGE=grt, func)",top-trial-views3,fbe2ab1,global route,12.6,0.0,7.0,0,not routed,,
"atb_part route8r made a third time from committed files in an empty work folder (markers and both ECO rounds as route8r-eco-t2; eco_check)",route8r-remake3,8130642,ECO,6.45,0.0,6.79,,0,,
"atb_part route8r-remake3: signoff run, SIGNOFF PASS (28 checks pass)",route8r-remake3,f7ce0c2,sign-off,6.4,0.0,6.4,,0,7667.7,
"vortex_atb on the partition's corrected views (route8r-remake3), HB delay cells from the tree step on; make top-final, no ECO (make top-timing in func)",top-route13,f7ce0c2,detailed route,26.0,0.0,-9.1,0,21 (iteration cap 5),,
"vortex_atb top-route13's first round in shift (trunk delay cell, lockup moves of chains 0 to 6, hold repair; no port-fed endpoint under 10 ps in shift); its route stopped three times on DRT-1231 and stayed at 1,771 markers; eco_check in shift",top-route13-eco,23e4b8f,ECO,585.95,,14.99,,1771 (iteration cap 64),,
"atb_part forwarding change on route8r-remake3 (layout stage, repeats change-r8)",change-r8b,22e2fe1,detailed route,-61.42,-1.363,7.27,,0,,
"atb_part change-r8b's timing round with the overloaded leaf split (as change-r8-eco3): routed to 0, stopped by its check; the split's rerouted parent clock net delays eleven leaves by about 54 ps",change-r8b-eco,22e2fe1,ECO,-93.46,,-43.78,,0,,
"vortex_atb top-route13's second round in func from the first (13 HB1 cells at op_tdata endpoints, hold repair to 10 ps, the first round's 1,771 markers' nets and three listed access pins routed again); eco_check in func",top-route13-eco2,c9ce6e3,ECO,24.90,,10.20,,0,,
"atb_part change-r8b's timing round with the split leaf's copies driven by the leaf's own buffer: stopped in repair_design (EST-0104) after two port registers left a split leaf",change-r8c-eco,c9ce6e3,ECO,,,,,not routed,,
"vortex_atb top-route13-eco2: signoff run, SIGNOFF PASS (29 checks); flat timing passes in both modes at both corners (setup +6.4 ps, hold +8.0 ps); port budgets and scan flush pass",top-route13-eco2,b66bcb1,sign-off,24.9,0.0,9.5,,0,,
"atb_part change-r8b's timing round with the split leaf's copies driven by the leaf's own buffer and the parasitics set up again after the port moves: routed to 0, stopped by its check on hold (worse than the layout's and under the margin)",change-r8c-eco2,b66bcb1,ECO,-14.73,,5.80,,0,,
"atb_part change-r8c-eco2's second round (placement estimates with the signal wire at 1.5 times, setup to 20 ps, hold to 10 ps), judged with the first against the layout's slack: routed to 0, 3.33% of cells changed",change-r8c-eco2-r2,437d301,ECO,3.21,,7.83,,0,,
"atb_part change-r8c-eco2-r2's third round: scan_en freed for the slew repair of one ICG's scan enable, no setup repair, the level's constraints without the flow's fanout limit; routed to 0, 3.34% of cells changed",change-r8c-eco2-r3,c72e9b6,ECO,3.18,,7.84,,0,,
"atb_part change-r8c-eco2-r3's fourth round: a buffer at the pin of opi_data[185], [221] and [206], whose pin capacitance the change had raised by 3.7 to 8.2 fF; routed to 0, 3.35% of cells changed",change-r8c-eco2-r4,0c0a2d9,ECO,3.18,,7.74,,0,,
"atb_part and vortex_atb release bars on route8r-remake3 and top-route13-eco2: SIGNOFF PASS at both levels (29 and 30 checks)",top-route13-eco2,a4333e2,release,24.9,0.0,9.5,,0,,
"atb_part_eco: signoff run on change-r8c-eco2-r4, SIGNOFF PASS (29 checks), 3.28% of cells changed by the command's count",change-r8c-eco2-r4,0c0a2d9,sign-off,3.2,0.0,7.0,,0,,
