run,kit,stage,taps,cells,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
taps_trial_T1,asap7,place,1,18047,2868.3,37.2,0.0000,0.0000,,,,TAPS trial at the TAPS 3 outline; ideal clocks
taps_trial_T1,sg13g2,place,1,23336,424264.8,34.9,0.0000,0.0000,,,,TAPS trial at the TAPS 3 outline; ideal clocks
taps_trial_T2,asap7,place,2,23401,3706.5,48.0,0.0000,0.0000,,,,TAPS trial at the TAPS 3 outline; ideal clocks
taps_trial_T2,sg13g2,place,2,32886,564055.2,46.5,0.0000,0.0000,,,,TAPS trial at the TAPS 3 outline; ideal clocks
taps_trial_T3,asap7,place,3,29821,4617.5,59.7,0.0000,0.0000,,,,TAPS trial at the TAPS 3 outline; ideal clocks
taps_trial_T3,sg13g2,place,3,41024,693060.9,57.1,0.0000,0.0000,,,,TAPS trial at the TAPS 3 outline; ideal clocks
taps_trial_T4,asap7,place,4,34774,5408.8,69.9,0.0000,0.0000,,,,TAPS trial at the TAPS 3 outline; ideal clocks
taps_trial_T4,sg13g2,place,4,49161,816489.1,67.2,0.0000,0.0000,,,,TAPS trial at the TAPS 3 outline; ideal clocks
main_T2,asap7,place,2,22377,3637.3,58.6,0.0000,0.0000,,,,TAPS 2 outline at 62%; ideal clocks
main_T2,asap7,cts,2,23026,3745.3,60.3,0.0204,0.0000,0.0059,,,"TAPS 2 outline at 62%; flow timing, worst slack over scenes"
main_T2,asap7,global_route,2,23309,3767.6,60.7,0.0129,0.0000,0.0082,0,,"TAPS 2 outline at 62%; flow timing, worst slack over scenes"
main_T2,asap7,route,2,23309,3767.6,60.7,0.0103,0.0000,0.0085,0,0,"TAPS 2 outline at 62%; flow timing, worst slack over scenes"
main_T2,asap7,final,2,23309,3767.6,60.7,0.0103,0.0000,0.0085,0,0,"TAPS 2 outline at 62%; flow timing, worst slack over scenes"
main_T2,sg13g2,place,2,31542,547567.8,57.9,0.0000,0.0000,,,,TAPS 2 outline at 62%; ideal clocks
main_T2,sg13g2,cts,2,32625,564162.3,59.7,0.1891,0.0000,0.0321,,,"TAPS 2 outline at 62%; flow timing, worst slack over scenes"
main_T2,sg13g2,global_route,2,33157,568881.5,60.2,0.1879,0.0000,0.0585,0,,"TAPS 2 outline at 62%; flow timing, worst slack over scenes"
main_T2,sg13g2,route,2,33213,569447.6,60.2,0.3561,0.0000,0.0357,0,0,TAPS 2; nominal extraction; repair kept 0.6 ns
main_T2,sg13g2,final,2,33213,569447.6,60.2,0.1036,0.0000,0.0340,0,0,TAPS 2; slow and fast scenes on extraction with capacitance scaled by 1.12 and 0.88
main_T2,asap7,signoff,2,23309,3767.6,60.7,0.0160,0.0000,0.0048,0,0,sign-off slack electrical clocks placement routing: all items pass; port skew 10.1 ps
main_T2,sg13g2,signoff,2,33213,569447.6,60.2,0.0978,0.0000,0.0114,0,0,sign-off slack electrical clocks placement routing: all items pass; port skew 134 ps
first_route_T3,asap7,global_route,3,,,,,,,stopped,,10% of the die over capacity at the west strip (see west_strip_congestion)
first_route_T3,sg13g2,global_route,3,,,,,,,stopped,,7% of the die over capacity in the west third (see west_strip_congestion)
strip_T3,asap7,route,3,28969,4640.5,60.0,0.0127,0.0000,0.0065,0,832,all markers on the M8 straps and V8 (see asap7_power_grid)
strip_T3,sg13g2,route,3,41655,705431.5,58.1,-0.1738,-0.3810,0.0577,0,0,before the repair after routing (see sg13g2_routed_setup)
grid_T3,asap7,final,3,29033,4641.9,60.0,0.0203,0.0000,0.0087,0,0,M9 pairs every 7.56 um; drop estimate 1.10% VDD 1.32% VSS
grid_T3,asap7,signoff,3,29033,4641.9,60.0,0.0266,0.0000,0.0081,0,0,sign-off slack electrical clocks placement routing: all items pass
repair_T3,sg13g2,signoff,3,41804,705544.0,58.1,-0.4506,,0.0669,0,0,sign-off setup fails at the slow corner; scan_in[0] without buffer
margin_T3,sg13g2,signoff,3,42607,710684.2,58.5,0.3293,0.0000,0.0582,0,0,repair after routing kept 0.6 ns; all items pass
names_m7_T2,asap7,final,2,23484,3788.9,61.0,0.0247,0.0000,0.0084,0,0,net names distinct from cells; M9 straps 0.64 um; drop estimate 0.93% VDD 1.10% VSS
names_T2,sg13g2,final,2,33429,570792.1,60.4,0.0896,0.0000,0.0609,0,0,net names distinct from cells; slow and fast scenes on scaled extraction
names_m7_T2,asap7,signoff,2,23484,3788.9,61.0,0.0324,0.0000,0.0068,0,0,"sign-off placement routing slack clocks electrical parasitics structure: all items pass but the pending rows of structure and parasitics; port skew 7.0 ps"
names_T2,sg13g2,signoff,2,33429,570792.1,60.4,0.0508,0.0000,0.0626,0,0,"sign-off placement routing slack clocks electrical parasitics structure: all items pass but the pending rows of structure and parasitics; port skew 161 ps"
pass_T2,asap7,signoff,2,23484,3788.9,61.0,0.0324,0.0000,0.0068,0,0,whole sign-off: SIGNOFF PASS
pass_T2,sg13g2,signoff,2,33429,570792.1,60.4,0.0508,0.0000,0.0626,0,0,whole sign-off: SIGNOFF PASS
outline_T2,asap7,final,2,,,61.6,,,,,,frozen outline with 12 strap pairs; flow drop estimate 2.33% VSS; other figures not kept
outline_13_T2,asap7,signoff,2,23677,,62.0,0.0196,0.0000,0.0032,0,0,sign-off layout checks only: all items pass; hold +3.2 ps on input-port paths
outline_T2,sg13g2,final,2,33596,576289.7,62.7,0.3790,0.0000,0.0810,0,,sign-off electrical fails port_buffers: ring_rst_n; sign-off DRC not read
freeze_T2,asap7,final,2,24089,3836.4,62.8,0.0147,0.0000,0.0102,0,0,input port buffers kept from repair; hold margin 10 ps
freeze_T2,sg13g2,final,2,34008,576306.1,62.7,0.3880,0.0000,0.0879,0,0,input port buffers kept from repair
freeze_T2,asap7,signoff,2,24089,3836.4,62.8,0.0223,0.0000,0.0094,0,0,whole sign-off with --record: SIGNOFF PASS; port skew 7.2 ps; drop 0.47%
freeze_T2,sg13g2,signoff,2,34008,576306.1,62.7,0.3754,0.0000,0.0869,0,0,whole sign-off with --record: SIGNOFF PASS; port skew 121 ps; drop 0.30%
release_T2,asap7,signoff,2,24089,3836.4,62.8,0.0223,0.0000,0.0094,0,0,make signoff from a clean checkout: SIGNOFF PASS; record check passes; own checks pass
release_T2,sg13g2,signoff,2,34008,576306.1,62.7,0.3754,0.0000,0.0869,0,0,make signoff from a clean checkout: SIGNOFF PASS; record check passes; own checks pass
tb2_T2,asap7,signoff,2,24089,3836.4,62.8,,,,,,"bench coverage mutants gatesim with the stricter bench on the freeze layout: all items pass"
tb2_T2,sg13g2,signoff,2,34008,576306.1,62.7,,,,,,"bench coverage mutants gatesim with the stricter bench on the freeze layout: all items pass"
closure_T2,asap7,final,2,23923,3800.7,62.3,0.0240,0.0000,0.0106,84,0,"bank band at 62%, clock tree beside its registers; sign-off run closure-asap7: SIGNOFF PASS; overflow is the router's edges over the adjusted capacity"
closure_T2,sg13g2,final,2,34383,584964.4,63.6,0.4550,0.0000,0.0731,40,0,"bank band at 62%, clock tree beside its registers; sign-off run closure-sg13g2: SIGNOFF PASS; overflow is the router's edges over the adjusted capacity"
release_1_0,asap7,final,2,23923,3800.7,62.3,0.0240,0.0000,0.0106,84,0,make release in a clean clone at 70e5736: SIGNOFF PASS with --release; lock and record checks pass; own checks pass; 1441 s
release_1_0,sg13g2,final,2,34383,584964.4,63.6,0.4550,0.0000,0.0731,40,0,make release in a clean clone at 70e5736: SIGNOFF PASS with --release; lock and record checks pass; own checks pass; 1441 s
grid_stacks,asap7,final,2,23617,3759.3,61.6,0.0226,0.0000,0.0107,7,0,"stacks two cuts wide on the routing tracks, fetch select padded by 3 sites, bank band at 57%; sign-off run grid-asap7: SIGNOFF PASS"
grid_stacks,sg13g2,final,2,34092,581136.0,63.2,0.3671,0.0000,0.0694,6,0,"TopMetal1 straps 1.64 um, stacks two cuts wide on the routing tracks, fetch select padded by 3 sites, bank band at 57%; sign-off run grid-sg13g2: SIGNOFF PASS"
route_untimed,asap7,final,2,23509,3752.8,61.5,0.0225,0.0000,0.0103,1,0,"global routes without timing weights, on the grid_stacks floorplan; sign-off run route-asap7: SIGNOFF PASS"
route_untimed,sg13g2,final,2,33870,579575.6,63.0,0.3644,0.0000,0.0687,0,0,"global routes without timing weights, on the grid_stacks floorplan; sign-off run route-sg13g2: SIGNOFF PASS"
release_1_1,asap7,final,2,23509,3752.8,61.5,0.0225,0.0000,0.0103,1,0,make release in a clean clone at 1fcf575: SIGNOFF PASS with --release; lock and record checks pass; own checks pass; 1387 s
release_1_1,sg13g2,final,2,33870,579575.6,63.0,0.3644,0.0000,0.0687,0,0,make release in a clean clone at 1fcf575: SIGNOFF PASS with --release; lock and record checks pass; own checks pass; 1387 s
stack3,asap7,final,2,23880,3792.6,62.1,0.0180,0.0000,0.0102,0,0,via stacks three cuts wide on the routing tracks; sign-off run stack3-asap7: SIGNOFF PASS
release_1_2,asap7,final,2,23880,3792.6,62.1,0.0180,0.0000,0.0102,0,0,make release in a clean clone at e953acb: SIGNOFF PASS with --release; lock and record checks pass; own checks pass; 1254 s
release_1_2,sg13g2,final,2,33870,579575.6,63.0,0.3644,0.0000,0.0687,0,0,make release in a clean clone at e953acb: SIGNOFF PASS with --release; lock and record checks pass; own checks pass; 1254 s
eco_sat,asap7,final,2,23974,3805.5,62.3,0.0219,0.0000,0.0102,0,0,"saturation flag ECO on the release 1.2 database (incremental global route); sign-off run eco-asap7 with --record: SIGNOFF PASS; 107 cells added, 13 removed, 0 moved, 362 nets rerouted"
eco_sat,sg13g2,final,2,34013,581656.7,63.2,0.0820,0.0000,0.0685,1,0,"saturation flag ECO on the release 1.2 database (incremental global route, one edge one track over the adjusted capacity); sign-off run eco-sg13g2 with --record: SIGNOFF PASS; 156 cells added, 13 removed, 0 moved, 452 nets rerouted"
eco_one_flag,asap7,final,2,23949,3799.8,62.2,-0.1114,-0.2024,0.0084,,0,"ECO trial, flow's extracted timing; one flag register at the learner on the nearest free-running leaf: setup -111.4 ps at the flag"
eco_lane_clamps,asap7,final,2,23962,3802.9,62.3,-0.0869,-0.1455,0.0023,,0,"ECO trial, flow's extracted timing; one clamp register a lane on the nearest free-running leaf: setup -86.9 ps at lane 0's clamp"
eco_lane_latest_leaf,asap7,final,2,23962,3802.9,62.3,-0.0445,-0.0681,-0.0056,,0,"ECO trial, flow's extracted timing; one clamp register a lane on the latest free-running leaf within reach: setup -44.5 ps"
release_1_3,asap7,final,2,23974,3805.5,62.3,0.0219,0.0000,0.0102,0,0,"make release in a clean clone at e9fbeb4: ECO layout, SIGNOFF PASS with --release on all four configurations; lock, frozen, goals and record checks pass; own checks pass; 3513 s"
release_1_3,sg13g2,final,2,34013,581656.7,63.2,0.0820,0.0000,0.0685,1,0,"make release in a clean clone at e9fbeb4: ECO layout, SIGNOFF PASS with --release on all four configurations; lock, frozen, goals and record checks pass; own checks pass; 3513 s"
recovery_x1,asap7,final,2,23911,3783.0,62.0,0.0213,0.0000,0.0101,1,0,"area recovery step 1: scan_en groups cut at multiples of the fanout, SG13G2 ties over 80 um and clock leaves of the smallest buffer, ASAP7 scan buffers BUFx2"
recovery_x1,sg13g2,final,2,33546,571971.5,62.2,0.3864,0.0000,0.0635,10,0,"area recovery step 1: scan_en groups cut at multiples of the fanout, SG13G2 ties over 80 um and clock leaves of the smallest buffer, ASAP7 scan buffers BUFx2"
recovery_x2,asap7,final,2,23813,3764.7,61.7,0.0108,0.0000,0.0102,4,0,step 1 and timed placement and setup repair giving slack beyond their margin back as area
recovery_x2,sg13g2,final,2,33608,571040.7,62.1,0.3600,0.0000,0.0576,5,0,step 1 and timed placement and setup repair giving slack beyond their margin back as area
recovery_x3,asap7,final,2,23866,3800.5,62.3,0.0193,0.0000,0.0101,16,0,"step 2 and every region sized at one density, global placement at that density; the bank band shrank and overflowed more"
recovery_x3,sg13g2,final,2,33519,570258.7,62.0,0.3857,0.0000,0.0713,8,0,"step 2 and every region sized at one density, global placement at that density; the bank band shrank and overflowed more"
recovery_x4,asap7,route,2,24212,3823.4,62.6,0.0230,0.0000,0.0121,10,0,step 3 and the bank band's cells padded by one site in every stage; the final stage failed its placement check on cells that routed repair had added (route stage figures)
recovery_x4,sg13g2,route,2,33496,570187.9,62.0,0.4823,0.0000,0.0700,0,0,step 3 and the bank band's cells padded by one site in every stage; the final stage failed its placement check on cells that routed repair had added (route stage figures)
recovery_x5,asap7,final,2,24116,3816.4,62.5,0.0229,0.0000,0.0110,10,0,step 4 with the bank band's padding held up to global routing only
recovery_x5,sg13g2,final,2,33653,571492.5,62.1,0.2901,0.0000,0.0696,0,0,step 4 with the bank band's padding held up to global routing only
recovery_x6,asap7,final,2,23719,3781.3,61.9,0.0284,0.0000,0.0060,9,0,"step 5, ASAP7 hold margin 5 ps; SG13G2 clock leaves aimed at 120 ps, which made 980 leaves and left 0.011 ns of setup (not adopted)"
recovery_x6,sg13g2,final,2,33548,571526.9,62.1,0.0110,0.0000,0.0585,2,0,"step 5, ASAP7 hold margin 5 ps; SG13G2 clock leaves aimed at 120 ps, which made 980 leaves and left 0.011 ns of setup (not adopted)"
recovery_x7,asap7,final,2,23096,3726.6,61.1,0.0155,0.0000,0.0056,3,0,"step 5, synthesis at high effort, ASAP7 hold margin 5 ps"
recovery_x7,sg13g2,final,2,33258,567794.7,61.7,0.2607,0.0000,0.0588,0,0,"step 5, synthesis at high effort, ASAP7 hold margin 5 ps"
recovery_x8,asap7,final,2,23224,3730.2,61.1,0.0351,0.0000,0.0085,2,0,"step 7, ASAP7 bank band padded by two sites and setup repair margins of 15 and 25 ps; scan_en trunk of BUFx2 broke the slew limit at its level-2 inputs"
recovery_seed2,sg13g2,global_route,2,32943,563608.9,61.3,0.1986,0.0000,0.0640,1,,release 2.0 settings with global placement seed 2
recovery_seed3,sg13g2,global_route,2,32856,562540.2,61.2,0.1478,0.0000,0.0656,1,,release 2.0 settings with global placement seed 3
recovery_pad2_seed1,sg13g2,global_route,2,32827,563877.4,61.3,0.1630,0.0000,0.0400,1,,"release 2.0 settings but the bank band padded by two sites, global placement seed 1"
recovery_pad2_seed2,sg13g2,global_route,2,32998,564369.1,61.4,0.1285,0.0000,0.0716,0,,"release 2.0 settings but the bank band padded by two sites, global placement seed 2"
recovery_pad2_seed3,sg13g2,global_route,2,33014,565485.0,61.5,0.2191,0.0000,0.0728,4,,"release 2.0 settings but the bank band padded by two sites, global placement seed 3"
recovery_seed2,asap7,global_route,2,23206,3737.6,61.2,0.0389,0.0000,0.0060,2,,"release 2.0 settings before the BUFx2 clock leaves of ASAP7, global placement seed 2"
recovery_seed3,asap7,global_route,2,23273,3744.4,61.3,0.0280,0.0000,0.0068,3,,"release 2.0 settings before the BUFx2 clock leaves of ASAP7, global placement seed 3"
r20_f85bd09,asap7,final,2,23321,3740.4,61.3,0.0319,0.0000,0.0061,1,0,"ASAP7 layout at commit f85bd09, before its clock leaves of BUFx2: SIGNOFF PASS with --record (run r20-asap7 of that layout); flow's extracted timing"
r20,sg13g2,final,2,33258,567794.7,61.7,0.2607,0.0000,0.0588,0,0,"release 2.0 SG13G2 layout, the same at commits f85bd09 to 6610d9c: SIGNOFF PASS with --record (run r20-sg13g2); flow's extracted timing"
recovery_x9,asap7,final,2,23219,3731.6,61.1,0.0293,0.0000,0.0063,2,0,release 2.0 settings at commit f85bd09 with ASAP7 clock leaves driven by BUFx2: sign-off power 13.18 mW against 13.55
recovery_pad3_seed1,asap7,global_route,2,23173,3731.0,61.1,0.0277,0.0000,0.0059,1,,"release 2.0 settings at commit f85bd09 but the ASAP7 bank band padded by three sites, global placement seed 1"
recovery_pad3_seed2,asap7,global_route,2,23155,3732.1,61.1,0.0273,0.0000,0.0063,2,,"release 2.0 settings at commit f85bd09 but the ASAP7 bank band padded by three sites, global placement seed 2"
recovery_pad3_seed3,asap7,global_route,2,23183,3730.4,61.1,0.0289,0.0000,0.0067,1,,"release 2.0 settings at commit f85bd09 but the ASAP7 bank band padded by three sites, global placement seed 3"
recovery_leaf_seed2,asap7,global_route,2,23287,3732.0,61.1,0.0432,0.0000,0.0080,5,,"release 2.0 settings with ASAP7 clock leaves of BUFx2, global placement seed 2"
recovery_leaf_seed3,asap7,global_route,2,23065,3719.5,60.9,0.0481,0.0000,0.0058,3,,"release 2.0 settings with ASAP7 clock leaves of BUFx2, global placement seed 3"
r20_7cfce2e,asap7,final,2,23219,3731.6,61.1,0.0293,0.0000,0.0063,2,0,"ASAP7 layout at commit 7cfce2e, with a hold margin of 5 ps: SIGNOFF PASS with --record (a run r20-asap7 whose report a later run replaced); flow's extracted timing"
recovery_x10,asap7,final,2,23650,3760.3,61.6,0.0275,0.0000,0.0102,4,0,release 2.0 settings at commit 7cfce2e with the ASAP7 hold margin back at 10 ps
recovery_final_seed2,asap7,global_route,2,23364,3737.9,61.2,0.0503,0.0000,0.0102,3,,"release 2.0 settings at commit 6a79979, global placement seed 2"
recovery_final_seed3,asap7,global_route,2,23379,3732.0,61.1,-0.0016,-0.0016,0.0099,1,,"release 2.0 settings at commit 6a79979, global placement seed 3"
r20_6a79979,asap7,final,2,23650,3760.3,61.6,0.0275,0.0000,0.0102,4,0,"ASAP7 layout at commit 6a79979, before the scan order by clock leaf: SIGNOFF PASS with --record (a run r20-asap7 whose report a later run replaced); flow's extracted timing"
release_candidate_096e615,asap7,final,2,23650,3760.3,61.6,0.0275,0.0000,0.0102,4,0,"make release in a clean clone at 096e615, before the ASAP7 scan order by clock leaf: SIGNOFF PASS with --release on both levels; lock, goals and record checks pass; own checks pass; 1398 s"
release_candidate_096e615,sg13g2,final,2,33258,567794.7,61.7,0.2607,0.0000,0.0588,0,0,"make release in a clean clone at 096e615, before the ASAP7 scan order by clock leaf: SIGNOFF PASS with --release on both levels; lock, goals and record checks pass; own checks pass; 1398 s"
recovery_x11,asap7,final,2,23194,3730.2,61.1,0.0459,0.0000,0.0103,3,0,"release 2.0 settings at commit fa8868a with each scan chain reordered by clock leaf after the tree: hold buffers 1,013 to 559"
recovery_x11,sg13g2,final,2,33234,567798.3,61.7,0.3647,0.0000,0.0594,4,0,release 2.0 settings at commit fa8868a with each scan chain reordered by clock leaf after the tree: four edges over capacity against none (not adopted on SG13G2)
recovery_scan_seed2,asap7,global_route,2,23032,3708.0,60.7,0.0264,0.0000,0.0104,5,,"release 2.0 settings at commit 6610d9c, global placement seed 2"
recovery_scan_seed3,asap7,global_route,2,23056,3714.4,60.9,0.0291,0.0000,0.0100,5,,"release 2.0 settings at commit 6610d9c, global placement seed 3"
r20,asap7,final,2,23194,3730.2,61.1,0.0459,0.0000,0.0103,3,0,release 2.0 ASAP7 layout at commit 6610d9c: SIGNOFF PASS with --record (run r20-asap7); flow's extracted timing
release_2_0,asap7,final,2,23194,3730.2,61.1,0.0459,0.0000,0.0103,3,0,"make release in a clean clone at ba62be6: SIGNOFF PASS with --release on both levels; lock, goals and record checks pass; own checks pass; 1382 s"
release_2_0,sg13g2,final,2,33258,567794.7,61.7,0.2607,0.0000,0.0588,0,0,"make release in a clean clone at ba62be6: SIGNOFF PASS with --release on both levels; lock, goals and record checks pass; own checks pass; 1382 s"
budget_r20_800,asap7,final,2,23194,3730.2,61.1,-0.0342,-0.4623,0.0110,3,0,"release 2.0 ASAP7 layout (run r20-asap7) timed with the grade's constraints at 800 ps: sign-off's setup and hold (run budget-r20-fast, --only slack,clocks,sdc,constrained); 30 endpoints miss, all in the learner"
grade_flow_alone,asap7_fast,final,2,23588,3755.6,61.5,0.0268,0.0000,0.0100,15,0,"1.25 GHz grade, the flow alone at 800 ps (attempt 1): sign-off run fast1 setup +33.7 ps, hold +9.9 ps, 14.73 mW, utilization 61.1% by the target's formula; SLVT 9.0%; bench vectors open on the locked case ranges"
ties_plan13,sg13g2,final,2,33049,566125.5,61.5,-0.4409,,0.0727,,,"tie groups at 13 um a pin of tree at global placement, no later split: 708 ties, 10 tie nets over 15 um a pin (copy at 4 threads)"
ties_plan12,sg13g2,final,2,32972,563668.8,61.3,0.1236,,0.0515,,,"tie groups at 12 um a pin, no later split: 774 ties, 11 tie nets over (copy at 4 threads)"
ties_plan11_5,sg13g2,final,2,33493,569416.8,61.9,0.3909,0.0000,0.0494,5,0,"tie groups at 11.5 um a pin, no later split: 820 ties, 11 tie nets over (copy at 4 threads)"
ties_split_after,sg13g2,final,2,33523,569656.3,61.9,0.2988,0.0000,0.0515,,0,"split after the clock tree stage's legalization, up to three passes: 835 ties, none over (copy at 4 threads)"
ties_keep_single,sg13g2,final,2,33343,567549.8,61.7,0.3255,0.0000,0.0517,3,0,"split before legalization, nets of one load left alone: 835 ties, 1 over (21.5 um on 1 pin) (copy at 4 threads)"
ties_seed2,sg13g2,final,2,33605,571374.5,62.1,0.3598,0.0000,0.0748,2,0,"ties-sg13g2 settings, global placement seed 2: 839 ties, 2 over (36.8 and 32.8 um on 2 pins) (copy at 4 threads)"
ties-sg13g2,sg13g2,final,2,33362,567551.6,61.7,0.3000,0.0000,0.0531,3,0,"tie wire bound: 835 ties, none over; sign-off placement, routing, slack, electrical, power pass (61.70%, +0.271 ns, +0.052 ns, 61.91 mW), goals error on the three bench goals (copy at 4 threads)"
margins_asap7,asap7,final,2,23094,3722.7,61.0,0.0462,0.0000,0.0080,0,0,"repair margins from the measured gap: routed setup 26.8 ps, hold 8 ps (was 25 and 10)"
margins_fast,asap7_fast,final,2,23483,3748.9,61.4,0.0264,0.0000,0.0089,10,0,"1.25 GHz grade with the repair margins from the measured gap: routed setup 0 ps, hold 8 ps"
ties_margins_sg13g2,sg13g2,final,2,33204,566036.6,61.5,0.2238,0.0000,0.0530,3,0,"tie wire bound of 15 um a pin and routed setup margin 0.5 ns: 835 ties, check-ties passes (longest 107.5 um, 14.4 um a pin)"
r21,asap7,final,2,23168,3719.0,60.9,0.0273,0.0000,0.0113,1,0,"release 2.1 ASAP7 layout: grid stacks, margins from the measured gap, scan_en tree repaired; SIGNOFF PASS with --record (run r21-asap7): 60.93%, +33.0 ps, hold +11.8 ps, 13.14 mW"
r21,asap7_fast,final,2,23576,3754.3,61.5,0.0273,0.0000,0.0101,3,0,"release 2.1 grade at 800 ps: SIGNOFF OPEN with --record (run r21-asap7_fast) on the locked vectors cases only: 61.50%, +33.0 ps, hold +9.0 ps, 14.77 mW"
r21,sg13g2,final,2,33141,565539.4,61.5,0.2514,0.0000,0.0516,1,0,"release 2.1 SG13G2 layout: tie wire bound, margins from the measured gap; SIGNOFF PASS with --record (run r21-sg13g2): 61.49%, +0.221 ns, hold +0.053 ns, 61.75 mW; check-ties passes"
r21_seed3,asap7,global_route,2,23077,3702.2,60.7,0.0265,0.0000,0.0103,0,,"release 2.1 settings, global placement seed 3"
r21_seed3,asap7_fast,global_route,2,23553,3757.1,61.5,0.0232,0.0000,0.0102,2,,"release 2.1 settings, global placement seed 3"
r21_seed2,sg13g2,global_route,2,33302,567869.1,61.7,0.1263,0.0000,0.0687,1,,"release 2.1 settings, global placement seed 2"
r21_seed3,sg13g2,global_route,2,33152,570971.7,62.1,-0.0195,-0.0195,0.0556,0,,"release 2.1 settings, global placement seed 3"
r21_seed2,asap7,global_route,2,,,,,,,0,,"release 2.1 settings, global placement seed 2 (build not kept: edges over the adjusted capacity only)"
r21_seed2,asap7_fast,global_route,2,,,,,,,0,,"release 2.1 settings, global placement seed 2 (build not kept: edges over the adjusted capacity only)"
release_2_1,asap7,final,2,23168,3719.0,60.9,0.0273,0.0000,0.0113,1,0,"make release in a clean clone at 04321f5: SIGNOFF PASS with --release on the released levels, SIGNOFF OPEN on the grade (locked vectors cases); record checks pass; own checks pass; 3149 s"
release_2_1,asap7_fast,final,2,23576,3754.3,61.5,0.0273,0.0000,0.0101,3,0,"make release in a clean clone at 04321f5: SIGNOFF PASS with --release on the released levels, SIGNOFF OPEN on the grade (locked vectors cases); record checks pass; own checks pass; 3149 s"
release_2_1,sg13g2,final,2,33141,565539.4,61.5,0.2514,0.0000,0.0516,1,0,"make release in a clean clone at 04321f5: SIGNOFF PASS with --release on the released levels, SIGNOFF OPEN on the grade (locked vectors cases); record checks pass; own checks pass; 3149 s"
h12,asap7,final,2,23220,3722.8,61.0,0.0273,0.0000,0.0121,1,0,"routed hold margin 12 ps: sign-off (run h12-asap7, timing, layout and power only) hold +12.1 ps, setup +33.0 ps, 13.15 mW"
h12,asap7_fast,final,2,23656,3760.3,61.6,0.0273,0.0000,0.0122,3,0,"routed hold margin 12 ps: sign-off (run h12-fast, timing, layout and power only) hold +11.6 ps, setup +33.0 ps, 14.79 mW"
r22,asap7,final,2,23220,3722.8,61.0,0.0273,0.0000,0.0121,1,0,"release 2.2 ASAP7 layout: routed hold margin 12 ps; SIGNOFF PASS with --record (run r22-asap7): 60.99%, +33.0 ps, hold +12.1 ps, 13.15 mW"
r22,asap7_fast,final,2,23656,3760.3,61.6,0.0273,0.0000,0.0122,3,0,"release 2.2 grade at 800 ps: routed hold margin 12 ps, cases from edge 18,000, bench of twelve runs; SIGNOFF PASS with --record (run r22-asap7_fast): 61.60%, +33.0 ps, hold +11.6 ps, 14.79 mW"
r22,sg13g2,final,2,33141,565539.4,61.5,0.2514,0.0000,0.0516,1,0,"release 2.2 SG13G2 layout (release 2.1's): SIGNOFF PASS with --record (run r22-sg13g2) on the bench of twelve runs: 61.49%, +0.221 ns, hold +0.053 ns, 61.75 mW"
r23,asap7,final,2,23448,3729.2,61.1,0.0275,0.0000,0.0126,0,0,"release 2.3 ASAP7 layout: eleven spare groups, hold repair with the kit's hold buffer; SIGNOFF PASS with --record (run r23-asap7): 61.09%, +32.0 ps, hold +12.0 ps, 13.11 mW; global route seeds 2 and 3: 2, 0 edges"
r23,asap7_fast,final,2,23912,3770.7,61.8,0.0224,0.0000,0.0120,0,0,"release 2.3 grade at 800 ps: eleven spare groups, hold repair with the kit's hold buffer; SIGNOFF PASS with --record (run r23-asap7_fast): 61.77%, +29.4 ps, hold +11.6 ps, 14.70 mW; global route seeds 2 and 3: 1, 1 edges"
r23,sg13g2,final,2,33418,569542.0,61.9,0.2698,0.0000,0.0615,9,0,"release 2.3 SG13G2 layout: eleven spare groups with diodes; SIGNOFF PASS with --record (run r23-sg13g2): 61.92%, +0.239 ns, hold +0.062 ns, 62.61 mW; global route seeds 2 and 3: 3, 4 edges"
r24,asap7_sat_hold,final,2,23448,3729.2,61.1,0.0275,0.0000,0.0126,0,0,"SAT_HOLD ECO in metal on release 2.3's ASAP7 layout: 6 spare cells of the sample_regs group, 19 nets routed again, no cell added, removed, moved or resized; SIGNOFF PASS with --record (run r24-asap7_sat_hold): +31.8 ps, hold +12.0 ps, 61.09%, 13.11 mW"
r24,asap7_fast_sat_hold,final,2,23912,3770.7,61.8,0.0225,0.0000,0.0120,0,0,"SAT_HOLD ECO in metal on release 2.3's grade layout: 8 spare cells of the sample_regs group, 23 nets routed again, no cell added, removed, moved or resized; SIGNOFF PASS with --record (run r24-asap7_fast_sat_hold): +29.4 ps, hold +11.6 ps, 61.77%, 14.70 mW"
r24,sg13g2_sat_hold,final,2,33418,569542.0,61.9,-0.0188,-0.0188,0.0627,0,0,"SAT_HOLD ECO in metal on release 2.3's SG13G2 layout: 10 spare cells of five groups, 31 nets routed again, no cell added, removed, moved or resized; SIGNOFF OPEN with --record (run r24-sg13g2_sat_hold): setup -0.014 ns at the fetch register of bit 3, hold +0.064 ns, 61.92%, 62.63 mW"
r30,asap7,final,2,23401,3722.2,61.0,0.0336,0.0000,0.0123,0,0,"release 3.0 ASAP7 layout: SAT_HOLD in the RTL, coefficient read lane by lane, hold buffer reserved for hold repair; SIGNOFF PASS with --record (run r30-asap7): 60.98%, +40.5 ps, hold +12.0 ps, 13.12 mW; global route seeds 2, 3, 4: 0, 0, 0 edges"
r30,asap7_fast,final,2,24094,3783.1,62.0,0.0247,0.0000,0.0128,0,0,"release 3.0 grade at 800 ps: as ASAP7; SIGNOFF PASS with --record (run r30-asap7_fast): 61.97%, +29.9 ps, hold +12.5 ps, 14.82 mW; global route seeds 2, 3, 4: 1, 0, 0 edges"
r30,sg13g2,final,2,33298,569084.7,61.9,0.3244,0.0000,0.0650,0,0,"release 3.0 SG13G2 layout: SAT_HOLD in the RTL, coefficient read lane by lane, sample-side spare group at 0.57 and 0.35 of the bank band, stacks thinned in the bank and accumulator bands; SIGNOFF PASS with --record (run r30-sg13g2): 61.87%, +0.294 ns, hold +0.075 ns, 62.34 mW, IHP extra rules run with no marker; global route seeds 2, 3, 4: 0, 1, 0 edges"
r30-A3,sg13g2,global_route,2,32869,563999.0,61.3,0.1270,0.0000,0.0302,0,,"SG13G2 congestion variant: sample_regs group at 0.57 and 0.50 of the bank band and channels of three rows; global route edges over the adjusted capacity on seeds 1 to 4: 0, 2, 0, 1"
r30-B,sg13g2,global_route,2,33204,567355.6,61.7,0.1164,0.0000,0.0556,0,,"SG13G2 congestion variant: grid stacks under every other strap pair in the bank and accumulator bands (taken); global route edges over the adjusted capacity on seeds 1 to 4: 0, 0, 1, 0"
r30-C,sg13g2,global_route,2,32951,564933.4,61.4,0.1051,0.0000,0.0530,0,,"SG13G2 congestion variant: thinned stacks and channels of three rows; global route edges over the adjusted capacity on seeds 1 to 4: 0, 1, 0, 0"
r30-D,sg13g2,global_route,2,33261,569721.6,61.9,0.0798,0.0000,0.0457,0,,"SG13G2 congestion variant: thinned stacks and the sample_regs group at 0.57 and 0.50; global route edges over the adjusted capacity on seeds 1 to 4: 0, 0, 1, 0"
r31-T2,sg13g2,final,2,33628,570839.3,62.1,0.3304,0.0000,0.0516,1,0,"release 3.1 trial on the new RTL: synthesis aimed at area; 62.06%, dropped"
r31-T3,sg13g2,global_route,2,33405,568375.3,61.8,0.1640,0.0000,0.0671,0,,"release 3.1 trial: clock leaves aimed at 115 ps of slew; 1,373 clock buffers against 1,276, dropped"
r31-T4,sg13g2,final,2,34268,576556.4,62.7,0.2222,0.0000,0.0790,0,0,"release 3.1 trial: clock leaves driven by sg13g2_buf_1; 1,955 clock buffers, dropped"
r31-T5,sg13g2,final,2,33468,571240.3,62.1,0.2917,0.0000,0.0768,0,0,"release 3.1 trial: tree skew bound 0.03 of the period; the same tree and figures as the first layout (62.11%), dropped"
r31-T6,sg13g2,final,2,33393,569507.5,61.9,0.1166,0.0000,0.0768,0,0,"release 3.1 trial: routed repair with the vias' resistance from the LEF and 0.25 ns setup margin; gap to sign-off still 0.39 ns, sign-off +0.120 ns, dropped"
r31-T7,sg13g2,final,2,33399,570075.4,62.0,0.2340,0.0000,0.0768,0,0,"release 3.1 trial: routed repair on the nominal rules with 0.4 ns setup margin, below the measured need of 0.5 ns; dropped"
r31-E,sg13g2,final,2,33394,569581.9,61.9,0.2031,0.0000,0.0768,0,0,"release 3.1 trial: routed repair on the rules with the slow corner's capacitance scale, margins 0.2 and 0.03 ns; sign-off setup +0.224 ns, hold +0.0765 ns; its gaps to sign-off set the margins (0.054 setup, 0.036 hold)"
r31-A,asap7,final,2,23442,3732.0,61.1,0.0296,0.0000,0.0120,0,0,"release 3.1 first layout: the held-write mend through release 3.0's flow; sign-off without --record (run so1-asap7): 61.14% with taps, +36.7 ps, hold +11.6 ps"
r31-A,asap7_fast,final,2,24183,3790.6,62.1,0.0214,0.0000,0.0130,0,0,"release 3.1 first layout of the grade: sign-off without --record (run so1-asap7_fast) failed the goal at 62.09% with taps; 413 clock buffers for 316 scan enable buffers"
r31-A,sg13g2,final,2,33468,571240.3,62.1,0.2917,0.0000,0.0768,0,0,"release 3.1 first SG13G2 layout: sign-off without --record (run so1-sg13g2) failed the goal at 62.105%; +0.263 ns, hold +0.0765 ns"
r31,asap7,final,2,23404,3730.8,61.1,0.0287,0.0000,0.0120,0,0,"release 3.1 ASAP7 layout: held-write mend, scan enable leaves of 32 loads; SIGNOFF PASS with --record (run r31-asap7): 61.12%, +35.6 ps, hold +10.7 ps, 13.08 mW; global route seeds 2, 3, 4: 0, 0, 0 edges"
r31,asap7_fast,final,2,23909,3763.0,61.6,0.0272,0.0000,0.0122,0,0,"release 3.1 grade at 800 ps: as ASAP7; SIGNOFF PASS with --record (run r31-asap7_fast): 61.64%, +31.8 ps, hold +11.1 ps, 14.71 mW; global route seeds 2, 3, 4: 0, 0, 0 edges"
r31,sg13g2,final,2,33397,569667.2,61.9,0.2272,0.0000,0.0768,0,0,"release 3.1 SG13G2 layout: held-write mend, routed repair on the slow corner's capacitance scale with 0.2 and 0.04 ns margins; SIGNOFF PASS with --record (run r31-sg13g2): 61.93%, +0.228 ns, hold +0.077 ns, 63.80 mW, IHP extra rules run with no marker; global route seeds 2, 3, 4: 0, 0, 0 edges"
r31b,sg13g2,final,2,33256,567430.0,61.7,0.2174,0.0000,0.0753,0,0,"release 3.1 SG13G2 layout after the first release run: sample-side spare group at 0.175 and 0.78 of the bank band, ties still over their bound after the tree stage placed against their loads; SIGNOFF PASS with --record (run r31b-sg13g2): 61.69%, +0.232 ns, hold +0.075 ns, 62.09 mW, IHP extra rules run with no marker; control reach 103.3 um, tie wire at most 14.4 um a pin; global route seeds 2, 3, 4: 0, 0, 0 edges"
