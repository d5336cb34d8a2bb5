run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r1,2026-12-23,d28f845+,global route,1.146,0.000,0.137,158724,,691519,first-estimate outline 3059x1590; 32.1% utilization; logic columns saturated
r2,2026-12-23,d28f845+,global route,0.036,0.000,0.135,166936,,691519,45% trial 3047x1390; channels 25/25/25/55 um; does not route
r3,2026-12-23,d28f845+,global route,-1.808,-2.678,0.144,128350,,691519,r1 with routability mode off and density 0.5
r4,2026-12-23,d28f845+,global route,-7.588,-1468.165,0.137,28022,,557375,stock synthesis mapping (ABC speed; adder map); ripple-carry accumulators
r5,2026-12-23,d28f845+,global place,,,,,,557375,column fences; placer diverged (GPL-0304); no figures
r6,2026-12-23,d28f845+,global place,,,,,,691519,r3 with column fences; stopped like r5 (GPL-0304)
