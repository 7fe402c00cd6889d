run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
synthesis-1,rsq_egress,synthesis,-0.040,-2.308,,,,3260,synthesis-1.rst
synthesis-1,rsq_top,synthesis (rsq_egress as a black box),0.018,0.000,,,,6350,synthesis-1.rst
floorplan-1,rsq_egress,floorplan (power grid failed),,,,,,,floorplan-1.rst
place-1,rsq_egress,detailed placement,0.061,0.000,-0.009,0.099,,3846,place-1.rst
top-global-route-1,rsq_top,global route (ideal clocks),-0.078,-0.602,0.020,257,,9821,top-global-route-1.rst
cts-1,rsq_egress,clock tree and repair (estimated wires),0.032,0.000,0.008,,,3991,cts-1.rst
global-route-1,rsq_egress,global route (15% capacity cut),0.021,0.000,0.010,6,,,route-1.rst
route-1,rsq_egress,detailed route (macros abutted),0.032,0.000,0.005,0,6,4035,route-1.rst
route-2,rsq_egress,hold ECO and fill,0.027,0.000,0.012,0,0,4088,route-1.rst
signoff-layout-1,rsq_egress,sign-off layout groups (port buffers failed),0.041,0.000,0.012,,0,4101,signoff-1.rst
signoff-layout-2,rsq_egress,sign-off layout groups (scan enable slew failed),0.036,0.000,0.014,,0,4153,signoff-1.rst
signoff-layout-3,rsq_egress,sign-off layout groups (partial pass),0.032,0.000,0.012,,0,4146,signoff-1.rst
signoff-full-1,rsq_egress,full sign-off (parasitics and power failed),0.032,0.000,0.012,,0,4146,signoff-1.rst
signoff-full-2,rsq_egress,full sign-off (gatesim failed),0.043,0.000,0.010,,0,4088,signoff-1.rst
signoff-2,rsq_egress,full sign-off (SIGNOFF PASS),0.043,0.000,0.010,,0,4088,signoff-2.rst
top-buses-1,rsq_top,global route (ideal clocks),0.059,0.000,0.019,92,,9032,top-buses-1.rst
top-route-1,rsq_top,detailed route with fill and GDS (50 router violations),0.011,0.000,0.008,133,50,9904,top-route-1.rst
flat-1,rsq_top,flat timing of both routed levels (shift hold failed),0.027,0.000,-0.060,,0,,flat-1.rst
top-signoff-1,rsq_top,first full sign-off (stopped in drc; rtl error; gatesim and lvs failed),0.011,0.000,0.008,133,50,9904,top-signoff-1.rst
route-3,rsq_egress,full layout at the frozen outline,0.023,0.000,0.013,1,0,4071,route-3.rst
signoff-3,rsq_egress,full sign-off at the frozen outline (SIGNOFF PASS),0.035,0.000,0.012,,0,4071,signoff-3.rst
top-route-2,rsq_top,full layout at the frozen outline,0.025,0.000,0.006,100,0,9835,top-route-2.rst
flat-2,rsq_top,flat timing of both routed levels at the frozen outline (met),0.0007,0.000,0.0024,,0,,flat-2.rst
signoff-4,rsq_egress,full sign-off with the reset run in the partition's bench (SIGNOFF PASS),0.035,0.000,0.012,,0,4071,signoff-4.rst
top-signoff-2,rsq_top,full sign-off at the frozen outline (not complete; hold FF -8.5 ps; slew; one drc marker),0.047,0.000,-0.0085,100,0,9835,top-signoff-2.rst
top-route-3,rsq_top,ECO on the routed database of top-route-2 (unloaded repair cells; out_ready hold; reset chain root),0.032,0.000,0.007,100,0,9835,top-route-3.rst
flat-3,rsq_top,flat timing of both routed levels after the top ECO (met),0.011,0.000,0.0012,,0,,top-route-3.rst
top-signoff-3,rsq_top,full sign-off after the top ECO (timing met; IR drop over 2%; SDC audits timed out),0.0426,0.000,0.0009,100,0,9835,top-signoff-3.rst
top-route-4,rsq_top,layout to GDS with the new partition abstract and edge M8 straps (router clean),0.030,0.000,0.0077,75,0,9781,top-route-4.rst
flat-4,rsq_top,flat timing of both routed levels on top-route-4 (met),0.0233,0.000,0.0065,,0,,top-route-4.rst
top-signoff-4,rsq_top,full sign-off on top-route-4 (cut off by a shutdown before the SDC audits; one V0.M1.AUX.3 marker; hold -1.07 ps on out_ready[4] at FF),,,-0.00107,,1,9781,top-signoff-4.rst
top-route-5,rsq_top,ECO on the routed database of top-route-4 (out_ready hold budget; nets with one-sided M1 patches routed again),0.0216,0.000,0.0074,75,0,9781,top-route-5.rst
flat-5,rsq_top,flat timing of both routed levels on top-route-5 (met),0.0207,0.000,0.0075,,0,,top-route-5.rst
signoff-5,rsq_egress,full sign-off of the partition rebuilt from a clean checkout (SIGNOFF PASS),0.035,0.000,0.012,,0,4071,top-signoff-5.rst
top-signoff-5,rsq_top,full sign-off on top-route-5 (28 checks pass; levels failed since the partition's run ended after it; levels passes apart),0.0310,0.000,0.0038,75,0,9781,top-signoff-5.rst
signoff-6,rsq_egress,full sign-off of the partition rebuilt from a clean checkout of b204b52 (SIGNOFF PASS),0.035,0.000,0.012,,0,4071,top-signoff-6.rst
top-signoff-6,rsq_top,"full sign-off on top-route-5 after the partition's run (SIGNOFF PASS, 29 checks)",0.0310,0.000,0.0038,75,0,9781,top-signoff-6.rst
top-global-route-2,rsq_top,global route trial: spine bus lanes kept 6 um off the spine edges (not adopted),0.000,0.000,,108,,,top-signoff-6.rst
top-global-route-3,rsq_top,global route trial: one site of padding on the crossbar's gates (not adopted),0.0108,0.000,0.0005,63,,,top-global-route-3.rst
correlation-1,rsq_top,"out_ready hold at FF taken apart between sign-off (+3.8 ps) and flat timing (+27.2 ps): reference register 19.9 ps, extraction 3.2 ps",,,0.0038,,,,correlation-1.rst
mutants-1,rsq_top,"RTL assertions for the top's mutant survivors 9, 18 and 29, each seen to fail under its mutation applied by hand",,,,,,,mutants-1.rst
side-patches-1,rsq_top,"routing from M2 at both levels: no M1 patch beside a VIA12 (partition 156, top 222 and 171 after the ECO before), router clean",0.0243,0.000,0.0075,,0,,side-patches-1.rst
route-4,rsq_egress,"layout routed from M2, no M1 side patch (0 of 156 before)",0.0237,0.000,0.0126,,0,4073.6,top-signoff-7.rst
signoff-7,rsq_egress,"full sign-off of route-4 (SIGNOFF PASS, after the top assertion was judged outside reset); DRC seeds 2 and 3 pass",0.0355,0.000,0.0104,,0,4073.6,top-signoff-7.rst
top-route-6,rsq_top,"layout routed from M2 on route-4's views (router clean)",0.0247,0.000,0.0075,96,0,,top-signoff-7.rst
top-signoff-7,rsq_top,"full sign-off of top-route-6 (SIGNOFF PASS, 29 checks); DRC seed 2 failed on one V5 spacing marker at u_egress_6/in_data[158]",0.0381,0.000,0.0019,96,1,9785,top-signoff-7.rst
top-route-7,rsq_top,"layout on the abstract with the partition's V5 cuts (router clean, no V5 spacing marker in the whole GDS)",0.0106,0.000,0.0082,139,0,,top-signoff-7.rst
flat-6,rsq_top,flat timing of route-4 and top-route-7 (met),0.0115,0.000,0.0082,,0,,top-signoff-7.rst
top-signoff-8,rsq_top,"full sign-off of top-route-7 (28 checks pass; levels failed on the partition's rewritten GDS, then passed alone with power after signoff-8); DRC seed 2 passes",0.0237,0.000,0.0037,139,0,9854,top-signoff-7.rst
signoff-8,rsq_egress,full sign-off of route-4 repeated on its rewritten GDS (SIGNOFF PASS),0.0355,0.000,0.0104,,0,4073.6,top-signoff-7.rst
correlation-2,rsq_top,"spine_inputs and credit setup gaps at SS taken apart on flat-6 and top-signoff-8: extraction, clock trunk and choice of path",,,,,,,correlation-2.rst
signoff-9,rsq_egress,"release run: route-4 rebuilt byte for byte from a clean checkout of 7f0cb36 (SIGNOFF PASS under the release bars)",0.0355,0.000,0.0104,,0,4073.6,release-1.rst
top-signoff-9,rsq_top,"release run: top-route-7 rebuilt byte for byte (SIGNOFF PASS under the release bars, 30 checks); DRC seeds 3 and 4 pass",0.0237,0.000,0.0037,139,0,9854,release-1.rst
flat-7,rsq_top,flat timing and clock report of the release build (met; figures equal to flat-6),0.0115,0.000,0.0082,,0,,release-1.rst
top-route-8,rsq_top,"layout after the reset mend (allocator and out_valid wait for the partitions; router clean)",0.0172,0.000,0.0085,89,0,9832.2,top-route-8.rst
signoff-10,rsq_egress,"full sign-off with --record on route-4 rebuilt byte for byte (SIGNOFF PASS)",0.0355,0.000,0.0104,,0,4073.6,top-route-8.rst
top-signoff-10,rsq_top,"full sign-off with --record on top-route-8 (28 pass; levels failed on a comment edited after the partition's run)",0.0284,0.000,0.0066,89,0,9832.2,top-route-8.rst
signoff-11,rsq_egress,"release run: route-4 rebuilt byte for byte from a clean checkout of 14d726e (SIGNOFF PASS under the release bars; lock N/A, passed alone)",0.0355,0.000,0.0104,,0,4073.6,release-2.rst
top-signoff-11,rsq_top,"release run: top-route-8 rebuilt byte for byte (SIGNOFF PASS under the release bars, 29 checks; lock N/A, passed alone); DRC seeds 3 and 4 pass",0.0284,0.000,0.0066,89,0,9832.2,release-2.rst
flat-8,rsq_top,flat timing and clock report of the release build (met),0.0236,0.000,0.0085,,0,,release-2.rst
top-global-route-4,rsq_top,"global route trials: routability-driven placement (93), west column 90 um at seeds 1 to 3 (67, 43, 59; die over the area target), 100 um (92), 90 um with 6.667 um channels (two seeds failed, 98); not adopted",0.0260,0.000,0.0021,67,,,top-global-route-4.rst
top-route-9,rsq_top,"route trial: west column 90 um at seed 1, router clean; flow final report (not adopted, die over the area target)",0.0123,0.000,0.0093,67,0,,top-global-route-4.rst
time-step-1,rsq_top,"unit bench of a time_sync step at counts 400 and 401, both simulators: pass; two changed copies of the time base fail",,,,,,,time-step-1.rst
