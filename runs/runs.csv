run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r1,2026-12-23,d28f845+,global route,1.146,0.000,0.137,158724,,691519,first-estimate outline 3059x1590; 32.1% utilization; logic columns saturated
r2,2026-12-23,d28f845+,global route,0.036,0.000,0.135,166936,,691519,45% trial 3047x1390; channels 25/25/25/55 um; does not route
r3,2026-12-23,d28f845+,global route,-1.808,-2.678,0.144,128350,,691519,r1 with routability mode off and density 0.5
r4,2026-12-23,d28f845+,global route,-7.588,-1468.165,0.137,28022,,557375,stock synthesis mapping (ABC speed; adder map); ripple-carry accumulators
r5,2026-12-23,d28f845+,global place,,,,,,557375,column fences; placer diverged (GPL-0304); no figures
r6,2026-12-23,d28f845+,global place,,,,,,691519,r3 with column fences; stopped like r5 (GPL-0304)
r7-sA,2026-12-23,6679a5e,global route,-1.734,-275.341,0.139,12717,,548731,speed mapping with Brent-Kung adders and Booth multipliers; 400/420 um columns; placer diverged
r7-sB,2026-12-23,6679a5e,global route,-4.720,-946.229,0.135,22177,,484478,area mapping with Brent-Kung adders and Booth multipliers; zoom unit not split; placer diverged
r8-wA,2026-12-24,6679a5e,global route,,,,7835,,548731,sA netlist; 520/540 um columns; density 0.45 without timing-driven mode; overflow over the centre macros
r8-wB,2026-12-24,6679a5e,global route,,,,7753,,548731,as wA with 600/620 um columns
r8,2026-12-24,382fc09,placement,-1.458,-2.548,0.135,,,492328,area mapping with the zoom unit split; 520/540 um columns; worst path the phasor's final add
r9-p1,2026-12-24,382fc09,global place,,,,,,492328,100 um middle channels; density 0.40 converged; scan shift passes on its netlist
r10,2026-12-24,382fc09,clock tree,-2.063,-23.353,0.137,,,,speed mapping with timing-driven placement; zoom adders miss; skew 3.388 ns after the tree (estimate)
r16,2026-12-24,4fa5b70,global route,-1.733,-10.335,0.151,9442,,496187,100 um middle channels at density 0.40; repair with register sizes held (57 s); worst path the peak power add
r18,2026-12-24,5d88df9,placement,-0.711,-9.350,0.152,,,496444,committed settings with the power add split; worst path the peak search's first carry-save stage
r19,2026-12-24,5d88df9+,clock tree,0.001,0.000,-0.387,20158,,496444,units seeded into their columns (620/440 um); 264 nets across the centre macros; skew balanced by script 0.921 ns (est.); overflow after 3 router iterations
r20,2026-12-24,5d88df9+,clock tree,0.000,0.000,,,,496444,r19 with the synthesis buffers removed; placed -6.133 ns before repair; global route stopped unfinished
r21,2026-12-24,463246e,clock tree,-0.490,-4.0,0.050,9998,,496494,centre FFT banks mirrored (FN); engine column 440 um overflowed into channels; overflow after 3 router iterations
r22,2026-12-24,463246e,global route,0.018,0.000,0.050,4494,,496494,columns 660/520 um; skew 0.361/0.223 ns (est.); full global route stopped after an hour removing trunk rules one net at a time
r23,2026-12-24,463246e,clock tree,0.013,0.000,0.050,685,,496494,pass-through pins in a 200 um south channel and a 130 um middle-south channel; placer step bound 1.02 after a diverged first try; overflow after 3 router iterations
r24,2026-12-24,075d3bd+,global route,0.006,,0.001,190,,,r23 clock tree; rules off for global routing; 15 iterations in 162 s; antenna repair stopped on overflow (GRT-0232)
r25,2026-12-24,075d3bd+,global route,,,,192,,,r24 settings through a fresh tree with -apply_ndr none; stopped at global routing for r26
r26,2026-12-24,00d316f+,route,0.001,,0.050,132,0,,r23 synthesis; macros 0.47 um higher; global route 180 s; detailed route 0 violations in 36 min; antennas clean after two rounds; flow's figures at global route
r27,2026-12-24,00d316f+,sign-off,0.088,,-0.069,132,0,749187,r26 through the ECO stage (three cells renamed); sign-off FAIL (rtl crossings slack clocks electrical goals); skew 1.314 ns ss; DRC and LVS pass
r28,2026-12-24,3453a7f+,eco route,0.061,,0.050,,,,r27 through the first repair ECO; final report stopped on the SPEF (clk_demod port net open after the trunks were routed again); discarded (runs/r28_eco_open_trunk.rst)
m1,2026-12-24,3453a7f,sign-off,0.152,,-0.088,,0,748689,make signoff from a clean checkout on 8 threads in 3 h 28 min; sign-off FAIL (mutants antenna record; open slack clocks electrical goals); skew 1.376 ns ss and 0.604 ns ff
r29,2026-12-24,8c9f4ad+,detailed route,,,,,,,r27 through the ECO without the second balance; stopped in detailed routing for r30
r30,2026-12-24,8c9f4ad+,eco route,0.16,,0.050,,0,,m1 through the ECO with the second balance (157 delay cells 475 hold buffers); final report stopped (clk_demod open); skew 0.828 ns ss 0.334 ns ff with the open net left out; hold from the ECO's estimate
r31,2026-12-25,8c9f4ad+,eco route,,,,,0,,r30 with untouched trunks held without their rule in detailed routing; clk_demod open again
r32,2026-12-25,d84c05a,eco to GDS,-0.022,,-0.416,,0,,m1 through the ECO with every trunk routed afresh; GDS; skew 0.736 ns ss 0.304 ns ff; antenna and routing pass; hold misses at ss and tt on 39 endpoints; 299 slew and 15 capacitance pins (runs/r32_eco_trunks_afresh.rst)
r33,2026-12-25,639bba6,eco route,,,,,,,r32 through the ECO on sign-off's extraction of r32; stopped in detailed routing once a dry run showed stale parasitics on touched nets (runs/r34_second_eco_round.rst)
r34,2026-12-25,f94b722,eco to GDS,-0.156,,-0.803,,0,,r32 through the ECO with touched nets estimated and 11 core clock nets buffered; skew 1.619 ns ss 0.743 ns ff; 93 slew and 1 capacitance pins; 15 nets without parasitics from a name clash (runs/r34_second_eco_round.rst)
r35,2026-12-25,d3f5299,eco,,,,,,,r32 through the ECO without core clock buffers; balance 0.909 to 0.885 ns; stopped in setup repair on GRT-0703
r36,2026-12-25,c4c03dd,eco route,,,,,,,r32 through the ECO; balance 0.885 ns at ss on sign-off's extraction; stopped in detailed routing for r37
r37,2026-12-25,ef39d4f,eco to GDS,-0.035,,-0.012,,0,,r32 through the ECO with delay cells renamed in the SPEF; skew 0.486 ns ss 0.263 ns ff (pass); 117 slew and 1 capacitance pins; clock transition 35 pins; antenna routing LVS pass; scan shift pass (runs/r34_second_eco_round.rst)
r38,2026-12-25,803f1d7,eco to GDS,-0.019,,,,0,,r37 through one more ECO round on sign-off's extraction of r37; hold met; skew 0.558 ns ss 0.293 ns ff (pass); 97 slew and 2 capacitance pins; clock transition 35 pins; scan shift pass (runs/r34_second_eco_round.rst)
m2,2026-12-25,639bba6/ef39d4f,make signoff,-0.484,,,,0,,make signoff on a fresh clone of 639bba6; flow 133 min; first ECO round stopped on a script error (c4c03dd); the rest of the recipe ran from the same folder at ef39d4f; structure fails on an undriven buffer input after a stopped setup repair (runs/r34_second_eco_round.rst)
x1,2026-12-25,a080749,clock tree,,,,,,,r38's placement through the tree step only; probe: ungated registers 4.19-5.23 ns at ss; the three large gated branches 8.8-9.2 ns (runs/x14_clock_gate_hoist.rst)
x8,2026-12-25,a080749+,clock tree,,,,,,,x1 with every clock gate sdlclkp_4 and large gates among their registers; 749 delay cells; arrivals 7.44-7.84 ns (r38: 889; 9.29-9.78 ns) (runs/x14_clock_gate_hoist.rst)
x14,2026-12-25,a080749+,clock tree,,,,,,,x8 with 28 clock gates hung from the upper root tree; 209 delay cells; arrivals 6.53-6.92 ns; hold 1109 endpoints before repair (r38: 2226) (runs/x14_clock_gate_hoist.rst)
x18,2026-12-25,a080749+,clock tree,,,,,,,x14 with a buffer beside each source and -clustering_unbalance_ratio 0.9; 70 delay cells; arrivals 5.63-6.02 ns; hold 905 endpoints before repair (runs/x14_clock_gate_hoist.rst)
h1,2026-12-25,8bef5e6,global route,0.006,,,170,,,the flow of 8bef5e6 (clock gates hung from the upper root tree) from r38's placement; 104 delay cells; core clock 6.04-6.37 ns at ss after the tree step (m3: 889; 9.29-9.78 ns); setup and hold repair met at global route (runs/x14_clock_gate_hoist.rst)
m3,2026-12-25,a080749,make signoff,-0.167,,-0.142,136,0,,make signoff in one command from a fresh clone (11 threads; 3 h 58 min): flow; one ECO round on sign-off's extraction; views; signoff run --record (23 pass; structure and record failed on stale pending rows; slack clocks electrical goals open; DRC LVS pass); skew 0.661 ns ss (fail) 0.232 ff; trunk 1941; scan pass (runs/m3_make_signoff.rst)
h1r,2026-12-25,8bef5e6,route,0.53,,,,0,,h1 through detailed routing and the flow finish (no ECO): core clock 5.38-5.99 ns at ss; skew 0.607 ns ss 0.223 ns ff (m3 routed: 8.22-9.36 ns; 1.139 and 0.530 ns); trunk failures 992 on 288 trunk nets (m3 routed: 1713 on 957) (runs/x14_clock_gate_hoist.rst)
f1,2026-12-25,44c9794,detailed placement (failed),,,,,,496494,grid at 45% (2619.0x1454.62 die); channels blocked; placer raised density to 0.79; DPL-0036
f2,2026-12-25,63ab29c,detailed placement (failed),,,,,,496494,residual memories rotated at 45%; channels blocked; density 0.72; 11678 overlaps and a crash in placement improvement
f1o,2026-12-25,912464a,global route,,,,109214,,496494,f1 with every channel open; usage 79%; overflow over the centre macro column
f3,2026-12-25,fed0a97,global route,-0.567,,,117190,,496494,rotated residual memories with open channels at 45%; setup at the tree step -0.567 ns; overflow in the centre column
g1,2026-12-25,912464a,global route,,,,92992,,496494,grid at 37.3% (2724.3x1480.6) sized by the track budget at full capacity; channels blocked
u30,2026-12-25,39907e0,global route,,,,26926,,496494,grid at 30.6% (2874.3x1505.6); usage 61%
u25,2026-12-25,fed0a97,global route,-0.221,-2.124,-0.042,349,,496494,grid at 25.0% (2982.3x1573.6); usage 42%; overflow at the west strip and macro top-edge pin rows; timing by make grt-report
u20,2026-12-25,39907e0,global route,,,,173,,496494,grid at 20.1% (3136.3x1650.5); usage 34%; overflow at macro top-edge pin rows only
m4,2026-12-25,19031f1,global route (stopped),,,,15382,,496494,make signoff on the 25% outline (2982.3x1567.67); stopped before detailed routing: part of the peak search placed in the west-centre column; overflow over the centre macro column (runs/m4_unit_spill.rst)
s8,2026-12-25,19031f1+,global route (stopped),,,,12088,,496494,m4's outline with the macro rows' top edges 0.8 um past the router's cell grid; same spill; settles nothing about the snap
v25,2026-12-25,b2c040c+,global route,-0.135,,,98034,,496494,outline 2982.3x1567.67 (25.2%); centre units returned into an 80 um band at their column edge after global placement; overflow in that band (runs/v25_unit_return.rst)
v27,2026-12-25,b2c040c+,global route (stopped),-0.191,,,,,496494,outline 2923.3x1540.07 (27.6%); as v25; over 20000 overflowing cells after five iterations
v30,2026-12-25,b2c040c+,global route (stopped),-1.187,,,,,496494,outline 2874.3x1505.57 (30.6%); as v25; over 20000 overflowing cells after five iterations
w1,2026-12-25,fc342fd,global route,0.045,,,13303,,496494,engine column 388 um and west-centre 440 um (2982.3x1567.67); first try at density 0.55 diverged and the flow stopped
w2,2026-12-25,fc342fd,global route (stopped),0.003,,,,,496494,v25's outline at density 0.60; 9298 overflowing cells after five iterations
w3,2026-12-25,fc342fd,global route,0.015,,,1436,,496494,u25's outline (2982.3x1573.67; 25.0%) with the present flow; overflow beside the engine column where the SRAM pin flops were moved; outline chosen
m6,2026-12-26,318bd3f,detailed route (stopped),,,,1695,6570,496494,make signoff on the 25% outline as w3; setup -0.032 ns after the flow's repair at global route; stopped in the eighth detailed-route iteration at 6570 violations (mostly met1 shorts) to give its cores to m7 (runs/z5_density_penalty.rst)
z1,2026-12-26,318bd3f+,global placement (stopped),,,,,,496494,engine column 400 um (3034.3x1573.67); 2407 west-centre cells returned after global placement; stopped
z2,2026-12-26,318bd3f+,global route (stopped),,,,13398,,496494,u25 outline at density 0.55; 1352 engine cells returned
z3,2026-12-26,318bd3f+,global route (stopped),,,,101071,,496494,u25 outline at density 0.50; 3230 engine cells returned
z4,2026-12-26,318bd3f+,global placement (stopped),,,,,,496494,FFT banks' port 0 input registers counted with the engine; 5301 engine and 3251 west-centre cells returned; stopped
z5,2026-12-26,318bd3f+,global route,-0.219,-3.123,0.035,376,,496494,initial density penalty 0.008; 300 engine and 42 west-centre cells returned; overflow at the engine column beside the middle-row banks' port 0 controls; timing by make grt-report
z6,2026-12-26,d039235+,global route,,,,214,,496494,engine column 380 um (3014.3x1573.67; 25.3%) with the density penalty; 113 engine and 135 west-centre cells returned; what overflow is left lies at macro top-edge pins (capacity 0 or 1) and the east strip; not taken (1% more area for 71 of overflow against m7)
m7,2026-12-26,d039235,signed off after ECO round 1,-0.436,-0.616,0.118,285,1,496494,"make signoff with the placer's new start; detailed routing 46318 to 23 violations in 10 iterations; ECO round 1 on sign-off's extraction met hold at every corner (setup -0.436 ns on 2 endpoints); round 2 stopped on an assertion in the detailed router; sign-off of eco1: SIGNOFF FAIL, 22 passed, routing and drc on one spacing error, open slack clocks electrical goals; 362 transition pins at ss; skew 0.526 ns at ss; 1482 trunk segments off met3 and met4 (runs/m7_eco_rounds.rst)"
a1,2026-12-26,79a150b+,global route (stopped),,,,290,,496494,clock pins kept 3 um from other pins; macro pin edges 0.1 um below a router cell boundary; engine column 380 um and west-centre 478 um; 494 west-centre and 60 engine cells returned; top-edge pin overflow gone; new overflow over the centre column's north-middle channel; stopped after the first global route
a2,2026-12-26,79a150b+,global route (stopped),,,,377,,496494,clock pin gaps and pin edges as a1 with the columns of m7; 45 and 310 cells returned; top-edge pin overflow gone; engine column band at y 750 to 900 um carries most of it; stopped after the first global route
a3,2026-12-26,79a150b+,detailed route,-0.199,-1.779,-0.006,0,0,496494,clock pins kept 3 um from other pins; macro pin edges 0.1 um below a router cell boundary; engine column 380 um (3014.3x1572.3; 1.917); 113 and 130 cells returned; no overflow before or after the flow's repair; timing by make grt-report; detailed routing with the trunk rule at the layers' own spacing 42930 to 0 violations in 12 iterations (89 min at 4 threads); none after the two antenna rounds; trunk report 810 of 5185 segments off met3 and met4
t1,2026-12-26,79a150b+,detailed route,,,,285,3,496494,m7's global routes with the trunk rule at the layers' own spacing (double width kept); detailed routing 41973 to 3 violations (clk_demod against smp_q[15]); trunk report 823 of 5416 segments off met3 and met4 against 1073 of 10347 in m7
a4,2026-12-26,79a150b+,detailed placement,,,,,,496494,"a3's synthesis with the strips' units returned after global placement as well: 113 west-centre, 130 engine, 175 west-strip and 140 east-strip cells returned; every flip-flop of the pass-through's second stage at x 2931.6 to 2996.0 um after legalization (19 of 140 in the east strip in a3)"
m8,2026-12-26,e5eac93,global route (stopped),,,,7118,,496494,make signoff of e5eac93 (flow of 8dd4831): the strips' units returned after global placement as well; first global route overflowed by 7118 (wire 5.74 m) in the south-east and south-west corners on pass-through nets; stopped in detailed routing (runs/m8_strip_return.rst)
a5,2026-12-26,e5eac93+,global route (stopped),,,,6918,,496494,both strips returned; first stage into the west strip and the south channel's west end; second stage into the east strip and the channel's east end; wire 5.75 m (runs/m8_strip_return.rst)
a6,2026-12-26,e5eac93+,global route (stopped),,,,5647,,496494,centre columns and the second stage alone into the east strip and the south channel's east end; wire 5.46 m (runs/m8_strip_return.rst)
a7,2026-12-26,e5eac93+,global route (stopped),,,,198,,496494,centre columns and the west strip's units returned; second stage left where the placer put it; wire 4.96 m (runs/m8_strip_return.rst)
m9,2026-12-26,7a34b08,clock tree (stopped),,,,,,496494,make signoff of 7a34b08 (the strips' units no longer returned); stopped after its tree step for m10 which carries the port buffer move and the clock tree fixes
a8,2026-12-26,e59ef22+,global route,-0.104,-0.386,0.048,141,,496494,output port buffers more than 20 um from their pins moved to them (160; 660 um on average); 13 tree nets with 15 to 37 buffer loads split into groups of at most 12 behind a clkbuf_16 (clock pins over 0.5 ns at ss by placement estimate 354 to 121; worst 0.942 to 0.717 ns against a3); overflow 6/51/84 on met2/met3/met4 with the 2D map clear but for the north edge at the AHB-Lite pins (runs/a8_port_buffers_clock.rst)
a9,2026-12-26,e59ef22+,global route,-0.117,-0.262,0.035,126,,496494,a8's placement; clk_demod balanced like clk_core in the tree step (9 delay cells; register arrivals 2.936-4.143 to 3.850-4.121 ns at ss by placement estimate) (runs/a8_port_buffers_clock.rst)
a10,2026-12-26,e59ef22+,global route,-0.106,-0.415,0.026,231,,496494,as a9 from synthesis with the output port buffers moved only beyond 200 um (99 pt_out buffers; 1006 um on average); worst pt_out transition at global routing 0.550 ns against 0.751 in a3; clock pins over 0.5 ns at global routing 78 against 360 in a3; overflow 1/140/90 on met2/met3/met4 (runs/a8_port_buffers_clock.rst)
m10,2026-12-26,f858356,clock tree (stopped),,,,,,496494,make signoff of f858356 (port buffers; the split; clk_demod balance); its placement equals a10's (same database checksums); stopped after its tree step once a11 routed without overflow
a11,2026-12-26,f858356+,global route,-0.226,-0.259,0.028,0,,496494,a10's placement without the split (the flow of c863034; make signoff m11 has the same placement checksums); 280 trunk nets; no overflow; clk_demod register arrivals 3.753-3.992 ns at ss by placement estimate (runs/a8_port_buffers_clock.rst)
m11,2026-12-26,c863034,signed off after ECO round 3,0.077,,0.111,0,0,496494,make signoff of c863034 at 11 threads (12:53 to 18:17); global route without overflow; detailed routing 43484 to 0; ECO rounds: setup -0.155/-0.047/-0.025/+0.077 ns at ss; hold met throughout; transition pins at ss 969/167/103/102; SIGNOFF FAIL with 24 passed: slack and clocks failed only on their stale pending rows; open electrical (102 pins at ss: 68 leaf clock buffer inputs on two H-tree nets; 30 signal; 4 diodes) and die area; clk_demod port skew 0.257 ns; clock pin transition 146.91 ps at tt; model-compare PASS; scan shift PASS; skew 0.346/0.195 ns; trunk report 1121 of 5946 (runs/m11_make_signoff.rst)
a13,2026-12-26,71662d8+,global route (stopped),,,,220,,496494,probe: a11's placement with an 11-thread tree and only the tree nets over 24 buffer loads split (6 nets in 2 groups each; 12 new nets); first global route overflowed by 220; stopped (runs/a8_port_buffers_clock.rst)
v1,2026-12-26,b29232b,signed off after ECO round 2,-0.010,,0.117,0,0,496494,release run: make signoff of b29232b (the flow of c863034) at 11 threads (19:12 to 23:05); tree step differs from m11 (clock gate hoist order from sinks sorted by handle); global route without overflow; detailed routing 43932 to 0; ECO rounds setup -0.159/-0.134/-0.010 ns at ss; round 3 stopped on the router assertion in GuideProcessor::genGuides; SIGNOFF FAIL with 25 passed: slack (setup -0.010 ns on 1 endpoint); open electrical (89 pins at ss and 2 at tt) and die area; model-compare PASS; scan shift PASS; skew 0.507/0.181 ns; trunk report 980 of 5751 (runs/v1_release.rst)
p1,2026-12-26,4dbdf03+,ECO round (stopped),,,,,,496494,probe on m11 eco3: second tree drivers at a 0.6 ns limit (9 nets) and a removal step that took out 495 dummy loads; stopped (runs/p1_tree_driver_clone.rst)
p1b,2026-12-26,4dbdf03+,ECO round,-0.006,,-0.143,,,496494,probe on m11 eco3 with its sign-off extraction: 3 overloaded tree drivers doubled at a 0.7 ns limit and one unloaded leaf buffer removed; transition pins at ss 102 to 18; hold -0.078/-0.143/-0.071 ns at ss/tt/ff (runs/p1_tree_driver_clone.rst)
v1eco3,2026-12-26,b29232b,ECO round (stopped),,,,,,496494,probe: v1's third ECO round again on eco2 with its sign-off extraction at 4 threads; the detailed router stopped on the same assertion in GuideProcessor::genGuides (runs/v1_release.rst)
d1,2026-12-27,9d092b0+,tree step,,,,,,496494,repeatability: make cts with the clock sinks ordered by name at 3 threads; same log as d2 through the hoist and balance and hold repair; legalized HPWL 3420600.1 um (runs/d1_tree_repeat.rst)
d2,2026-12-27,9d092b0+,tree step,,,,,,496494,as d1 beside it; legalized HPWL 3420611.8 um from the same 3418310.5 um; 4_1_cts checksum differs from d1 (runs/d1_tree_repeat.rst)
g1b,2026-12-27,a547069,global route,,,,195,,496494,"probe: make grt of a547069's flow (clock sinks ordered by name) on v1's placement; first global route overflow 195 (max 2 horizontal, 4 vertical) where v1 and m11, the same placement with trees built in handle order, had 0; its logs went with the machine and are not kept"
v2,2026-12-27,c0f559d,ECO round 1 (not signed off),-1.696,,-0.646,230,0,496494,"make signoff of c0f559d (RTL mend: front-end-in-reset status) at 12 threads, flow of a547069: 68,187 cells; first global route overflow 230 (14 gcells, four regions); detailed routing 44,815 to 0; routed on sign-off's extraction setup -0.396 ns at ss, hold met, 1,234 transition pins; ECO round 1 stopped on a probe cell (PSM-0069, fixed e4f7396) and on the tie cell padding (DPL-0033, fixed 18a8464); run again at 18a8464 with ECO_ROUNDS=2: one trunk net routed 3,975 um long beside fft_bank0, setup -1.696 ns at ss, hold -0.646/-0.439/-0.231 ns at ss/tt/ff; sign-off stopped (runs/v2_make_signoff.rst)"
p2,2026-12-27,9d092b0,global route,,,,279,,496494,"probe: the tree step and global route of release 1.0's flow (clock sinks in handle order) on v2's placement; overflow 279 in the same four regions as v2's 230, so the overflow follows v2's placement, not the sink order (runs/v2_make_signoff.rst)"
x1,2026-12-27,1083a85+,global route,-0.224,-0.973,-0.014,343,,496494,"study from v2's synthesis at 5 threads: AHB-Lite pins 14 um inside the west-centre column and soft blockages 35 um into the centre columns over each channel mouth; 96 routing cells over capacity after the repairs (runs/x3_bus_pins_met4_reserve.rst)"
x2,2026-12-27,1083a85+,global route (stopped),,,,431,,496494,"study as x1 with 70 um blockages over the channel mouths; first pass overflow 431; stopped (runs/x3_bus_pins_met4_reserve.rst)"
x3,2026-12-27,1083a85+,global route,-0.221,-0.462,0.015,304,,496494,"study from v2's synthesis at 5 threads: AHB-Lite pins 14 um inside the west-centre column alone; 10 routing cells over capacity after the repairs, none under the pins (runs/x3_bus_pins_met4_reserve.rst)"
g1,2026-12-27,1083a85+,global route,-0.289,-1.160,-0.032,0,,496494,"probe: x3's clock tree database routed globally with no reserve on met4 (10% before); no overflow at the first pass or after the repairs; kept in f9c9988 (runs/x3_bus_pins_met4_reserve.rst)"
v3,2026-12-27,f9c9988,signed off after ECO round 3 (clock check failed),-0.024,-0.049,0.116,173,0,496494,"make signoff of f9c9988 (bus pins 14 um inside their column, no met4 reserve) at 12 threads (15:14 to 18:10); placement equal to x3's, tree step different; first global route 3 routing cells one track over (ref_mem0's south-west corner, pass-through east pins); detailed routing 44,086 to 0 in 38 min; ECO rounds setup -0.599/-0.589/-0.217/-0.024 ns at ss, hold -0.030/-0.305/met/met; SIGNOFF FAIL with 24 passed: clocks failed (196.45 ps at tt, 335 clock pins over 150 ps on gated result leaves), slack (-0.024 ns, 3 endpoints), electrical (33 pins at ss, 1 at tt) and die area open; model-compare PASS; scan shift PASS; skew 0.338/0.170 ns; trunk report 1,540 of 8,038 (runs/v3_make_signoff.rst)"
p3,2026-12-27,f9c9988+,ECO round,-0.842,,-0.562,,,496494,"probe: v3's first ECO round again at 3 threads without doubling the core clock's tree drivers; on its sign-off extraction setup -0.842 ns at ss, hold -0.562/-0.283/-0.130 ns at ss/tt/ff, 405 transition pins, worse than eco1 (runs/v3_make_signoff.rst)"
p4,2026-12-27,71b4b75,ECO round,-0.237,,-0.749,,,496494,"probe: a fourth ECO round on v3's eco3 with the core clock leaves over 0.22 ns at ss split (15 leaves); the balance that followed in the round put 0.94 ns of delay cells before the sequencer result branch on the new halves' placement estimate; on its sign-off extraction setup -0.237 ns at ss, hold -0.749/-0.493/-0.252 ns at ss/tt/ff; its sign-off run was stopped (runs/v3_make_signoff.rst)"
v3r4,2026-12-27,829ebca,ECO round 4 (by hand),-0.132,-0.259,0.118,,0,496494,"run v3's fourth ECO round on eco3 by the ECO scripts of 829ebca (the leaf split without the core clock balance), 15 core clock leaves split; SIGNOFF FAIL with 24 passed: clocks failed (188.28 ps at tt, 12 clock pins over 150 ps), slack (-0.132 ns, 2 endpoints), electrical (30 pins at ss, 1 at tt) and die area open (runs/v3_make_signoff.rst)"
v3r5,2026-12-27,829ebca,ECO round 5 (by hand),-0.048,-0.093,0.118,,0,496494,"run v3's fifth ECO round on eco5 (round 4), 3 more leaves split; the present final database (eco6): SIGNOFF FAIL with 24 passed, clocks failing only on the two pending rows of the third round's clock transition (137.02 ps at tt, no pin over), slack (-0.048 ns, 2 endpoints), electrical (33 pins at ss, 1 at tt) and die area open; model-compare PASS; scan shift PASS (runs/v3_make_signoff.rst)"
e1,2026-12-27,4450d50+,ECO round,,,,,,496494,"probe: one ECO round on v3's routed database with the trunks that the edits did not touch keeping their wires; the incremental global route took the rule off 21 trunk nets and sent them up to 1.1 mm round the congestion (GRT-0273); the detailed router lost a segment of 16 trunk nets (clk_demod among them) and the final report stopped on the parasitics; trunk report 1,449 of 7,830 (runs/e2_eco_trunk_routes.rst)"
e2,2026-12-27,4450d50+,ECO round,-0.189,,-0.085,,,496494,"probe: e1 with the trunks to route taken through the global route at the default width and nets with a single-point path routed again (14, then none); final report and GDS written; trunk report 1,350 of 7,241; on its sign-off extraction setup -0.189 ns at ss, hold -0.033/-0.085/-0.029 ns, clock pins 208.02 ps at tt with 35 over 150 ps (runs/e2_eco_trunk_routes.rst)"
v4,2026-12-27,01c1d84,signed off after ECO round 3 (routing and DRC failed),0.032,0.000,0.082,136,2228,496494,"make signoff of 01c1d84 at 14 threads from 23:40, keeping the routed run of make signoff of 4450d50 (same inputs list; 1 routing cell one track over after the repairs, detailed routing 44,822 to 0); setup at ss -0.496 ns on the routed database, then -0.318/-0.174/+0.032/-0.035 ns after ECO rounds 1 to 4, hold met, then -0.090/-0.012/met/met; no leaf split (core clock spread over 0.5 ns in every round); SIGNOFF FAIL with 22 passed: routing and drc failed (2,225 met3 and 3 met4 spacing violations between signal nets and trunk wires kept from earlier rounds, which the detailed router reads back without their rule's width), clocks failed (199.57 ps at tt, 327 pins over 150 ps), electrical 41 pins at ss, slack met with a stale pending row; trunk report 1,167 of 6,721 (runs/v4_make_signoff.rst)"
p5,2026-12-28,741317a+,ECO round,-0.046,,-0.150,,,496494,"probe: one ECO round on v4's eco3 splitting the slow core clock leaves and balancing the core clock with their registers left out (16 leaves, 27 delay cells); on its sign-off extraction clock pins 152.55 ps at tt with 12 over 150 ps (327 before), setup -0.046 ns at ss, hold -0.150/-0.113/-0.010 ns; trunk wires kept as in v4, sign-off not run (runs/v4_make_signoff.rst)"
p6,2026-12-28,c44aa47,ECO round,-0.473,,-0.152,,0,496494,"probe: one ECO round of c44aa47 on v4's routed run: every trunk routed afresh at the default width in the incremental global route, with the 5,683 signal nets beside their global routes on met3 and met4; 16 leaves split with the core clock balanced around them; detailed routing 28,234 to 0; sign-off routing and DRC pass; trunk report 1,273 of 7,256; on its extraction clock pins 165.12 ps at tt with 8 over 150 ps, setup -0.473 ns at ss, hold -0.152/-0.088/-0.048 ns (runs/v4_make_signoff.rst)"
n1,2026-12-28,7e720ac,ECO round 2 (cut at session end),-0.087,,-0.051,2,0,496494,"make signoff of 7e720ac at 15 threads from 03:36: routed run with 2 routing cells one track over after the repairs, detailed routing 46,880 to 0 in 13 iterations; routed setup -0.528 ns at ss, 325 clock pins over 150 ps, trunk report 921 of 5,570; two ECO rounds routing the nets beside the trunks: clock pins 325 to 0, setup -0.196 then -0.087 ns at ss, trunk report 1,395 of 7,429 after round 2; the session ended in round 3 (runs/v5_make_signoff.rst)"
n2,2026-12-28,7e720ac,ECO round 2 (stopped),-0.053,,-0.076,,,496494,"make signoff of 7e720ac at 11 threads keeping n1's routed run; round 1 -0.215 ns, round 2 -0.053 ns at ss, hold -0.076 ns at ss; stopped in round 3 to free the cores for v5 (runs/v5_make_signoff.rst)"
p7,2026-12-28,7e720ac+,ECO routing afresh,-0.132,,-0.036,,0,496494,"probe: n1's eco2 with every signal wire destroyed and routed afresh from its global routes, nothing edited (4 threads, about 55 min of detailed routing, 47,923 to 0); trunk report 960 of 6,313 (1,395 before); setup -0.132 ns at ss (-0.087 before), hold -0.036/0.000/+0.068 ns, 127 transition pins at ss (94 before) (runs/v5_make_signoff.rst)"
v5,2026-12-28,97fdaeb,signed off after ECO round 4,0.056,0.000,0.118,2,0,496494,"make signoff ECO_ROUNDS=4 of 97fdaeb at 15 threads, keeping n1's routed run; rounds 1 and 2 route the nets beside the trunks, 3 and 4 every signal net afresh; setup at ss -0.528, -0.185, -0.053, -0.041, +0.056 ns, hold met after round 3; SIGNOFF FAIL with 25 passed on the stale pending row of v3's setup miss alone (slack passes without it), electrical open (102 pins at ss, 4 at tt), die area open; clocks pass (135.04 ps at tt); trunk report 1,044 of 6,441 (listed); model-compare PASS; scan shift PASS (runs/v5_make_signoff.rst)"
q0,2026-12-28,97fdaeb,ECO routing afresh,,,,,0,496494,"probe: run v5's eco4 with every signal wire destroyed and routed afresh from its global routes, nothing edited (7 threads, run p7's script): trunk report 1,033 of 6,407, 182 of them on the balance's nets (runs/v6_make_signoff.rst)"
q1,2026-12-28,d682f45,ECO round,,,,,0,496494,"probe: one ECO round routed afresh of d682f45 on run v5's eco4 (8 threads): 308 delay cells of 127 balance chains laid beside their loads, none moved by the legalizer; trunk report 912 of 6,259, 59 on the balance's nets; timing not measured (runs/v6_make_signoff.rst)"
v6,2026-12-28,d682f45,signed off after ECO round 5,-0.038,-0.063,0.117,2,0,496494,"make signoff of d682f45 at 15 threads, keeping n1's routed run, the Makefile's five rounds; rounds 1 and 2 route the nets beside the trunks, 3 to 5 every signal net afresh, each lays the balance's delay chains beside their loads; setup at ss -0.528, -0.100, -0.094, -0.097, -0.059, -0.038 ns (2 endpoints), hold met after round 4; trunk report 1,356, 1,306, 954, 894, 838 of 6,232 (listed; v1 980); SIGNOFF FAIL with 25 passed: slack on the setup miss, electrical on two stale tt rows (removed), transition 44 pins at ss and none at tt, die area open; clocks pass (134.02 ps at tt); model-compare PASS; skew 0.349/0.198 ns (runs/v6_make_signoff.rst)"
q2,2026-12-28,d682f45,ECO round 6,0.065,0.000,0.119,,0,496494,"probe: a sixth ECO round routed afresh (make eco) on run v6's eco5, 15 threads; on sign-off's extraction setup +0.065 ns at ss, hold +0.226/+0.140/+0.119 ns, 52 transition pins at ss, clock pins 135.54 ps at tt, trunk report 838 of 6,258; sign-off not run on it (runs/v6_make_signoff.rst)"
