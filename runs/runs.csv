run,record,stage,wns_ss_ns,tns_ss_ns,hold_ff_ns,overflow,drc,cell_area_um2,utilization_pct,note
place-1,flow_first_placement.rst,3_5 detailed placement,-1.99,-219.0,0.057,,,1017745,52.8,first full placement; scan_en fanout stalled global placement until the scan enable tree
place-2,flow_placement_settings.rst,3_5 detailed placement,-1.63,-14.1,0.049,32373,,1017650,52.8,test controls multicycle in the flow SDC; no sedfxtp; setup repair at placement; global-route trial at 0.45/0.35/0.2/0.1
place-3,flow_bank_channels.rst,3_5 detailed placement,-3.88,-62.2,0.051,,,879510,50.6,accumulator buffers clamped to the channel edges; legalization moved cells up to 214 um
place-4,flow_bank_channels.rst,3_5 detailed placement,-0.602,-3.1,0.050,78,,881171,50.6,buffers mapped into the channels keeping their order; global-route overflow in a trial at 0.45/0.35/0.2/0.1
place-5,flow_bank_channels.rst,3_5 detailed placement,0.036,0.0,0.050,0,,878225,50.6,placer buffer chains on moved nets taken out; global-route trial at 0.2 on met1 to met4
place-6,flow_core_resize.rst,3_4 resize (stopped),,,,,,,45 (planned),core sized from the placed area plus 8%; routability inflation +214%; setup repair stuck at -2.506 ns (flow SDC) with 1252 endpoints
place-7,flow_core_resize.rst,3_5 detailed placement,0.036,0.0,0.050,,,878225,50.6,plan's core again after place-6; repeats place-5 exactly at 8 threads
cts-1,flow_clock_tree.rst,4 clock tree,-0.23,-2.80,-0.02,,,955414,51.8,builder without delay buffers; gated branches and aclk balanced by 2770 padding buffers; insertion 8.26 ns at ss against 3.5; clk skew 4.43 ns (flops 1.72)
place-8,flow_scan_chains.rst,3_5 detailed placement,0.026,0.0,0.050,,,878810,50.6,scan chains stitched after global placement; seven clk chains of 1593 to 1594 flops and one aclk chain of 60; shift simulation passes
cts-2,flow_clock_trunk.rst,4 clock tree,-3.41,-740.4,,,,,,comb trunk; gate copies drive their flops; insertion 4.66 ns; skew 0.32 ns; 7343 clock pins over 150 ps at typical; gate enables unbuffered
cts-3,flow_clock_trunk.rst,4 clock tree,-0.05,-0.16,0.02,,,,,comb trunk; a clkbuf_16 behind each gate copy; repair_design on the enables; insertion 4.63 ns; skew 0.30 ns; 6 clock pins over 150 ps
cts-4,flow_clock_trunk.rst,4 clock tree,-0.13,-0.20,0.04,,,,,a feed buffer for each of six taps; insertion 4.49 ns; skew 0.30 ns; 4203 padding buffers
cts-5,flow_clock_trunk.rst,4 clock tree,-0.08,-0.18,0.04,,,,,cts-4 with each tap padded first; balance target 4.60 ns against 4.35; dropped
route-1,flow_routing.rst,5_1 global route (stopped),,,,,,,,cts-1 tree; stopped in hold repair at global route once the cts-3 tree was ready
logic-1,rtl_freeze.rst,signoff logic checks on cts-4,,,,,,,,structure: 51 unread inputs and 4 constant outputs unlisted; crossings: 10 reset crossings unlisted; rtl: 706 registers not proved and 8 SRAM clock pins behind gate copies
route-2,flow_routing.rst,5_1 global route (failed),,,,58,,,,cts-4 tree; GRT-0116 with six gcells over by one track in bank 0's channel at the platform's 20% layer adjustment
route-3,flow_routing.rst,5_1 global route (failed),-0.133,,0.051,0,,,,15% adjustment on met2 to met4; antenna repair with a 30% ratio margin inserted 3315 diodes and stopped on congestion (GRT-0232)
cts-6,flow_clock_trunk.rst,4 clock tree,-0.09,,0.04,,,,,cts-4 with clkdlybuf4s50 delay cells for most of each padding chain; 3684 padding cells against 4203; dropped
place-9,flow_frozen_placement.rst,3_3 global placement,,,,44026,,,,frozen RTL with the plan's settings; routability inflation +221%; HPWL 8.74 m against 3.87 m (place-8); global route overflowed on every layer
place-10,flow_frozen_placement.rst,3_3 global placement,,,,,,,,frozen RTL without routability-driven placement; HPWL 3.35 m; judged at global placement only
place-11,flow_frozen_placement.rst,3_3 global placement,,,,,,,,frozen RTL with routability inflation bounded at 1.5; inflation +24.8%; HPWL 3.89 m; judged at global placement only
route-4,flow_routing.rst,5_2 detailed route (stopped),-0.72,-4.22,0.045,0,2028,,,cts-4 tree with SRAM pins behind their own gates; 3126 diodes; detailed routing at 2028 violations after ten iterations; stopped
route-4b,flow_routing.rst,6 final,-0.866,-14.85,-0.018,0,2446,940925,52.6,route-4 with detailed routing capped at 8 iterations; first routed GDS; 294 antenna nets
signoff-1,signoff_route4b.rst,signoff run on route-4b,-1.0325,,-0.02456,0,2446,940925,52.6,whole sign-off in both modes; fails routing lvs antenna slack electrical clocks rtl; IR drop 1.54% VDD 1.56% VSS; clock check skew 0.674 ns at ss
signoff-2,signoff_route4b.rst,signoff run on route-4b,-1.0325,,-0.02456,0,2446,940925,52.6,signoff-1 repeated with its misses in the pending list; SIGNOFF OPEN; record passes against runs/signoff.csv
place-12,flow_outline_45.rst,3_5 detailed placement,-0.22,-0.24,,,,830390,43.7,frozen RTL on the 45% outline (6013.58 x 1240 um) with 220 um channels and 80 um gaps; buffers spread by rank per axis; a 25 um bin in a channel at 100%; one clk chain of 1595 flops
place-13,flow_outline_45.rst,3_5 detailed placement,0.00,0.00,,,,830584,43.7,place-12 with the buffers spread in strips at 30% and chains cut by carried flops (1593 or 1594 on clk)
cts-7,flow_clock_budget.rst,4_1 tree (trial on place-12),-0.20,-1.75,0.01,,,,,three taps a half with two repeaters on every feed; SRAM gate between leaves at its two pins loaded with 240 fF; latest unit 5.58 ns; 7989 padding buffers
cts-8,flow_clock_budget.rst,4_1 tree (trial on place-12),-0.20,-1.80,-0.05,,,,,cts-7 with four taps a half; latest unit 5.63 ns; 8641 padding buffers
cts-9,flow_clock_budget.rst,4_1 tree (trial on place-12),-0.06,,0.00,,,,,six taps a half with repeaters every 750 um; SRAM gate above the macro corner with a buffer for each pin; latest unit 4.45 ns; latency 3.89 to 4.70 ns at ss; 4347 padding buffers
cts-10,flow_clock_budget.rst,4_1 tree,-0.13,,0.02,,,,,the flow's tree on place-13: port buffer beside the clk pin and cts-9's trunk; taps at 1.50 to 3.42 ns; register clock pins 4.17 to 4.60 ns at ss; 4319 padding buffers
place-14,flow_adder_mapping.rst,3_5 detailed placement,-0.02,-0.02,,,,768983,44.1,units with slack at ss mapped for area (flow/synth_area.tcl); 89311 cells at synthesis; 98675 placed against 118217; die 5843.38 x 1240 um (aspect 4.71)
route-5,flow_outline_45.rst,5_2 detailed route (stopped),-0.10,-1.17,,0,72992,,,cts-10 on place-13; global routing with no overflow at 15% on met2 to met4 (met1 24% met2 20% met3 16% met4 6% used); 1726 diodes; detailed routing at 106840 then 72992 violations after three iterations; stopped for the smaller netlist of place-14
cts-11,flow_clock_budget.rst,4_1 tree,-0.16,,0.01,,,,,cts-10's settings on place-14 (die 5843 um); latest unit 4.04 ns; 3198 padding buffers
route-6,flow_routing_45.rst,5_2 detailed route (stopped),-0.25,-6.59,,0,743,,,cts-11 on place-14; global routing at 45% 35% 20% 15% on met1 to met4 with no overflow (met1 28% used); 2124 diodes; detailed routing from 53579 to 743 violations by iteration 16 then no progress: met3 and met4 spacing at the SRAM side pins; stopped
place-15,flow_routing_45.rst,3_5 detailed placement,0.00,0.00,,,,770694,44.2,place-14 with the SRAM row at 40.95 um so that the side pins' centres lie on met3 tracks (commit d77f897)
cts-12,flow_clock_budget.rst,4_1 tree,-0.30,-3.54,0.01,,,,,cts-11's settings on place-15; 1012 gate copies; latest unit 4.24 ns; 4595 padding buffers
place-15-grt,flow_routing_45.rst,5_1 global route (failed),,,,197,,,,cts-12 on place-15; overflow of 197 in the row of router cells along the SRAMs' top edges (row at 40.95 um); stopped
route-6b,flow_routing_45.rst,5_2 detailed route (unfinished),-0.25,-6.59,,0,2279,,,route-6 bounded at 20 iterations: 767 violations; antenna repair after detailed routing put in 1951 then 665 diodes and routing rose to 1523 and 2279 violations; no routed database at this commit
place-16,flow_routing_45.rst,3_5 detailed placement,0.00,0.00,,,,,,place-15 with the row at 42.31 um: side pins on met3 tracks and the top edge 0.91 um above a global-routing cell boundary
cts-13,flow_clock_budget.rst,4_1 tree,-0.17,,0.03,,,,,cts-11's settings on place-16; 920 gate copies; latest unit 4.03 ns; 3161 padding buffers
route-7,flow_routing_45.rst,5_1 global route,-1.28,-26.08,,0,,,,place-16 and cts-13: no overflow (met1 28.3% used); repair to -0.075 ns then 3324 diodes in five antenna rounds took it to -1.28 ns; detailed routing started
route-7-drt,flow_routing_45.rst,5_2 detailed route (stopped),-1.28,-26.08,,0,677,,,route-7's detailed routing: 51901 to 677 violations in six iterations; 376 at the SRAM side pins on met4 (pin centres 0.29 um off the met4 tracks in x); stopped
revb-try,revb_trial.rst,Revision B ECO on route-4b,,,,,,,,34 pins moved to the south edge; 34 cells moved; 4 diodes; 69 nets rerouted; equiv passes; frozen ports logic clock_tree outline unchanged; port slacks 1.745 ns or more
place-17,flow_routing_tracks.rst,3_5 detailed placement,0.06,0.0,,,,,44,floorplan with each SRAM placed in x so that its side pins' centres lie 0.18 um from a met4 track on the pin's outer half; row at 42.31 um as place-16
cts-14,flow_routing_tracks.rst,4_1 tree,-0.13,-0.28,0.02,,,,45,cts-13's settings on place-17; 3153 padding buffers
route-8,flow_routing_tracks.rst,5_1 global route (stopped),,,,0,,,,repair_design's long-wire buffer in the keep-out between banks 2 and 3 lay beyond the legalizer's 100-row reach: DPL-0036
route-8b,flow_routing_tracks.rst,5_1 global route (stopped),,,,0,,,,cells on an SRAM moved off before legalization; the same buffer in the keep-out stopped it again: DPL-0036
route-8c,flow_routing_tracks.rst,5_1 global route,-0.065,-0.10,,0,,,45,cells on SRAMs and keep-outs moved off (106); repair then 3498 diodes and 233 jumpers in five antenna rounds (-0.249 ns) then setup repair again (-0.065 ns); detailed routing started
route-8c-drt,flow_routing_tracks.rst,5_2 detailed route (stopped),-0.065,-0.10,,0,729,,,route-8c's detailed routing: 53028 to 729 violations by iteration 8 then none fixed to iteration 14; all 0.50 to 0.69 um inside the SRAMs' side edges where the macro's met3 and met4 obstructions stop 0.62 um in; stopped
route-8d,flow_routing_tracks.rst,5_2 detailed route (stopped),-0.065,-0.10,,0,997,,,route-8c's global routing with keep-outs between the SRAM side pins: 53245 to 997 violations by iteration 8 then flat; all met3 at 0.56 to 0.69 um inside the macros' edges (vias at the pins' centres); stopped
route-8e,flow_routing_tracks.rst,6 final,,,,0,138,,,keep-outs and met4 tracks through the SRAM side pins: 0 violations at iteration 8; five antenna rounds then added 4503 diodes and left 138 router violations and 71 nets over the antenna ratio; stage 2 h 24 min
signoff-3,signoff_route8e.rst,sign-off of route-8e before the ECO stage,-0.704,-11.69,-0.034,0,51,879407,45.6,SIGNOFF not passed: slack electrical antenna routing lvs rtl open; 35 rule violations and 16 shorts at one corner of bank 1; clocks pass but for a stale pending row; own clock check: skew 0.693 ns and insertion 4.589 ns at ss extracted; 108 clock tree pins over 0.45 ns; one tap buffer drives nothing
eco-1,signoff_route8e.rst,ECO on route-8e (stopped),-0.704,-11.69,-0.034,,,,,the first setup repair stopped with RSZ-0074 (no global routes in the routed database); global routing of every net now precedes the ECO's incremental routing
eco-2,signoff_route8e.rst,ECO on route-8e (stopped),-0.704,-11.69,-0.034,,,,,global routing of every net first; setup repair reached -0.269 ns in 30 iterations and stopped again with RSZ-0074 on the same crossbar net; the ECO now goes on without buffering after such a stop (eco-3 started)
eco-3,signoff_route8e.rst,ECO on route-8e (stopped),-0.704,-11.69,-0.034,,,,,after the stop the repair without buffering stopped on RSZ-0074 at the same net; the fallback is now sizing and pin swaps only (eco-4 started)
eco-4,signoff_route8e.rst,ECO on route-8e (stopped),-0.704,-11.69,-0.034,,,,,the fallback of buffer removal sizing and pin swaps stopped on RSZ-0074 at the same net too: the repair's estimate of a changed net from its global route fails there whatever the move
eco-5,eco_base.rst,ECO on route-8e (stopped),-0.704,-11.69,-0.034,,,,,placement estimates set before repair: the same RSZ-0074 at the same net; repair_timing makes detailed routing the source on a routed design whatever was estimated
eco-6,eco_base.rst,ECO on route-8e (stopped),-0.704,-11.69,-0.034,,,,,repair with no global routing open: crashed in the global router's pin positions (makeBufferedNetGroute)
eco-7,eco_base.rst,ECO on route-8e (stopped),-0.704,-11.69,-0.034,,,,,parasitics source set to placement before repair: the same crash since repair_timing sets it back on a routed design
eco-8,eco_base.rst,ECO on route-8e (stopped),0.016,,0.031,,,,,repair as on a placed design (changed nets from placement; the rest from sign-off's SPEF): setup -0.704 to +0.020; hold -0.034 to +0.031; slew pins 1604 to 622; capacitance 10 to 5; stopped at the placement check on the conb_1 padding of 2 cells
eco-9,eco_base.rst,ECO on route-8e (stopped),0.016,,0.031,,,,,placement check without padding passes; global routing of every net after repair overflowed (GRT-0116)
eco-10,eco_base.rst,ECO on route-8e (stopped),-0.321,,,,,,,global routing of every net before repair and incremental routing open during it: repair stopped on GRT-0703 at -0.321 ns
eco-11,eco_base.rst,ECO on route-8e (stopped),0.016,,0.031,3,,,,repair as on a placed design then global routing of the 605 touched nets around the kept wires with congestion allowed (3 cells over); detailed routing refused the congested guides (DRT-0352)
eco-12,eco_base.rst,ECO on route-8e (stopped),0.016,,0.031,3,,,,nets of the base's router violations routed again too (623 nets); the 3 congested cells have capacity 0 around the touched pins; stopped since no routed net was listed there
route-9,flow_routing_tracks.rst,5_2 detailed route (stopped),-0.13,-0.28,,0,0,,,route-8e's placement with clock nets on met3-met4 and the empty tap removed: global routing without overflow (met3 23.4% and met4 12.9% used) and detailed routing at zero violations before the antenna rounds; stopped for route-10 (the synthesis change)
eco-13,eco_base.rst,ECO on route-8e (stopped),0.016,,0.031,0,,,,congested cells cleared by routing 20 local nets again; detailed routing stopped on a pin without an access point on a net that had kept its wires (DRT-1231)
eco-14,eco_base.rst,ECO on route-8e (stopped),0.016,,0.031,0,783,,,antenna repair moved after detailed routing; the router stopped on 12 nets with an unvisited pin (DRT-0206): nets changed by buffer removal and gate cloning whose cells stayed in place had kept their wires
eco-15,eco_base.rst,ECO on route-8e (stopped),0.016,,0.031,0,110,,,nets whose connections changed are routed again (668 nets); detailed routing reached zero violations; 99 nets over the antenna ratio; the antenna round's 388 diodes left the router at 110 violations after 20 iterations; stopped
eco-16,eco_base.rst,ECO on route-8e,-0.650,-7.33,,0,0,,,no antenna round; sign-off of the result (signoff-eco16): setup -0.650 ns over 30 endpoints where the ECO saw +0.020; hold passes; 698 slew pins at ss and 7 capacitance pins (two new buffers at 289 and 298 fF); 99 antenna nets; routing and lvs clean
eco-16b,eco_base.rst,ECO on route-8e (stopped),0.020,,0.031,,,,,two passes of repair and legalization: legalization left the ECO's own figures unchanged (+0.016 ns after the first pass; +0.020 ns after the second); stopped in global routing
route-10,flow_route10.rst,6 final,-0.60,-1.64,,0,0,,46,the synthesis change (arrays mapped first) with clock nets on met3-met4 and the empty tap removed: cts -0.09 ns; global routing without overflow; detailed routing at zero violations after two antenna rounds (115 then 61 nets; 849 diodes in the second); flow's own final report -0.60 ns; 1 h 54 min from synthesis
eco-17,eco_base.rst,ECO on route-10 (stopped),-0.803,,0.032,,,,,before: setup -1.044 ns; hold -0.006 ns; 1289 slew and 3 capacitance pins; setup repair reached -0.230 ns then load splitting put clock gate enables behind new buffers (-1.10 ns over 216 endpoints); stopped; load splitting now left out
eco-18,eco_base.rst,ECO on route-10 (stopped),,,,,,,,load splitting left out of setup repair: the same steps as eco-17; stopped
eco-19,eco_base.rst,ECO on route-10,-0.582,,0.032,0,0,,45.8,clock gate enable nets kept: the same break at iteration 100; second pass -0.818 to -0.582 ns at the ECO's estimate (1.5 times met1 RC on changed nets); slew pins 1292 to 165; 837 nets routed again to zero violations; 92 antenna nets; the final base
signoff-4,eco_base.rst,sign-off of eco-19,-0.094,-0.177,,0,0,,45.8,setup -0.094 ns over 3 endpoints; hold; capacitance; rtl; routing and lvs pass; 277 slew pins at ss; 92 antenna nets; runs/signoff.csv written with --record
revb-1,revb_eco19.rst,Revision B ECO on eco-19,,,,,,,45.8,34 coverage pins to the south edge; 34 cells moved at most 4.8 um; none added; 68 nets routed again; cov_ready setup -0.564 to +1.762 ns under Revision B's budget at the ECO's own timing
signoff-revb-1,revb_eco19.rst,sign-off of revb-1,-0.094,-0.177,,0,0,,45.8,frozen comparison; equiv; rtl; routing and lvs pass; no port path misses its budget; the base's setup (3 crossbar endpoints); slew (276 pins at ss) and antenna (92 nets) misses remain; own checks on Revision B pass with those rows open
signoff-revb-2,revb_eco19.rst,sign-off of revb-1 with --record,-0.094,-0.177,,0,0,,45.8,SIGNOFF OPEN rasterizer-revb: 27 passed; open (pending): antenna; slack; electrical; Revision B's rows written to runs/signoff.csv
eco-20,eco_round2.rst,second ECO round on eco-19 (stopped),,,,,,,,tie cells moved beside their loads were locked off the site grid in legalization (DPL-0006); cells moved by hand now stay free
eco-21,eco_round2.rst,second ECO round on eco-19 (dropped),0.033,,0.031,0,0,,,a buffer beside each SRAM input over the antenna ratio: legalization put 31 of 49 at 90 to 430 um from their pin (the gaps between banks hold no rows); 84 antenna nets; step dropped
eco-22,eco_round2.rst,second ECO round on eco-19 (stopped),,,,,,,,without the SRAM buffers; stopped during routing for eco-23
eco-23,eco_round2.rst,second ECO round on eco-19,0.033,,0.031,0,0,,,57 diodes beside 29 standard-cell gates over the antenna ratio: standard-cell findings 30 to 10; SRAM findings 62 to 76 on buffered SRAM nets laid on met4 and tie nets without their diodes; 86 antenna nets
eco-24,eco_round2.rst,second ECO round on eco-19,0.033,,0.031,0,0,,,diodes kept on tie nets and moved with buffered SRAM inputs: the buffered SRAM nets had none; 87 antenna nets
eco-25,eco_round2.rst,second ECO round on eco-19,0.033,,0.031,0,0,,,SRAM inputs stay on their nets: 46 far-load buffers; 41 tie cells moved and 25 added; 57 diodes; 68 antenna nets at the ECO's check; ECO's own estimate before and after: setup -0.094 to +0.033 ns; slew pins 277 to 60
signoff-5,eco_round2.rst,sign-off of eco-25 (stopped in drc),,,,0,,,,setup passes (the pending setup row then fails as stale); slew 60 pins at ss and 1 at typical; 68 antenna nets; routing; lvs; ir; power pass; stopped in drc for eco-26
eco-26,eco_round2.rst,second ECO round on eco-19,0.033,,0.031,0,0,,,a driver over the slew limit at its own output hands all its loads to a buffer at their centroid; the crossing tree's weak constant gates then drove the wire to it at up to 1.66 ns; 71 antenna nets
signoff-6,eco_round2.rst,sign-off of eco-26 (stopped in drc),,,,0,,,,setup passes; slew 72 pins at ss and 1 at typical; 71 antenna nets; routing; lvs; power; clocks pass; stopped in drc for eco-27
eco-27,eco_round2.rst,second ECO round on eco-19,0.033,,0.031,0,0,,45.8,the buffer for an overloaded driver stands beside it; ECO's own estimate: setup -0.094 to +0.033 ns; slew pins 277 to 42; 68 antenna nets at the ECO's check; zero router violations; the final base
signoff-7,eco_round2.rst,sign-off of eco-27 with --record,0.047,0.0,0.033,0,0,891561,45.8,SIGNOFF OPEN rasterizer: 27 passed; open: antenna (68 nets; 57 SRAM inputs) and electrical (44 slew pins at ss; 1 at typical); both pending; setup; hold; capacitance; rtl; routing; drc; lvs; clocks; ir (1.75%) and power (168.5 mW) pass; runs/signoff.csv written; 34 minutes on 7 jobs
revb-2,revb_eco27.rst,Revision B ECO on eco-25 (stopped),,,,,,,,stopped in its second attempt when eco-26 superseded eco-25
revb-3,revb_eco27.rst,Revision B ECO on eco-26 (stopped),,,,,,,,stopped when eco-27 superseded eco-26
revb-4,revb_eco27.rst,Revision B ECO on eco-27,,,,0,0,,45.8,34 coverage pins to the south edge; 34 cells moved at most 4.8 um; 9 antenna diodes added over five attempts; 68 nets routed again; cov_ready setup -0.56 to +0.008 ns under Revision B's budget at the ECO's own timing after routing
signoff-revb-3,revb_eco27.rst,sign-off of revb-4 with --record,0.047,0.0,0.033,0,0,891580,45.8,SIGNOFF OPEN rasterizer-revb: 28 passed; open: antenna (68 nets) and electrical (43 slew pins at ss; 1 at typical); both pending; frozen comparison 0 changes; every port path meets Revision B's budgets; 37 minutes on 8 jobs
eco-28,eco_clock_routes.rst,clock ECO trial on eco-27 (guides only),,,,0,,,,111 upper clock nets routed globally again with set_routing_layers -clock met3-met4: 1;776 um of met1 and 3;707 um of met2 in runs over two cells; the clock range does not hold
eco-29,eco_clock_routes.rst,clock ECO trial on eco-27 (guides only),,,,0,,,,the same 111 nets with the session's range at met3-met4: 27;347 um of met3 and 25;485 um of met4; none lower
eco-30,eco_clock_routes.rst,clock ECO trial on eco-27 (stopped),,,,,,,,detailed routing of eco-29: 4;170 to 2;805 violations (met3 shorts and spacing) in three iterations; then over 30 minutes at 10% of the fourth; stopped
eco-31,eco_clock_routes.rst,clock ECO trial on eco-27 (three router iterations),,,,,92,,,30 trunk and tap nets on met2-met4: 702; 140; 92 violations; extracted estimate: skew at ss 0.710 ns; insertion 4.547 ns; 59 clock-path slew pins
eco-32,eco_clock_routes.rst,clock ECO trial on eco-27 (stopped),,,,,,,,eco-31 routed on: 702 to 41 violations in six iterations; then over 30 minutes in the first stubborn-tiles iteration; stopped
eco-33,eco_clock_routes.rst,clock ECO trial on eco-27,-0.226,,-0.062,0,0,,,taps west_0 and west_2 split by a copy of the tap buffer: clock-path slew pins 63 to 29; skew at ss 0.749 to 0.984 ns; setup -0.226 ns (3 endpoints); hold -0.062 ns at ff (11); 68 antenna nets; not adopted
release-1,release_run.rst,make signoff from a clean checkout of a281790,0.047,0.0,0.033,0,0,891561,45.8,4 h 37 min with an empty build folder and HOME; netlists of route-10; eco-19 and eco-27 and DEFs of eco-27 and revb-4 reproduced byte for byte; SIGNOFF OPEN rasterizer (27 passed; open: antenna; electrical) and SIGNOFF OPEN rasterizer-revb (28 passed; same opens); every own check passes with the pending rows open
place-18,flow_release11.rst,3_4 placement repair,,,,,,,,"100 um gaps with rows, 416 SRAM input buffers and 40 tie cells beside their pins; the placement improver then failed legalization (DPL-0033), so it is off"
cts-15,flow_release11.rst,4_1 tree,,,,,,,,"spine tree; the flow's repair_clock_inverters cloned the spine inverters beside each branch, branch means 3.32 to 4.53 ns, 6,884 padding buffers; stopped"
cts-16,flow_release11.rst,4_1 tree (padding only),,,,,,,,"inverter cloning skipped, padding window: registers 2.93 to 3.30 ns, SRAM clock pins to 3.47 ns at ss, 465 padding buffers; global routing kept the trunk, branches and clusters on met3 and met4"
cts-17,flow_release11.rst,4_1 tree (padding only),,,,,,,,"SRAM gates on branches, small middle inverters: register and SRAM clock pins 2.70 to 3.11 ns at ss with placement parasitics, 400 padding buffers"
cts-18,flow_release11.rst,4_1 tree (padding only),,,,,,,,"a clkbuf_8 beside each clk1, the SRAM gates of each channel on a branch of their own: register and SRAM clock pins 2.62 to 3.14 ns at ss with placement parasitics, 493 padding buffers"
route-11,flow_release11.rst,5_1 global route,-0.03,-0.92,0.05,122,,,,"the committed flow from the floorplan (rows in the gaps, SRAM input buffers, the spine tree); tree step at placement parasitics; global routing stopped on 122 tracks of overflow at the top of bank 2's channel"
route-12,flow_release11.rst,5_1 global route,,,,67,,,,"30% of met2 and 15% of met3 kept free: 67 tracks of horizontal overflow among the crossbar's nets above bank 2's channel"
route-13,flow_release11.rst,5_3 routed,-0.137,-0.73,,0,0,,45,"40/30/10/15% of met1 to met4 kept free in global routing: no overflow; setup -0.137 ns at ss after the antenna diodes (global-route parasitics); detailed routing 1 h 12 min to zero violations; antennas 121 nets after routing, 12 after the first round, 1 after the second (a reset synchronizer's RESET_B, none on an SRAM input); 66 + 37 + 210 + 19 diodes"
route-13-eco,flow_release11.rst,sign-off extraction,,,,,,,,"the ECO stage's extraction failed sign-off's parasitics check: 388 to 394 clock nets partly unannotated, each named as its driving cell; the tree's cells are renamed"
route-13-clock,flow_release11.rst,clock check (extracted),,,,,,,,"route-13 with its cells and SPEF name map renamed: clk insertion 3.551 ns, skew 0.963 ns at ss, worst tree slew 819 ps at the east spine's nodes, whose head's run took 1,046 um of met1"
route-14,flow_release11.rst,5_1 global route,-0.125,,0.052,0,,,,"tree cells renamed, spine runs 20 um off the branches' row, trunk cells fixed after the tree step; global routing without overflow, but the stage's last incremental routing after setup repair stopped with congestion (GRT-0116)"
route-15,flow_release11.rst,5_1 global route,-0.042,-0.08,0.050,0,,,,"from the tree with renamed cells, 20 um spine offset, no fixed cells: no overflow; the east spine run on met1 again (1,037 um) at the end of the stage, the west on met3; detailed routing running at the record's end"
route-15-probe,flow_release11.rst,5_1 global route (probe),,,,,,,,"route-15's global-routing stage with the east spine head's guides printed after each command: 1,007 um of met1 after the first full global routing, so the incremental routing is not the cause"
route-16,flow_release11.rst,5_3 routed,,,,0,0,,45,"route-15's global routing with met3 and met4 guides for the east spine head before detailed routing (flow/trunk_guides.tcl): 1 h 10 min to zero violations, 1 antenna net after two rounds; extracted: east run met3 1,225 um, flops 2.570 to 3.142 ns, register and SRAM clock pins 2.501 to 3.586 ns at ss (skew 1.085 ns: bank 2's second SRAM's clk1 run detoured), 7 SRAM clk0 pins over 150 ps at tt"
eco-34,eco_release11.rst,ECO round 1 (stopped),-0.472,,-0.003,,,,,"balance to 0.45 ns below the latest pin: the late clk1 pin of bank 2's second SRAM (3.586 ns) put nearly every flop under the target, 4,151 pads; stopped"
eco-35,eco_release11.rst,ECO round 1 (stopped),,,,,,,,"a clkbuf_16 halfway along the detoured clk1 leaf run: 3.586 to 3.577 ns in the ECO's estimate; stopped"
eco-36,eco_release11.rst,ECO round 1 (stopped),-0.252,,0.048,,,,,"the detoured leaf routed again on met3 and met4 guides, its units left out: pins 2.501 to 3.161 ns but 0 pads (counts rounded down); stopped"
eco-37,eco_release11.rst,ECO rounds 1 and 2,-0.254,,0.048,,0,,,"clkbuf_8 beside seven SRAM clk0 pins over 0.24 ns at ss, 17 pads; round 1 routed to zero violations; round 2 stopped in the balance on a unit without a clock input; pads named as their nets, a new clk0 leaf run at 490 ps"
eco-38,eco_release11.rst,ECO rounds 1 and 2,-0.372,,0.048,,0,,45.5,"the committed ECO stage (7b2a9db): 7 SRAM clk0 pin buffers, the detoured clk1 leaf rerouted on met3 and met4 guides, 17 pads, clock nets on met3 and met4 guides, 1 idle tie removed; extracted: register and SRAM clock pins 2.646 to 3.159 ns at ss, skew 0.513/0.281/0.183 ns, 0 clock pins over 150 ps at tt, 3 tree pins at 452-453 ps at ss"
signoff-8,eco_release11.rst,sign-off of eco-38,-0.686,-1.656,0.054,,1,862863,45.5,"SIGNOFF FAIL rasterizer: 25 passed; failed drc (1 nwell.2a marker at a removed tie cell) and slack (setup -0.686 ns, resolve's coverage adder; recovery -0.034 ns, rst_n to cov_valid); open antenna (21 nets, none on an SRAM input) and electrical (39 slew pins at ss, none on an SRAM input); IR 1.64%, power 159.7 mW (estimates); with --record"
signoff-revb-4,eco_release11.rst,sign-off of revb-5 on eco-38,-0.686,-1.879,,,,862920,,"SIGNOFF FAIL rasterizer-revb: 27 passed; failed slack (the base's setup miss) and record (release 1.0's figures in runs/signoff.csv, run without --record); open antenna (22 nets) and electrical (49 slew pins at ss); frozen, goals and drc pass; revb-5 took three attempts, 14 cells added and 33 moved"
eco-39,eco_release11.rst,ECO round 2 on eco1 (stopped),-0.380,,0.048,,,,,"trial: tie removal ahead of legalization, buf_16 far-load buffers, useful skew with the extraction read again (2 pads), antenna repair after routing; the estimate's slew pins went from 2 to 76 after the re-read; stopped in setup repair, EST-0104 (tie removal after the estimate)"
eco-40,eco_release11.rst,ECO round 2 on eco1 (stopped),,,,,,,,"trial: as eco-39 with each spine head split by a copy; the copy's net had no wire in the estimate, register clock pins 2.169 to 3.203 ns against 2.644 to 3.160; stopped by hand in the balance"
eco-41,eco_release11.rst,ECO round 2 on eco1 (stopped),,,,,,,,"trial: the split with the old net's wire capacitance (0.281 pF) as a load on the new net; stopped in the balance, its first pad named as one of round 1's (dbInst_create NULL)"
eco-42,eco_release11.rst,ECO round 2 on eco1,-0.669,-11.71,-0.100,,0,,,"trial: spine head nets routed again at twice the spacing, useful skew pads by insert_buffer (2), antenna repair after routing (22 nets, 96 diodes); extracted: east spine run 394 um met1, 301 met2, 674 met3, spine nodes 836 to 950 ps, clk skew 0.894 ns, insertion 3.627 ns; recovery met, antennas 6, slew 20 pins (worst 1.747 ns), SRAM dout1[3] 28.76 fF; DRC clean (no nwell.2a); figures from signoff --only runs, not adopted"
eco-43,eco_release11.rst,ECO round 2 on eco1 (stopped),-1.364,,0.048,,,,,"trial: as eco-42 with the ECO's wire estimate at 2.0 times met1; its own setup estimate went from -0.377 to -1.364 ns in the first repair pass; stopped by hand"
eco-44,eco_release11.rst,ECO round 2 on eco1,-0.212,,0.048,,0,,45.5,"the committed ECO stage (456c001), round 2 run by the recipe's commands on eco1: 1 idle tie removed ahead of legalization, 71 far-load buffers (buf_16 behind buf_12/16 drivers), 2 useful-skew pads, repair to -0.212 ns in its estimate, 287 nets routed, the router's antenna repair (23 nets, 98 diodes), zero violations"
signoff-9,eco_release11.rst,sign-off of eco-44,-0.505,-0.773,0.054,,0,863218,45.5,"SIGNOFF OPEN rasterizer: 26 passed; open antenna (3 nets), slack (setup -0.505 ns, 3 endpoints, resolve's coverage adder) and electrical (33 slew pins at ss); DRC, LVS, recovery (+0.257 ns) and IR (1.64%) pass; power 159.6 mW (estimate); own checks pass, clock check open on clock-path slew (452 to 454 ps); with --record"
revb-6,eco_release11.rst,Revision B ECO on eco-44,,,,,0,,,"eco/revb.tcl of 456c001 in make signoff: three attempts (10, then 1 finding), 14 cells added and 33 moved, 73 nets routed again; cov_ready -0.156 ns on the flow's extraction"
signoff-revb-5,eco_release11.rst,sign-off of revb-6 (stopped),-0.505,-0.997,,,,,,"stopped by hand in the DRC deck after every other group: open antenna (4 nets), electrical (36 slew pins) and slack (setup -0.505 ns; 4 endpoints, the fourth Revision B's own cov_ready to beat_count[8] at -0.223 ns against its 6.6 ns budget)"
revb-7,eco_release11.rst,Revision B ECO on eco-44,,,,,0,,,"eco/revb.tcl of a4dfc8a (slowest buffer on a failing port path sized up): not called, since cov_ready read +2.166 ns on global-routing estimates after the pin move; otherwise as revb-6: three attempts, 14 added, 33 moved, cov_ready -0.156 ns on the flow's extraction"
signoff-revb-6,eco_release11.rst,sign-off of revb-7,-0.505,-0.997,0.054,,0,863280,,"SIGNOFF OPEN rasterizer-revb: 27 passed; open antenna (4 nets: the base's 3 and revb_hold_3/A), slack (setup -0.505 ns, 4 endpoints, cov_ready -0.223 ns against its budget) and electrical (36 slew pins); frozen, goals (36 cells) and DRC pass; with --record"
revb-8,eco_release11.rst,Revision B ECO on eco-44 (trial),,,,,0,,,"eco/revb.tcl of 26da766, one attempt with revb-7's 11 findings and the size finding for input1853 seeded (the inputs of make eco-revb's fourth attempt): 14 added, 33 moved, 1 resized; cov_ready +0.429 ns on the flow's extraction; sign-off --only timing,antenna: cov_ready +0.317 ns at ss, only the base's 3 setup endpoints"
signoff-revb-7,eco_release11.rst,sign-off of revb-8 (stopped),-0.505,-0.773,0.054,,,,,"killed by the machine's out-of-memory killer after 22 groups (a second sign-off of the release run and detailed routing ran beside it): open antenna (4 nets), slack (setup -0.505 ns, the base's 3 endpoints; cov_ready +0.317 ns) and electrical (36 slew pins); equiv, frozen, rtl, gatesim, crossings and power pass; routing, LVS, DRC, IR, clocks, sdc, goals and the record not run"
release-2,release_run.rst,make signoff from a clean checkout of 1cfac01 (stages) and 476abbc (every step),-0.505,-0.773,0.054,0,0,863218,45.5,"base, eco1 and eco netlists of route-16, eco1 and eco-44 byte for byte; SIGNOFF OPEN rasterizer: 26 passed, signoff-9's figures; Revision B's netlist and DEF those of revb-8, and its first complete sign-off: SIGNOFF OPEN rasterizer-revb: 27 passed; open antenna (4 nets, revb_hold_3/A with one diode), slack (the base's 3 endpoints) and electrical (36 slew pins, 4 on cov_data[0]'s register output); goals (36 cells), frozen, DRC, LVS pass"
revb-9,eco_release11.rst,Revision B ECO on eco-44 (trial),,,,,0,,,"eco/revb.tcl of 1673a00 from revb-8's findings, eleven attempts while the script was written: six diodes at revb_hold_3, buf_8 beside four registers whose rerouted nets were over 0.9 ns of slew; 26 added, 33 moved, 1 resized; antennas clean on the flow's check, no rerouted pin over 0.9 ns, cov_ready +0.462 ns on the flow's extraction; no sign-off"
release-3,release_run.rst,make signoff in release-2's clone at 1673a00 (every step),-0.505,-0.773,0.054,0,0,863353,45.5,"base stages up to date, base sign-off as signoff-9 (SIGNOFF OPEN, 26 passed); Revision B made as revb-10 and judged: SIGNOFF FAIL rasterizer-revb, failed only record (eco_cells 39 against revb-7's recorded 36), open antenna (the base's 3 nets), slack (the base's 3 endpoints) and electrical (32 slew pins, each also in the base); own checks of both open only on clock_slew; 2 h 5 min"
revb-10,release_run.rst,Revision B ECO on eco-44,,,,,0,,,"eco/revb.tcl of 1673a00 in make signoff (release-3): four attempts (10 diodes; 6 more, five at revb_hold_3; 3 buffers beside registers and input1853 sized up; clean), 22 added, 33 moved, 1 resized; no rerouted net over the antenna rule or 0.9 ns of slew; cov_ready +0.422 ns on the flow's extraction"
signoff-revb-8,release_run.rst,sign-off of revb-10 with --record,-0.505,-0.773,0.054,,0,863353,45.5,"make signoff-revb with --record in release-3's clone: SIGNOFF OPEN rasterizer-revb: 26 passed; open antenna (the base's 3 nets), slack (the base's 3 endpoints) and electrical (32 slew pins); frozen, goals (39 cells), DRC, LVS, IR pass; record not applicable; runs/signoff.csv renewed from it"
signoff-revb-9,release_run.rst,sign-off of revb-10 at 72c0126,-0.505,-0.773,0.054,,0,863353,45.5,"make signoff-revb in release-3's clone after the record was committed: SIGNOFF OPEN rasterizer-revb: 27 passed, record 17 of 17; open antenna (the base's 3 nets), slack (the base's 3 endpoints) and electrical (32 slew pins)"
place-s12a,flow_resolve_region.rst,3_5 detailed placement,-0.03,-0.05,,,,,,"resolve moved by rank into its region at the east end after global placement; every cell in the region but column 3's coverage compare at +0.05 ns at placement (func.sdc, ss, placement parasitics)"
rgn,flow_resolve_region.rst,3_3 global placement (trial),,,,,,,,"resolve's region as a group for the main global placement: wire length 6.08e9 against 3.62e9 dbu at the timing-driven point after 2,134 iterations against 862; stopped"
rgp,flow_resolve_region.rst,3_5 detailed placement (trial),,,,,,,,"second global placement of resolve alone in its region, others held, target density 0.55 (0.64 by GPL-0302): coverage compare +0.41 ns"
rw300,flow_resolve_region.rst,3_3 global placement (trial),,,,,,,,"the same in a region 300 um wide: GPL-0302 set the density to -0.41 and GPL-0305 stopped the placer (239,462 um2 of fixed area in any region)"
rd85,flow_resolve_region.rst,3_5 detailed placement (trial),,,,,,,,"second placement at target density 0.85: coverage compare +1.34 ns"
rd95,flow_resolve_region.rst,3_5 detailed placement (trial),,,,,,,,"second placement at target density 0.95: coverage compare +1.45 ns"
place-s12b,flow_resolve_region.rst,5_1 global routing,-0.343,,0.051,0,,,,"commit 8786508: resolve placed in its region by the second placement, +2.11 ns at placement; spine head for each node and a root for each half (head slew 0.333 ns at CTS); no overflow at global routing (6.79 m); worst group the crossbar's grant to near_request at -0.343 ns, the merge's last wire pulled 1 mm toward bank 0"
place-s12c,flow_resolve_region.rst,5_1 global routing,-0.025,-0.04,0.051,0,,,,"commit 6a448f0: near_request beside its merge, coverage port buffers beside their pins, resolve's region 40 um past the east macro's halo; resolve +1.73 ns at placement; global routing with no overflow (6.80 m), -0.025 ns after antenna repair on walker out_valid paths; its databases became the base's and were routed"
route-s12c,flow_resolve_region.rst,5_3 routed with fill,-0.10,-0.44,0.043,0,0,,,"place-s12c's global routing detailed-routed to zero violations in 32 min, then 2 antenna nets after the router's repair; with sign-off's extraction (signoff-eco-input) -0.10 ns at ss on a walker path and dispatch slot[5]'s gate copy enables, no clock tree pin over 0.45 ns at ss (worst 439 ps), flops 2.560 to 3.258 ns and SRAM clock pins to 3.367 ns"
eco-45,eco_release12.rst,ECO round 1 on route-s12c (stopped in round 2),,,,,4772,,,"flow of 7a4f219: 8 clkbuf_8 beside slow clk0 pins, 840 pads toward the late SRAM clk1 pins (window 2.917 to 3.367 ns); DRT-1231 at a gate copy's clock pin four times on 6513b3f, passed on the second attempt once the instance was mirrored; round 1 routed with 4,772 violations (4,267 shorts) and 67 antenna nets; round 2 stopped; no sign-off"
cts-s13a,eco_release12.rst,4_1 clock tree,,,,,,,,"commit afdc56e: SRAM branches judged by their latest pin, leaf pass rounded to the nearest pad, SRAM pads in front of their pin's buffer, clkinv_8 middle heads; 450 pads; at ss on placement parasitics flops 2.872 to 3.229 ns, SRAM clock pins 2.835 to 3.035 ns"
route-s13a,eco_release12.rst,5_3 routed with fill,-0.058,,,0,0,,,"cts-s13a's tree routed: no overflow at global routing (-0.058 ns after antenna repair), zero violations after two antenna rounds (99 nets, then 10), 3 antenna nets left (ANT-0002); extracted (signoff-eco-input) flops 2.690 to 3.254 ns and SRAM clock pins 2.780 to 3.113 ns at ss; two pins of clock_branch_28 at 0.453 ns of slew"
eco-46,eco_release12.rst,ECO rounds 1 and 2 on route-s13a (not finished),,,,,0,,,"first attempt stopped after round 1 (clock_branch_28 routed again, 0.776 ns, pins to 3.654 ns); second attempt (commits bc941f4, 317ed0e): 36 branch pads, no unit pad, round 1 routed to zero violations, eco1 extracted flops 2.846 to 3.291 ns and SRAM pins 2.983 to 3.351 ns at ss, clock_branch_28 at 0.4545 ns; round 1's setup repair went from -0.196 to -0.806 ns in its own estimate on the crossbar's stage gate enables; round 2 began at -0.176 ns and its detailed routing reached zero violations, then the session ended and the machine was replaced before its report; no sign-off"
place-s14a,eco_release12.rst,3_5 detailed placement,,,,,,,,"the flow built again from an empty build folder on a new machine; placement inputs those of place-s12c (commit 6a448f0)"
cts-s14a,eco_release12.rst,4_1 clock tree,-0.02,-0.02,0.05,,,,,"commits 145a181 and 829041d: 617 enable buffers for 121 gates and 2,685 copies (review H2), two branch groups cut at 750 um (H4), 62 branches, 481 pads; the first build named the enable buffers like their nets and sign-off's extraction left 559 nets unread, so the stages were run again from the tree with the same figures"
route-s14a,eco_release12.rst,5_3 routed with fill,-0.021,-0.02,,0,0,,,"global routing with no overflow after ten extra iterations (6.853 m), -0.021 ns after antenna repair; detailed routing to zero violations, antenna rounds 107 and 6 nets, 1 left; flow's final report +0.04 ns; first build with sign-off's extraction: 3.272 ns insertion delay, 0.601 ns skew, no tree pin over 0.45 ns (worst 396 ps), eight SRAM clk0 pins at 152 to 189 ps at typical"
eco-47,eco_release12.rst,ECO rounds 1 and 2 on route-s14a (round 2 not finished in the session),,,,,0,,,"round 1: 7 SRAM clk0 buffers, 65 branch pads, 1 unit pad, setup repair -0.303 to -0.901 ns in its own estimate, 972 nets routed again to zero violations, 74 antenna nets; eco1 with sign-off's extraction: -0.221 ns on a walker-dispatch-walker path with 0.49 ns of skew against it, insertion delay 3.455 ns, skew 0.533 ns, no tree pin over 0.45 ns, one SRAM clock pin over 150 ps at typical; round 2 at -0.554 ns in its own estimate after two setup repairs, 682 nets routed again, its own checks 2 antenna nets and 27 pins over 1 ns, then 8 and 4, then 1 and 1 in the third check; the session ended before its last routing and report; no sign-off"
