run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow_gcells,drc,cell_area_um2,note
trial-synth,5114fa9,synthesis,-1.97 (ideal clocks),-1391,,,,1622000,"118,058 cells of which 12,266 registers at LANES = 2"
place-80um,working tree before c5644c2,global route after placement,-0.31,-0.55,-0.70,7244,,1630000,"80 um channels with partial blockages, which the placer took as full"
place-fence,working tree before c5644c2,global route after placement,-1.60,-59.6,-0.70,1988,,1630000,"pair registers fenced into 120 um channels; buffers kept out"
place-140um,c5644c2,global route after placement,+0.46,0,-0.69,5,,1630000,"140 um channels, no fence, six registered field enables"
route-1,7d7fdb6,GDS,+0.66 (after the tree),0,+0.10 (after the tree),0,0,1940174,"full flow in about 3 minutes; 703 delay cells"
signoff-1,7d7fdb6,whole sign-off (DRC extra rules not finished),func met at every corner; shift -19.85,,met,0,0 (main decks),1940174,"misses: size, structure, crossings, rtl, electrical, slack and constrained in shift"
route-2,398227d,GDS,+0.43 (after the tree),0,+0.10 (after the tree),,0,1946149,"core 2776 x 1735 um, 56.7% utilization; chains end on reset flops"
signoff-2,398227d,whole sign-off,+0.143,0,+0.054 (fast),,stale GDS,1946149,"26 checks pass; GDS older than the database, electrical 1.235 ns"
route-3,4558a54,GDS,+0.22 (after the tree),0,+0.10 (after the tree),,0,1946145,"repair 20% under the slew and load limits"
signoff-3,4558a54,whole sign-off,+0.277,0,+0.068 (fast),,0,1946145,"28 checks pass, DRC and LVS among them; electrical 3 pins at 1.29 ns"
route-4,dbdc701,GDS,-3.98 at placement; +0.55 after the tree,,+0.10 (after the tree),,0,1952599,"flow repairs to 1.0 ns; 140 um channels"
signoff-4,dbdc701,whole sign-off,+0.305,0,+0.058 (fast),,0,1952599,"28 checks pass; electrical 2 pins at 1.326 and 1.21 ns on one net round the west stack"
route-5,570225c,GDS,+0.256 at placement; +0.72 after the tree,0,+0.10 (after the tree),5 (after placement),0,,"planned 80 um channels with screens"
signoff-5,570225c,whole sign-off,+0.347,0,+0.019 (fast),5 (after placement),0,1935959,"all 28 judged checks pass; only size open"
eco-trial-1,working tree before 9bf9f4c,ECO round on route-5 and sign-off --only slack electrical frozen,+0.347,0,+0.061 (fast at 60 ps),no new marker,0,,"5% slew margin with the platform's via values: one net at 0.824 ns against 0.8"
eco-1,9bf9f4c,whole sign-off of the ECO on route-5,+0.347,0,+0.061 (fast at 60 ps),no new marker,0,1940938,"SIGNOFF PASS; 685 cells added, 52 resized, 1 moved; hold cells 1.15% of the cell area"
release-1.0,f6f4815,make -k signoff --release from an empty clone: both revisions,+0.347 (both),0,+0.019 (base fast at 40 ps); +0.061 (ECO fast at 60 ps),5 (after placement),0,1935959 / 1940938,"SIGNOFF PASS ubr and ubr_eco under the release bars; own checks and views pass; 57 minutes"
drc-extra-base,570225c,kit's extra DRC rules on the base GDS (identical to release-1.0),,,,,0,,"862 rules in 2 h 6 min on one core, no marker"
drc-extra-eco,9bf9f4c,kit's extra DRC rules on the ECO GDS (identical to release-1.0),,,,,0,,"862 rules in 2 h 27 min on one core, no marker"
area-1.0,f6f4815,make area-breakdown on route-5,,,,,,1935959,"flops 39.6%, CORDIC rows 20.2%, multipliers and squares 19.7%; tracking CORDIC 113,643 um2"
synth-high,6af7363 working tree,synthesis at high effort of release 1.0's RTL,+0.04 (estimate),,,,,1590672,"26,061 um2 less than medium effort; max effort kept the high build"
cts-trial-1,working tree before ea22503,tree and route on route-5's placement,+0.692,0,+0.013 (fast),,,1919457,"trunk on Metal4-Metal5, 400 um, buf_16 root: tree cells 42,305 against 50,702 um2, 743 hold buffers against 1,080; slack and electrical pass"
route-6a,working tree before 11f0a82,GDS with the iterated tracking CORDIC,+0.802,0,+0.048 (fast),,,1818461,"slack and electrical pass (sign-off --only on this layout)"
route-6,0614092,GDS with both RTL changes,+0.322,0,+0.016 (fast),2 (after placement),,1730049,"core 2679 x 1675 um, die 4,515,026 um2; 6 u_lss A_DOUT pins at 77 to 226 fF"
signoff-6,0614092,whole sign-off of route-6,+0.322,0,+0.016 (fast),2 (after placement),0,1730049,"fails: electrical (u_lss read-data pins), mutants 25 of 30; rtl, equiv, gatesim, DRC, LVS, IR pass"
route-7,working tree before 01fdc23,GDS with SRAM output cells at their pins,+0.569,0,+0.036 (fast),,,1736731,"electrical passes; rx_clk at 2.664 ns mean and 0.349 ns spread at slow (clock lists)"
cts-trials-7,working tree before 2216549,"trees A to E on route-7's placement, routed",,,,,,1737226 to 1755849,"flow extraction, mean rx_clk arrival: 800 um drive 8+ 1.45 ns; 600 um drive 8+ 1.52; 800 um drive 4+ 1.67; 400 um drive 4+ 1.96; 250 um 2.78 (tree step); chosen 800 um drive 4+ at 34,448 um2 of tree"
route-8,2216549,GDS: leaves within 80 um,+0.506,0,+0.055 (fast),,,1737226,"rx_clk 1.907 ns mean at slow, a register 0.198 ns after it (target 0.17)"
signoff-8,2216549,whole sign-off of route-8,+0.506,0,+0.055 (fast),,0,1737226,"all judged checks pass but mutants (25 of 30, locked testbench); ECO round: 466 cells added, 0 moved"
route-9,e0ccb2e,GDS: leaves within 60 um; SRAM clock pins on nets with room,+0.676,0,+0.023 (fast),,,1745324,"rx_clk 1.973 ns mean, furthest register 0.085 ns; SRAM leads +0.002 to +0.301 ns"
signoff-9,e0ccb2e,whole sign-off of route-9 (--record),+0.676,0,+0.023 (fast),,0,1745324,"SIGNOFF OPEN ubr: only mutants open (25 of 30 with the locked testbench); 93.5 mW, die 4,515,026 um2"
eco-9,a41ebbf,whole sign-off of the ECO on route-9 (--record),+0.677,0,+0.066 (fast at 60 ps),,0,1747400,"SIGNOFF OPEN ubr_eco: only mutants open; 284 cells added, 30 resized, none moved; hold cells 0.79%; worst transition 0.745 ns"
ci-1.1,a41ebbf,.ci/run on a clean clone (make ci),,,,,,,"passed in 570 s; mutants open as listed"
release-1.1-try1,a41ebbf,make -k signoff --release from an empty clone,+0.676 (base),0,+0.023 (base fast),,0,1745324,"base: SIGNOFF FAIL on mutants alone; its lists and views skipped by make -k; the ECO's sign-off stopped on a full disk"
release-1.1,7bce838,make -k signoff --release from an empty clone: both revisions,+0.676 / +0.677,0,+0.023 (base fast at 40 ps); +0.066 (ECO fast at 60 ps),2 (after placement),0,1745324 / 1747400,"83 min, exit 2: SIGNOFF FAIL ubr and ubr_eco on mutants alone (open); layouts byte for byte route-9 and eco-9; lists, own checks and views pass"
ci-1.1b,fd1c941,.ci/run on a clean clone (make ci),,,,,,,"passed in 502 s, after the sign-off recipe change; mutants open as listed"
drc-extra-base-1.1,427ffe3,make drc-extra-base on release 1.1's base GDS (md5 eb9f002a),,,,,0,,"sign-off's drc with the kit's extra rule sets: PASS, 862 rules, no marker, 46 min on 4 threads; the target's own last test looked for the old single extra log and failed, fixed in 2f8b0a6"
drc-extra-eco-1.1,427ffe3,make drc-extra-eco on release 1.1's ECO GDS (md5 29ab77ab),,,,,0,,"sign-off's drc with the kit's extra rule sets: PASS, 862 rules, no marker, 46 min on 4 threads; same target fix"
m111,c43c4a0,"signoff --only design,bench,coverage,mutants with run track",,,,,,,"mutants 26 of 30 and 17 of 20 (survivors 7, 9, 29, 30; 100, 107, 109); failed only on the stale pending row, which was removed"
gs111,de5b9a3,signoff --only gatesim on release 1.1's synthesized and routed netlists,,,,,,,"PASS, 20 of 20: all ten runs, track and the new malformed bursts included, on both netlists"
ci-1.1.1,20c4d5d,.ci/run on a clean clone (make ci),,,,,,,"passed in 465 s, the gate window check and its self-test included"
release-1.1.1,2f8b0a6,make -k signoff --release from an empty clone: both revisions,+0.676 / +0.677,0,+0.023 (base fast at 40 ps); +0.066 (ECO fast at 60 ps),2 (after placement),0,1745324 / 1747400,"71 min, exit 0: SIGNOFF PASS ubr and ubr_eco under the release bars, nothing open; mutants 26 of 30 and 17 of 20; final DEFs equal to release 1.1's, GDS geometry equal (strmcmp); lists, own checks and views pass"
ci-1.1.1b,9b18671,.ci/run on a clean clone (make ci),,,,,,,"passed in 475 s, with the release record"
drc-extra-base-1.1.1,2f8b0a6,make drc-extra-base on release-1.1.1's base GDS (md5 aaaac434),,,,,0,,"PASS, 862 rules, no marker, 45 min on 4 threads, beside the ECO's"
drc-extra-eco-1.1.1,2f8b0a6,make drc-extra-eco on release-1.1.1's ECO GDS (md5 8ef48612),,,,,0,,"PASS, 862 rules, no marker, 45 min on 4 threads, beside the base's"
power-1.1.1,2f8b0a6 (release 1.1.1's sign-off run),make power-breakdown on the routed base layout,,,,,,,"93.505 mW: flops 49.548 (11,370), clock tree 18.280 and gates 0.012, other logic 18.630, SRAMs 7.034, equal to the run's kind figures; 11 s; the self-test fails its seven doctored inputs"
power-cts-1.1.1,2f8b0a6 (4_cts.odb),make power-cts: signoff --only power on the clock-tree stage's DEF,,,,,,,"FAIL after 253 s: extraction found no routed net (RCX-0107, nothing extracted out of 118455 nets) once the workload had passed on the stage's netlist; no figure at this stage"
r12-route-1,ceed249,"GDS, then sign-off --only power,slack,electrical,placement: revision 1.2 RTL, one slope gate",+0.883,0,+0.037 (fast),,,1722831,"59.6 mW (clock 11.2, flops 28.4, logic 13.9, SRAMs 6.2) against 93.5; rx_clk mean 2.055 ns, over the 2.0 ns target; furthest 0.118 ns"
r12-route-2,a26d4a9,"as r12-route-1, four slope gates on one enable",+0.813,0,+0.017 (fast),,,1712028,"59.2 mW; rx_clk mean 1.916 ns; pair-0 read registers 0.332 ns after the mean: a node-table clock pin joined a trunk net 545 um away"
r12-route-3,working tree after a26d4a9,"as r12-route-2, SRAM clock pins above the leaf of the nearest read register",,,,,,,"rx_clk mean 1.919 ns; furthest 0.286 ns: the same trunk net still took the far pin"
r12-route-4,working tree after a26d4a9,"as r12-route-3, the joined net's driver within 300 um of the pin",+0.879,0,+0.014 (fast),,,1709744,"59.1 mW; rx_clk mean 1.916 ns; furthest 0.182 ns, the pair-0 read registers under the net that took both pair-0 pins"
r12-route-5,56bc007,"as r12-route-4 with 150 um, sign-off --only slack",+0.801,0,+0.008 (fast),,,,"rx_clk mean 1.915 ns, furthest 0.139 ns; SRAM leads +0.010 to +0.293 ns: clock-tree and clock-lead checks pass"
signoff-r12a,56bc007,whole sign-off of the base (--record),+0.801,0,+0.008 (fast),,0,1713400,"SIGNOFF FAIL ubr: rtl (the RTL reader left the output buffer as a memory with 23 write clocks) and mutants (23 of 30, 15 of 20); 59.07 mW; utilization 55.28%; the ECO run was stopped"
r12-route-6,working tree after 0c2f4f1,"GDS, sign-off --only slack: output-buffer entries as registers; SRAM pins only on nets whose driver is in reach, else the nearest",+0.716,0,+0.033 (fast),,,,"rx_clk mean 1.818 ns, furthest 0.146 ns; two SRAM leads negative (-0.068, -0.017 ns), joined one level up: clock-lead check fails"
r12-route-7,working tree after 0c2f4f1,"as r12-route-6, pins two levels up again, buffer beside the driver of a net more than 150 um away",+0.955,0,+0.038 (fast),,,,"rx_clk mean 1.809 ns, furthest 0.154 ns; SRAM leads +0.125 to +0.219 ns; clock-tree and clock-lead checks pass"
rec-1.2,ff99f99,whole sign-off of the base (make -k signoff --record; the ECO part stopped),+0.955,0,+0.038 (fast),,0,1717319,"SIGNOFF PASS ubr: 30 passed; 60.0 mW (flops 28.4, clock 11.8, logic 13.7, SRAMs 6.2); mutants 26 of 30 and 16 of 20; rx_clk 1.809 ns mean, furthest 0.154 ns; utilization 55.41%; worst transition 1.083 ns"
eco-r12a,89cc110,whole sign-off of the ECO on rec-1.2,+0.954,0,,,0,,"stopped after electrical failed: two pins at 0.820 and 0.818 ns against 0.8 ns, a buffer that hold repair had sized from drive 2 to drive 1; a 25% slew margin (this commit) changed nothing"
eco-rec-1.2,70a8c32,whole sign-off of the ECO on rec-1.2 (make -k signoff-eco --record),+0.954,0,+0.064 (fast at 60 ps),,0,1719982,"SIGNOFF PASS ubr_eco: 31 passed; 60.0 mW; 372 cells added, 7 resized, none of the base moved; hold cells 0.90%; worst transition 0.754 ns; utilization 55.49%"
release-1.2,b1fbea9,make -k signoff --release from an empty clone: both revisions,+0.955 / +0.954,0,+0.038 (fast) / +0.064 (fast at 60 ps),,0,1717319 / 1719982,"exit 0 after 4,615 s; SIGNOFF PASS ubr (30 passed) and ubr_eco (31 passed), nothing open; DEFs equal to rec-1.2 and eco-rec-1.2 (ce811116, 46241791); 60.0 mW in both; mutants 26 of 30 and 16 of 20"
drc-extra-base-1.2,b1fbea9,make drc-extra-base on release-1.2's base GDS (md5 5d0def72),,,,,0,,"PASS, 862 rules, no marker, 49 min on 4 threads, beside the ECO's"
drc-extra-eco-1.2,b1fbea9,make drc-extra-eco on release-1.2's ECO GDS (md5 46300a52),,,,,0,,"PASS, 862 rules, no marker, 49 min on 4 threads, beside the base's"
ci-1.2,0dbeafa,.ci/run on a clean clone (make ci),,,,,,,"passed in 747 s; the gate window self-test sees 18 mutants fail"
r13-base-1,937f4d5,routed base with the first spare plan (quick sign-off power slack electrical placement clocks),+0.548,0,-0.001 (fast),,0,1739400,"1,901 spares (24,411 um2); one hold end 0.9 ps short at u_bcoef A_ADDR[5]; the power check stopped on a tie net named as its cell, so tie nets became spare_<group>_low/high_<n>"
r13-base-2,937f4d5,routed base with Metal2 keep-outs over open spare outputs during the detailed route,,,,,1783,,"the keep-outs met the spares' own tie nets, the router ended at 1,783 violations and left antennas unrepaired; keep-outs dropped, and the metal script reroutes the nets over a used spare instead"
r13-hold-1,937f4d5,HOLD_SLACK_MARGIN 0.12 in a folder of its own (quick sign-off slack),+0.793,0,+0.023 (fast),,0,,"every hold end met; the margin went into the base"
r13-metal-1,937f4d5,first metal revision of the base (frozen equiv),,,,,,,"equiv PASS against the resynthesized patch; frozen failed on Metal5 and Via4 of 24 rerouted base nets, so base nets that only gain loads now keep their wires and take a branch from a tap"
r13-metal-3,937f4d5,metal revision with taps (frozen routing antenna),,,,,2,,"frozen PASS; 3 new nets over the antenna ratio (ratio up to 260), so the scratch route now repairs antennas with bridges only; 2 same-net spacing faults at taps on short pieces, so taps prefer straight wire of 5 um"
r13-metal-7,937f4d5,metal revision with drive-1 spares and targets from the delta alone,-0.382,,,,0,,"setup of the FORMAT_COUNT clear -0.38 ns: the decode hopped between clusters 200 to 300 um apart ten levels deep; targets now from a relaxation of the delta, synthesis for depth, and long nets through spare buffers"
r13-metal-9,937f4d5,metal revisions of both steppings with drive-1 spares,+0.718 / +0.718,0,+0.054 / +0.056,,0,,"base metal PASS slack and electrical; ECO metal 26 pins over 0.8 ns (worst 0.99 ns) on nets between drive-1 spares; the spare plan moved to drive-2 gates and two buffers a cluster"
r13-base-6,efb099c,routed base with the drive-2 spare plan (quick sign-off slack electrical power clocks; clock-tree-check),+0.642,0,+0.054 (fast),,0,1747859,"1,970 spares (27,581 um2); 61.1 mW; rx_clk insertion 1.912 ns, furthest register 0.126 ns from the mean"
r13-metal-11,8890dd2,metal revisions of both steppings on r13-base-6 (slack electrical),+0.642 / +0.764,0,+0.054 / +0.056,,0,,"base metal PASS; ECO metal 6 pins of one net over 0.8 ns (u_ahb.u_h.cmd_addr[7], 0.853 ns): no spare buffer within two thirds of the branch of that hclk command register"
r13-eco-1,8890dd2,ECO on r13-base-6 (quick sign-off slack electrical frozen),+0.762,0,+0.056 (fast at 60 ps),,0,1750156,"319 cells added, 11 resized, one resized buffer moved by a site, which a frozen placement failed; the ECO is held to 2% of moves and to every spare by eco-figures instead"
r13-reset-1,937f4d5,planned reset trees on the spared base in a folder of their own (quick sign-off slack electrical),+0.718,0,+0.038 (fast),,0,,"rx_clk reset pins 0.65 to 0.86 ns behind the test-mode multiplexer at the slow corner (4.71 ns in release 1.2); rx recovery +6.52 ns slow; 274 + 36 tree buffers; into the base"
rec-1.3,3cefffb,figure checks of the base with --record (bench size placement routing power slack exceptions constrained),+0.642,0,+0.054 (fast),,0,1747859,"17 figures recorded; 61.1 mW; 1,970 spares"
eco-rec-1.3,3cefffb,figure checks of the ECO with --record,+0.762,0,+0.056 (fast at 60 ps),,0,1750156,"17 figures recorded; 61.1 mW"
metal-rec-1.3,3cefffb,figure checks of the base's metal revision with --record; lock design coverage crossings equiv frozen gatesim rtl lvs drc antenna run beside it (run m14),+0.642,0,+0.054 (fast),,0,1747859,"all passed; 75 delta cells and 22 buffers on spares; masks Metal1 to Metal4 and Via1 to Via3"
eco-metal-rec-1.3,3cefffb,figure checks of the ECO's metal revision with --record,+0.764,0,+0.056 (fast at 60 ps),,0,1750156,"17 figures recorded; electrical open: one net 0.853 ns over 0.8 ns"
ci-1.3a,3cefffb,.ci/run on a clean clone (make ci),,,,,,,"failed after 804 s: the equivalence of the placed netlist had no partner for the 138 spare flops (inconclusive); fixed in 5e8e551"
ci-1.3,5e8e551,.ci/run on a clean clone (make ci),,,,,,,"passed in 833 s, with the metal revision's lock design and bench checks and the patch self-tests"
release-1.3,3cefffb,make -k signoff --release from an empty clone beside the lock: four revisions,+0.642 / +0.762 / +0.642 / +0.764,0,+0.054 / +0.056 / +0.054 / +0.056 (fast),,0,1747859 / 1750156 / 1747859 / 1750156,"exit 2 after 7,361 s; SIGNOFF PASS ubr (31 passed) ubr_eco (32) ubr_metal (31); SIGNOFF FAIL ubr_eco_metal (30 passed, electrical: 8 pins over 0.8 ns); clock-lead-check failed in every revision (two SRAM leads -0.007 to -0.001 ns), so the views after it were skipped; DEFs equal to the records (694320be d7f92a72 583883ec abf9ad57)"
views-1.3,3cefffb,make views for each revision in release-1.3's clone after the run,,,,,,,"views check passed for base eco metal eco_metal"
drc-extra-base-1.3,3cefffb,make drc-extra-base on the GDS of the record build (same DEF as release-1.3),,,,,0,,"PASS, 862 rules, no marker, 53 min on 4 threads"
drc-extra-metal-1.3,3cefffb,make drc-extra-metal on the GDS of the record build (same DEF as release-1.3),,,,,0,,"PASS, 862 rules, no marker, 52 min on 4 threads"
drc-extra-eco-1.3,3cefffb,make drc-extra-eco on the GDS of the record build (same DEF as release-1.3),,,,,0,,"PASS, 862 rules, no marker, 51 min on 4 threads"
drc-extra-eco-metal-1.3,3cefffb,make drc-extra-eco-metal on the GDS of the record build (same DEF as release-1.3),,,,,0,,"PASS, 862 rules, no marker, 51 min on 4 threads"
power-cts-1.3b,working tree before 81f0aa1,make power-cts: the power check of sign-off 1.6d on the clock-tree stage's layout (retried),,,,,,,"failed as in release 1.2: extraction found no routed net; no power figure at the clock-tree stage"
r13g-cts-a,working tree before 81f0aa1,clock tree: an SRAM pin with no room two levels above its read registers' leaf takes the nearest other net two levels above any rx_clk leaf,,,,,,,"not kept: pair 0 bank 1 joined 571 um away and pushed pair 1 bank 0 onto a net 698 um away (FLW-0932 and FLW-0934 in the tree step's log); not routed"
r13g-cts-b,81f0aa1,"clock tree: such a pin joins one level up, unbuffered; routed, quick sign-off slack and electrical, make clock-lead-check",+0.852,0,+0.030 (fast),,,,"SRAM leads +0.128 to +0.246 ns, all 10 within 0 to 0.5 ns (were -0.004 and -0.002 ns on pairs 0 and 1 bank 1)"
r13g-metal-a,working tree before 34cdf26,"metal revisions: two spare inverters stand in for a spare buffer, reach 200 um",,,,,,,"not timed: the patch log still left cmd_addr[7] (drive 1, 259 um) without a repeater, since drive-2 registers around it took the buffers in reach; two inverter pairs used"
r13g-metal-b,34cdf26,"metal revisions: nets take repeaters in order of span over drive; quick sign-off slack and electrical of all four revisions",+0.852 / +0.830 / +0.848 / +0.830,0,+0.030 / +0.047 / +0.030 / +0.047 (fast),,,,"electrical passed in all four (ECO's metal revision: worst under 0.8 ns, was 8 pins up to 0.853 ns); cmd_addr[7] through spare_c37_buf_0"
rec-1.3b,34cdf26,figure checks of the base with --record (bench size placement routing power slack exceptions constrained),+0.852,0,+0.030 (fast),,0,1748058,"17 figures recorded; 60.94 mW; SRAM leads +0.128 to +0.246 ns (make clock-lead-check on run r13g-cts-b's timing)"
eco-rec-1.3b,34cdf26,figure checks of the ECO with --record,+0.830,0,+0.047 (fast at 60 ps),,0,1749314,"17 figures recorded; 60.96 mW; eco-figures: 175 cells added, 6 resized, 0 of the base's moved, hold cells 0.86%"
metal-rec-1.3b,34cdf26,figure checks of the base's metal revision with --record,+0.848,0,+0.030 (fast),,0,1748058,"17 figures recorded; 60.96 mW; 75 delta cells and 30 repeaters (2 of them inverter pairs) on 107 spares; masks Metal1 to Metal4 and Via1 to Via3 (322 nets)"
eco-metal-rec-1.3b,34cdf26,figure checks of the ECO's metal revision with --record; lock design antenna equiv crossings frozen electrical clocks gatesim drc lvs rtl run beside it (run chk14),+0.830,0,+0.047 (fast at 60 ps),,0,1749314,"17 figures recorded; all beside it passed, electrical worst 0.783 ns (limit 0.8), once the pending row was removed"
release-1.3b,9ccc24c,make -k signoff --release from an empty clone beside the lock: four revisions,+0.852 / +0.830 / +0.848 / +0.830,0,+0.030 / +0.047 / +0.030 / +0.047 (fast),,0,1748058 / 1749314 / 1748058 / 1749314,"exit 0 after 9,326 s; SIGNOFF PASS ubr (31 passed) ubr_eco (32) ubr_metal (31) ubr_eco_metal (31); every clock list, own check and view passed; DEFs equal to the records (49409e49 d9f1e2fc ce6f60f2 081f9897)"
drc-extra-base-1.3b,9ccc24c,make drc-extra-base on the GDS of the record build (same DEF as release-1.3b),,,,,0,,"PASS, 862 rules, no marker, 51 min on 4 threads beside the release run"
drc-extra-eco-1.3b,9ccc24c,make drc-extra-eco on the GDS of the record build (same DEF as release-1.3b),,,,,0,,"PASS, 862 rules, no marker, 52 min on 4 threads beside the release run"
drc-extra-metal-1.3b,9ccc24c,make drc-extra-metal on the GDS of the record build (same DEF as release-1.3b),,,,,0,,"PASS, 862 rules, no marker, 48 min on 4 threads"
ci-1.3b,1ec0323,.ci/run on a clean clone (make ci),,,,,,,"passed in 716 s"
drc-extra-eco-metal-1.3b,9ccc24c,make drc-extra-eco-metal on the GDS of the record build (same DEF as release-1.3b),,,,,0,,"PASS, 862 rules, no marker, 47 min on 4 threads"
bench-1.3.1-before,5d6cdc5 with the lock copied again,signoff --only design bench on the RTL of release 1.3,,,,,,,"13 of 14: reset_h fails, STATUS: seen 0x5, expected 0x1 (the lock's new check of hresetn alone)"
bench-1.3.1,c73f541,signoff --only design bench on the repaired RTL,,,,,,,"14 of 14; the metal revision's patched bench 16 of 16"
wait-bench-before,5d6cdc5 RTL with tests/ubr_wait_tb.sv,signoff --only design bench coverage (extra bench runs under coverage),,,,,,,"both runs of ubr_wait_tb fail: the first write in a 100 us source pause waited 5865 and 5367 wait states and ended OKAY"
wait-bench-after,33566f4,signoff --only design bench coverage on the base and the metal revision,,,,,,,"both runs pass: writes in the pause end with ERROR after 272 to 281 wait states (278 the most seen), 221 with a source that does not pause, 7 for accesses that meet no pass; coverage 97.5% of lines"
flow-1.3.1,c73f541,all four revisions to GDS; signoff slack electrical crossings rtl equiv structure routing power ir clocks sdc on the base,+0.746,0,+0.047 (fast),,0,1748440,"every check passed; 61.04 mW; ECO +0.746 and +0.075 ns; metal +0.748 ns; clock lists not run on these layouts"
mut-1.3.1,c73f541,signoff --only coverage mutants with the design's own bench alone (as at a release),,,,,,,"lines 97.3%, branches 96.6%; 26 of 30 and 16 of 20, survivors 7 9 28 34 100 106 109 111 as in release 1.3"
review-1.3.1,2d58ce2,review of the revised reset and wait sections with a bench of ubr_rst and ubr_ahb,,,,,,,"no fault of the design; three of the documents (both resets together, release near an edge, an event acknowledged just before hresetn), mended in 4410cfe; 281 wait states recomputed, 280 the most in 1200 random phases"
ci-1.3.1a,33566f4,.ci/run on a clean clone (make ci),,,,,,,"passed in 1468 s, beside four record runs"
rec-1.3.1,6900f0b,figure checks of the four revisions with --record,+0.746 / +0.746 / +0.748 / +0.748,0,+0.047 / +0.075 / +0.047 / +0.075,,0,1748440 / 1750260,"17 figures each recorded; superseded by rec-1.3.1b"
release-1.3.1a,6900f0b,make -k signoff --release from an empty clone beside the lock; stopped in the ECO,+0.746,0,+0.047 (fast),,0,1748443,"SIGNOFF PASS ubr (31 passed), but make clock-tree-check failed: rx_clk insertion 2.037 ns against 2.0 (furthest 0.119 ns from the mean); stopped once the base's result was read"
power-cts-1.3.1,working tree of 6900f0b,make power-cts: the power check of sign-off 1.6d on the clock-tree stage's layout (retried),,,,,,,"failed as before: extraction found no routed net; no power figure at the clock-tree stage"
tree-1.3.1-a,6900f0b and 9ccc24c,clock tree step of both on their own placements; arrivals at the tree step's estimates,,,,,,,"mean 2.041 ns against 1.876 for 9ccc24c; the update pipes' gate (2028 registers) gets its clock at 0.980 ns against 0.846 through five trunk levels, with drive-8 inverters on the first two trunk nets (530 and 610 um) where 9ccc24c had drive 16"
tree-1.3.1-b,a48a0d1,tree cells that drive only tree cells over 200 um take drive 16 (274 cells); routed; signoff slack electrical and clock lists,+0.831,0,+0.040 (fast),,0,,"rx_clk insertion 1.988 ns, furthest register 0.148 ns from the mean, SRAM leads pass; kept"
tree-1.3.1-c,a48a0d1 with UBR_CLOCK_TRUNK_SPAN=100,the same with a 100 um threshold,+0.748,0,+0.022 (fast),,0,,"1.992 ns and 0.159 ns, hold 18 ps worse; not kept"
drc-extra-base-1.3.1a,6900f0b,make drc-extra-base on the layout of flow-1.3.1,,,,,,,"stopped after 65 minutes when the tree changed the layout; no result"
rec-1.3.1b,2794e3f,figure checks of the four revisions with --record and electrical,+0.831 / +0.831 / +0.831 / +0.831,0,+0.040 / +0.056 / +0.040 / +0.056,,0,1755170 / 1758250,"17 figures each recorded; the ECO's routing check was killed for memory with four runs and the own checks side by side (no result); the ECO metal revision fails electrical: 5 pins over 0.8 ns, worst 0.992 ns on net13304"
metal-1.3.1-a,2794e3f with a changed metal script,base nets that gain loads take repeaters in order of their own span plus the new reach over drive; signoff electrical on both metal revisions,,,,,,,"ECO metal: 6 pins over 0.8 ns, worst 0.865 ns (net13304 now buffered 100 um from its drive-2 input buffer, which still drives 568 um; net13309 reaches 0.845 ns with a short branch); metal of the base passes; not kept"
release-1.3.1b,2794e3f,make -k signoff --release from an empty clone beside the lock: four revisions,+0.831 / +0.831 / +0.831,0,+0.040 / +0.056 / +0.040 (fast),,0,1755169 / 1758246 / 1755169,"SIGNOFF PASS ubr (31 passed) and ubr_eco (32); ubr_metal FAIL on antenna (2 nets, ratios 368 and 305); ubr_eco_metal FAIL on antenna (the same 2 nets, 291 and 305) and electrical (5 pins over 0.8 ns, worst 0.992 ns), its remaining checks still running when the session's time for runs ended; every clock list, own check and view of the base and the ECO passed; DEFs equal the records (40fa0a9f 3588c6a1 435b7252)"
ci-1.3.1b,2794e3f,.ci/run on a clean clone (make ci),,,,,,,"passed in 1008 s, beside the release run"
metal-1.3.1-b,8d1ec10,"the metal script takes a branch at the driver's pin where the new loads lie nearer to it than to any long piece (5 nets in each metal revision); signoff --only antenna,electrical,slack and then drc,lvs,frozen,routing,parasitics(,equiv) on both metal revisions",+0.831 / +0.831,0,+0.040 / +0.054,,0,,"antenna passes on both (was 2 nets over 200); ECO metal meets 0.8 ns (was 0.992 ns, 5 pins); drc, lvs, frozen, routing, parasitics pass on both, equiv on the base's; wire length 5.2629e6 / 5.2654e6 um; 294 nets changed on Metal1 to Metal4 (masks check)"
rec-1.3.1c,8d1ec10,"figure checks of both metal revisions with --record and electrical (bench,size,placement,routing,power,slack,electrical,exceptions,constrained)",+0.831 / +0.831,0,+0.040 / +0.054,,0,1755170 / 1758250,"17 figures each recorded; every check passes, the ECO metal revision's electrical failing only on its pending row (nothing failed under it, row since dropped); power 61.88 / 61.93 mW"
drc-extra-base-1.3.1b,06c47bf,"make drc-extra-base: sign-off's drc check with the kit's extra rule sets on the base GDS of release 1.3.1 (md5 d1f47151)",,,,,0,,"862 rules, no marker, 4,172 s on four threads beside the release run"
ci-1.3.1c,06c47bf,.ci/run on a clean clone (make ci),,,,,,,"passed in 1055 s, beside the release run"
release-1.3.1c,06c47bf,make -k signoff --release from an empty clone beside the lock: four revisions,+0.831 / +0.831 / +0.831 / +0.831,0,+0.040 / +0.056 / +0.040 / +0.054 (fast),,0,1755169 / 1758246 / 1755169 / 1758246,"SIGNOFF PASS ubr (31 passed), ubr_eco (32), ubr_metal (31), ubr_eco_metal (31); every clock list, own check and view passed; make exit 0 after 11,374 s; DEFs 40fa0a9f 3588c6a1 5ab4f345 2a59284a equal the records; rx_clk 1.988 / 1.988 / 1.991 / 1.993 ns"
drc-extra-metal-1.3.1,06c47bf,"make drc-extra-metal: sign-off's drc check with the kit's extra rule sets on the GDS of the base's metal revision (layout 5ab4f345)",,,,,0,,"862 rules, no marker, 4,236 s on four threads beside the release run"
drc-extra-eco-metal-1.3.1,06c47bf,"make drc-extra-eco-metal: sign-off's drc check with the kit's extra rule sets on the GDS of the ECO's metal revision (layout 2a59284a)",,,,,0,,"862 rules, no marker, 2,955 s on four threads beside the release run"
ci-1.3.1d,79e03ec,.ci/run on a clean clone (make ci),,,,,,,"passed in 728 s, beside the ECO extra DRC run"
ci-1.3.1e,3118dd4,.ci/run on a clean clone (make ci),,,,,,,"passed in 686 s"
ci-1.3.1f,380b149,.ci/run on a clean clone (make ci),,,,,,,"passed in 648 s; the specification's wording alone changed since 3118dd4"
drc-extra-eco-1.3.1,79e03ec,"make drc-extra-eco: sign-off's drc check with the kit's extra rule sets on the ECO's GDS of release 1.3.1 (layout 3588c6a1)",,,,,0,,"862 rules, no marker, 2,922 s on four threads beside run ci-1.3.1d"
