run,rtl,stage,mode,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,logic_cells,utilization_pct,record
synth-256,full,synthesis,func,,,,,,779085,36937,,route_depth.rst
synth-128,full,synthesis,func,,,,,,665136,32907,,route_depth.rst
place-0,full,placement,,,,,0.0990,,987885,,53.1,place_buffers.rst
place-1,full,placement,func,-1.055,-2.147,-0.590,,,,,,place_spi_crossing.rst
place-2,full,placement,func,0.984,0.000,-0.549,,,,,,place_spi_crossing.rst
place-3,full,placement,func,0.673,0.000,-0.610,0.0987,,980966,,52.9,place_spi_crossing.rst
place-3,full,placement,shift,12.124,0.000,0.398,0.0987,,980966,,52.9,place_spi_crossing.rst
place-3,full,placement,bist,0.673,0.000,-0.610,0.0987,,980966,,52.9,place_spi_crossing.rst
early-1,full,placement,all,,,,,,,,,early_pad_liberty.rst
early-2,full,placement,all,,,,,,,,,early_pad_liberty.rst
cts-1,full,clock tree,func,-3.643,-43.281,0.100,,,,,,clock_tree.rst
cts-2,full,clock tree,all,0.819,0.000,0.100,,,,,,clock_tree.rst
route-1,full,detailed route,func,1.141,0.000,-0.249,3,0,,,,route_eco.rst
eco-1,full,ECO,all,,,,,,,,,route_eco.rst
eco-2,full,ECO,all,0.898,0.000,0.127,,0,,,,route_eco.rst
eco-3,full,ECO,all,0.488,0.000,0.124,2,0,909593,,50.8,route_eco.rst
signoff-tl1,full,sign-off timing and layout,all,,,,,0,,,,signoff_first.rst
signoff-tl2,full,sign-off timing and layout,all,0.857,0.000,0.112,,0,909593,,50.8,signoff_first.rst
gds-1,full,GDS with seal ring and fill,,,,,,,,,,gds_fill.rst
signoff-pads,full,sign-off function and power,bist,,,,,,,,,signoff_closing.rst
eco-4,full,ECO,all,0.283,0.000,0.118,0,0,904754,,50.6,signoff_closing.rst
signoff-1,full,whole sign-off,all,0.843,0.000,0.092,0,1,904754,32880,50.6,signoff_closing.rst
gds-2,full,GDS with seal ring and fill,,,,,,0,,,,signoff_closing.rst
signoff-record,full,sign-off main figures with --record,all,0.843,0.000,0.092,,,904754,32880,50.6,signoff_closing.rst
timing-final-2,full,final timing report (flow),all,0.836,0.000,0.092,,,,,,timing_sessions.rst
so_drc2,full,sign-off DRC only (0.3 um Metal2 fill gap),,,,,,1583235,,,,m2fil_window.rst
so_drc3,full,sign-off DRC only (0.42 um Metal2 fill gap),,,,,,0,,,,m2fil_window.rst
so_bench_final,full,sign-off bench only,,,,,,,,,,bench_time.rst
so_bist,full,sign-off power and ir on the BIST run (fixed window),,,,,,,,,,current_density_rails.rst
so_pwr,full,"sign-off bench, power and ir on the BIST run",,,,,,,,,,current_density_rails.rst
scan-count,full,floorplan check with chain tracing,,,,,,,,,49.0,scan_chain_count.rst
signoff-2,full,whole sign-off with --record,all,0.843,0.000,0.092,0,0,904754,32880,50.6,closure.rst
ci-clean,full,.ci/run from a fresh clone,,,,,,,,,,closure.rst
signoff-3,full,make signoff from a fresh clone,all,0.843,0.000,0.092,0,0,904754,32880,50.6,closure.rst
signoff-4,full,make signoff from a fresh clone (release 1.0),all,0.843,0.000,0.092,0,0,904754,32880,50.6,closure.rst
bench-retry,full,bench with partner packet-retry and packet-not-accepted,,,,,,,,,,retry_cases.rst
switch-cases,eco1,clock-switch runs on the patched and the released RTL,,,,,,,,,,bist_switch_cases.rst
reset-chains,full,reset net survey of the final layout,all,,,,,,,,,reset_chains.rst
eco1-layout,eco1,ECO on the routed database,all,0.836,0.000,0.092,,0,,,50.6,eco1.rst
eco1-1,eco1,make eco1-signoff from a fresh clone with --record,all,0.843,0.000,0.092,0,0,904801,32780,50.6,release_1_1.rst
ci-clean-3,full,.ci/run from a fresh clone,,,,,,,,,,release_1_1.rst
signoff-5,full,make signoff of release 1.0 after eco1-1 in the same clone,all,0.843,0.000,0.092,0,0,904754,32880,50.6,release_1_1.rst
eco1-2,eco1,make eco1-signoff after signoff-5 in the same clone,all,0.843,0.000,0.092,0,0,904801,32780,50.6,release_1_1.rst
ci-clean-4,full,.ci/run from a fresh clone,,,,,,,,,,release_1_1.rst
g133-before,eco1,make timing-final at 7.5 ns on release 1.0's final layout,all,-0.138,,0.092,,,,,,grade_133.rst
g133-0,eco1,grade layout with the reset trees built before placement's electrical repair,all,0.304,0.000,0.121,0,0,,32665,51,grade_133.rst
g133-1,eco1,grade layout with the reset trees after the electrical repair (make g133-eco),all,0.274,0.000,0.123,0,0,903577,32665,51,grade_133.rst
g133-signoff-1,eco1,make g133-signoff from a fresh clone with --record,all,0.274,0.000,0.123,0,0,903577,32665,51,grade_133.rst
ci-clean-5,,.ci/run from a fresh clone,,,,,,,,,,grade_133.rst
g133-signoff-2,eco1,make g133-signoff after g133-signoff-1 in the same clone,all,0.274,0.000,0.123,0,0,903577,32665,51,grade_133.rst
ci-clean-6,,.ci/run from a fresh clone,,,,,,,,,,grade_133.rst
g133-power,eco1,power report and cell census of release 2.0's final layout (make g133-power-report),all,,,,,,903577,,,release_2_1.rst
lp-0,lp,the release 2.1 patches on release 2.0's flow (make lp-eco),all,-0.104,,0.110,,0,944032,33104,,release_2_1.rst
lp-1,lp,"core taps and gated branches levelled, packed reset trees, hold trim",all,0.009,,,,,,33104,,release_2_1.rst
lp-2,lp,"gated branches below the designed trunk only, shared tie cells",all,-0.178,,,,,,33104,,release_2_1.rst
lp-3,lp,port-side read-data registers ungated,all,0.322,0.000,0.023,0,0,880158,33110,,release_2_1.rst
lp-4,lp,area recovery in the repair after the trees (make lp-eco at 8 threads),all,0.317,0.000,0.028,0,0,877847,33110,,release_2_1.rst
lp-record,lp,partial sign-off of lp-4 with --record (every check but coverage mutants drc lvs),all,0.318,0.000,0.026,0,0,877847,33110,,release_2_1.rst
releases-main,,make releases in the working build with the release 2.1 scripts,all,,,,,,,,,release_2_1.rst
lp-signoff-1,lp,make lp-signoff from a fresh clone at ca7de1a (SIGNOFF FAIL: three density windows; own check sram-budget re-laid the chip),all,0.318,0.000,0.026,0,3,877847,33110,,release_2_1.rst
ci-clean-7,,.ci/run from a fresh clone at 9f8a50c (11 of 11 steps in 1219 s),,,,,,,,,,release_2_1.rst
fill-A,lp,fill passes A on lp-4's merged GDS (Metal2 27.648% / Metal3 25.197% in the centre window),,,,,,,,,,release_2_1.rst
fill-B,lp,fill passes B on lp-4's merged GDS (Metal2 27.648% / Metal3 26.989% in the centre window),,,,,,,,,,release_2_1.rst
fill-C,lp,fill passes C on lp-4's merged GDS (global Metal2 34.0% under the kit's 35%),,,,,,,,,,release_2_1.rst
lp-signoff-2,lp,make lp-signoff from a fresh clone at a3839db (SIGNOFF PASS 30 checks; every own check passed),all,0.318,0.000,0.026,0,0,877847,33110,,release_2_1.rst
releases-2,,make releases in the clone of lp-signoff-2 (three final DEFs OK),all,,,,,,,,,release_2_1.rst
ci-clean-8,,.ci/run from a fresh clone at a3839db (11 of 11 steps in 1116 s),,,,,,,,,,release_2_1.rst
deep-synth-1,deep,synthesis of the derivative at fc87b67,func,,,,,,,38208,,deep.rst
deep-place-0,deep,trial placement at a core side of 2220 um (scratch build),all,0.027,0.000,,1,,,38208,52.8,deep.rst
deep-place-1,deep,placement at 2238 um (core 2241.54 um),all,0.045,0.000,,,,,38208,51.9,deep.rst
deep-1,deep,layout to GDS in the working build with the flow of 72fc005 (final DEF 4aa0b8730805...),all,0.419,0.000,0.041,1,0,997170,38208,51.9,deep.rst
releases-3,,make releases in the working build after the derivative's flow changes (four final DEFs OK),all,,,,,,,,,deep.rst
deep-preview-1,deep,signoff --only of 20 checks on deep-1 (19 passed; goals without the bench),all,0.419,0.000,0.040,,,997170,,,deep.rst
deep-decks-1,deep,signoff --only drc and lvs on deep-1 (DRC with density passed in 4286 s; LVS 25 of 25),,,,,,0,,,,deep.rst
deep-bench-1,deep,signoff --only design bench coverage mutants at f96b8dc (98.6/98.4%; mutants 26 of 30 and 20 of 20),,,,,,,,,,deep.rst
deep-signoff-0,deep,make deep-signoff from a fresh clone at 452ceea (stopped at placement: the reset-tree fix was not committed),,,,,,,,,,deep.rst
deep-signoff-1,deep,make deep-signoff SIGNOFF_FLAGS=--record from a fresh clone at 72fc005 (SIGNOFF PASS 29 checks; every own check passed),all,0.419,0.000,0.040,,0,997165,38208,51.9,deep.rst
releases-4,,make releases in the clone of deep-signoff-1 (four final DEFs OK),all,,,,,,,,,deep.rst
ci-clean-9,,.ci/run from a fresh clone at 700cb77 (12 of 12 steps in 2237 s),,,,,,,,,,deep.rst
ci-clean-10,,.ci/run from a fresh clone at 8d0428f with THREADS=8 (12 of 12 steps in 1361 s),,,,,,,,,,deep.rst
deep-2,deep,make deep-eco: leads by macro port (ingress A 0.28 ns at placement and B 0.4 ns; egress none); port_clk skew 0.514 ns over every sink,final,0.356,,0.121,,0,,,,deep.rst
deep-3,deep,make deep-eco: deep-2 with the port tree's groups levelled by delay-buffer size; the groups stayed up to 0.2 ns short at the clock tree and the layout was not timed,cts,,,,,,,,,deep.rst
deep-4,deep,make deep-eco: deep-2 with switch groups rounded up and each lead's last buffer sized; port_clk skew 0.479 ns; reads 0.339 ns and more,final,0.339,,0.112,,0,,,,deep.rst
releases-pre5,,make releases in the working build after the lead and clock-tree changes (four final DEFs OK),all,,,,,,,,,deep.rst
deep-signoff-2,deep,make deep-signoff THREADS=8 SIGNOFF_FLAGS=--record in the working build on deep-4 at f287d12 (SIGNOFF PASS 29 checks with the outline goal; every own check passed),all,0.342,0.000,0.050,,0,1003030,38208,51.9,deep.rst
deep-signoff-3,deep,make deep-signoff THREADS=8 SIGNOFF_FLAGS=--release from a fresh clone at 71beb26 (SIGNOFF PASS 30 checks; every own check passed; manifest clean; final DEF 61dc117af80f...),all,0.342,0.000,0.050,,0,1003026,38208,51.9,deep.rst
releases-5,,make releases in the clone of deep-signoff-3 (four final DEFs OK; release 3.0 added to the list),all,,,,,,,,,deep.rst
ci-clean-11,,.ci/run from a fresh clone at 71beb26 with THREADS=4 beside deep-signoff-3 (13 of 13 steps in 2312 s),,,,,,,,,,deep.rst
releases-6,,make releases in the clone of deep-signoff-3 at 2116232 (five final DEFs OK; release 3.0 among them),all,,,,,,,,,deep.rst
ci-clean-12,,.ci/run from a fresh clone at 1a16671 with THREADS=8 (13 of 13 steps in 1290 s),,,,,,,,,,deep.rst
lp-wires,lp,make lp-clock-report and lp-sram-budget on release 2.1's final layout (port_clk 2.503 to 3.120 ns: skew 0.617 ns),all,0.317,,0.028,,,877847,,,eco2.rst
clock-1.1,eco1,make clock-report FINAL_DIR=build/eco1_final on release 1.1's final layout (port_clk insertion 3.167 ns; skew 0.204 ns),func,,,,,,,,,eco2.rst
eco2-cap,lp,40 fF added to each SRAM tap net in release 2.1's SPEF; no layout change (skew 0.608 ns),func,,,,,,,,,eco2.rst
eco2-a,lp,ECO trial: ingress switches split; writer gate raised (skew 0.560 ns; BIST reads 0.244 ns),all,0.244,,0.015,,0,877847,,,eco2.rst
eco2-b,lp,ECO trial: eco2-a with port 1 egress split and tap-net detours (skew 0.541 ns; two BIST reads under 0.2 ns),all,0.189,,0.022,,0,877847,,,eco2.rst
eco2-c,lp,ECO trial: ports 0 and 3 ingress split; tap-net and address detours (skew 0.540 ns; Metal5 changed on six nets),all,0.221,,0.022,,0,877847,,,eco2.rst
eco2-d,lp,ECO trial: chain detours on Metal2-Metal4; old gate net cut at Via1 (skew 0.555 ns; router trimmed the cut branch),all,0.317,,0.028,,0,877847,,,eco2.rst
eco2-e,lp,ECO trial: longer chain detours; port 2 ingress split over two nets (skew 0.547 ns),all,0.317,,0.028,,0,877847,,,eco2.rst
eco2-f,lp,ECO trial: detour lengths tuned (skew 0.542 ns),all,0.317,,0.028,,0,877847,,,eco2.rst
eco2-g,lp,ECO trial: detour lengths tuned (skew 0.539 ns),all,0.317,,0.028,,0,877847,,,eco2.rst
eco2-h,lp,ECO trial: cut net special during the route and cut below Metal3; Metal5 held (skew 0.539 ns; shift hold 0.019 ns),all,0.317,,0.019,,0,877847,,,eco2.rst
eco2-i,lp,ECO as released: two hold detours more (skew 0.539 ns; 15 nets with new wire),all,0.317,,0.027,,0,877847,,,eco2.rst
slack-2.1,lp,signoff run signoff/vergennes_133_lp.toml --only slack on release 2.1's final layout,all,0.318,0.000,0.026,,,,,,eco2.rst
ir-2.1,lp,signoff run signoff/vergennes_133_lp.toml --only power and ir with the current and peak-drop reports (worst current 0.643; peak drop 1.181/0.990%),bist,,,,,,,,,eco2.rst
eco2-signoff-1,lp,make eco2-signoff THREADS=8 SIGNOFF_FLAGS=--record at 8f5d558 in the working build (SIGNOFF PASS 30 checks; every own check passed; 4056 s),all,0.318,0.000,0.026,,0,877847,33110,50.0,eco2.rst
eco2-signoff-2,lp,make eco2-signoff THREADS=8 SIGNOFF_FLAGS=--release from a fresh clone at 5ddf9c3 (SIGNOFF PASS 31 checks; every own check passed; manifest clean; final DEF 7e66960e51a9...; 3744 s),all,0.318,0.000,0.026,,0,877847,33110,50.0,eco2.rst
ci-clean-13,,.ci/run from a fresh clone at 5ddf9c3 with THREADS=4 beside eco2-signoff-2 (13 of 13 steps in 2190 s),,,,,,,,,,eco2.rst
releases-7,,make releases in the clone of eco2-signoff-2 at 5ddf9c3 (six final DEFs OK; release 2.2 among them; 614 s),all,,,,,,,,,eco2.rst
ci-clean-14,,.ci/run from a fresh clone at cbf6030 with THREADS=8 (13 of 13 steps in 1278 s),,,,,,,,,,eco2.rst
metal-trial-1,b,make -j2 b-metal-trial THREADS=2 in the working build with the files of b6c7564 (flip on Via1 and Metal2; trial on Via1 to Metal3; REVISION 0x00000207; not a release),all,0.360,0.000,0.051,,,,,,metal_trial.rst
metal-trial-2,b,make -j2 b-metal-trial-checks THREADS=2 in the working build at 984e1c3 on the final layout (flip on Via1 and Metal2; trial on Via1 to Metal3; REVISION 0x00000207; not a release),all,0.360,0.000,0.051,,,,,,metal_trial.rst
b-1,b,make b-eco THREADS=8 in the working build with the files of fd5af9f (first layout of release 2.3; port_clk skew 0.451 ns over every sink; reads 0.360 ns; timing by a partial sign-off run),all,0.360,0.000,0.051,,0,882969,33052,50.1,b.rst
releases-8,,make releases in the working build after release 2.3's flow changes (six final DEFs OK; 229 s),all,,,,,,,,,b.rst
b-signoff-1,b,make b-signoff THREADS=8 in the working build at cc13560 on layout b-1 (every sign-off check passed but record; own checks: hand-off timed shift and power report failed; 4582 s),all,0.360,0.000,0.051,,0,882969,33052,50.1,b.rst
b-signoff-2,b,make b-signoff THREADS=8 SIGNOFF_FLAGS=--record from a fresh clone at 3f771e0 (SIGNOFF PASS 29 checks; own checks: hand-off timed shift and power report failed as in b-signoff-1; final DEF a91e2b530da8...; 4403 s),all,0.360,0.000,0.051,,0,882969,33052,50.1,b.rst
ci-clean-15,,.ci/run from a fresh clone at 21ffd14 with THREADS=4 beside the record and release runs (14 of 14 steps in 2872 s),,,,,,,,,,b.rst
b-signoff-3,b,make b-signoff THREADS=8 SIGNOFF_FLAGS=--release from a fresh clone at a723a00 (SIGNOFF PASS 30 checks with record 19/19; every own check passed; manifest clean; final DEF a91e2b530da8...; 2769 s),all,0.360,0.000,0.051,,0,882969,33052,50.1,b.rst
ci-clean-16,,.ci/run from a fresh clone at 4aa3693 with THREADS=8 beside the release run's make releases (14 of 14 steps in 1859 s),,,,,,,,,,b.rst
releases-9,,make releases in the clone of b-signoff-3 at a723a00 (seven final DEFs OK; release 2.3 among them; 882 s),all,,,,,,,,,b.rst
ci-parts-bad-1,b,make ci-place-b with u_macro_clock_or renamed in b/clock_mux_glitchfree.patch (failed at the floorplan's constraint check: 2 pins not found),func,,,,,,,,,ci_parts.rst
ci-parts-bad-2,b,make ci-early-b with line 4 of constraints/grade_133_b/shift.sdc renamed (placement passed; early sign-off failed in sdc and exceptions),shift,,,,,,,,,ci_parts.rst
ci-parts-1,,make ci THREADS=4 on 5634cae with the parts' layout steps on top (22 of 22 steps in 3446 s),,,,,,,,,,ci_parts.rst
c-1,c,make c-gds THREADS=8 in the working build (release 2.3's settings on release 2.4's netlist; port_clk skew 0.498 of the own 0.5 ns; reads 0.317 ns),all,0.318,0.000,0.050,,,884135,33126,50.2,arbitration.rst
c-record-1,c,signoff run --record --only design..electrical on c-1 in the working build (15 checks passed; 17 figures written; coverage and mutants apart: 27 of 30 and 20 of 20),all,0.318,0.000,0.050,,,884135,33126,50.2,arbitration.rst
deepb-1,deepb,make deepb-gds THREADS=8 in the working build (release 3.0's settings; port_clk skew 0.510 ns over the own 0.50 from port 2's ingress A_CLK at 2.730 ns),all,0.355,0.000,0.049,,,,38632,,arbitration.rst
deepb-2,deepb,deepb-1 from the clock step with the ingress A lead at 0.24 ns (skew 0.431 ns; port 2's A read 0.294 ns under the own 0.3 ns),all,,,,,,,38632,,arbitration.rst
deepb-3,deepb,deepb-1 from the clock step with CLOCK_SWITCHES_TO_LATEST (skew 0.444 ns; reads 0.356 ns; sign-off slew failed at 6 test-enable pins: 2.557 of 2.507 ns),all,0.358,0.000,0.051,,,,38632,,arbitration.rst
deepb-4,deepb,deepb-3 from the routed ECO with repair_design at a 10% margin (the same 6 pins over),all,0.358,0.000,,,,,38632,,arbitration.rst
deepb-5,deepb,deepb-4 with test_mode and scan_en freed from case analysis for that repair (electrical 28 of 28; skew 0.445 ns; reads 0.356 ns),all,0.358,0.000,0.051,,,1006928,38632,53.1,arbitration.rst
deepb-record-1,deepb,signoff run --record --only design..electrical on deepb-5 in the working build (15 checks passed; 20 figures written; coverage and mutants apart: 27 of 30 and 20 of 20),all,0.358,0.000,0.051,,,1006928,38632,53.1,arbitration.rst
c-signoff-1,c,make c-signoff THREADS=8 SIGNOFF_FLAGS=--release from a fresh clone at 5b628b9 (SIGNOFF PASS 30 checks with record 19/19; every own check passed; manifest clean; final DEF 28359018e43f...; 2904 s),all,0.318,0.000,0.050,,0,884135,33126,50.2,arbitration.rst
deepb-signoff-1,deepb,make deepb-signoff THREADS=8 SIGNOFF_FLAGS=--release from a fresh clone at bb99dba (SIGNOFF PASS 30 checks with record; every own check passed; manifest clean; final DEF 37a6d37a9656...; 3189 s),all,0.358,0.000,0.051,,0,1006928,38632,53.1,arbitration.rst
ci-clean-17,,.ci/run from a fresh clone at 74ff3c2 with THREADS=4 beside the release runs (22 of 22 steps in 3493 s),,,,,,,,,,arbitration.rst
releases-10,,make releases in a fresh clone at cb16f9f (nine final DEFs OK; releases 2.4 and 3.1 among them; 1433 s),all,,,,,,,,,arbitration.rst
c-drc-1,c,signoff run --only drc on the working build's GDS of c-1 without --release (863 rules with the kit's extra ones; passed; 6348 s),all,,,,,0,,,,arbitration.rst
ci-clean-18,,.ci/run from a fresh clone at b41041b with THREADS=8 beside a DRC-only run (22 of 22 steps in 1975 s),,,,,,,,,,arbitration.rst
