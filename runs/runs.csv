run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-1,6e1a9cc,synthesis,-0.394,-24.2,,,,2245641,"102,928 cells at four lanes; timing of the synthesis estimate, ideal clocks"
synth-2,0c18741,synthesis,-0.759,-74.1,,,,2226154,"102,073 cells; rotator fix and the OCV-aware layout estimate; the netlist of place-2"
place-1,before 4edb90f,detailed placement,-0.564,-1.127,,,,2642000,"reset synchronizer at the field's mouth; recovery from its 16k-pin reset net fails, clk paths +0.054"
place-2,eb3fc6c,detailed placement,+0.346,0.000,,"0 (1,732 gcell edges over the adjusted capacity, none over the raw one)",,2642438,"reset synchronizer at the core centre; rotator rounding fixed; 64.5% utilization"
place-3,2148642,detailed placement,+0.145,0.000,,,,2642000,"scan outputs gated by scan_en; flow constraints with the scan_en to scan_out path cut; functional mode +0.234"
route-1,8454b20,GDS,+0.040,0.000,+0.038,0,"12 router markers; sign-off routing and DRC 0",2778398,"whole sign-off: setup and hold by the sign-off at slow and fast corners; IR drop 0.17%; clk skew 0.330 ns at slow"
route-2.1,a207bf4 with trial scripts,GDS,+0.083,0.000,+0.047,0,0,,"rows cut at the macro pin edges (0 router markers); tree with a 0.2 ns skew bound and 1000 um between buffers; clk skew 0.435 ns at slow: two clock nets detour round the field"
route-2.2,a207bf4 with trial scripts,GDS,-0.034,,+0.041,0,0,,"driver copies for loads beyond a macro row, the column gap counted as a way through: 104 copies, new detours, skew 0.690 ns"
route-2.3,a207bf4 with trial scripts,GDS,+0.083,0.000,+0.047,0,0,,"the builder's own gate cloning asked for: no gate copied, same tree as route-2.1"
route-2.4,a207bf4 with trial scripts,GDS,+0.027,0.000,+0.041,0,0,,"non-default rule on every tree level: skew 0.555 ns, insertion 3.047 ns"
route-2.5,a207bf4 with trial scripts,GDS,+0.079,0.000,+0.011,0,0,,"clock gates copied for registers more than 200 um apart (184 copies): skew 0.513 ns, a leaf net crosses a macro row"
route-2.6,a207bf4 with trial scripts,GDS,-0.159,,+0.048,0,0,,"driver copies with the field ends as the only way through (48 copies): no detour left but skew 0.754 ns and the macro lead off"
route-2.7,a207bf4 with trial scripts,GDS,+0.105,0.000,+0.051,0,0,,"channel registers on branches of their own from the channel's east end: one detour left, skew 0.353 ns"
route-2.8,a207bf4 with trial scripts,GDS,+0.181,0.000,+0.020,0,0,,"clock gates also moved to the middle of their registers: no detour, skew 0.345 ns, macro lead 0.622 ns at slow"
route-2.9,a207bf4 with trial scripts,GDS,+0.332,0.000,+0.036,0,0,,"macro lead loop sizes its buffers and aims 0.08 ns high; skew bound 0.1 ns left the tree unchanged: skew 0.356 ns, lead 0.722 to 0.825 ns"
route-2.10,a207bf4 with trial scripts,GDS,+0.323,0.000,+0.028,0,0,,"gate copies for every group of registers wider than 150 um (1,132 copies): skew 0.312 ns, insertion 2.775 ns; the equivalence check finds no partner for the copies"
route-2.11,a207bf4 with trial scripts,GDS,+0.241,0.000,+0.020,0,0,,"groups of 100 um (1,531 copies): skew 0.322 ns"
route-2.12,a207bf4 with trial scripts,GDS,+0.435,0.000,+0.043,0,0,,"no non-default rule on the tree: skew 0.341 ns"
route-2.13,a4861aa with trial scripts,GDS,+0.155,0.000,+0.055,0,0,,"gates moved to the middle of their registers, no copies: skew 0.495 ns, macro lead 1.071 ns at slow"
route-2.14,a4861aa with trial scripts,GDS,+0.120,0.000,+0.043,0,0,,"channel branches alone with the sized lead loop aiming 0.08 ns high: skew 0.383 ns, macro lead 0.949 ns at slow"
route-2.15,a4861aa with trial scripts,GDS,+0.013,0.000,+0.061,0,0,,"channel branches with route-1's tree settings (600 um, no skew bound): skew 0.479 ns, insertion 3.021 ns"
route-2.16,a4861aa with trial scripts,GDS,+0.049,0.000,+0.028,0,0,,"channel branches, skew bound, 1000 um, lead loop aiming at 0.8 ns: skew 0.352 ns, all other clock checks pass; adopted"
route-2,111c656,GDS,+0.040,0.000,+0.013,0,0,2218285,"the base, rebuilt from a clean checkout: SIGNOFF PASS; clk skew 0.417 ns at slow (open); 1,911 tie cells from the route repair"
eco-1,111c656,GDS,+0.040,0.000,+0.013,0,0,2221380,"blanking ECO on route-2: SIGNOFF PASS; 100 cells added, none moved, resized or removed"
release-1.0,d5c3a2f,GDS,+0.040,0.000,+0.013,0,0,2218285,"route-2 and eco-1 rebuilt from a clean checkout of the release commit: signoff --release PASS for vdu-base and vdu-eco"
route-3.1,d5c3a2f with trial scripts,global route,,,,315%,,,"sign-off RC per corner, margin 0.1 ns, tie split (missed the inverter pairs: 5 pins), queue entry clock weight 100: global routing failed near the north queue strip"
route-3.2,d5c3a2f with trial scripts,global route,,,,135%,,,"tie split through inverters (16,787 pins on 2,410 ties), weight 100: global routing failed, 12 short gcell edges"
route-3.3,d5c3a2f with trial scripts,GDS,+0.327,,+0.007,0,0,,"weight 30: flow's routed figures; 2,838 leaves; clock check skew 0.487 ns and insertion 3.004 ns at slow"
route-3.4,d5c3a2f with trial scripts,GDS,+0.471,,+0.051,0,0,2163930,"weight 10: sign-off slack and power in part (172.19 mW); 3,009 leaves; clock check skew 0.283 ns"
route-3.5,d5c3a2f with trial scripts,GDS,+0.151,,+0.043,0,0,2068610,"power recovery, margin 0.05 ns, scan flops without QN: 151.81 mW; die shrank with the flop (4,062,600 um2); two clock buffers at fanout 9"
route-3,recovery commit,GDS,+0.260,0.000,+0.057,0,0,2078274,"release 1.0's outline, full parents split first: sign-off slack, clocks, power and electrical pass in part; 151.97 mW; clock check skew 0.274 ns"
eco-2,recovery commit,GDS,,,,0,0,,"blanking ECO on route-3: 100 cells added, none moved, 195 nets rerouted by the stage's count; clock check skew 0.274 ns"
release-1.1,b3dbaf6,GDS,+0.260,0.000,+0.057,0,0,2078274,"route-3 and eco-2 from a clean clone of the release commit: signoff --release PASS for vdu-base and vdu-eco; 151.97 and 151.99 mW; clock check skew 0.274 ns"
release-1.2,ff934fa,GDS,+0.260,0.000,+0.057,0,0,2078274,"route-3 and eco-2 unchanged, from a clean clone: make signoff whole passes with all own checks and the views checks; signoff --release PASS for vdu-base and vdu-eco; flow routed timing equals the sign-off at every endpoint"
grade-trial-1,release 1.2 flow with 5.714 ns constraints,detail route,-0.382,-8.737,+0.050,,0,,"release 1.1 RTL unchanged at 5.714 ns: 104,812 synthesized cells; 79 endpoints miss, the lane multiplier products (-0.382), det_valid into the ingress gate (-0.222) and det_ready (-0.186); header queue +0.652, fold selector +0.806"
grade-place-1,0779491 and the grade's synthesis,placement,-1.089,-88.882,,,,,"106,863 synthesized cells; det_valid through the beat register's data enable to 67 flops in three ingress boxes; ideal clocks"
grade-place-2,ca02ab9 without its commit register and select copies,placement,-0.327,-84.881,,,,,"107,421 cells; header queue group registers from select_1 over both strips; det_ready -0.244 through the commit's cone; ideal clocks"
grade-place-3,ca02ab9 and 45ff403,placement,-0.214,-82.284,,,,,"108,879 cells; SRAM read without its lead (ideal clocks); lanes -0.101"
grade-route-1,45ff403,detail route,-0.391,,+0.049,,0,,"a header queue group's select copy 1.1 mm from its loads; all other endpoints at least +0.065"
grade-route-2,45ff403 and the select copies at their loads,detail route,-0.336,,,,0,,"scan_in[5] to chain 5's first flop 1.4 mm away behind a port buffer downsized to buf_1"
grade-route-3,2781167 without the routed repair,detail route,-0.199,,,,0,,"scan_in[6] (port buffers resized at the tree), a stage-3 FFT operand -0.151, the commit register -0.032"
grade-route-4,2781167 without the ECO room sizing,detail route,+0.052,,+0.072,,0,,"routed repair: -0.138 before, 3 cells sized; the clock check failed the ECO's room at rdata_hold (0.971 ns)"
grade-route-5,2781167,GDS,+0.052,0.000,+0.072,,0,2223333,"ECO room 1.103 ns; skew 0.284 ns; the sign-off failed the frozen pins and pin order (222 pins)"
grade-route-6,e18225b,GDS,+0.162,0.000,+0.069,,0,2237649,"pins of release 1.2; skew 0.241 ns; the sign-off's power read 198.15 mW (goal 186), cell area over its goal of 2,200,000"
grade-route-7,c07d9ec,GDS,+0.050,0.000,+0.077,,0,2151984,"partial products into the rounding sum, 107,027 synthesized cells; routed repair sized 7 cells; ECO room 1.144 ns; skew 0.251 ns"
grade-signoff-1,c07d9ec and dc5847f (grade-route-7),GDS,+0.050,0.000,+0.077,,0,2151984,"signoff vdu175-base: 30 checks pass (goals: 185.44 mW, 2,151,984 um2); rtl fails on 200 stage-2 next states from unreached states (netlist proved equal), record has no row yet; IR 0.19%, skew 0.239 ns"
grade-signoff-2,336ab5f (layout of grade-route-7),GDS,+0.050,0.000,+0.077,,0,2151984,"signoff vdu175-base --record: SIGNOFF PASS, 31 checks; 185.44 mW; register check passes with FFT stage 2 under [[retimed]]"
grade-eco-1,488620e on grade-route-7,GDS,+0.049,0.000,+0.074,,0,2154898,"signoff vdu175-eco --record: SIGNOFF PASS, 31 checks; 100 cells added, 0 moved, 220 nets rerouted (191 by the stage); 185.45 mW"
grade-ci-1,0baf324,placement (grade) and GDS (150 MHz),,,,,,,"make ci from a clean clone: rc 0 in 29 min 25 s with a sign-off run beside it; 150 MHz netlist and base DEF equal release 1.2's, ECO DEF not (fixed after)"
grade-ci-2,488620e,placement (grade) and GDS (150 MHz),,,,,,,"make ci from a clean clone: rc 0 in 26 min 25 s with a sign-off run beside it; 150 MHz netlist, base DEF and ECO DEF equal release 1.2's byte for byte"
release-2.0,3bde5c2,GDS,+0.050,0.000,+0.077,0,0,2151984,"grade-route-7 and the grade's ECO rebuilt byte for byte from a clean clone, beside release 1.2's 150 MHz layouts (also byte for byte): make signoff whole passes for vdu-base, vdu-eco, vdu175-base and vdu175-eco with all own checks and the views checks (2 h 14 min); signoff --release PASS for all four"
spare-route-1,0335d3a (layout unchanged through 4991524),GDS,+0.451,0.000,+0.057,0,0,2087460,"150 MHz base with 1,012 spares (17,184 um2, 0.88%); signoff vdu-base --record: SIGNOFF PASS, 31 checks; 151.58 mW; global route 3,104 tracks over the adjusted capacity in 2,042 gcells, all with free tracks"
spare-eco-1,0335d3a,GDS,+0.449,0.000,+0.057,0,0,2087460,"metal-only ECO: 96 spares used, 0 cells added, moved, resized or removed; 274 nets rerouted by the stage, 277 by the sign-off; masks changed Via1-Via4 and Metal2-Metal5; signoff vdu-eco --record: SIGNOFF PASS, 31 checks; read-back took 1.747 ns (+1.402 ns left)"
grade-spare-route-1,0335d3a,GDS,+0.093,0.000,+0.063,0,0,,"175 MHz base with spares, ECO room 1.0 ns on rdata_hold[31:0] (2 cells sized); signoff vdu175-base: SIGNOFF PASS, 31 checks; 184.82 mW, cell area 2.1704e6 um2 as the sign-off rounds it"
grade-spare-eco-1,0335d3a on grade-spare-route-1,GDS,,,,,0,,"trial metal-only ECO: 96 spares, 0 cells added or moved, 272 nets rerouted; flow's extraction scaled as the sign-off's: read-back +0.889 ns new path, +1.082 ns through the base path (base +1.949 ns), so 1.06 ns taken"
spare-ci-1,4991524,placement (grade) and GDS (150 MHz),,,,,,,"make ci from a clean clone: rc 0 in 22 min 27 s with a sign-off run beside it; its 150 MHz netlist, base DEF and metal-only ECO DEF equal spare-route-1 and spare-eco-1 byte for byte; mask comparison passes"
grade-spare-route-2,4c7c452 (layout unchanged through 4991524),GDS,+0.093,0.000,+0.063,0,0,2170338,"175 MHz base with spares; routed repair none; signoff vdu175-base --record: SIGNOFF PASS, 31 checks, register check without [[retimed]]; 184.82 mW (margin 1.18 mW); read-back room 1.621 ns"
grade-spare-eco-2,4c7c452 (unchanged through 4991524),GDS,+0.093,0.000,+0.062,0,0,2170338,"metal-only ECO: 96 spares used, 0 cells added or moved, 272 nets rerouted by the stage, 277 by the sign-off; masks Via1-Via4 and Metal2-Metal5; signoff vdu175-eco --record: SIGNOFF PASS, 31 checks (first run failed rtl on a stale patched RTL copy); 184.85 mW; read-back +0.893 ns"
spare-ci-2,7218d23,placement (grade) and GDS (150 MHz),,,,,,,"make ci from a clean clone: rc 0 in 17 min 17 s with nothing else running; the 150 MHz function checks now follow the 175 MHz half"
release-2.1,fd4466a,GDS,+0.093,0.000,+0.063,0,0,2170338,"spare-route-1, spare-eco-1, grade-spare-route-2 and grade-spare-eco-2 rebuilt byte for byte from a clean clone (synthesis netlists as release 2.0): make signoff whole passes for vdu-base, vdu-eco, vdu175-base and vdu175-eco with all own checks, the views of all four and their failing copies, and the mask comparison with its failing copy on both grades (2 h 24 min); signoff --release PASS for all four (19 to 22 min each)"
spare-ci-3,e50a46d,placement (grade) and GDS (150 MHz),,,,,,,"make ci from a clean clone after the release 2.1 records and the hidden-path views check: rc 0 in 16 min 21 s with nothing else running"
vduc-synth-1,cc34b64,synthesis,-0.800,,,,,1957212,"VDU-C: 91,514 cells (91,501 standard cells), 10,910 registers, 69 clock gates, 13 macros; header queue 79 cells and 55 registers in place of 10,679 and 5,472; timing of the synthesis estimate, ideal clocks"
vduc-place-1,231a088,placement,+0.307,0.000,,,,2204734,"VDU-C at the trial outline 2513.28 x 1391.04 um (62.0%); first floorplan held: lane region 66.0% at global placement (150 MHz 63.1%), bands at most 68.1%; floorplan check and early sign-off pass; 64.6% placed"
vduc-route-1,231a088,GDS,+0.091,0.000,+0.057,0,0,1633626,"VDU-C base with 708 spares (0.83%); global route 184 tracks over the adjusted capacity in 162 gcells, all with free tracks; clock skew 0.211 ns, macro lead 0.762 to 0.837 ns; signoff vduc-base: 31 checks passed and record failed for want of recorded figures, then --record: SIGNOFF PASS, 31 checks; 153.88 mW"
vduc-eco-1,231a088,GDS,+0.091,0.000,+0.058,0,0,1633626,"VDU-C metal-only ECO: 96 spares used, 0 cells added, moved, resized or removed; 254 nets rerouted by the stage, 266 by the sign-off; masks Via1-Via4 and Metal2-Metal5; signoff vduc-eco --record: SIGNOFF PASS, 31 checks; 153.96 mW; read-back room 2.321 ns in the base"
verify-2.1,231a088,GDS (both grades),,,,,,,"clean clone with the derivative: 150 MHz and 175 MHz netlists, base and ECO DEFs equal release 2.1 byte for byte"
vduc-ci-1,a0971da,placement (grade and derivative) and GDS (150 MHz),,,,,,,"make ci from a clean clone failed in the derivative's check-floorplan-fails: its pins are FIXED in the DEF and the failing copy only moved PLACED pins, so the check passed the copy; fixed in 59ea700"
vduc-ci-2,59ea700,placement (grade and derivative) and GDS (150 MHz),,,,,,,"make ci from a clean clone: rc 0 in 23 min 45 s with nothing else running; the derivative's function checks, comparison, failing copies and flow through placement follow the 175 MHz grade"
vduc-place-2,de28538 variant,global route,-0.503,-100.9,+0.100,336,,,"VDU-C attempt A: field 45 um from the west edge with the west strip the ingress's alone, mouth 60 um, header macro below the west column, strips open; lane nets 5.08 m (first pass 4.45), power estimate 133.0 mW (127.9); not kept"
vduc-place-3,de28538 variant,global route,-0.366,-69.2,+0.100,1413,,,"VDU-C attempt B: A with the strips west of the header macro at 20% and density 0.70; lanes held east of 500 um but lanes 1 and 2 wrapped round lane 3; nets 4.91 m, estimate 128.2 mW, placed +0.239 ns; not kept"
vduc-place-4,de28538 variant,global route,-0.193,-16.9,+0.101,359,,,"VDU-C attempt C: B with each lane in an inclusive band region; with the regions through the timing-driven pass the repair buffers found no room (overflow 0.23, placed -50 ns); with the bands for the first pass only, lanes spread again: nets 4.45 m, estimate 127.9 mW, placed -0.170 ns; not kept"
vduc-place-5,de28538 variant,global route,-0.441,-56.0,+0.101,50,,,"VDU-C attempt D: A with every strip at 10% and density 0.70; lanes in four blocks, bands at 68-70%; nets 3.86 m, estimate 126.8 mW, placed -0.452 ns (allowed -0.333); not kept"
vduc-place-6,de28538,global route,-0.295,-14.9,+0.100,18,,,"VDU-C attempt E: D with the strips beside and below the east column at 40%; lane region 66.5%, bands 65.6-67.6%; nets 3.70 m, estimate 122.3 mW, placed +0.454 ns; kept, routed as vduc-route-2"
vduc-place-7,5dc4db6,global route,-0.368,-19.6,+0.100,61,,,"VDU-C attempt F: E with the mouth 90 um wide; lane region 68.2%, bands 67.8-68.7%, mouth 32.1%; nets 3.86 m, estimate 124.8 mW, placed +0.315 ns; kept, routed as vduc-route-3 to vduc-route-5"
vduc-route-2,de28538,GDS,+0.303,0.000,+0.008,0,0,1590171,"VDU-C attempt E routed: signoff vduc-base --record SIGNOFF PASS, 147.09 mW; class others +0.382 ns (first pass +0.869) through the 60 um mouth at 59% fill; our clock check failed (a mouth leaf of 8, macro lead 0.671 ns); not kept"
vduc-route-3,5dc4db6,GDS,+0.241,0.000,+0.061,0,0,1610960,"VDU-C attempt F routed: signoff vduc-base --record SIGNOFF PASS, 150.91 mW; every class within run noise of the first pass; our clock check failed on skew 0.383 ns at slow (plan 0.3), the merge gate's branch last"
vduc-route-4,ee94bc4 variant,GDS,+0.060,0.000,+0.065,0,0,,"VDU-C F with the clock gate above the last register moved up two stages: clock check skew 0.186 ns, lane 0's rotator multiplier at +0.060 ns; not signed off"
vduc-route-5,ee94bc4,GDS,+0.119,0.000,+0.065,0,0,1611399,"VDU-C kept: F with the late gate move and the routed repair's 0.15 ns setup target (1 cell resized); clock check skew 0.186 ns; signoff vduc-base --record SIGNOFF PASS, 31 checks; 150.84 mW; spares 756, 0.88%"
vduc-eco-5,ee94bc4,GDS,+0.119,0.000,+0.065,0,0,1611399,"VDU-C metal-only ECO on vduc-route-5: 96 spares used, 0 cells added, moved, resized or removed; 266 nets rerouted by the stage, 273 by the sign-off; masks Via1-Via4 and Metal2-Metal5; signoff vduc-eco --record: SIGNOFF PASS, 31 checks; 150.90 mW; no scan-enable net taken from elsewhere"
release-3.0,49e827b,GDS (VDU-C both revisions),+0.119,0.000,+0.065,0,0,1611399,"signoff --release: vduc-base SIGNOFF PASS 32 checks in 22 min, vduc-eco SIGNOFF PASS 32 in 24 min; clean clone: the derivative's netlist and DEFs equal the development build, make signoff-grade GRADE=vduc rc 0 in 47 min; 150 and 175 MHz netlists and DEFs equal release 2.1, GDS equal record by record"
