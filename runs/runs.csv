run,stage reached,RTL commit,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,cells,record
1,"synthesis, N_INTERP = 4",before 49606fe,"-7,255","-156,183",,,,"8,456.5","58,820",first_synthesis.rst
2,"synthesis, N_INTERP = 3 to 6",49606fe,-34 (at 3),,,,,"7,561.7 (at 3)","52,048 (at 3)",sizing.rst
3,global and detailed placement,49606fe,+15.4,0,,0.0985,,"8,674.0","55,370",first_placement.rst
4,"routed, filled, GDS; first sign-off",4124e9b,+44.0,0,+7.0 (FF),0,0,"9,490.7","63,793",first_route.rst and first_signoff.rst
5,"make signoff on a clean checkout, whole run",4124e9b,+44.0,0,+7.0 (FF),0,0,"9,490.7","63,793",first_signoff.rst
6,"second reading: configuration wait, fixed outline, ECO in shift scenes; whole sign-off, SIGNOFF PASS",9d20dc9,+32.2,0,+15.9 (FF),0,0,"9,531.7","64,606",second_reading.rst
7,"hand-off set and its read-back, from the layout of run 6 rebuilt; signoff --only slack",9d20dc9,+32.2,0,+15.9 (FF),,,,"64,606",handoff.rst
8,"closure: power-on rule and reset orders, configuration window; whole sign-off at the locked outline, SIGNOFF PASS",9d20dc9,+32.2,0,+15.9 (FF),0,0,"9,531.7","64,606",closure.rst
9,"loop SLVT swap at placement and in the ECO; release 1.0, whole sign-off and hand-off, SIGNOFF PASS",9d20dc9,+31.8,0,+15.9 (FF),0,0,"9,523.1","64,568",closure.rst and release.rst
10,"hold-repair recovery: chains stitched again by clock leaf, delay cells, derived margins, ECO rounds; release 1.1, whole sign-off and hand-off, SIGNOFF PASS",9d20dc9,+42.4,0,+7.7 (FF),0,0,"8,897.1","56,639",recovery.rst and release_1_1.rst
11,"ECO 1, interface revision B on the final database of release 1.1: six cones rebuilt, 29 cells in, 19 out, 103 nets touched (29 new, 55 routed again, 19 removed); whole sign-off of both levels and hand-off, SIGNOFF PASS",9d20dc9 and eco/1-revision-b-rtl.patch,+42.3,0,+6.7 (FF),0,0,"8,897.9","56,649",eco1.rst
12,"revision B in the RTL; 48 spare cell groups (672 cells) after the first placement; clock tree kept at the sink cluster span of least buffer area (35 um of nine); release 1.3, whole sign-off and hand-off, SIGNOFF PASS",5b9e93c,+38.1,0,+8.5 (TT),1,0,"8,989.6","57,943",release_1_3.rst
13,"ECO 2, interface revision C in metal on the spare cells of release 1.3: 20 spare cells, 64 pins moved, 41 nets routed again, no cell added, removed, moved or resized; release 1.4, whole sign-off of both configurations and hand-off, SIGNOFF PASS",5b9e93c and eco/1-revision-c-rtl.patch,+38.1,0,+8.5 (TT),0,0,"8,989.6","57,943",eco2.rst
14,"1.2 GHz trial: revision C RTL at 833 ps on release 1.3's floorplan, placed with scan flops, clock gates, OCV and uncertainty; the spare cover's stop made a report for this run",2aecd3e,+5.8,0,,,,"8,855.5","56,669",speed_1200.rst
15,"detector thresholds formed ahead of stage 1, one detector stage and one interpolator input register added; placed, then the flow to GDS and a whole sign-off run at 833 ps: 28 passed, record failed (no pme_1200 row yet)",cfd8af1,+24.8,0,+8.2 (FF),2,0,"9,559.2","61,509",speed_1200.rst
16,"stream output registers loaded by select; first full pass of the frozen RTL, SIGNOFF PASS pme_1200 (28 passed); floorplan check (scan enable fanout 65, spare reach 24.6 um) and hand-off build failed",c277e03,+28.0,0,+7.6 (FF),1,0,"9,484.4","60,392",speed_1200.rst
17,"scan enable tree kept, spare groups on the legalized cells, hand-off SDC reads the period variable; second full pass, SIGNOFF PASS pme_1200 (28 passed), own checks in speed_1200.rst; outline derived at RTL freeze: 485 rows",c277e03 (flow 5d322ef),+27.6,0,+7.6 (FF),1,0,"9,501.8","60,718",speed_1200.rst
18,"third full pass, the frozen RTL on the frozen 485-row outline; SIGNOFF PASS pme_1200 (28 passed, goals 7 of 7 with the die area), every own check passing",c277e03 (flow a937420),+30.5,0,+6.7 (FF),1,0,"9,492.0","60,486",speed_1200.rst
19,"release 2.0: clean checkout through make signoff with the release bars; SIGNOFF PASS pme_1200 (29 passed, the locked die-area goal among the goals), every own check passing, capture-mode scan and clock tree figures among them",c277e03 (release 2ff1292),+30.5,0,+6.7 (FF),1,0,"9,492.0","60,486",release_2_0.rst
20,"shift mode's cross-clock hold exception moved into the mode files with the capture rule as its reason; make signoff rebuilt the same DEF, sign-off failed only record (exceptions 12, recorded 10), every own check passing; signoff run --record then passed (28 passed)",c277e03 (7b28af3),+30.5,0,+6.7 (FF),1,0,"9,492.0","60,486",release_2_1.rst
21,"release 2.1: clean checkout through make signoff with the release bars; the same DEF as release 2.0, SIGNOFF PASS pme_1200 (29 passed, record 18 of 18 with the renewed exception count), every own check passing",c277e03 (release 0d99b72),+30.5,0,+6.7 (FF),1,0,"9,492.0","60,486",release_2_1.rst
