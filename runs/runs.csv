run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r1,2026-12-23,d28f845+,global route,1.146,0.000,0.137,158724,,691519,first-estimate outline 3059x1590; 32.1% utilization; logic columns saturated
r2,2026-12-23,d28f845+,global route,0.036,0.000,0.135,166936,,691519,45% trial 3047x1390; channels 25/25/25/55 um; does not route
