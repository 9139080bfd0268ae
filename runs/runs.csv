run,date,commit,stage reached,WNS ps,TNS ps,hold ps,overflow (gcell edges short of free tracks),DRC count,area (cell um2)
trial-grid-blockages,2026-12-23,29a13a2 (work tree),2_4_floorplan_pdn (failed: PDN-0179),,,,,,
trial-sensor-halo,2026-12-23,29a13a2 (work tree),3_5_place_dp (failed: DPL-0033),,,,,,
trial-placed,2026-12-23,29a13a2 (work tree),3_place,-90.6,-90.6,-7.7,0,,7782
rtl-place-1,2026-12-23,29a13a2 (work tree),3_place,-218.0,-52971,-6.5,23731,,15011
rtl-place-2-density,2026-12-23,29a13a2 (work tree),3_place,-253.0,-68110,-7.6,70449,,15663
rtl-place-3-sram-straps,2026-12-23,29a13a2 (work tree),3_place,-234.7,-40665,-5.3,26428,,15042
rtl-place-4,2026-12-23,29a13a2 (work tree),3_place,-208.2,-49850,-7.6,30484,,14991
rtl-place-5-scan-order,2026-12-23,29a13a2 (work tree),3_place,-74.8,-604,-5.4,0,,14702
rtl-place-6,2026-12-23,711f8f1 (work tree),3_place,-53.2,-717,-4.8,0,,15049
rtl-place-7-depth8,2026-12-23,6402779,3_place,-50.6,-676.7,-6.7,0,,14065
rtl-place-8-matched-reference,2026-12-23,4076df1 (work tree),3_place,-58.8,-219.4,-6.7,0,,14143
route-1-first-signoff (whole run 1),2026-12-23,55b325d (bench of 1374c1b in the work tree),6_final (GDS),29.3 (setup; shift hold -74.8),,-74.8,0,0,14757
route-1-first-signoff (whole run 2),2026-12-23,9563112,6_final (GDS),40.1,0,7.4,0,0,14711
route-1-first-signoff (whole run 3),2026-12-23,20b61b5,6_final (GDS),24.3,0,6.1,0,1007 (deck M6.W.2),14610
signoff-f729f48 (whole run 4),2026-12-23,f729f48,6_final (GDS; SIGNOFF PASS),27.7,0,7.1,0,0,14754
make-signoff-eab66c2 (fresh clone; whole run 5),2026-12-23,eab66c2,6_final (GDS; SIGNOFF PASS; record 21 of 21),27.7,0,7.1,0,0,14754
rtl-place-9-frozen-4-threads,2026-12-23,fdbb163,3_place,-84.7,-3570.8,-6.3,0,,14074
rtl-place-9-change-set,2026-12-23,45a5ade,3_place,-20.6,-87.1,-5.7,0,,14286
eco-1-hold-target,2026-12-23,53aa1e5 (routed design of f729f48 in a copy),5_4_eco at a 20 ps hold target; 6_final (GDS),9.0 (stage; sign-off 21.7),0,20.2 (stage; sign-off 18.5),0,0,15423
ci-0b1649c (placed; make test from a fresh clone),2026-12-23,0b1649c,3_place,-20.6,-87.1,-5.7,0,,14286
route-2-change-set (timing only; before the ECO stage was wired),2026-12-23,6200b82,6_final (GDS),23.3,0,8.6,0,,
route-2-change-set (whole run 6; ECO stage changed nothing),2026-12-23,0b1649c,6_final (GDS; SIGNOFF PASS),23.3,0,8.6,0,0,14983
release-1.0 make signoff (fresh clone; whole run 7),2026-12-23,2322ca0,6_final (GDS; SIGNOFF PASS; record 21 of 21),23.3,0,8.6,0,0,14983
release-1.0 --release (fresh clone; whole run 8),2026-12-23,2322ca0,6_final (GDS; SIGNOFF PASS at the release bars),23.3,0,8.6,0,0,14983
eco-3-err-clear (make eco-layout; sign-off groups logic, layout and timing; DRC and LVS not run),2026-12-24,483f817,6_final (GDS; frozen: 134 cells added, 0 removed or moved, 268 nets rerouted),23.3,0,8.7,,,14996
eco-3-err-clear (whole run 1 of the ECO configuration; bench patch not yet in),2026-12-24,41d9d0f,6_final (GDS; SIGNOFF FAIL on record only: no rows yet),23.3,0,8.7,0,0,14996
eco-3-err-clear (whole run 2; --record; bench patch in),2026-12-24,956f860,6_final (GDS; SIGNOFF PASS; frozen kept; 134 cells added),23.3,0,8.7,0,0,14996
release-1.1 make signoff (fresh clone; 1.0 then the ECO),2026-12-24,629a427,6_final of both (GDS; SIGNOFF PASS for both; record 21 of 21 each),23.3,0,8.7,0,0,14996
release-1.1 --release of the ECO (fresh clone),2026-12-24,629a427,6_final (GDS; SIGNOFF PASS at the release bars),23.3,0,8.7,0,0,14996
rel12-trial-1 (macro taps; chain order; delay cells free),2026-12-24,781a0b2,6_final (timing and layout groups; equivalence failed: scan_out buffers),,,,,,
rel12-trial-2 (scan_out port buffers kept),2026-12-24,6e5898d,6_final (timing and layout groups; 3976 hold cells),25.9,0,,0,0,
rel12-trial-4 (repair pads only short ends; global-route margin 10 ps),2026-12-24,25beeb0,6_final (timing and layout groups; 624 hold cells; port skew 28.1 ps),41.1,0,6.8,0,0,14105
rel12-trial-5 (macro leaf buffer beside the tree buffer),2026-12-24,56483e5,6_final (timing and layout groups; 1282 hold cells; port skew 22.6 ps),30.6,0,5.3,0,0,14183
release-1.2 make signoff (fresh clone; 1.0, 1.1, 1.2),2026-12-24,1bebe0c,6_final of all three (1.0 and 1.1 SIGNOFF PASS with records; 1.2 29 passed; goals open: port skew; record missing),30.6,0,5.3,0,0,14183
release-1.2 --record of 1.2 (main checkout),2026-12-24,1bebe0c,6_final (SIGNOFF OPEN: port skew 22.6 ps; record written),30.6,0,5.3,0,0,14183
rel12-trial-7 (port registers' leaves: size steps; chain ends at the mean),2026-12-24,716cb35 work tree,5_4_eco (ECO stage report only; port registers within 19.2 ps late at the tree stage),17.8,0,7.1,0,,
rel12-trial-8 (mean without macro pins),2026-12-24,716cb35 work tree,5_4_eco (ECO stage report only; 19.1 ps late at the tree stage),18.1,0,6.8,0,,
rel12-trial-10 (threshold-voltage steps as well),2026-12-24,d504fd2,6_final (make rel12-signoff: whole sign-off run; 1292 hold cells; port skew 9.5 ps; rebuilt and the pending row failed as expected),26.1,0,2.4,0,0,14171
release-1.2 make rel12-signoff (fresh clone),2026-12-24,470595b,6_final (views equal to the committed ones; 30 passed; frozen could not run without 1.1's DEF; fixed by make rel12-references in 96a3a1d; frozen then passed in the same clone),26.1,0,2.4,0,0,14171
eco-4-reference-pick (ECO stage with ECO_REFERENCE_AFTER_EXTRACTION=1 on the 1.2 routed database; 4 hold buffers),2026-12-24,e4c10e2,5_4_eco (ECO stage report only; sign-off not run),17.7,0,5.9,,0,
rel13-trial-1 (1.1 RTL synthesized at 832 ps),2026-12-24,c13a7bb work tree,5_4_eco (ECO stage report; tree stage +13.9 ps; global route +5.1 ps),15.6,0,5.8,0,0,
rel13-trial-2 (higher synthesis effort),2026-12-24,c28f412,6_final (whole sign-off run: latency 218 ps and power 171.71 mW missed; bench test=registers,err_clear stopped by the bench),25.3,0,5.7,0,0,14213
rel13-trial-3 (tree from the RVT buffers),2026-12-24,550291f,6_final (sign-off power and slack groups; power 172.39 mW),3.6,0,6.5,0,,
rel13-trial-4 (tree slew aim 37.5 ps; ECO stage extracts as sign-off),2026-12-24,8eb3ccb work tree,6_final (sign-off power and slack groups; power 171.59 mW),17.7,0,5.3,0,,
rel13-trial-5 (threshold-voltage recovery to 50 ps),2026-12-24,8eb3ccb work tree,6_final (sign-off power and slack groups; power 171.07 mW),17.7,0,5.2,0,,
rel13-trial-6 (tree slew 45 ps; recovery to 35 ps without guard),2026-12-24,8eb3ccb work tree,6_final (sign-off power and slack groups; power 171.15 mW),21.9,0,5.6,0,,
rel13-trial-7 (tree slew 45 ps; recovery to 50 ps),2026-12-24,8eb3ccb work tree,6_final (sign-off power and slack groups; power 170.56 mW),11.7,0,7.2,0,,
rel13-trial-8 (recovery to 22 ps with a 6 ps guard),2026-12-24,8eb3ccb work tree,6_final (sign-off power and slack groups; power 170.36 mW),1.0,0,6.9,0,,
rel13-trial-9 (tree slew 55 ps),2026-12-24,5868371,6_final (sign-off power and slack groups; power 169.58 mW; clock check: mean insertion 11 to 12 ps under 1.2's),0.9,0,5.6,0,,
rel13-trial-10 (root buffer on clk),2026-12-24,5868371 work tree,5_4_eco (ECO stage missed setup by 0.02 ps after two rounds),-0.02,-0.02,5.6,0,0,
rel13-trial-11 (recovery floors to 30 ps; ECO setup target 2 ps),2026-12-24,7271d85,6_final (whole sign-off run with --record: port skew 19.0 ps and device-read rate 98.83% missed; power 169.61 mW),3.2,0,5.2,0,0,14265
rel13-trial-12 (port-register slew guard 60 ps),2026-12-24,e1a082f,6_final (ECO stage +1.17 ps; hand-off extraction stopped on 853 open nets; dropped),1.2,0,5.4,0,,
rel13-trial-13 (ECO stage: port-register steps on the extracted layout; threshold voltage only),2026-12-25,f976957 work tree,6_final (sign-off timing group: port registers within 15.8 ps of the mean at SS),3.2,0,5.2,0,0,
rel13-trial-14 (ECO stage: port-register steps; threshold voltage and buffer size),2026-12-25,5d3311c,6_final (whole sign-off run with --record: port skew 13.4 ps; device-read rate 98.83% missed; power 169.59 mW),2.2,0,5.1,0,0,14265
rel14-layout-1 (RTL before the review's fixes; 1.3 flow),2026-12-25,c4ea161 work tree,6_final (ECO stage +3.18 ps setup; area over the goal),3.2,0,5.7,0,0,15561
rel14-layout-2 (1.4 RTL; 1.3 flow),2026-12-25,e20fd8a work tree,6_report (failed: RCX-0577 326 open nets after the ECO stage's second round),1.9,0,5.2,0,,
rel14-layout-3 (ECO stage routes nets that a repair left unwired),2026-12-25,a376449,6_final (sign-off slack group passed; power about 171.2 mW; mean insertion +34.9 ps at SS),2.1,0,5.2,0,0,15567
rel14-trial-ungated (queue payload as enable flops),2026-12-25,e20fd8a work tree with a patched RTL,6_final (tree 1053 buffers; mean insertion +28.9 ps at SS; dropped),3.8,0,6.0,0,0,15812
rel14-layout-4 (no root buffer),2026-12-25,1cf424f,6_final (mean insertion +10.9 ps at SS; rebuilt as layout 6 with the same figures),16.9,0,5.8,0,0,15599
rel14-layout-5 (no root buffer; slew aim 50 ps),2026-12-25,a376449 work tree,6_final (mean insertion +21.2 ps at SS; dropped),5.1,0,5.7,0,0,15510
rel15-layout-0 (1.1 RTL; the rel15 flow variant with the root buffer),2026-12-25,7c746fd,6_final (ECO stage report only),3.6,0,5.8,0,0,
rel15-layout-1 (repairs before the device path passed over pausing banks),2026-12-26,a261de4 work tree,6_final (ECO stage report only),4.8,0,5.3,0,0,
rel15-layout-2 (the repairs; root buffer),2026-12-26,01ade0f,6_final (whole sign-off run: goals power 170.55 mW and clock latency 343.0 ps open),3.0,0,5.5,0,0,14748
rel15-trial-a (no root buffer; 4 threads),2026-12-26,0f9da11 with a scratch variant,6_final (mean insertion -2.2 ps at SS; power 170.59 mW),3.75,0,5.44,0,0,
rel15-trial-b (no root buffer; 20 ps floor added to the Vt recovery),2026-12-26,0f9da11 with a scratch variant,6_final (power 170.54 mW; dropped for 1.6 ps of setup),2.14,0,5.44,0,0,
rel15-trial-c (BUFx16f root buffer),2026-12-26,0f9da11 with a scratch variant,6_final (mean insertion +17.5 ps at SS; power 171.33 mW; dropped),15.0,0,5.36,0,0,
rel15-layout-4 (release repair; no root buffer; 8 threads),2026-12-26,e42e525,6_final (sign-off slack/clocks/power: power 170.79 mW; port skew 12.4 ps; clock latency 330.8 ps),2.26,0,5.31,0,0,
rel15-layout-5 (empty banks' issue held; no root buffer; 4 threads),2026-12-26,e3ea5a6,6_final (sign-off slack/clocks/power: power 168.16 mW; clock latency 309.7 ps under its goal; dropped),27.2,0,5.1,0,0,
rel15-layout-6 (1.3's BUFx6f root buffer; 4 threads),2026-12-26,b481cc8,6_final (sign-off slack/clocks/power: power 167.66 mW; clock latency 320.9 ps under its goal; dropped),2.9,0,5.8,0,0,
rel15-layout-7 (BUFx3_L root buffer; 4 threads),2026-12-26,fe7806a,6_final (whole sign-off run with --record: SIGNOFF PASS; power 168.51 mW; clock latency 327.8 ps; port skew 9.1 ps),20.0,0,5.9,0,0,14627
