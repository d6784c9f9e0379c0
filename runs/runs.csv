run,commit or state,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,core area um2,utilization
001-utilization gap 20 um,7738638,place,-1.06,-303.51,,,,2460725,49.6%
001-utilization derived gap,7738638 with the derived gap,place,-0.58,-157.43,,,,2228900,54.3%
002-global-route adjustments 0.65 0.5 0.15,dfb3486 with the derived gap,groute stopped,,,,6584,,2228900,
002-global-route no adjustment,dfb3486 with the derived gap,groute,-0.87,-293.39,-0.10,0,,2228900,58%
003-tree-and-routing,2a205e6 with chains and the back-end stages,global route (detailed route at round 2),-1.79,-540.68,-0.08,0,19129,2228900,61%
010-placed-timing before,80eaa86,chains,-1.59,-956.17,,,,2228900,54.5%
010-placed-timing after,9edf7a4,chains,0.31,0.00,,,,2331729,54.2%
004-tree-and-global-route gaps open,9edf7a4 with the bank fixes,global route with overflow (stopped at round 75),,,,530,,2331729,59%
004-tree-and-global-route gaps blocked,9edf7a4 with the bank fixes,global route with overflow (timing not measured),,,,38,,2331729,59%
005-routing Metal2 derated at global route,c22c489,global route,-0.18,-0.47,0.09,0,,2331729,
005-routing trunk Via1 rules,7a27166,sign-off (SIGNOFF OPEN),-3.05,,0.055,0,0,2331729,59.9%
006-wells-and-antennas,d6f3536 with the 2 um gaps and the antenna rounds,sign-off (SIGNOFF OPEN),-3.68,,0.043,0,1,2331729,60.0%
007-wire-capacitance global route,33f0fe8 without the last slew repair,global route,0.23,0.00,0.10,0,,2331729,
007-wire-capacitance routed and extracted,33f0fe8 without the last slew repair,detailed route (own extraction),-0.39,-1.18,0.07,0,1,2331729,
008-repair-on-extracted-wires,f2052ad with one repair round and no setup margin,sign-off (SIGNOFF FAIL: own configuration without pending),-0.23,-0.61,0.072,0,38290,2331729,60.1%
009-clean-clone routed before the repair,bf40b59 clean clone,detailed route (own extraction),0.05,0.00,0.06,0,0,2331729,
009-clean-clone,bf40b59 clean clone,sign-off (SIGNOFF FAIL: two stale pending rows and setup after the repair),-2.65,-12.01,0.067,0,2,2331729,60.4%
010-no-repair-rounds,555d294 (route stage from run 009's global route),GDS (final.def identical to run 009 before the repair; sign-off as there),0.045,0.00,0.064,0,2,2331729,60%
011-macro-pin-slew,050d626 clean clone,sign-off (SIGNOFF FAIL: 2 capacitance misses and three stale pending rows),0.001,0.00,0.072,0,0,2331729,60.3%
012-signoff-pass,152dd7a clean clone,sign-off (SIGNOFF PASS: 28 passed),0.051,0.00,0.072,0,0,2331729,60.3%
013-eco-release-1-1,4cecda8 clean clone (ECO on the 1.0 final database),sign-off of the ECO (SIGNOFF OPEN: 28 passed; nets routed again 550 over the bound of 500),0.058,0.00,0.072,0,0,2331729,60.4%
014-eco-nets-held,2f59d23 clean clone (ECO on the 1.0 final database),sign-off of the ECO (SIGNOFF PASS: 29 passed; --release SIGNOFF PASS: 30 passed),0.055,0.00,0.072,0,0,2331729,60.4%
015-spares-release-1-2,first commit after f017943 (spares on the 1.1 final database),detailed route of the spare nets (81 markers; not signed off),-,-,-,17 (allowed),81,-,-
016-spares-signoff,3cd1c1e (spares on the 1.1 final database; same final.def in the clean clone),sign-off of 1.2 (SIGNOFF PASS with the record; see runs/016),0.066,0.00,0.072,26 (allowed),0,2331729,61.5%
017-metal-only-release-1-3,5bde14b flow (metal-only change on the 1.2 final database; database built with the same patch and routing stages at 67f3290),sign-off of 1.3 (SIGNOFF PASS: 30 passed; see runs/017),0.066,0.00,0.072,0,0,2331729,61.5%
018-filter-reset-new-layout first database,50e1af3 RTL and d42579f constraints (new layout of 1.4),sign-off (SIGNOFF FAIL: clock slew and data slew; 27 passed),0.143,0.00,0.065,0,0,2331729,60.5%
018-filter-reset-new-layout,3960ab9 flow (routing stage again with the slew and clock-sink repair),sign-off of 1.4 (SIGNOFF PASS: 29 passed; see runs/018),0.112,0.00,0.045,0,0,2331729,60.5%
