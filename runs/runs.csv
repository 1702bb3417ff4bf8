run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth-eq4,2026-12-20,938df4c,synth,,,,,,13237.6,"EQ_TAPS 4, 56929 cells; Yosys area, macros included; datapath RTL not yet committed"
synth-eq3,2026-12-20,938df4c,synth,,,,,,12467.0,"EQ_TAPS 3, 50693 cells, nearest the planned 50000; chosen"
place-1,2026-12-20,5f6fcc3,place,-237.9,-324.9,,,,13440,"RTL of 4aa906b, 52309 cells; scan_en left unbuffered, SRAM enable slew"
place-2,2026-12-20,d4af921,place,-19.3,-89.3,,,,13514,"scan_en buffered before repair_design; gpl without routability mode"
place-3,2026-12-20,9f0edc7,place,-28.9,-103.3,,,,13518,"SDC read by sign-off as written; early run passes; worst stage is the bank mux lane select"
cts-1,2026-12-20,b596ddb,cts,-0.8,-2.4,9.8,,,13727,"copy of place-3; scripts with the legalization and 35/50 ps SRAM lead of 4d925dc; insertion 300.6 ps, skew 72.4 ps (F1, SS, placement estimate); 666 hold buffers, none on SRAM inputs"
grt-1,2026-12-20,b596ddb,grt,-12.1,-47.4,10.2,0,,13754,"from cts-1; no overflow, M2 at 36.8%; insertion 292.0 ps, skew 77.8 ps (F1, SS, global route); worst path in u_interp"
cts-2,2026-12-20,4d925dc,cts,-12.5,-16.3,9.8,,,13719,"copy of place-3 at 2 threads; flop mean read again at each SRAM level; SRAMs 13.5 to 57.7 ps ahead, skew 85.4 ps over the 80 ps limit (F1, SS, placement estimate)"
place-4,2026-12-20,42750b5,place,-10.7,-17.7,,,,13519,"global placement legalized and its buffers connected before stitching; check-floorplan passes on CI's database"
route-1,2026-12-20,4d925dc,route,,,,0,3,13754,"from grt-1; 3 Rect Only markers on the core_clk trunk at M5; 81 min at 8 threads"
final-1,2026-12-20,0e142a5,final,-4.9,-11.0,0.3,,3,13754,"from route-1; F1 at SS with extracted RC, SDC read after the SPEF; insertion 271.0 ps, skew 72.4 ps; GDS written, sign-off not run"
signoff-final1,2026-12-20,0e142a5,signoff,-4.9,-11.0,-32.7,0,3,13754,"part of the sign-off command on final-1: clocks pass; setup F1/SS -4.9 ps; hold misses on scan_in[10] in F1/F2 and on S-mode crossings (-32.7 ps at FF); 3 Rect Only markers"
signoff-final1-full,2026-12-21,327a5ef,signoff,-4.9,-11.0,-32.7,0,3,13754,"every check on final-1: fails slack, routing (the 3 trunk markers) and rtl (merged registers, re-encoded state machine); lvs, drc, ir (1.94%) and power pass"
eco-1,2026-12-21,5e4dbe8,eco,,,,,,,"rerouted ECO rounds tried on final-1: 176 to 612 router violations that later passes did not clear; stopped, replaced by threshold swaps"
synth-2,2026-12-21,f59d631,synth,,,,,,12543.3,"build-1: registers kept apart and state machines in RTL encoding; 52460 instances, 5702 flops; rtl check passes on its floorplan"
place-5,2026-12-21,f59d631,place,-30.2,-43.3,,,,13542,"build-1; worst path a scan input in the accumulator"
cts-3,2026-12-21,f59d631,cts,-5.2,-6.6,9.8,,,13733,"build-1; S-mode hold repair after it: 12 endpoints, 36 buffers"
grt-3,2026-12-21,f59d631,grt,-14.5,-96.4,10.1,0,,13758,"build-1; worst paths in the accumulator loop and lane 0's parabola"
route-3,2026-12-21,f59d631,route,,,,0,0,13758,"build-1; 60 min at 8 threads, 0 violations after five passes"
final-3,2026-12-21,f59d631,final,-23.2,-45.9,17.0,,0,13758,"build-1; F1 at SS with extracted RC; hold at SS only"
eco-2,2026-12-21,4a986fa,eco,4.4,0.0,3.2,,0,13758,"build-1; 3 cells swapped to a faster flavour; the first try at d6c9ef6 left 8 nets open"
signoff-build1,2026-12-21,4a986fa,signoff,4.4,0.0,-4.1,0,0,13758,"build-1, make signoff: 25 checks pass; slack fails on S-mode hold (-4.1 ps), electrical on the scan_out port buffers; record has no row yet; own checks 8 of 8"
signoff-build2,2026-12-21,2cd91cd,signoff,3.0,0.0,-2.0,0,0,13787,"build-2, one make signoff from a clean checkout: 26 checks pass; slack fails on S-mode hold at FF (-2.0 ps, 7 endpoints behind a tied clock gate); record had no csv in that checkout; own checks 8 of 8"
views-1,2026-12-21,1a1349c,views,42.4,,12.1,,,,"build-2 layout (2cd91cd); LEF and Liberty at SS, TT and FF read back; worst port setup through the SS model (F1) and worst port hold through the FF model (F2); inputs 12 to 34 ps and hold 4 to 73 ps more optimistic than sign-off, since the models carry no derate and one delay an arc"
eco-2a,2026-12-21,7912a8c,eco,,,,,,,"cell round on build-2's final layout: F1 setup repair with the default moves stopped on RSZ-0074 (rebuffering from global routes); setup now by swaps and sizing only"
eco-2b,2026-12-21,7912a8c,eco,6.6,0.0,5.0,,173,,"cell round on build-2's final layout: 1 Vt and 1 pin swap in F1, 60 hold buffers in S (-2.0 to +5.0 ps at FF before routing, estimate); 125 nets rerouted, 223 then 173 violations, then DRT-1231 on an untouched pin; stopped with an error after 62 min"
eco-2c,2026-12-21,7912a8c,eco,6.6,0.0,5.0,,176,,"as eco-2b with the nets of cells beside the new ones rerouted too (404 nets): 779, 176, 159 violations, then DRT-1231 on the same pin; stopped with an error after 58 min; cell round left off by default"
place-6,2026-12-21,a5d42b5,place,-9.4,-93.4,,,,,"build-3; same synthesis settings as build-1 and build-2; worst the coefficient-set select into the equalizer, no rebuffer chain"
cts-4,2026-12-21,a5d42b5,cts,0.8,0.0,9.8,,,,"build-3; 777 scan flops to LVT by slack; the S session timed 5735 of 5735 registers (s_flow.sdc) and added 1789 hold buffers"
grt-4,2026-12-21,a5d42b5,grt,-4.0,-4.2,10.9,0,,,"build-3; 2 failing endpoints (interpolator sum, lane 0 square); 3 scan_out port nets at 334 ps slew after the timing repair removed their repeaters"
route-4,2026-12-21,a5d42b5,route,,,,0,0,,"build-3; 67 min at 8 threads on a shared machine, 0 violations after 8 passes"
final-4,2026-12-21,a5d42b5,final,2.6,0.0,29.8,,0,,"build-3; F1 at SS with extracted RC"
eco-4,2026-12-21,a5d42b5,eco,6.8,0.0,4.7,,0,,"build-3; 1 threshold swap"
signoff-build3,2026-12-21,a5d42b5,signoff,6.8,0.0,4.4,0,0,13791,"build-3, one make signoff from a clean checkout: 25 checks pass; slack passes everywhere (S hold +9.7 at FF) but its pending row must go; electrical fails on scan_out_buffer_11 slew 344 ps; record on excepted endpoints (1882 against 1886); own checks 8 of 8; rerun with --record at 51a2bd0 wrote runs/signoff.csv"
eco-3d,2026-12-21,51a2bd0,eco,,,,,,,"cell round on build-2's final layout with every net within 0.2 um of a new cell rerouted (436 beside the 60 S-mode hold buffers); the route session was stopped before it ended and its outputs were lost with the machine; no figure"
place-7,2026-12-21,ea98a10,place,-9.4,,,,,,"build-4; same flow as build-3 up to the tree"
cts-5,2026-12-21,ea98a10,cts,0.8,0.0,,,,,"build-4; LVT flops by slack, S session on s_flow.sdc"
grt-5,2026-12-21,00feeb1,grt,-4.0,,,0,,,"build-4; rebuilt from this stage with the scan_out port drivers sized up"
route-5,2026-12-21,00feeb1,route,,,,0,0,,"build-4"
final-5,2026-12-21,00feeb1,final,1.8,,,,0,,"build-4; F1 at SS with extracted RC"
eco-5,2026-12-21,9f73d6a,eco,7.6,0.0,4.2,,0,,"build-4; threshold swaps only"
signoff-build4,2026-12-21,9f73d6a,signoff,7.6,0.0,4.2,0,0,,"build-4: SIGNOFF PASS, 30 checks pass (lock, frozen, antenna, levels not applicable in the clone); record passes against build-3's row; own checks 8 of 8; views read back; its databases and reports were lost with the machine before the release run ended"
place-8,2026-12-21,6dc6b17,place,-9.4,-93.4,,,,,"build-5, the release build; fresh clone beside the lock"
cts-6,2026-12-21,6dc6b17,cts,0.8,0.0,9.8,,,,"build-5; 777 scan flops to LVT, 1789 hold buffers in S"
grt-6,2026-12-21,6dc6b17,grt,-4.0,-4.2,10.9,0,,,"build-5; 4 scan_out port drivers sized up to BUFx6f"
route-6,2026-12-21,6dc6b17,route,,,,0,0,,"build-5; 75 min at 8 threads"
final-6,2026-12-21,6dc6b17,final,1.8,0.0,30.9,,0,,"build-5; F1 at SS with extracted RC, hold at SS"
eco-6,2026-12-21,6dc6b17,eco,7.6,0.0,4.3,,0,,"build-5; 1 threshold swap; cell round copied through"
signoff-build5,2026-12-21,6dc6b17,signoff,7.6,0.0,4.2,0,0,13792,"build-5, one make signoff from a clean checkout: SIGNOFF PASS, 31 checks (lock included); record passes against build-3's row; own checks 8 of 8; views read back"
release-1.0,2026-12-21,6dc6b17,release,7.6,0.0,4.2,0,0,13792,"signoff run --release on build-5: SIGNOFF PASS, 31 checks, faults 4 of 4 with the release-only fault; 38 min at 8 jobs"
eco-4e,2026-12-21,a4d8c0d,eco,8.1,0.0,5.6,,178,,"cell round of try d in F1 and F2 on build-5's final layout: 4 hold buffers, 44 nets; 476 then 178 router violations; stopped in the third pass after 80 min"
eco-4-control,2026-12-21,a4d8c0d,eco,,,,,165,,"one router pass over build-5's final layout with nothing changed: 165 metal spacing violations (rails against gated-clock roots), all among the cell round's 178"
router-1-control,2026-12-21,71a1433,eco,,,,,0,,"one router pass over build-5's 7_eco with the tree rules of 70 untouched root nets set aside: 0 violations (165 with the rules kept, eco-4-control); 34 min at 4 threads"
router-1-drc,2026-12-21,71a1433,drc,,,,,,,"signoff --only drc with seeds 1 and 2 on build-5's 7_eco: 16 of the 28 windows that hold the 165 places, no M1 or M2 marker there; M6.W.3 on two core_clk trunk pieces (2 and 4 markers); 31 min a draw"
eco-patch-6,2026-12-21,6c286e1,eco,,,109.6,,,,"build-6, release 1.1: 123 cells added, 102 dead gates and 93 covered fillers removed, 169 nets; estimated parasitics, changed registers' D pins setup +247.5 ps"
eco-route-6,2026-12-21,6c286e1,route,,,,0,0,,"build-6: route of 169 nets with the tree rules set aside and the rule nets' wires kept; violations by pass 145 14 4 1 1 0; 170 nets rerouted; 28 min at 8 threads"
eco-6-1v1,2026-12-21,6c286e1,eco,7.6,0.0,3.8,,0,,"build-6: fill, extraction and swap round (0 swaps); changed registers setup +223.7 ps, hold +45.4 ps"
signoff-build6,2026-12-21,6c286e1,signoff,7.6,0.0,3.8,0,0,13794,"build-6, release 1.1: signoff run signoff/awg-1.1.toml --record: SIGNOFF PASS, 30 checks, frozen (123 added, 102 removed, 0 resized, 0 moved, 273 nets rerouted), equiv and rtl judged; lock had nothing to compare in the copy"
eco-6-control,2026-12-21,6c286e1,eco,,,,,170,,"one router pass over build-6's 9_eco with the tree rules kept: 170, of which 165 of the 1.0 kind and 5 between new wires and root nets on M3 to M5; 62 min at 4 threads"
signoff-build7,2026-12-22,6c286e1,signoff,7.6,0.0,3.8,0,0,13794,"build-7, one make signoff from a clean checkout (1.0 stages built at 1e5ca2b): 1.0 SIGNOFF PASS 31 checks with lock, own checks 8 of 8; 1.1 layout identical to build-6 (odb and DEF SHA-256); SIGNOFF PASS awg-1.1 32 checks with lock, frozen, equiv, rtl, goals and record"
release-1.1,2026-12-22,6c286e1,release,7.6,0.0,3.8,0,0,13794,"signoff run signoff/awg-1.1.toml --release on build-7's 1.1 layout: SIGNOFF PASS, 32 checks, faults 7 of 7 with the release-only fault; 39 min at 6 jobs"
ci-idle-1,2026-12-22,aaa4902,ci,,,,,,,".ci/run in a fresh clone with an empty HOME on an idle machine: 1050 s, 10 of 10 steps passed (three lanes)"
trunk-8-route,2026-12-22,cfc30f0,eco,,,,0,0,,"build-8: make trunk-layout on build-7's 1.1 layout, core_clk under clock_trunk_default_width (32 nm, 64 nm spacing on M6 and M7): router violations by pass 0, one net rerouted, 20 min at 8 threads; width check passes over the whole die"
trunk-8-control,2026-12-22,cfc30f0,eco,,,,,170,,"one router pass over build-8's 11_trunk with the tree rules kept: 170, the same markers as on 1.1, none on core_clk; 52 min at 6 threads"
record-1.2,2026-12-22,cfc30f0,signoff,7.6,0.0,3.8,0,0,13794,"signoff run signoff/awg-1.2.toml --record on build-8: 30 passed, frozen judged 17 of 17 (every layer M1 to M7 unchanged outside core_clk), faults failed on the width fault as first written; rewritten at 51d261d, faults 7 of 7"
drc-draws-1.2,2026-12-22,51d261d,signoff,,,,,,,"drc seeds 1, 3, 17, 21 on 1.1: M6.W.3 at the trunk's two short M6 pieces only; seeds 1, 27 on 1.2: pass, every window of the trunk's old and new wires held; 20 to 29 min each at 3 jobs"
signoff-build9,2026-12-22,51d261d,signoff,7.6,0.0,3.8,0,0,13794,"build-9, one make signoff on build-7's clean 1.0 and 1.1 stages, 127 min: SIGNOFF PASS awg 31 and awg-1.1 32, own checks 8 of 8 each; 1.2 stages rebuilt byte for byte as build-8; awg-1.2 31 of 32, the width fault's planting failed (no start DEF in a clean build)"
signoff-build9b,2026-12-22,d61901b,signoff,7.6,0.0,3.8,0,0,13794,"make signoff-1.2 in build-9 after the width fault fix: SIGNOFF PASS awg-1.2 32 passed (frozen, equiv, rtl, drc, faults 7 of 7, record 20 of 20), own checks 8 of 8, width check passes; 28 min"
release-1.2,2026-12-22,d61901b,release,7.6,0.0,3.8,0,0,13794,"signoff run signoff/awg-1.2.toml --release on build-9's 1.2 layout: SIGNOFF PASS, 32 checks, faults 8 of 8 with the release-only fault; 22 min at 14 jobs"
signoff-build10,2026-12-22,f395b79,signoff,7.6,0.0,3.8,0,0,13794,"build-10, one make signoff THREADS=8 from a clean checkout with an empty build folder, HOME unset, on a new machine: SIGNOFF PASS awg 31, awg-1.1 32 and awg-1.2 32 (frozen 17 of 17, faults 7 of 7, record 20 of 20), own checks 8 of 8 each, width check passes, views read back; 1.0 database and 1.1 start held to their manifests, 1.2 layout build-8's byte for byte; 110 min"
release-1.2b,2026-12-22,f395b79,release,7.6,0.0,3.8,0,0,13794,"signoff run signoff/awg-1.2.toml --release -j 14 --out build/signoff/awg-1.2-release on build-10's 1.2 layout: SIGNOFF PASS, 32 checks, faults 8 of 8, record 20 of 20; 11 min 54 s"
ci-idle-2,2026-12-22,f395b79,ci,,,,,,,".ci/run in a fresh clone with HOME unset on build-10's machine, otherwise idle: 573 s, 12 of 12 steps passed (three lanes); beside build-10's 8-thread flow an earlier run took 481 s, 12 of 12"
drc-draws-1.2b,2026-12-22,4821db1,signoff,,,,,0,,"signoff --only drc on build-10's 1.2 layout with seeds 1, 2, 6, 8, 11, 12, 19, 27, 28, 30, 35, 39, 45, each in its own --out at 4 jobs, 8 to 10 min each: every draw passes (drc_violations 0); with the release run's default draw 184 of 260 windows held (scripts/drc_windows.py, runs/release-1.2-drc-windows.txt)"
drc-draws-1.2c,2026-12-22,15a581d,signoff,,,,,0,,"signoff --only drc on build-10's 1.2 layout with seeds 53, 95, 119, 133, 135, 167, 180, 182, 183 (picked from the windows of seeds 1 to 204), 8 to 9 min each: every draw passes; with drc-draws-1.2b and the default draw, 23 draws hold 208 of 260 windows, the rest over the SRAMs and in the right-hand corners"
reset-r1,2026-12-23,29a84f5,cts,-38.3,-76.6,9.7,,,,"first RTL of the reset mend in the working tree: the flow's check after the tree stopped in S (5736 of 5737 registers timed; response_enable's input constant under test_mode)"
reset-r2,2026-12-23,29a84f5,route,5.94,0.0,3.76,0,0,,"working tree: global route stopped once on DPL-0036 (a slew buffer over the north SRAM row), rerun with a wider legalizer reach; routed clean, F1 +5.94 ps after swaps; sign-off failed electrical (21 pins up to 328.8 ps at SS) and crossings (a synchronizer's first stage feeding logic)"
reset-r3,2026-12-23,93b590d,cts,-47.3,-588.1,9.6,,,,"placement -113.4 ps: ABC mapped a lane phase adder to 13 MAJ cells in series (915 ps in its own model); stopped after the tree; a clean checkout of 93b590d gave the same netlist"
reset-r5,2026-12-23,7913186,place,-12.2,-20.1,,,,12738,"every prefix adder mapped alone and as written: -2.1 ps inside the block at placement, but starting utilization 55.18%; the release maps the accumulator's loop and lane adders alone"
signoff-build11,2026-12-23,7913186,signoff,11.7,0.0,1.4,0,0,7904,"build-11, one make signoff THREADS=8 in a clean checkout with an empty build folder, HOME unset: 53,129 cells, utilization 54.64%, route 0 violations; SIGNOFF FAIL, 28 passed, failed electrical (slew 420.9 ps at SS on one INVx1 net), rebuilt (1.2's views in the checkout) and record (wire length 2.8% over 1.0's row); faults 8 of 8; 91 min to the verdict"
record-1.3,2026-12-23,7913186,signoff,11.7,0.0,1.4,0,0,7904,"signoff run --record -j 7 on build-11's layout with its views committed: 29 passed, electrical failed (listed in signoff/pending); 1.3's rows written to runs/signoff.csv"
ci-idle-3,2026-12-23,271bb5e,ci,,,,,,,".ci/run in a fresh clone with HOME unset on an otherwise idle machine: 626 s, 9 of 9 steps passed (two lanes, split bench in the function lane)"
slew-1,2026-12-23,7c0fbcf,eco,11.7,0.0,1.3,0,0,7904,"make eco on a copy of build-11's stages with the DRIVE session: _55266_ INVx1 to INVx2, net _12998_ 420.9 to 263.3 ps at SS; 15 nets routed with the tree's 69 rule nets set aside, 0 violations after 11 min (passes 47 1 0), 0 rule nets rerouted; signoff --only timing,layout: electrical passes"
signoff-build12,2026-12-23,7c0fbcf,signoff,11.7,0.0,1.3,0,0,7904,"build-12, one make signoff THREADS=8 SIGNOFF_JOBS=7 in a clean checkout with an empty build folder, HOME unset: same DEF, netlist and synthesis as build-11 up to the final layout, ECO round as slew-1; 29 passed, electrical failed on its pending row alone and rebuilt on build-11's views (reset arcs moved up to 1.5 ps); own checks 9 of 9; 103 min; build folder lost with the machine"
ci-4,2026-12-23,58af752,ci,,,,,,,".ci/run in a fresh clone with HOME unset beside build-13's 8-thread flow: 1120 s, 9 of 9 steps passed"
signoff-build13,2026-12-23,58af752,signoff,11.7,0.0,1.3,0,0,7904,"build-13, one make signoff THREADS=8 SIGNOFF_JOBS=7 in a clean checkout with an empty build folder, HOME unset: SIGNOFF PASS awg, 31 passed (faults 8 of 8, record 20 of 20), worst slew 291.4 ps of 320 at SS; own checks 9 of 9, views read back; GDS body SHA-256 724ebf8c..., as build-12; 208 min to the verdict, 221 min in all, beside CI and two drc lanes on a slower machine"
release-1.3,2026-12-23,58af752,signoff,11.7,0.0,1.3,0,0,7904,"signoff run --release -j 7 --out build/signoff/release on build-13's layout beside two drc lanes: SIGNOFF PASS, 31 passed, faults 9 of 9 with the release-only scan fault, mutants 29 of 30 and 20 of 20; 40 min"
drc-draws-1.3,2026-12-23,58af752,signoff,,,,,0,,"signoff --only drc on build-13's layout with seeds 1, 2, 6, 8, 11, 12, 19, 27, 28, 30, 35, 39, 45, 53, each in its own --out at 4 jobs, two lanes, 15 to 25 min each: every draw passes (drc_violations 0); with the release run's default draw 185 of 260 windows held (scripts/drc_windows.py, runs/release-1.3-drc-windows.txt); lanes stopped before seeds 95 to 183"
signoff-build16,2026-12-23,d09dffc,signoff,11.7,0.0,1.3,0,0,7904,"build-16, one make signoff THREADS=8 SIGNOFF_JOBS=7 in a clean checkout with an empty build folder, HOME unset, on a faster machine: SIGNOFF PASS awg, 31 passed, own checks 9 of 9, views read back; GDS body SHA-256 724ebf8c..., as build-13, and build-13's figures; GDS at 82 min, verdict at 105, 110 min in all"
handoff-1.3,2026-12-23,d09dffc,handoff,,,,,,,"make handoff-check -j 2 on build-16's layout: the nine SDCs (F1, F2, S at SS, TT, FF) match the source constraints at every port, largest difference 0.0000 ps; reference pins equal to those of sign-off's effective.sdc in every mode and corner; 18 min"
release-1.3b,2026-12-23,763e043,signoff,11.7,0.0,1.3,0,0,7904,"signoff run --release -j 7 --out build/signoff/release16 on build-16's layout: SIGNOFF PASS, 31 passed, faults 9 of 9, record 20 of 20; 24 min"
drc-draws-1.3b,2026-12-23,d09dffc,signoff,,,,,0,,"signoff --only drc on build-16's layout with 26 seeds (95 to 183 of 1.2's list, and 206 to 245 picked for unheld windows), own --out each at 4 jobs, 8 to 10 min each: every draw passes (drc_violations 0); 210 of 260 windows on build-16, 229 with build-13's 14 draws (runs/release-1.3-drc-windows-b16.txt)"
split-row51,2026-12-23,16e9841,bench,,,,,,,"make split-bench, new case core_rst_n_response: 22 OKAY with the entry (11 with the acknowledge in the synchronizer) and 22 two-cycle ERROR, pass; a scratch copy whose core clears its response at the reset fails at 21 points (OKAY with 00000000)"
ci-5,2026-12-23,089e132,ci,,,,,,,".ci/run in a fresh clone with HOME unset on an otherwise idle machine: 558 s, 9 of 9 steps passed, the split bench with core_rst_n_response"
signoff-build17,2026-12-23,2d9b4d3,eco,,,,,,,"build-17, make signoff THREADS=8 SIGNOFF_JOBS=7 in a clean checkout of the clock mux mend: synthesis 53868 cells (739 more than 1.3), detailed route 0 violations, then the ECO round's route stopped on DRT-1231 (u_core_cfg.active_ftw_x3[32]_reg/SE) and its retries in the same session kept 193 violations twice; make failed, no sign-off"
exp-1,2026-12-23,c9f640b,eco,,,,,0,,"by hand on build-17's final database after a DRIVE session held to nets over the slew limit: the same-session retry kept 79 to 38 violations; the 18 nets with net10644 unrouted routed clean in a new session (41, 6, 2, 0 by pass)"
eco-18,2026-12-23,c9f640b,eco,5.8,0.0,1.2,0,0,7954,"make eco restarted on build-17's final database in a scratch checkout: DRIVE sized up _56145_ only; route session 1 stopped on DRT-1231 and handed net10644 unrouted to session 2, which routed 18 nets clean (41, 6, 2, 0); 2 flavour swaps; a sign-off preview failed only rebuilt (new Liberty arcs) and record (exceptions 50 against 48)"
record-1.4,2026-12-24,763ad05,signoff,5.8,0.0,1.2,0,0,7954,"signoff run --record -j 6 on eco-18's layout with the 1.4 views: SIGNOFF PASS, 29 passed; 1.4 rows written to runs/signoff.csv"
release-1.4-eco18,2026-12-24,763ad05,signoff,5.8,0.0,1.2,0,0,7954,"signoff run --release -j 6 on eco-18's layout in a clean checkout without the lock folder: SIGNOFF PASS, 30 passed (lock not applicable there), faults 9 of 9, record 20 of 20, rebuilt 4 of 4, mutants 29 of 30 and 20 of 20; 22 min"
handoff-1.4,2026-12-24,763ad05,handoff,,,,,,,"make handoff-check -j 2 THREADS=1 on eco-18's layout: the nine SDCs (F1, F2, S at SS, TT, FF) match the source constraints at every port, largest difference 0.0000 ps; reference pins not compared with sign-off's sessions; 17 min"
ci-6,2026-12-24,763ad05,ci,,,,,,,".ci/run in a fresh clone with HOME unset, beside build-19's eight-thread ECO round: 526 s, 9 of 9 steps passed, the clock mux bench with the new init cases"
signoff-build19,2026-12-24,3680c5c,signoff,5.8,0.0,1.2,0,0,7954,"build-19, one make signoff THREADS=8 SIGNOFF_JOBS=7 in a clean checkout with an empty build folder, HOME unset; checkout moved to 763ad05 (recorded rows only) before sign-off: SIGNOFF PASS awg, 31 passed, own checks 9 of 9, views read back; ECO route session 1 stopped on DRT-1231, session 2 clean; GDS body SHA-256 fbbeea99..., as eco-18; GDS at 72 min, verdict at 91, 95 min in all"
release-1.4,2026-12-24,763ad05,signoff,5.8,0.0,1.2,0,0,7954,"signoff run --release -j 7 --out build/signoff/release19 on build-19's layout in its checkout: SIGNOFF PASS, 31 passed (lock compared), faults 9 of 9 with the release-only scan fault, record 20 of 20, mutants 29 of 30 and 20 of 20; 17 min"
