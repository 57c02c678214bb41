run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
top-pdn-1,top,2_floorplan,,,,,,,,PSM-0069 with the core equal to the die (edge rail vias dropped by PDN-0195) on the provisional abstract
top-place-1,top,3_pdn,,,,,,,,DPL-0036 on a repeater over a partition at the default legalization displacement
top-place-2,top,4_place,-0.612,-79.928,-0.005,,,,,port registers not fenced; 558 setup violations; partitions untimed; ideal clocks
top-place-3,top,4_place,-0.585,-14.685,-0.004,,,3188,10002ea,port registers fenced; 101 setup violations; partitions untimed; ideal clocks; area is the top's own cells without taps
tributary-synth-1,tributary,1_synth,,,,,,14558,,eight lanes: 87187 cells (7690 flops); seven lanes measured on a copy of the package under build: 77356 cells
tributary-synth-2,tributary,1_synth,-0.049,-2.506,,,,12202,,six lanes: 66770 cells; ABC delay script only; slack from the netlist without wires
tributary-pdn-1,tributary,3_pdn,,,,,,,,PSM-0069 on VSS with the core equal to the die (outer rail vias dropped by PDN-0195); core set 1.08 um inside the die
tributary-gpl-1,tributary,4_1_global_place,-0.838,-1881.925,,,,,,scan_en timed as a functional input in the flow; repair chained 20 buffers on it
tributary-gpl-2,tributary,4_1_global_place,-0.179,-29.828,,,,,,scan controls at the shift period in the flow; lane stage 1 binds
tributary-place-1,tributary,4_place,,,,,,,,RSZ-0025 from repair_timing -max_utilization 0.75; option dropped
tributary-synth-3,tributary,1_synth,0.068,0.000,,,,12359,,Booth multipliers and Kogge-Stone adders: 69076 cells; 27.4% SLVT; slack from the netlist without wires
tributary-place-2,tributary,4_place,-0.046,-0.128,-0.011,,,13461,,out_overflow over the output budget that left out the QN inverter; -0.006 inside the lanes; ideal clocks
tributary-place-3,tributary,4_place,-0.039,-0.500,-0.010,,,13531,0aff8f5,70 lane stage-1 endpoints from first0; ports met; 18.8% SLVT; 55.6% utilization; ideal clocks
tributary-ci-1,tributary,4_1_global_place,-0.083,-9.125,,,,,0aff8f5,floorplan check failed keep-outs on global placement (cells over the bank halos before legalization); halos now judged only on a legal placement
tributary-place-4,tributary,4_place,-0.039,-0.802,-0.010,,,13965,1b57be5,RTL 3dd7a5a: 71232 cells; starting utilization 0.547; lane 0 stage 1 from first0; floorplan check 9 of 9; ideal clocks
ci-1,both,4_1_global_place,,,,,,,1b57be5,clean clone: .ci/run 9 passed 0 failed in about 30 minutes (function with mutants at both levels 9 min; partition flow 17 min; early runs 2 min)
tributary-place-5,tributary,4_place,-0.002,-0.005,-0.011,,,13505,8513102,seed loaded at stage 4 (RTL 8513102): lane stage 1 no longer worst; ideal clocks
top-place-4,top,4_place,-2.428,-5128,,,,,cab31bb,scan stitched; scan_en fabric-clock input delay against the 888 ps crossing bound through a 30-buffer chain; one merged threshold register for all eight counters (-280 ps)
tributary-cts-1,tributary,5_cts,-0.004,-0.012,-0.049,,,,6461ad0,3467 hold buffers; 48 ps hold left on the input registers with 35 ps of setup slack (input budget 730 ps outside); SRAMs on register leaves
top-place-5,top,4_place,-0.087,-0.493,0.015,,,,06ef11b,threshold copies kept (24 bits); scan shift hop -144 ps at the functional period; partition views from a placed partition (2 ns clock insertion)
top-grt-0,top,6_grt,,,,590,,,6461ad0,diagnostic global route of top-place-5: overflow at the mouth of the spine beside the west end (x 10 to 13 um); input buffers outside the capture fence
tributary-cts-2,tributary,5_cts,-0.002,-0.002,0.008,,,,1f5b3e4,budgets with hold room: 3687 hold buffers; hold met at 10 ps margin
tributary-grt-2,tributary,6_grt,-0.029,-0.332,0.003,0,,13909,1f5b3e4,no overflow (M2 51%); 305 more hold buffers; worst lane 5 stage 1 products
tributary-route-1,tributary,7_route,,,,,,,6461ad0,DRT-0509: layers given to detailed_route instead of set_routing_layers
top-grt-1,top,6_grt,,,,0,,,7ab730d,diagnostic global route after fencing the port buffers: no overflow
tributary-route-2,tributary,7_route,,,,,,,771f4d5,DRT-0255 in iteration 0 at output bank 0's clock pin: SRAM rows at y = 1.08 um put the M4 pins half a track off
tributary-route-3,tributary,7_route,,,,,0,,bf383de,detailed route converged to 0 violations in 7 iterations; 44 min on 8 threads; 23.7 GB peak
signoff-tributary-1,tributary,signoff,-0.018,,-0.004,,0,9603,33e3f82,SIGNOFF FAIL: rtl slack clocks; 25 passed; ir 0.38%; power 71.9 mW; clock slew 118 ps on 58 pins
top-cts-1,top,5_cts,,,,,,,ef5b2e2,"RSZ-0060: hold buffers ran out on the equalizer inputs (west capture 50 ps after the mean, 850 ps insertion)"
ci-2,both,4_1_global_place,,,,,,,33e3f82,clean clone: .ci/run 11 passed 0 failed in 26 minutes
top-route-1,top,7_route,,,,,64,,57d06ed,stopped at iteration 57: 31 to 98 violations at the south pins under the M7 straps since iteration 17; late iterations up to 10 min
top-route-2,top,final,,,,,65,,01a423e,eight detailed-route iterations: 6682 to 65 violations at the south pins; GDS with the partition merged; 24976 cells; SLVT 6.5%
sig-top-timing-1,top,signoff,-0.399,,-0.151,,,,88678e0,"layout and timing groups only: slack (scan-in hops, equalizer hold), structure (scan_out drivers), electrical (57 slow pins) fail; placement grid macros crossings corners parasitics pass"
tributary-eco-1,tributary,8_eco,,,,,,,7558385,ECO route with only the touched nets stripped: the router laid every net over the old wires (819624 violations at 30% of iteration 0); stopped
tributary-eco-3,tributary,8_eco,,,,,0,,b778833,routed to 0 violations but six SRAM clock nets had no guides (made before global_route -start_incremental); database kept as 8_eco_open.odb
tributary-eco-4,tributary,8_eco,0.005,,0.010,,0,,88b3062,8 SRAM clock buffers; 15 cells resized; 235 hold buffers; 0 violations in 5 iterations (43 min on 8 threads); slack figures are the ECO's own before it routes again
top-flow-3,top,6_grt,-0.181,,,,,,7558385,hold repair of the equalizer inputs: 10232 hold buffers (4746 in the west fence); scan-in hops -181 ps to chain heads at the die's ends; global route stopped in overflow iterations
top-flow-4,top,6_grt,-0.091,,,21410,,,328ec71,top flops after the partitions in each chain; 10259 hold buffers; global route overflow 21410 (3 iterations) all at x < 40 um in the west fence; stopped
top-flow-5,top,final,-0.021,-0.027,-0.016,0,89,,4bb5812,equalizer hold left to sign-off; pins on M5; 2368 + 759 hold buffers; 89 router violations after 8 iterations in the east alignment fence; flow's final report
flat-before,both,flat,-0.040,,-0.145,,,,72aff18,"top-flow-5 over signoff-tributary-1 on 8 instances; rebudget: data inputs 0.716 to 0.667 (min 13 to 29 ps), outputs 0.666 to 0.487 (min -34 to -37 ps)"
sig-tributary-2,tributary,signoff,-0.005,-0.010,-0.020,,0,9623,88b3062,SIGNOFF OPEN: 25 passed; open rtl slack clocks; clock slew 88 ps on 2 pins; ir 0.32%; power 72.0 mW; flat budgets
sig-top-1,top,signoff,-0.021,,-0.146,,89,3935,88b3062,SIGNOFF FAIL: 20 passed; structure (stale pending row) routing ir drc lvs slack clocks electrical levels fail; V6 spacing 57964 markers from the grid's M6-M7 vias
sig-top-ir-1,top,signoff,,,,,,,88b3062,ir with bumps on the routed straps: VDD 3.43% and VSS 2.72% against 2%
flat-after,both,flat,-0.039,,-0.145,,,,88b3062,top-flow-5 over tributary-eco-4; inside -4.8 ps setup and -19.5 ps FF hold in every instance; s0 outputs -35.5 ps FF hold
scan-final-1,both,final,,,,,,,88b3062,"scan_flush: partition 8 of 8 chains (11 s), top 9 of 9 chains (1327 s) on the final netlists"
targets-3,both,final,,,,,,,88b3062,make targets: 6 of 8; utilization 55.2% and combined drop 3.75% and 3.03% miss; port registers 42.1 ps at most
ci-3,both,4_1_global_place,,,,,,,88b3062,clean clone: .ci/run 11 passed 0 failed
sig-ir-place-0,top,4_place,,,,,,,,signoff --only ir -D stage=4_place: error run (extraction found no routed net); the drop needs a routed database
sig-pdn-drc-1,top,3_pdn,,,,,0,,,grid alone (trial grid of top-flow-6): V6 spacing 57964 -> 0; no marker beyond 18 stock rules; gds/cells failed on 11185 unplaced cells
top-grid-est-1,top,final,,,,,,,,ir on sig-top-1's routed database with the grid rebuilt: mesh pairs; M7 10.8 um everywhere; VDD 22.9 mV (hold13270) VSS 15.6 mV; partitions 18.8 and 13.0 mV
top-grid-est-2,top,final,,,,,,,,as top-grid-est-1 with M7 5.4 um over the partitions: VDD 22.9 VSS 14.7 mV; partitions 9.6 and 9.8 mV
top-grid-est-3,top,final,,,,,,,,as top-grid-est-1 with M7 2.7 um over the partitions: VDD 22.9 VSS 14.3 mV; partitions 9.1 and 8.2 mV
top-grid-est-4,top,final,,,,,,,,as top-grid-est-2 with three M7 pairs in each end region: VDD 1.72% VSS 1.69%; partitions worst
top-flow-6,top,final,-0.066,-0.340,-0.017,,19,,,trial grid (three M7 pairs per end region; spine pitch refitted); 4 threads; 17 router violations at the new via stacks in the capture fence; setup at u_tributary_s2 scan inputs
sig-top-ir-2,top,signoff,,,,,,,,ir on top-flow-6: VDD 1.72% VSS 1.69% against 2.4%
top-flow-7,top,final,-0.041,-0.091,-0.030,,3,,20748be,committed grid; 4 threads; 3 router violations (2 M3 shorts at west end region via stacks; 1 M6 spacing at the west pins); setup at u_tributary_s2 scan inputs; hold at s0 outputs (FF)
sig-top-ir-3,top,signoff,,,,,,,20748be,ir on top-flow-7 with bumps from its DEF: VDD 1.63% VSS 1.61% against 2.4%; with the partition 1.95% and 1.93%
sig-pdn-drc-2,top,3_pdn_grid,,,,,0,,20748be,make top-pdn-drc: gds/wires gds/cells deck pass; 502217 stock markers; fails only the pending row cpr_top:drc
sig-top-drc-1,top,signoff,,,,,0,,20748be,drc on top-flow-7's GDS: gds/wires gds/cells deck pass on 527 of 2635 windows; 489825 stock markers; pending row cpr_top:drc removed
handoff-1,both,handoff,,,,,,,2d84993,make handoff on the final databases of sig-tributary-2 and sig-top-1: 19 views in 75 s; check_handoff PASS with 4 Liberty views marked as estimates; top LEF and Liberty new
tributary-synth-hier-1,tributary,1_synth,,,,,,,4aaa6f0,make size-table: hierarchy kept; 74898 cells with 12 SRAMs (flat 72005); lanes 55469 (9245 each); 6268 flip-flops; 172 s
tributary-flow-6,tributary,7_route,-0.022,,-0.005,0,0,,870a724,outline 201.258 x 127.44 um at 53.0%; per-bank address registers kept; SRAM clock buffers and branch sinks in the tree stage; routed to 0 violations in 45 min; figures extracted before the ECO
tributary-eco-5,tributary,8_eco,,,,,,,0d25e07,three failed ECO runs: signal 11 in the first setup move; RSZ-0074 with buffering allowed; then killed by the kernel's out-of-memory handler during routing beside a top trial; sizing alone from then on
topdev-cts-2,top,5_cts,-0.012,,0.002,,,,474d88a,designed trunk on the placed top-flow-5 (earlier partition): stations within 6 ps of their partitions' port registers; 621 hold buffers with the equalizer hold still left to sign-off
topdev-flow-4,top,5_cts,,,,,,,0d25e07,trunk with ends 40 ps early at SS: 7076 hold buffers in the tree's session; global route overflow at the west end
topdev-flow-6,top,5_cts,,,,,,,0d25e07,ends 30 ps early at FF: 7103 hold buffers in the tree's session; a fresh session shows +68 ps with them on eq_data[632]
topdev-flow-8,top,6_grt,0.002,,0.008,9089,,,0d25e07,hold repaired in a session of its own: 5295 buffers; global route overflow 9089 at x < 50 um (diagnostic route)
topdev-flow-9,top,6_grt,-0.031,,0.001,,,,c16402a,west end 28.9 um and west pins within the spine: 9247 hold buffers; global route in overflow iterations; stopped
tributary-eco-6,tributary,8_eco,-0.0215,,0.0081,,0,,0d25e07,sizing ECO at 15 ps margin: 54 resized and 62 pin swaps to +9.8 ps on the wires before; 125 hold buffers; routed again to 0 violations; the new routes gave back 31 ps
tributary-vt-1,tributary,8_1_vt,-0.0011,,0.0081,,,,896e77e,"73 cells of the paths within 5 ps swapped to SLVT on the routed wires; applied in a session of its own; the lookup by the timer's name skipped every cell with a bracketed name (all flip-flops of the lanes), found in tributary-vt-2"
sig-tributary-3,tributary,signoff,-0.0011,,0.0081,,,25648,97eccf5,SIGNOFF FAIL: 22 passed; setup -1.1 ps on 1 endpoint; routing drc lvs failed on router patches that the swap stage's extraction dropped; stale pending rows for hold clock slew rtl
ci-4,both,4_1_global_place,,,,,,,c16402a,clean clone: 11 passed 1 failed (tributary_flow: the met utilization was still a pending row); 31 min beside a partition ECO
sig-tributary-4,tributary,signoff,-0.0011,,0.0081,,0,25648,896e77e,SIGNOFF OPEN: 27 passed; open slack (setup -1.1 ps on 1 endpoint); drc lvs routing rtl clocks pass; ir 0.25% and 0.26%; clock slew 46.9 ps at TT; port skew 20.8 ps; power 72.0 mW
tributary-vt-2,tributary,8_1_vt,0.0062,,0.0069,,,,5ef6613,cells looked up by their database names: 84 cells and flip-flops to SLVT in 3 rounds; setup -21.5 -> +6.2 ps; hold 6.9 ps; 19.4% SLVT
sig-tributary-5,tributary,signoff,0.0062,,0.0069,,0,25648,ebb289b,SIGNOFF FAIL only on the stale pending row for setup (nothing fails under it); every other check passes: setup +6.2 ps hold +6.9 ps; clock slew 46.9 ps TT; port skew 20.8 ps; ir 0.25% and 0.26%; power 72.0 mW; 22 min at -j 6
top-flow-10,top,4_place,-0.0595,-1.475,,,,,ebb289b,top placed on the new partition outline (die 893.754 x 313.74 um); worst setup on the fab-to-dsp snapshot max-delay paths at placement; 9 min
top-flow-11,top,6_grt,0.0006,,0.0079,,,,ebb289b,hub at 0.32 of the span and west capture 95 ps ahead of the stations at FF: equalizer hold need 0.4 ns in all (was 67 ns at FF in topdev-flow-9); 2331 HB4 hold buffers (1560 at x < 50 um); capture valid and overflow-clear registers found unfenced; global route in overflow; stopped
sig-tributary-6,tributary,signoff,0.0062,,0.0069,,0,25648,ca14671,SIGNOFF PASS: 28 passed; setup +6.2 ps hold +6.9 ps; clock slew 46.9 ps at TT; port skew 20.8 ps; ir 0.25% and 0.26%; power 72.0 mW; 21 min at -j 6
top-flow-12,top,6_grt,-0.0679,-0.332,0.0003,0,,,2b91502,capture-valid overflow-clear and low-flag registers fenced; stations first in each scan chain; east end at its natural latency (61 ps ahead at FF): equalizer hold need 0 in a fresh session; 1496 HB4 hold buffers; global route without overflow; setup -67.9 ps on station-to-alignment hops after buffer removal in setup repair and repeaters pushed out of the east fence (up to 286 um)
top-flow-13,top,6_grt,-0.0254,-0.141,0.0072,0,,,2b91502,repair cells inside an end's box join its fence; setup repair without buffer removal: global route without overflow; 1515 HB4 hold buffers; setup -25.4 ps on station-to-alignment hops (east end 125 ps ahead of the stations at SS); one scan hop at 496 ps slew
top-flow-14,top,6_grt,-0.0236,-0.105,0.0053,0,,,2b91502,west capture 81 ps and east alignment 47 ps ahead of the stations at FF (142 and 100 ps at SS): 1046 HB4 hold buffers; global route without overflow; setup -4.7 ps on station-to-alignment hops and -23.6 ps on a scan-in hop into u_tributary_s2; one scan hop from the east fence at 580 ps slew
ci-5,both,4_1_global_place,,,,,,,9bbd7da,clean clone: .ci/run 12 passed 0 failed in 31 min beside a top route
top-flow-15,top,7_route,-0.0436,-0.216,-0.0104,0,0,,9bbd7da,fenced registers first in each scan chain: global route without overflow (setup -15.9 ps hold +3.3 ps) and no slew miss; routed to 0 violations in 64 iterations at most (53 min in all from placement); extracted setup -43.6 ps on column-0 station-to-alignment hops and hold -10.4 ps on scan hops inside station groups
top-vt-1,top,7_1_vt,0.0062,,-0.0006,,,,08e78f5,138 cells of the setup paths to SLVT (-43.6 -> +6.2 ps) and 18 of the hold paths to RVT where setup leaves 30 ps (-10.4 -> -0.6 ps); two crashes of the timer on path expansion after an in-session extraction before the extraction got a session of its own
sig-top-2,top,signoff,0.0062,,-0.0006,,0,,08e78f5,whole run on top-vt-1 stopped during drc to free the cores for the ECO's run: setup met; hold -0.6 ps on 5 scan hops at FF; 2 pins 15 ps over the slew limit at SS; ir routing lvs pass (their pending rows stale); port skew 84 ps at SS (the end registers 55 to 74 ps below the mean of all registers and the chain tails 60 to 84 ps above); clock slew 63.9 ps on 7 station pins at TT
top-eco-1,top,7_2_eco,0.0056,,0.0028,,0,,08e78f5,one slew driver to x2 and one HB4 hold buffer on the extracted wires; 7 nets routed again to 0 violations (about 35 min beside a sign-off run); final setup +5.6 ps hold +2.8 ps
flat-final-2,both,flat,-0.0022,,-0.0058,,,,255ca10,make flat-timing on sig-tributary-6 and sig-top-3: FAIL 6 misses; SS setup n3 inputs -2.2 ps; FF hold on the input paths of n0 n1 s0 s1 (-1.4 to -5.8 ps) and the top's two equalizer inputs (-0.4 ps); partition clock pins spread 47 ps at SS on the routed trunk
scan-final-2,both,final,,,,,,,d1726ad,"make scan-flush on the final netlists of sig-tributary-6 and top-eco-1: partition 8 of 8 chains (15 s), top 9 of 9 chains (1772 s) PASS"
handoff-2,both,handoff,,,,,,,d1726ad,make handoff on the final databases of sig-tributary-6 and top-eco-1: 19 views in 2 min; check_handoff PASS with 4 Liberty views marked as estimates
sig-top-3,top,signoff,0.0056,,-0.0004,,0,280410,d1726ad,"SIGNOFF FAIL: 21 passed; open clocks (port skew 84 ps at SS 62 TT 51 FF; clock slew 63.9 ps on 7 pins at TT); slack hold -0.4 ps at FF on 2 equalizer inputs; ir 2.10% and 2.09%; routing lvs drc (576 of 2880 windows) levels electrical pass but failed on stale pending rows, removed since; power 600.8 mW; 47 min at -j 14"
targets-5,both,final,,,,,,,d1726ad,make targets on the final pair: PASS 8 of 8; combined drop 2.35% and 2.35%; SLVT 21.2% and 8.4%; channels 9.99 um; port registers skew 21.0 ps per instance
ci-6,both,4_1_global_place,,,,,,,9cf55eb,clean clone: .ci/run 12 passed 0 failed in 27m11.428s
top-flow-16,top,6_grt,,,,0,,,a5882b8,floorplan port search through chains of single-input cells (fec_data[233] fenced); tree against the mean of all registers with clock wires at the routed trunk's extracted capacitance; port-register tap found 4 of the 8 chain tails (the others sit behind the configuration's clock gate); 1514 hold buffers; stopped after global route
top-flow-17,top,7_1_vt,-0.0023,,0.0038,0,0,,a5882b8,clock gate joins the port-register tap (15 registers) at 20 ps ahead of the stations at FF; tree stage: every port group within 39 ps of the mean at SS; 1526 hold buffers; global route without overflow (setup -17.4 ps hold -3.7 ps on global-route parasitics); routed to 0 violations in 35 min; extracted setup -22.9 ps hold -6.9 ps; swap stage -2.3 ps and +3.8 ps
top-eco-2,top,7_2_eco,0.0004,,0.0045,,0,,62d9558,ECO trims: one delay buffer ahead of the east alignment tap and one ahead of the port-register tap (earliest -46.7 and -45.9 ps against the mean at SS); 3 cells sized on the scan-in hop; 6 hold buffers; 33 nets routed again; final setup +0.4 ps hold +4.5 ps
sig-top-4,top,signoff,0.0103,,-0.0067,,0,280410,62d9558,SIGNOFF FAIL: 28 passed; port register skew 38.8 ps SS 33.1 TT 30.3 FF and clock slew 37.9 ps TT pass (their pending rows stale); hold -6.7 ps at FF on 6 equalizer-valid inputs: sign-off's reference register at FF arrives 21.7 ps before the flow's; ir 2.10% and 2.09%; drc on 576 windows; power 601.5 mW; 51 min at -j 13
flat-sig4,both,flat,-0.0077,,-0.0067,,,,62d9558,make flat-timing on sig-tributary-6 and sig-top-4: FAIL 2 misses; SS setup u_tributary_s2 scan_in[3] -7.7 ps (the partition's own path behind its pin); top FF hold -6.7 ps; partition clock pins within 14.4 ps at SS; 8 min
scan-final-3,both,final,,,,,,,62d9558,"make scan-flush on sig-tributary-6 and top-eco-2: partition 8 of 8 chains, top 9 of 9 chains PASS (1804 s)"
top-eco-3,top,7_2_eco,-0.0376,,0.0045,,0,,f577f42,ECO with the input hold against sign-off's reference register (gap 25.6 ps after the trims): 42 hold buffers incl. HB4xp67 ahead of inputs that had one; legalizer within 200 um moved 1255 cells; 2122 nets routed again; final setup -37.6 ps on eq_data[472]; not signed off
top-eco-4,top,7_2_eco,0.0175,,0.0038,,0,,09b5369,ECO hold repair with HB1xp67 and HB2xp67 only and 30 ps setup margin; legalization within 40 um; setup sizing with 20 ps margin (scan-in hop +12.9 ps estimated); 42 hold buffers; 624 cells moved; 1247 nets routed again to 0 violations in 20 min; final setup +17.5 ps hold +3.8 ps (flow's reference)
flat-final-3,both,flat,0.0062,,0.0037,,,,8df11a9,make flat-timing on sig-tributary-6 and sig-top-5: PASS; all eight contexts meet SS setup and SS and FF hold; worst interface SS setup +26.7 ps (s0 out_valid) and FF hold +9.8 ps (s3 outputs); top SS setup +17.5 ps FF hold +3.7 ps; partition clock pins within 14.4 ps at SS
scan-final-4,both,final,,,,,,,8df11a9,make scan-flush on sig-tributary-6 and top-eco-4: partition 8 of 8 chains (12 s) and top 9 of 9 chains (1388 s) PASS
handoff-3,both,handoff,,,,,,,8df11a9,make handoff on the final databases of sig-tributary-6 and top-eco-4: 19 views in 1.2 min; check_handoff PASS with 4 views marked as estimates
sig-top-5,top,signoff,0.0175,,0.0037,,0,280410,8df11a9,SIGNOFF PASS: 29 passed; port register skew 38.8 ps SS 33.1 TT 30.3 FF; clock slew 37.9 ps TT; setup +17.5 ps hold +3.7 ps; ir 2.10% and 2.09%; drc on 576 of 2880 windows; lvs routing levels pass; power 601.5 mW; 46 min at -j 12 --record
targets-6,both,final,,,,,,,8df11a9,make targets on sig-tributary-6 and sig-top-5: PASS 8 of 8; combined drop 2.35% and 2.35%; SLVT 21.2% and 7.5%; channels 9.99 um; port registers skew 21.0 ps per instance
ci-7,both,4_1_global_place,,,,,,,753832f,clean clone: .ci/run 12 passed 0 failed in 22m55.862s
release-1,both,signoff,,,,,,,794fe21,make signoff from a clean clone: FAIL after 3 h 48 min in the top's ECO route (DRT-1231 no access point for in_data[110] D); partition identical to sig-tributary-6 (every stage report; final.v and final.def byte for byte); top floorplan fence member order differed from the stage-by-stage build (handles sorted by address); no sign-off step ran
sig-tributary-rel-1,tributary,signoff,0.0062,,0.0069,,0,25648,794fe21,signoff run --release on the partition of release-1: SIGNOFF PASS 28 passed; lock not applicable in that clone and signoff lock LOCK PASS there afterwards; 72.0 mW; 1317 s at -j 6
det-1,top,5_cts,,,,,,,d809d06,floorplan clock-gate search and swap stage sort by name: two sessions in two clones over release-1's partition write identical 2_floorplan 3_pdn 4_place 5_1_tree and 5_cts databases and reports
eco-probe-1,top,7_2_eco,,,,,,,794fe21,release-1's ECO database after its global route: the detailed route in a session of its own (7 threads) fails the same way (907 then 106 violations; DRT-1231 on in_data[110]/D at the second iteration); pin access alone gives every signal pin a preferred access point and D the same one as before the ECO; the pin's net net12471 was not touched by the ECO
eco-probe-2,top,7_2_eco,,,,,,,794fe21,release-1's ECO database after its global route with only net12471's wire removed beforehand: detailed route (7 threads) 907 106 95 11 11 then 0 violations after the fifth iteration; every net routed
det-top-1,top,7_2_eco,,,,0,,,d809d06,det-1's top through the flow: routed to 0 violations; the ECO (741 cells on 1479 nets; setup +20.8 ps hold +5.0 ps before routing) stopped in its route at the second iteration with DRT-1231 on capture_data[234]/SE (916 then 123 violations); not signed off
det-eco-1,top,7_2_eco,,,,,0,,750a078,the ECO stage with its route in sessions of its own on det-1's top: attempt 1 stopped with DRT-1231 on capture_data[234]/SE; attempt 2 with net12214 (136 guides) routed afresh: 927 124 105 7 2 2 then 0 violations in 21 min; stage passed; not finished or signed off
sig-top-det-1,top,signoff,0.0207,,0.0045,,0,280406,8787f9a,signoff run -j 6 on det-1's top finished at 8787f9a (final stage only) with sig-tributary-6 as the partition run: SIGNOFF FAIL 28 passed; levels (no partition run on this GDS) and record (power 25.1 mW without the partitions) failed; port skew 38.4/32.7/30.2 ps; slew 37.5 ps; drc lvs routing pass; 77 min
release-2,both,signoff,,,,,,,8787f9a,make signoff from a clean clone beside the lock: 4 h 29 min (15:29:59-19:59:22); partition 2 h 0 min and top 1 h 21 min to GDS (ECO route: DRT-1231 on capture_data[234]/SE then 0 violations); handoff PASS 19 views; both levels SIGNOFF PASS; targets FAIL 7 of 8 (port_registers not run: targets ran before flat-timing); scan-flush PASS; flat-timing PASS; exit 2
sig-tributary-rel-2,tributary,signoff,0.0062,,0.0069,,0,25648,8787f9a,signoff run in make signoff of release-2 (15 cores): SIGNOFF PASS 29 passed with lock; drop 0.25%/0.26%; port skew 20.8 ps; slew 46.9 ps; 72.0 mW
sig-top-rel-2,top,signoff,0.0207,,0.0045,,0,280406,8787f9a,signoff run in make signoff of release-2 (15 cores): SIGNOFF PASS 30 passed with levels and lock; port skew 38.4/32.7/30.2 ps; slew 37.5 ps; drop 2.10%/2.09%; 601.5 mW; drc on 576 of 2880 windows; 33 min
scan-rel-2,both,signoff,,,,,,,8787f9a,make scan-flush in release-2: 8 of 8 partition chains and 9 of 9 top chains shift
flat-rel-2,both,signoff,0.0009,,0.0069,,,,8787f9a,make flat-timing in release-2: PASS in all eight contexts; least SS setup +0.9 ps (u_tributary_n3 pin_reset_n from the station's tributary_rst_n); FF hold +6.9 ps inside and +11.6 ps on an output; top +20.7 setup +4.5 hold
targets-rel-2,both,signoff,,,,,,,8787f9a,make targets on release-2's build after its flat timing (same clone; nothing rebuilt; not part of make signoff): 8 of 8; port_registers skew 21.0 ps and insertion spread under 0.1 ps
ci-8,both,4_1_global_place,,,,,,,8787f9a,clean clone of the release commit with an empty HOME: .ci/run 12 passed 0 failed in 1249 s
ci-9,both,4_1_global_place,,,,,,,3018046,clean clone after the release records with an empty HOME: .ci/run 12 passed 0 failed in 1280 s
release-3,both,signoff,,,,,,,fec9b04,"make signoff from a clean clone beside the lock, nothing else running: 4 h 13 min (21:11:11-01:24:19), exit 0, every step passed; partition 1 h 43 min and top 1 h 19 min to GDS (ECO route: DRT-1231 on capture_data[234]/SE then 0 violations); final.v and final.def of both levels identical to release-2's; handoff PASS 19 views; both levels SIGNOFF PASS; scan-flush, flat-timing and targets PASS"
sig-tributary-rel-3,tributary,signoff,0.0062,,0.0069,,0,25648,fec9b04,signoff run in make signoff of release-3 (15 cores): SIGNOFF PASS 29 passed with lock; every figure equal to sig-tributary-rel-2's (drop 0.25%/0.26%; port skew 20.8 ps; slew 46.9 ps; 72.0 mW)
sig-top-rel-3,top,signoff,0.0207,,0.0045,,0,280406,fec9b04,signoff run in make signoff of release-3 (15 cores): SIGNOFF PASS 30 passed with levels and lock; every figure equal to sig-top-rel-2's (port skew 38.4/32.7/30.2 ps; slew 37.5 ps; drop 2.10%/2.09%; 601.5 mW; drc on 576 of 2880 windows); 33 min
scan-rel-3,both,signoff,,,,,,,fec9b04,make scan-flush in release-3: 8 of 8 partition chains and 9 of 9 top chains shift (1163 s)
flat-rel-3,both,signoff,0.0009,,0.0069,,,,fec9b04,make flat-timing in release-3: PASS in all eight contexts; table equal to flat-rel-2's (least SS setup +0.9 ps on u_tributary_n3's reset input; FF hold +6.9 ps inside and +11.6 ps on an output)
targets-rel-3,both,signoff,,,,,,,fec9b04,make targets in release-3 after its flat timing: 8 of 8; port_registers skew 21.0 ps; combined drop 2.35% per rail
ci-10,both,4_1_global_place,,,,,,,c33951c,clean clone after the release-3 records with an empty HOME: .ci/run 12 passed 0 failed in 1330 s
base-1,tributary,final,,,,,,25648,070a6f0,"make -j2 top-gds from a fresh clone of 070a6f0 (release 1.0 content) on a new machine, eight threads a stage: partition 08:27-10:40:48 UTC (2 h 14 min: global route 26 min, detailed route 41 min, ECO stage 41 min)"
sig-tributary-base-1,tributary,signoff,0.0062,,0.0069,,0,25648,d87888b,"signoff run -j 4 on base-1's partition beside the top's flow (10:43-11:14, 31 min): SIGNOFF PASS 29 passed with lock, figures equal to sig-tributary-rel-3's (setup +6.169 ps, hold +6.945 ps, 72.044 mW)"
scan-tributary-base-1,tributary,signoff,,,,,,,d87888b,scan_flush.py on base-1's partition beside the top's flow: 8 of 8 chains shift (14 s)
eco1-cones-1,top,1_synth,,,,,,,405bdf6,"make eco1-cones: 5557 released and 5589 patched endpoints; 4569 same structure, 460 restructured with the same function (684 cones by exhaustive simulation, 304 by SAT), 528 changed (520 station D inputs, ahb_rdata[31:24]), 32 new, 0 undecided; 571 gates and 32 flip-flops to copy"
ci-11,both,4_1_global_place,,,,,,,cdc3c71,"clean clone with an empty HOME, at nice 19 beside base-1's top flow: .ci/run 13 passed 0 failed in 2524 s (eco1_function 458 s, tributary_flow 1130 s under load)"
eco1-1,top,eco1-place,-0.702,,,,,,d87888b,"ECO 1 on base-1's top: gates seeded at the mean of their pins; setup -702 ps on placement estimates at the station valid inputs of tributaries 4 0 5 1 (their registers stand in the east fence); stopped in the detailed route"
eco1-2,top,eco1-route,-0.0082,,0.0076,,0,,7ad360d,"gates seeded beside their released loads: 144 repair buffers on 19 nets, setup -8.2 ps (released capture_data[510]) and hold +7.6 ps on placement estimates; detailed route 0 violations but 241 nets without guides left unrouted (ahb_wdata[31:24] and local nets); failed its routed check"
eco1-3,top,eco1-repair,-0.0004,,0.0045,,0,,84cfe61,"touched nets without guides guided over their pins' box: detailed route 28 min, 0 violations, no DRT-1231; extracted setup -10.8 ps (tributary 0 station valid) -> -0.4 ps (released count[17]) after sizing 8 ECO cells, hold +4.5 ps; second route of 15 nets, fill, GDS and sign-off not finished in this session"
frozen-probe-1,top,eco1-route,,,,,,,84cfe61,"signoff --only frozen on eco1-3's routed database without exceptions: FAIL placement (8 removed) and clock_tree (32 added sinks), as it must; cells_added 747, removed 8, resized 0, moved 0, nets_rerouted 1519"
frozen-probe-2,top,eco1-route,,,,,,,84cfe61,"signoff --only frozen,goals with the [frozen] exceptions and goals: frozen 7 of 7; cells_added 747 <= 787, cells_removed 8 <= 8, cells_moved 0, nets_rerouted 1519 <= 1552"
sig-top-base-1,top,signoff,0.0207,,0.0045,,0,280406,582c300,"signoff run -j 6 on base-1's released top beside the ECO flow (12:43-14:08, 85 min; drc alone 5168 s): SIGNOFF PASS 30 passed with levels and lock, figures equal to sig-top-rel-3's (setup +20.712 ps, hold +4.512 ps, 601.49 mW, 11186 cells)"
eco1-4,top,eco1-repair,-0.0004,,0.0045,,,,e5929b6,"extraction in a session of its own (eco1-3's repair had written its database after extract_parasitics, which drops the router's patches: its second route found 981528 violations and broken released nets); repair figures as eco1-3's; second route of 15 nets started with 3 to 39 violations, not finished in this session"
eco1-5,top,eco1-final,,,,,0,,5a9dac1,"make eco1-gds resumed on eco1-4's repair database: second route of the repair's 15 nets in one session 14:53-15:21 (28 min, 0 violations, no DRT-1231), fill, final database and GDS at 15:23"
seed-check-1,top,7_2_eco,,,,,0,,5a9dac1,"the top's ECO route session on base-1's 7_2_eco_grt.odb with capture_data[234]/SE in the fresh-pin file from the start, 8 threads, 14:53-15:22: no DRT-1231, 0 violations, 7_2_eco.odb byte for byte base-1's (which its second session made)"
sig-top-eco1-1,top,signoff,-0.00007,,0.0038,,0,280406,5a9dac1,"signoff run -j 10 on eco1-5's ECO top (15:28-16:34, drc 3909 s): SIGNOFF FAIL, 28 passed; electrical port_buffers (ahb_wdata[31:24] meet logic with no buffer) and setup -0.07 ps (released dsp_reset_n to count[17], two nets 2 fF heavier after the ECO route); record had no row; frozen 7 of 7, 747 added, 8 removed, 1521 rerouted"
eco1-6,top,eco1-final,0.0194,,0.0045,,0,,6ecc1b6,"ECO again from the netlist stage: 8 BUFx2 port buffers at their ports (611 cells from the netlist stage, 755 placed, 1429 nets to route); route 34 min beside sig-top-eco1-1, 0 violations; repair: extracted setup -10.2 ps -> +19.4 ps (8 ECO cells resized, 23 cells to SLVT twins on 7 paths within 5 ps), hold +4.5 ps; second route 30 min, 0 violations; GDS 16:45"
steps-eco1-6,top,handoff+scan,,,,,,,32cd927,"make steps on eco1-6's top: handoff PASS 19 views (16:51-16:52); top scan flush PASS 9 of 9 chains in 2072 s (16:52-17:27), chain 8 126 flip-flops"
sig-top-eco1-2,top,signoff,0.0198,,0.0038,,0,280406,32cd927,"signoff run -j 12 --record on eco1-6's top (16:52-17:45, drc 3196 s): SIGNOFF FAIL, 29 passed, goals: nets_rerouted 1579 over the first bound 1560 (the router's rip-up of released nets, 300 with unchanged connections, had been left out of the derivation); frozen 755 added 8 removed 23 resized 0 moved; 601.64 mW"
flat-eco1-1,both,flat,-0.0043,,0.0038,,,,f11419e,"make flat-timing on sig-tributary-base-1 and sig-top-eco1-2: FAIL, SS setup u_tributary_n3 -4.3 ps and u_tributary_s3 -0.2 ps on the reset input (release 1.0 +0.9 ps; the top's Liberty view reads +35.8 ps); FF hold inside +6.9 ps"
flat-released-base-1,both,flat,0.0009,,0.0045,,,,c85ff82,"make flat-timing FLAT_DIR=build/flat_released on sig-tributary-base-1 and sig-top-base-1 (release 1.0's layout): PASS, u_tributary_n3 reset input +0.9 ps as in flat-rel-3; net1943 16.6 fF against 18.0 fF after the ECO, launch clock 0.9 ps sooner"
eco1-7,top,eco1-final,0.0194,,0.0045,,0,,ad28258,"repair stage again on eco1-6's routed database with paths into partition input pins held to 45 ps: 31 cells to SLVT twins (the 23 and the reset path's launching register and 7 repeaters), 8 ECO cells resized; second route 30 min, 0 violations; GDS 18:35"
flat-eco1-2,both,flat,0.0062,,0.0038,,,,ad28258,"make flat-timing on sig-tributary-base-1 and sig-top-eco1-3 (run beside it from its parasitics): PASS in all eight contexts; SS setup least +6.2 ps inside, interface least +39.9 ps (u_tributary_s2 scan_in[3]), u_tributary_n3's inputs least +138.3 ps; FF hold +6.9 ps inside, +13.2 ps on the interface, top +3.8 ps"
sig-top-eco1-3,top,signoff,0.0198,,0.0038,,0,280406,ad28258,"signoff run -j 12 --record on eco1-7's ECO top (18:38-19:35, drc 3417 s): SIGNOFF PASS, 30 passed with lock, frozen, goals and levels; 755 added (bound 795), 8 removed, 31 resized, 0 moved, 1584 rerouted (bound 1918); port skew 38.7 ps at SS; drop 2.10/2.09%; 601.64 mW; coverage 99.6/99.5%; mutants 29/30 and 18/20"
steps-eco1-7,top,handoff+scan,,,,,,,ad28258,"make steps on eco1-7's top: handoff PASS 19 views (18:36-18:38); top scan flush PASS 9 of 9 chains in 2374 s (18:38-19:17) beside sig-top-eco1-3"
targets-eco1-0,both,targets,,,,,,,ad28258,"make targets on the ECO top with TARGETS_TOP_REPORT=build/signoff/cpr_top_eco1/report.json: FAIL 7 of 8, combined_drop NOT RUN (the report's name cpr_top_eco1, not cpr_top); name made a setting in 9558288"
targets-eco1-1,both,targets,,,,,,,9558288,"make targets TARGETS_TOP_NAME=cpr_top_eco1 with the ECO inputs of make signoff: PASS 8 of 8; port register skew 21.0 ps, combined drop 2.35% per rail, SLVT share top 7.6%"
ci-12,both,ci,,,,,,,9558288,"clean clone with an empty HOME, beside nothing heavy after sig-top-eco1-3: .ci/run 13 passed 0 failed (eco1_function 410 s, tributary_flow 1261 s)"
ci-13,both,ci,,,,,,,b748015,"clean clone with an empty HOME, at nice 19 beside the partition stages of release-4: .ci/run 13 passed 0 failed in 1469 s, the partition flow group (tributary_flow 1298 s, tributary_scan, tributary_early) beside the function checks"
eco-margin-1,top,eco1 repair,0.0025,,0.0045,,0,,b748015,"probe: ECO placement setup margin 30 ps (flow 10) on base-1's top, stopped after repair; 63 ECO cells sized at placement; route one session 0 violations; tributary[0] station valid +6.9 ps after the route; repair still sized wire14233, so a second route would follow; flow timing, not sign-off"
eco-margin-2,top,eco1 repair,0.0170,,0.0045,,0,,b748015,"probe: ECO placement setup margin 40 ps on base-1's top, stopped after repair; 66 ECO cells sized at placement; route one session 0 violations (34 min beside release-4); repair sized no cell, 31 SLVT twins, so no second route; flow timing after the swaps, not sign-off"
flat-par-1,both,flat timing,,,,,,,f55b1f8,"scripts/flat_timing.py with both corners side by side (3 threads each) on base-1 and sig-top-eco1-3, beside release-4 at nice 10: PASS, 376 s against about 12 min in turn; table equal to flat-eco1-2, four FF hold figures 0.0001 ps apart"
release-4,both,make signoff,,,,,,,cab8ce7,"make signoff from a clean clone of cab8ce7 with an empty build folder, 2026-12-26 21:00:43 to 2026-12-27 03:42:21 (6 h 42 min), exit 0, every step passed; partition 2 h 57 min, top 1 h 37 min, ECO 59 min, ECO sign-off 56 min, flat and targets 12 min; both levels' final.v and final.def equal to base-1's, the ECO top's to eco1-7's"
sig-tributary-rel-4,tributary,signoff,0.0062,,0.0069,,0,25648,cab8ce7,"release-4's partition sign-off (-j 4, 23:57-00:32): SIGNOFF PASS, 29 passed; figures equal to sig-tributary-base-1's but the RTL simulation time"
sig-top-eco1-rel-4,top,signoff,0.0198,,0.0038,,0,280406,cab8ce7,"release-4's ECO top sign-off (-j 12, 02:34-03:30, drc 3371 s): SIGNOFF PASS, 31 passed with lock, frozen, goals, levels and record; figures equal to sig-top-eco1-3's but the RTL simulation time"
scan-rel-4,both,scan flush,,,,,,,cab8ce7,"release-4: partition 8 of 8 chains (24 s), top 9 of 9 chains, chain 8 126 flip-flops (2376 s)"
flat-rel-4,both,flat timing,,,,,,,cab8ce7,"release-4: PASS in all eight contexts, table equal to flat-eco1-2's; SS +6.2 ps inside, +39.9 ps at least on the interface; FF hold +6.9 / +13.2 ps"
targets-rel-4,both,targets,,,,,,,cab8ce7,"release-4: 8 of 8; port register skew 21.0 ps, combined drop 2.35% per rail, SLVT 21.2% and 7.6%"
ci-14,both,ci,,,,,,,4316b96,"clean clone with an empty HOME, nothing else running: .ci/run 13 passed 0 failed in 1480 s (tributary_flow 1302 s beside the function checks)"
ci-15,both,ci,,,,,,,cdbd076,"clean clone with an empty HOME, nothing else running, on a replaced machine: .ci/run 13 passed 0 failed in 1336 s (tributary_flow 1168 s beside the function checks)"
