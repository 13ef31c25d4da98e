run,level,stage,wns_ps,tns_ns,hold_endpoints,overflow,drc,area_um2,note
slice_synth,mce_slice,synthesis,-216,-228,,,,7955,first counts 65799 then 63130 cells; array multipliers; unplaced netlist
slice_synth,mce_slice,synthesis,-107,-60,,,,8045,Booth multipliers; 64423 cells; unplaced netlist
top_synth,mce_top,synthesis,,,,,,10669,first count 85042 cells
top_synth,mce_top,synthesis,,,,,,7834,CORDIC shared; 61739 cells
slice_place_1,mce_slice,placement,-344.5,-631.3,357,0,,10549,area from the global placement; array multipliers; no setup repair; 50.00% start utilisation
slice_place_2,mce_slice,placement,-156.8,-364.3,362,65,,10444,area from the global placement; Booth multipliers; setup repair after global placement; 51.04%
slice_place_3,mce_slice,placement,-118.2,-4.3,408,,,7313,repipelined RTL 52551 cells; pins off the east edge; 50.83%
slice_place_4,mce_slice,placement,-22.7,-0.19,389,,,7489,pins on the east edge; 50.83% start utilisation; 198.61 x 142.29 core
slice_place_5,mce_slice,placement,-2.0,-0.004,393,0,,6492,current RTL 43821 cells; 51.00% start utilisation; 191.43 x 140.13 core
top_place,mce_top,global placement,,,,,,,strips of 8 um: global placement diverged in a strip region (GPL-0307)
top_place,mce_top,detailed placement,,,,,,,852 long-wire buffers over the slices could not be legalized (DPL-0034)
top_place,mce_top,placement,-680.0,-382.6,118,,,8765,run 5; two CORDIC steps a cycle in the RTL; 21 strip registers out of region before DPO was turned off
top_place,mce_top,placement,-181.0,-21.5,103,,,11118,70444 cells; pass-through hop repeaters legalized off the slices
top_place,mce_top,placement,-44.3,-2.5,129,1060,,11102,final; pass-through pins and strip registers level with the row channel (64 um pin band)
top_place,mce_top,placement,-70.9,-0.87,111,1596,,,pass-through pin band widened to 112 um; dropped
slice_route,mce_slice,clock tree,-1.67,-0.002,0,,,,6984 hold buffers (mostly scan); SRAM clocks on the register tree; placement parasitics
slice_route,mce_slice,global route,-81.3,-5.05,1386,0,,,repair after global routing; gated clock branches late on global-route parasitics
slice_route,mce_slice,detailed route,,,,,0,,55 min on 8 threads
slice_route,mce_slice,sign-off,-144.5,-13.83,0,,0,7699,extracted; 390 setup endpoints (port inputs behind hold chains); 59 slew and 60 clock-slew pins over
top_route,mce_top,clock tree,-131.8,-32.1,5699,,,,slices as macro sinks; register groups 200 ps apart; hold -200 ps unrepaired
top_route,mce_top,global route,-141.1,-40.8,,2313,,,overflow in the pass-through bands (M6 1613); setup repair limited to 400 iterations
top_route,mce_top,detailed route,,,,,11009,,capped at two iterations
top_route,mce_top,sign-off (partial),-129.5,-37.31,1998,,11009,,extracted; hold -246.3 ps on slice result ports; 192 slew pins over
top_route_2,mce_top,global route,-162.1,-57.0,,657,,,first placement with the band over the north slices; no tree; port buffers pushed into the margins by the strip regions
top_route_2,mce_top,placement,-70.3,-7.83,,,,,register regions narrowed to the outer 4.5 um of the strips; port buffers beside their pins
top_route_2,mce_top,clock tree,-104.0,-23.1,,,,,288 far-sink buffers; groups balanced to 669-711 ps; repair limited to 400 iterations; hold -74.6 ps
top_route_2,mce_top,global route,-139.1,-34.9,,0,,,setup repair 400 iterations on global-route parasitics; hold -132.3 ps
top_route_2,mce_top,detailed route,,,,,1942,,stalled at the output buffer memories' pin edge; stopped in iteration 21 without a database
slice_route_2,mce_slice,clock tree,-21.1,-0.029,,,,,r2: 54 far-sink buffers; hold +7.7 ps after repair (6815 hold buffers)
slice_route_2,mce_slice,global route,-146.0,-7.93,,0,,,r2: setup-only repair on global-route parasitics
slice_route_2,mce_slice,detailed route,-79.8,-2.24,,,0,,r2: extracted (flow session); hold -79.2 ps; 38 min
slice_route_2,mce_slice,clock tree,-15.8,-0.054,,,,,r3: groups balanced (333-423 to 413-458 ps); hold +4.4 ps
slice_route_2,mce_slice,detailed route,-113.2,-2.35,,,0,,r3: extracted (flow session); hold -112.0 ps; macro-tree nets slower than estimated
slice_route_2,mce_slice,ECO,-93.7,-2.36,,,,,groups balanced again on extracted parasitics (525 pad cells); repair 300 iterations; hold +5.0 ps before routing again
slice_route_2,mce_slice,sign-off,-133.2,-12.58,420,0,0,,ECO database routed again; hold -156.3 ps at SS; 188 slew pins; clock-pin slew passes; port skew 74.7 ps
slice_route_3,mce_slice,clock tree,-34.5,-0.52,,,,,r4: clock wires cut to 30 um spans (63 repeaters); groups 524-575 ps; hold -0.3 ps; placement estimate
slice_route_3,mce_slice,detailed route,-107.2,-3.42,,,0,,r4: extracted (flow session); hold -91.6 ps; clock nets between SRAM channels detour round the memories
slice_route_3,mce_slice,clock tree,-105,,4245,,,,r5: balance and repair on global-route parasitics; hold repair at -20.4 ns TNS after 2460 iterations; stopped
slice_route_3,mce_slice,ECO,-73.0,-2.00,,,,,r4: groups balanced again on extracted parasitics; hold +5.0 ps before routing again
top_route_3,mce_top,clock tree,-74.8,-9.13,,,,,memories mid-spine; slice latency 574 ps; groups 914-956 ps; hold -117.0 ps; placement estimate
top_route_3,mce_top,global route,-250.7,-53.9,,0,,,27 min; 400 repair iterations; -857.9 ps after the incremental route ended with congestion
top_route_3,mce_top,detailed route,,,,,4684,,three iterations only (33730 / 5917 / 4684); 3218 in the row channel
top_route_3,mce_top,sign-off,-942.4,-45.31,2295,,4212,12519,two --only parts; hold -246.3 ps; port skew 142.7 ps; IR 6.7%; LVS 195 shorts; flat through slice ports hold -29.9 ps
slice_clock_gates,mce_slice,global route,-197.9,-30.7,,,,,stock tree; groups 556-692 ps on global-route parasitics; hold -61.3 ps; no repair
slice_clock_gates,mce_slice,global route,-175.9,-24.6,,,,,clock gates lifted above the SRAM row; groups 611-662 ps; hold -12.7 ps; no repair
top_channel,mce_top,clock tree,-181.1,-59.7,,,,,row channel rows cut; slice global-route views; groups 396-1267 ps before balance; hold -225.6 ps
top_channel,mce_top,global route,-195.9,-75.2,,0,,,no overflow after 9 rounds (third pass 30); hold -390.1 ps; detailed route not started
slice_route_3,mce_slice,detailed route,-121.2,,,,0,,rebuilt from the committed files at 8 threads: extracted (flow session); hold -91.5 ps
slice_route_3,mce_slice,ECO,-83.7,,,,,,rebuilt: hold +5.0 ps before routing again
slice_route_3,mce_slice,sign-off,-119.9,-5.10,4,0,0,7659,rebuilt: full run recorded; hold -10.7 ps SS and -27.3 ps FF; 56 slew pins; port skew 48.6 ps
slice_memory_pocket,mce_slice,global route,-263.6,-17.0,,,,,dp: placement blockage behind u_acc_q; control moved east; hold -42.3 ps; no repair
slice_memory_pocket,mce_slice,global route,-151.4,-12.6,,,,,dpc: blockage and u_apply control held above the row during global placement; hold -21.1 ps; no repair
top_channel,mce_top,clock tree,-103.3,-38.3,,,,,committed views and latency 618 ps; groups 417-991 ps before balance; hold -233.3 ps; 89 hold buffers unplaced (DPL-0036); stopped
slice_clock_gates,mce_slice,detailed route,-76.9,-3.13,,,0,,g: gates lifted; whole flow; extracted (flow session); hold -21.4 ps (stock base -121.2 / -91.5)
slice_clock_gates,mce_slice,ECO,-62.7,,,,,,geco: groups balanced on extracted parasitics; hold +5.0 ps before routing again (stock -83.7); routing not finished
top_route_4,mce_top,clock tree,-115.0,-9.24,,,,,base: clock buffers kept from repair; hold -172.7 ps with 2441 hold buffers (-276.6 ps with 6817 when repair had swapped one branch to SLVT)
top_route_4,mce_top,clock tree,,,,,,,h: a hold repair of its own after the tree met hold on the estimate with 11108 more buffers; 679 found no site (DPL-0036); stopped
top_route_4,mce_top,clock tree,,,,,,,pc: plain row channel with clock buffers kept; hold -221.8 ps at u_passthrough.stage_data[400] after 7313 buffers; stopped
top_route_4,mce_top,global route,-291.8,-34.1,,0,,,base: overflow cleared in 24 of 30 rounds; hold -200.1 ps on the estimate
top_route_4,mce_top,sign-off,-189.9,-22.98,2183,,173,12356,base: full run; hold -178.7 ps; 1988 router markers and all DRC in one row-channel box (pass-through repeaters); LVS 14 shorts; IR 6.73%
slice_clock_gates,mce_slice,sign-off,-108.0,-3.75,32,,,,geco routed after its ECO (timing checks only); hold -63.8 ps; 139 slew pins; port skew 51.8 ps
top_route_5,mce_top,synthesis,,,,,,10648,70929 cells; register arrays mapped one register a word; rtl check passes on the floorplan netlist (--only rtl)
top_route_5,mce_top,placement,-10.45,-0.01,,,,,271 crossing nets kept; 836 repeaters over slices padded; densest row-channel window 42% (fourth pass 63%)
top_route_5,mce_top,clock tree,-82.7,-7.56,,,,,48 groups balanced to 947.5-988.5 ps; hold -137.8 ps with 1604 buffers
top_route_5,mce_top,global route,-265.1,-22.2,,0,,,overflow cleared in 18 of 30 rounds; hold -149.6 ps; a first route with the crossing nets kept read -182.3 ps (428 ps of wire on M2)
top_route_5,mce_top,detailed route,,,,,1,,converged from 29210 to 1 violation in 78.5 min on 12 threads
top_route_5,mce_top,sign-off,-123.9,-13.28,2138,,0,11983,full run; hold -156.4 ps; port skew 106.4 ps; slew 136 pins; LVS trace and DRC pass; IR 6.66%; first run FAIL only on the stale DRC row; second run OPEN with the same figures
top_route_5,mce_top,eco trial,-103.4,,,,,,on the fourth-pass database: hold -60.6 ps with 902 delay-cell buffers; incremental global route unfinished after 30 min
top_route_5,mce_top,ir trial,,,,,,,fourth-pass copy with M6-M9 straps widened: 4.31% VDD and 4.50% VSS (as built 6.73%)
top_eco,mce_top,eco estimate,-23.0,-0.18,,,,,fifth-pass database repaired on its extraction; smooth_q clocked 90 ps earlier; hold -18.0 ps at the ECO's estimate (new nets without wires)
top_eco,mce_top,global route,-178.7,-49.68,,0,,,whole top routed again after the ECO; hold -13.6 ps at the global-route estimate
top_eco,mce_top,sign-off,-162.6,-39.54,22,,0,12488,full run OPEN; hold -4.1 ps SS; -9.2 ps FF; port skew 98.7 ps; slew 110 pins; two router markers; LVS trace and DRC pass; IR 6.68%
top_eco,mce_top,clock derate,-42.9,-1.77,,,,,fifth-pass database with the clock paths' derate set to 1.0 (as constrained -123.9 ps); diagnosis only
top_route_6,mce_top,clock tree,-63.0,-3.94,,,,,fifth-pass placement; slices on a clock branch of their own and one shared trunk; target 824.4 ps (952.3); hold -101.4 ps at the placement estimate
top_route_6,mce_top,global route,-119.7,-14.37,,0,,,estimate after repair; hold -131.8 ps
top_route_6,mce_top,detailed route,,,,,1,,converged in 81.8 min on 11 threads; the M4 spacing at the output buffer memory's edge
top_route_6,mce_top,sign-off partial,-118.7,-6.73,1954,,,,--only slack clocks electrical; hold -125.5 ps SS and -117.6 ps FF; port skew 96.4 ps; slew 121 pins
top_route_6,mce_top,clock derate,-60.7,-1.33,,,,,clock paths' derate set to 1.0 (as constrained -118.7 ps); hold -74.0 ps; diagnosis only
top_route_6,mce_top,eco estimate,-62.3,-0.41,,,,,first port-skew step (247 clock pins moved); hold +2.9 ps at the ECO's estimate
top_route_6,mce_top,eco global route,-158.1,-29.81,,0,,,first port-skew step; hold -156.2 ps from moved clock pins on far-off nets; stopped in detailed routing
top_route_6,mce_top,eco estimate,-62.3,-0.67,,,,,second port-skew step (17 clock pins moved; 1444 pad cells); hold -10.8 ps at the ECO's estimate
top_route_6,mce_top,eco global route,-335.7,-83.95,,0,,,second port-skew step; hold -29.8 ps; hold repair's delay cells read without wires by the ECO; stopped before detailed routing
top_route_6,mce_top,global route closure,,,,,,,port-skew step and hold repair after global routing (variant p7); stopped in the port-skew step on RSZ-3017 and then EST-0104; not in the flow
top_route_7,mce_top,clock tree,-43.4,-3.56,,,,,seventh pass: new power grid; fifth-pass synthesis and macro placement; hold -88.3 ps at the placement estimate
top_route_7,mce_top,global route,-48.1,-9.97,,0,,,estimate after the flow's repair; hold -192.6 ps
top_route_7,mce_top,global route closure,-76.0,-10.26,3148,,,,early clock and port skew (13 moves; 3141 pad cells); stopped in legalisation after hold repair (DPL-0036 on 183 cells)
top_route_7,mce_top,global route closure,-123.7,-14.40,3309,,,,same steps on the sixth pass's tree and grid (variant p8; 15 moves; 2541 pad cells); stopped in legalisation after hold repair (DPL-0036 on 84 cells)
top_route_7,mce_top,global route closure,-70.2,-5.06,2900,,,,second run without the port-skew window round (variant q9; 13 moves; 507 pad cells); hold -45.3 ps; 3766 hold cells; not routed in detail
top_route_7,mce_top,global route closure,,,3148,,,,second run of the whole step (variant q8); legalisation fallback placed 189 cells with a 100 um reach
top_route_7,mce_top,global route closure,-3124.3,-223.10,,,,,whole step (variant q8) after the legalisation fallback's 100 um reach and the incremental route; hold -139.8 ps; stopped in setup repair; the window round is left out since
top_route_7,mce_top,detailed route,,,,,3,,variant q9 (now base); 59.1 min on 11 threads; an M2 short and an M3 spacing at x 294.7 y 155.4 um and the M4 marker at the output buffer memory's edge
top_route_7,mce_top,sign-off,-52.1,-2.17,297,,3,,full --record on base: SIGNOFF FAIL (DRC M9.W.5 on 37 M9 straps; LVS short); hold -48.6 ps FF; port skew 135.6 ps; slew 151 pins; IR 2.51 / 2.96%
top_route_7,mce_top,ir,,,,,,,sign-off --only ir on a copy of base with the committed M8 and M9 (flow/grid_mesh.py): 2.52 / 2.85%; worst drop in the edge strips
top_eco_7,mce_top,eco estimate,0.0,0.00,,,,,ECO_REPAIR=1: 138 slew buffers; 189 cells resized; 187 hold cells (LVT); hold -22.3 ps; 2100 nets to route again
top_eco_7,mce_top,eco detailed route,,,,,711,,ECO_REPAIR=1: 12831 then 711 violations; stopped on DRT-1231 in the third iteration
top_eco_7,mce_top,eco detailed route,,,,,422,,ECO_REPAIR=0 (the four marker nets alone): 422 violations after the first iteration (15.2 min) and about 400 late in the second; stopped
top_eco_7,mce_top,eco,,,,,,,make top-eco: the committed M8 and M9 (2.0 um M9 at 8 um) put on the routed base by flow/grid_mesh.py; fill and finish; no wire changed
top_eco_7,mce_top,sign-off,-52.1,-2.15,298,,3,,full --record: SIGNOFF FAIL on LVS (the M2 short) alone; DRC passes; hold -48.8 ps FF; port skew 135.9 ps; slew 151 pins; IR 2.52 / 2.85%; the top's hand-off
top_eco_7,mce_top,flat timing,-121.2,-22.33,,,,,make flat-sta: func slow hold -24.9 ps; through slice ports setup -7.8 ps and hold +15.6 ps; func fast hold -34.1 ps; shift hold -8.3 / -17.9 ps
slice_eco_vt,mce_slice,eco,-115.8,-2.31,,,,,make slice-eco-vt: 700 cells to SLVT in four setup rounds and 135 slower in four hold rounds on the third pass's ECO database; no wire changed; SLVT 15.2 to 16.4%; flow extraction
slice_eco_vt,mce_slice,sign-off,-115.8,-2.29,292,0,0,,full --record: setup 74 endpoints (was 171); hold -6.4 ps SS and -27.3 ps FF; 56 slew pins; port skew 48.6 ps; the slice's hand-off
top_eco_8,mce_top,eco estimate,0.0,0.00,,,,,make top-eco-repair on the routed base: 956 RVT delay cells and buffers to LVT; hold repair with LVT delay cells alone (237 cells); hold -9.1 ps; all 92809 signal nets to route again
top_eco_8,mce_top,global route,,,,0,,,whole top on the committed grid (M5 pair at the right edge; flow/grid_mesh.py --whole); 15 rounds; first try with plain buffers allowed in hold repair stopped with 638 congested cells after 20 rounds
top_eco_8,mce_top,detailed route,,,,,1,,70.2 min on 11 threads; 28709 to 1 violation: the M4 spacing at the output buffer memory's edge; the M2 short is gone
top_eco_8,mce_top,sign-off,-113.5,-12.33,76,,,,--only slack clocks electrical ir on eco_repair: pt_in_data inputs now miss setup (strip clocks moved by the new clock routes); hold -22.5 ps FF on scan paths; IR 1.49 / 1.59% passes; port skew 160.2 ps
top_eco_8,mce_top,eco,-66.4,-0.73,,,,,make top-eco-vt: 1669 cells to SLVT in setup rounds (6 taken back); 65 slower in hold rounds (3 taken back); SLVT 19.7 to 21.5%; no wire changed; flow extraction
top_eco_8,mce_top,sign-off,-66.4,-0.73,56,,1,,full --record on eco_vt: SIGNOFF OPEN (no FAIL); LVS DRC and IR (1.54 / 1.77%) pass; hold -3.4 / -13.3 / -22.5 ps on scan paths; port skew 160.2 ps; slew 128 pins; the top's hand-off
top_eco_8,mce_top,flat timing,-117.2,-9.29,,,,,make flat-sta: func slow hold -7.8 ps; through slice ports setup -34.7 ps and hold +25.7 ps; func fast hold -31.1 ps; shift hold -3.4 / -22.5 ps
top_eco_8,mce_top,eco detailed route,,,,,1923,,incremental ECO on eco_vt (variant eco_fix; 590 nets): stopped on DRT-1231 at a scan-enable pin in the first iteration; not adopted
top_eco_9,mce_top,eco estimate,-13.0,-0.03,,,,,make top-eco-fix (variant eco_fix) on the eighth pass's hand-off: 91 slew buffers; 24 cells resized; 179 LVT delay cells; hold +0.05 ps; new nets timed without wires
top_eco_9,mce_top,eco detailed route,,,,,1,,incremental: 2151 nets routed again (295 changed cells' nets and 1561 of the 1566 that flow/edge_pins.py lists); 58.0 min on 11 threads; 14538 to 1 violation (the M4 SRAM-edge marker); earlier tries stopped on DRT-1231
top_eco_9,mce_top,sign-off timing,-187.3,-1.09,2,,1,,--only slack clocks electrical routing on eco_fix: hold FF -2.0 ps; slew 47 pins; port skew 152.9 ps; setup worse through BUFx2 slew buffers on hop nets (wire42355 50.1 fF); not a hand-off
top_eco_9,mce_top,sign-off timing,-103.5,-1.39,1,,1,,--only slack electrical on eco_fix_b (make top-eco-fix without slew repair; setup repair without buffering and buffer removal): hold FF -1.2 ps; slew 119 pins; worst setup a pass-through input behind new delay cells; not a hand-off
top_trunk,mce_top,clock tree,-69.0,,,,,,trunk4: planned trunk; port registers within 25.2/31.3/32.9 ps of mean at SS/TT/FF on the placement estimate (base 114.6/95.2); clock-pin slew TT 42.7 ps
top_trunk,mce_top,global route,-458.8,-32.79,,0,,,trunk4 CTS database routed without repair; hold -245.9 ps (base the same way: -303.3 / -192.7 ps)
rev2_place,mce_slice,placement,1.3,0,,,,,revision 2 slice 195.75 x 139.72 um from revision 1's netlist; start utilisation 52.82%; plain channel 51.27 um above u_buf_0 (miss); pins 421 unmoved
rev2_place,mce_top,floorplan,,,,,,,revision 2 die 475.17 x 291.436 um; margins 2.96 and 3.01 um; row channel 6.02 um; 1431 pins unmoved
rev2_place,mce_top,placement,-400.4,-165.2,,,,,density 0.72 and step 1.02; crossing nets not kept; not finished (detailed placement stopped at session end)
slice_tree,mce_slice,global route,-90.1,,,0,,,new tree on the third pass's placement (frozen RTL): port registers 281.6 ps after the pin at SS (556.2); port skew 15.0 ps (57.1); hold FF -0.3 ps (-87.7)
slice_tree,mce_slice,global route,-152.7,-3.53,,0,,,RTL batch (466d0f2) with the new tree: start utilisation 50.79%; port registers 298.6 ps at SS; port skew 13.0 ps; hold FF -15.5 ps; worst setup u_apply.partial_i
slice_route_4,mce_slice,global route,-152.7,-3.53,,0,,,first build with the flow's ABC script (3f2f9f6); ripple adders in the apply unit
slice_route_4,mce_slice,sign-off,-155.1,-1.30,0,,0,,"first build, threshold swaps on the routed base; sign-off FAIL on the stale clocks row; slew 29 pins"
slice_route_4,mce_slice,global route,-32.3,-0.16,,0,,12790,"delay target 550 ps for ABC (synth_delay.tcl); 42,622 cells synthesized"
slice_route_4,mce_slice,routed,-26.1,-0.06,9,0,0,,"threshold swaps on the routed base (eco_vt), ORFS extraction"
slice_route_4,mce_slice,routed,-54.5,-0.54,,0,0,,timing ECO with the whole slice routed again (eco); not used
slice_route_4,mce_slice,sign-off,-37.6,-0.10,1,0,0,6903,"incremental ECO (eco_fix), hand-off; SIGNOFF OPEN (slack, electrical); hold -8.3 ps FF; slew 33 pins"
top_route_8,mce_top,global route,-139.7,-39.37,,,,10906,first build with the flow's ABC script on the first slice build's views; repair stopped at iteration 456 (u_combine.low_i)
top_route_8,mce_top,placement,31.4,0,,,,9909,"delay target 550 ps; 61,424 cells synthesized; crossing-net drivers no longer dont_touch"
top_route_8,mce_top,global route,0.2,0,0,0,,,after repair; hold +6.6 ps
top_route_8,mce_top,routed,3.2,0,,0,1,,"threshold swaps on the routed base (eco_vt), ORFS extraction, hold -7.1 ps; one M4 marker"
top_route_8,mce_top,sign-off,3.2,0,117,,1,11031,"hand-off (eco_vt from base); SIGNOFF FAIL on IR VSS 2.15%; open hold FF -7.2 ps, shift hold -569.8 ps, slew 214 pins, clocks, routing, levels"
slice_route_5,mce_slice,routed,6.0,0,0,0,,,"late clocks and slew sizing on eco_fix (eco_skew, c64fef2), timing-only sign-off; two late-clock nets unrouted; slew 4 pins"
slice_route_5,mce_slice,sign-off,8.1,0,0,0,0,6909,"eco_skew again (5f6bdfe), hand-off; SIGNOFF PASS; hold +1.6 ps FF; no slew pin over"
top_route_9,mce_top,placement,41.8,0,,,,,"synthesized again from the same RTL (61,418 cells); grid with one more M5 pair inside each spine row edge facing a slice"
top_route_9,mce_top,global route,-0.1,0,0,0,,,after repair; hold +6.8 ps; hold margin 10 ps (20 ps failed legalisation)
top_route_9,mce_top,routed,3.0,0,,0,1,,"threshold swaps on the routed base (eco_vt), ORFS extraction, hold -11.8 ps; one M4 marker"
top_route_9,mce_top,sign-off,,,109,,1,,"eco_vt, setup passing; full run stopped before DRC and levels; hold FF -11.0 ps; clocks port skew 50.8 ps, clock-pin slew 92.5 ps; IR VSS 1.59%"
top_route_9,mce_top,sign-off,-241.4,-32.6,0,,1,,"timing ECO with the resizer's hold repair (eco_fix, 640c092), timing checks only; hold cells at the input wires' start"
top_route_9,mce_top,sign-off,-41.8,-0.21,0,,1,,"timing ECO with hold cells at the endpoints' pins and two clock edits (eco_fix, f302b8b), timing checks only; clocks pass"
top_route_9,mce_top,sign-off,1.5,0,0,,1,11128,"threshold swaps on the ECO (eco_swap), hand-off; SIGNOFF FAIL on IR VSS 2.05%; open slew 332 pins, routing; levels pass"
top_route_10,mce_top,routed,,,,0,1,,"grid ECO: west strip's M6 pairs copied half a pitch higher, 1,721 nets routed again incrementally (eco_grid, 501c2d6); no cell changed; one M4 marker"
top_route_10,mce_top,sign-off,2.4,0,0,,1,11128,"eco_grid, hand-off; SIGNOFF OPEN: IR VSS 1.66% VDD 1.51% pass; hold FF +0.9 ps; open slew 340 pins, routing; levels pass; mutants 29 and 20"
