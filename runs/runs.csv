run,stage,period_ns,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
w24,synth,12.987,,,,,,152261,none,W=24; 20597 cells (second RTL snapshot)
w32,synth,12.987,,,,,,168739,none,W=32; 22999 cells (second RTL snapshot)
w40,synth,12.987,,,,,,187318,none,W=40; 25952 cells (second RTL snapshot)
w48,synth,12.987,,,,,,175553,none,W=48; 22631 cells (second RTL snapshot)
stock32,synth,12.987,,,,,,149043,none,W=32 with stock ABC and adder map; 12556 cells (first RTL snapshot)
p125,detailed placement,12.5,2.736,0.000,0.035,12,,2570049,none,chains 4 and 7 share a flop; capture flops behind 6 to 8 buffers
p125b,detailed placement (failed),12.5,,,,,,,none,fixed capture flops: RSZ-3006 with dont_touch flops; DPL-0033 after upsizing
p125c,detailed placement,12.5,3.620,0.000,0.038,19,,2567492,none,capture flops at the pins; chains checked; register paths +4.250
ci,global placement,12.987,,,,,,,none,clean make ci-flow: checks pass in flow; func and shift; check-floorplan passes
p125d,detailed placement,12.5,3.648,0.000,0.041,15,,2584951,none,W=40 RTL snapshot; register paths +4.120; make early PARTIAL after the derate fix
p125d,clock tree (trial),12.5,3.095,0.000,0.000,,,,none,func SDC after the tree; flow SDC repair stopped at -0.875 on scan_en and test_mode; SDC changed
p125d_route,sign-off,12.987,3.739,0.000,-0.110,61 (global; 0 after detailed),0,272900,ff4a6e9,trial tree routed; 25 checks pass incl. drc lvs ir; fails slack (2 hold) electrical clocks rtl record
ctsa,clock tree (trial),12.987,,,,,,,none,stock tree with trunk and macro leaves; leaves first hung on gated leaves (fixed); flops -0.33 to +0.66 ns around the mean at ss
ctsb,clock tree (trial),12.987,,,,,,,none,CTS_BUF_DISTANCE 150: flops -0.32 to +0.62 ns at ss; then clusters of 30 in 100 um: -0.52 to +0.58
ctsc,clock tree (trial),12.987,,,,,,,none,CTS_BUF_DISTANCE 300: -0.31 to +0.65 ns at ss; then clusters of 20 in 80 um: -0.76 to +0.77
ctsd,clock tree (trial),12.987,,,,,,,none,-balance_levels with buffers every 200 um: -0.34 to +0.59 ns at ss; then clusters of 40 in 150 um: -0.80 to +0.55
ctse,clock tree (trial),12.987,,,,,,,none,leaves also one level up scored by every flop below the net: -0.43 to +0.25 ns at ss; level-2 nets at 0.58 to 0.85 ns slew
base_first,global route (failed),12.987,,,,44,,2597649,none,planned tree; GRT-0116 with 44 overflowing cells at the south pin edge; 41 with lower reductions; stock repair stops on GRT-0232
base2,final,12.987,3.334,0.000,-0.135,0,0,2610930,none,pin-edge keep-out; GRT 0 overflow; DRT 0 violations; 0 antenna nets; nets named like their buffers broke SPEF annotation (replaced by base_a)
base_a,sign-off,12.987,3.813,0.000,0.003,0,1,280630,987f99a,first base to GDS (flow of 4090fa9); fails gatesim equiv structure (scan port net named like the port) placement (4 cells far from a tap) antenna (1 net) and clock slew; drc lvs ir pass
base_b,sign-off,12.987,3.557,0.000,0.030,0,0,286939,0921089,fixes of base_a; structure equiv gatesim placement antenna rtl clocks slack drc lvs pass; electrical fails on 12 clock-tree pins (0.65 ns at ss) of one net with far leaves
base_c,sign-off,12.987,3.415,0.000,0.054,0,0,287816,83564bb,leaves through repeaters; SIGNOFF OPEN: 28 pass incl. drc lvs rtl clocks; electrical open on 4 SRAM address pins (0.52 to 0.62 ns at ss) with 31 to 38 diodes each
base,sign-off,12.987,3.427,0.000,0.050,0,0,287970,e12f2ad,SIGNOFF PASS 29 checks; slew repaired after the antenna repair; no slew violation
area40,global placement (resize failed),12.987,-0.912,-8.471,0.048,11,,2542880,cb40025,stock ABC script and adder map at W=40: 13674 cells at synthesis (25805 in base); repair_design segfaults in 3_4 at an a222oi_1 whose own slew misses the 0.35 ns margin target; slack from flow/report_place.tcl on 3_3_place_gp
q_repair_a,global placement (repair trials),12.987,3.45,0.000,,,,,cb40025,repair_design on copies of base 3_3_place_gp: 1061 buffers at margins 30/20 and 0.5 ns (as the flow); 923 at 0/0; 852 at 0/0 with the Liberty limit
q_repair_b,global placement (repair trials),12.987,-13.49,-13.49,,,,,cb40025,same with the placer's 4653 buffers removed: 3985 at 30/20 and 0.5 ns (one 143-buffer chain); 3360 at 0/0 (+2.96); 2217 at 0/0 with the Liberty limit (+1.72); 2229 at 30/20 with it
eco_trial,eco trial,8.5,-0.047,-0.047,0.049,0,0,,a78b8c9,repair on a copy of routed base at 8.5 ns: one sizing and one buffering pass (44 cells of 32233 touched); WNS -0.562 to -0.047 ns; 58 nets rerouted; 0 DRT violations and 0 antenna nets
eco_round1,sign-off,12.5,3.174,0.000,0.050,0,0,287974,a78b8c9,ECO round 1 at 12.5 ns: nothing fails in either mode at any corner so no change; database equals base; bde_eco sign-off 29 passed in the working build (frozen from the base DEF: 0 added removed resized moved)
release_base,sign-off,12.987,3.427,0.000,0.050,0,0,287974,97edbbd,make signoff from a fresh clone in 54 min on 8 threads: SIGNOFF PASS bde (30 checks); own checks pass; --release passes; every figure equal to the working build
release_eco,sign-off,12.5,3.174,0.000,0.050,0,0,287974,97edbbd,same run: ECO round 1 (no change) and SIGNOFF PASS bde_eco (31 checks); touched 0 of 32233; own checks pass; --release passes
c2,placement,12.987,1.896,0.000,,,,260830,a3f27ac,release 1.1 candidate; ran from the working tree before a3f27ac: weak drivers off; no timing-driven placement; scan_en groups; 300 um pass on SRAM nets; 3377 repair buffers placed; tree estimate 25.28 mW standard cells and 8.41 mW clock
c3,placement,12.987,0.880,0.000,,,,273596,a3f27ac,ran from the working tree before a3f27ac; c2 with the stock ABC script and no adder map: 18198 cells at synthesis but 4706 repair buffers and 5153 resized after the resize step
c4,sign-off,12.987,3.302,0.000,0.010,0,0,274143,a3f27ac,c2 with chains ending at their port and clkbuf_16 macro leaves; routed; SIGNOFF FAIL on clock pin slew (204 ps on 4 pins of a register on a split net); 25.06 mW; 8.38 mW clock; 3469 buffers
base-1.1 (working),sign-off,12.987,3.309,0.000,0.014,0,0,273941,6a56e83,clkbuf_8 chunk buffers and branch buffers; SIGNOFF FAIL on clock pin slew (157 ps on 40 pins below chunk buffers); 24.85 mW; 8.17 mW clock; 3480 buffers; ECO round 0 failing
release_base-1.1,sign-off,12.987,3.317,0.000,0.006,0,0,274242,92b7936,make signoff from a fresh clone in 52 min on 8 threads: 25.11 mW standard cells; 8.43 mW clock; 3471 repair buffers; all checks but record passed before the 1.1 rows were recorded
release_eco-1.1,sign-off,12.5,2.830,0.000,0.006,0,0,274242,92b7936,same run: ECO round 1 changed nothing (0 of 29682 touched); 26.07 mW standard cells; 8.75 mW clock
rebuild_1.0,flow,12.987,,,,0,0,287974,1dd7b2d,make signoff REV=1.0 from a fresh clone after the switch to 1.1: 6_final.odb/.v/.def byte for byte release 1.0's; sign-off passed all but record (the new goal figure not yet recorded)
rebuild_1.1,sign-off,12.987,3.317,0.000,0.006,0,0,274242,f1f8072,make signoff REV=1.1 from a fresh clone after the switch to 1.2 (53 min on 7 threads): 6_final.odb/.v/.def byte for byte release 1.1's; SIGNOFF PASS bde-1.1 (30) and bde_eco-1.1 (31) with record
release_base-1.2,sign-off,12.987,3.316,0.000,0.068,0,0,279342,dd0644d,make signoff from a fresh clone in 69 min on 7 threads: functional ECO on base 1.1 (76 patch cells; 19 buffers; 27 delay cells; 122 of 29682 touched; 549 spare cells); 25.14 mW standard cells; 8.44 mW clock; 3517 repair buffers; all checks but record passed before the 1.2 rows were recorded
release_eco-1.2,sign-off,12.5,2.829,0.000,0.068,0,0,279342,dd0644d,same run: ECO round 1 at 12.5 ns changed nothing (0 of 30353 touched); 26.10 mW standard cells; 8.76 mW clock
metal-1.3,spare mapping,12.987,,,,,,,1bb9dcd,make metal REV=1.3 on base 1.2: 13 changed endpoints (12 chroma bits behind an AND NOT of the select; PARAM bit 8 back to its 1.1 net); stopped: the Cr sample has 1 spare group within 150 um (3 slots for 6 bits and the inverted select); with 250 um none of 612 choices keeps every estimate within 0.45 ns at ss
metal_trial-1.3,trial route,12.987,,,,0,1,,1bb9dcd,not a release: mapping with the slew limit lifted (22 spare cells in 6 groups; 46 nets); placement estimate at ss 7 of 46 nets over 0.5 ns (worst 0.828); scratch route on met1-met3 5459 um with 1 met1 spacing violation left after 64 iterations (4 threads; 8 min 34 s)
rebuild_1.2,sign-off,12.987,3.316,0.000,0.068,0,0,279342,1bb9dcd,make signoff REV=1.2 from a fresh clone after the 1.3 work (69 min on 7 threads): 6_final.odb/.v/.def byte for byte release 1.2's; SIGNOFF PASS bde-1.2 (31) and bde_eco-1.2 (31) with record; release aims PASS
stage_1.2_rerun,functional ECO,12.987,3.316,0.000,0.068,0,0,279342,2a5ddb3,make functional-stage REV=1.2 NUM_CORES=7 with the 1.3 options added (off by default) in a copy of the tree on the release build's base 1.1: patch files and patched.odb byte for byte 1.2's; 6_final.odb/.v/.def sha1 600744f3/6583c90a/dffa321f as released
functional-1.3,functional ECO,12.987,3.315,0.000,0.068,0,0,280528,dca7f84,working build: make check-start; synth and functional-stage REV=1.3 on base 1.2 (7 threads; 9 min 41 s): 12 and2b_1 replace 12 or2_1; 4 cells of 1.2's PARAM bit 8 removed; 18 capacity groups (162 cells; 24 under met1); 50 nets routed; 0 violations; round found nothing to repair; ECO round at 12.5 ns changed nothing
signoff-1.3,sign-off,12.987,3.316,0.000,0.068,0,0,280528,dca7f84,working build: make signoff REV=1.3 -o finish -o eco: bde-1.3 and bde_eco-1.3 30 passed each; failed only record (no 1.3 rows); every own check passed (capacity PASS on both; masks base/ECO PASS; touched 0.092% against base 1.2); every 1.3 aim passed
metal-1.3_rerun,spare mapping,12.987,,,,,,,d353e29,make metal REV=1.3 on the release database of base 1.2: stops as before (Cr: 3 bit slots for 6 bits and the inverted select); make metal-trial: 22 cells in 6 groups; 7 of 47 changed nets over 0.5 ns; worst 0.828 ns
release_base-1.3,sign-off,12.987,3.316,0.000,0.068,0,0,280528,dca7f84,make signoff from a fresh clone in 81 min on 7 threads: base 1.1 and base 1.2 byte for byte (600744f3); functional ECO on base 1.2 (12 and2b_1 for 12 or2_1; 16 removed; 18 capacity groups of 162 cells; 28 of 30353 touched); 25.14 mW standard cells; 8.44 mW clock; 3517 repair buffers; all checks but record passed; then --record and --release SIGNOFF PASS (31)
release_eco-1.3,sign-off,12.5,2.829,0.000,0.068,0,0,280528,dca7f84,same run: ECO round 1 at 12.5 ns changed nothing (0 of 30511 touched); 26.10 mW standard cells; 8.76 mW clock; --release SIGNOFF PASS (31); release aims PASS
rebuild_1.2-after-1.3,sign-off,12.987,3.316,0.000,0.068,0,0,279342,dca7f84,make signoff REV=1.2 from a fresh clone after the switch to 1.3 (70 min on 7 threads): 6_final.odb/.v/.def byte for byte release 1.2's; first sign-off killed out of memory beside the 1.3 build; run again alone (23 min): SIGNOFF PASS bde-1.2 (31) and bde_eco-1.2 (31) with record; release aims PASS
ci-1.3,ci,12.987,,,,,,,e2c74d2,.ci/run from a clean clone with an empty HOME: make ci PASS; 4 passed; 0 failed (8 min 28 s)
headroom-1.4,timing,10.0,0.328,0.000,0.068,,,280528,084e20f,make headroom-table REV=1.4 on base 1.3 (release database) with no change: both modes at every corner by path class; 10.0 ns 0 failing (worst +0.328 register to register); 9.5 ns 20 failing (-0.172); 9.0 ns 46 failing (-0.672; 44 register to register and 2 reset bounds); hold +0.068 at ff at every period
eco_fast-1.4_round1,eco,10.0,0.328,0.000,0.068,,,280528,084e20f,make eco-fast REV=1.4 on base 1.3: 0 setup and 0 hold endpoints failing before the round in either mode at any corner; round changed nothing (0 cells; database is base 1.3's)
dev_bde_fast-1.4,sign-off,10.0,0.329,0.000,0.068,,,280528,084e20f,signoff run signoff/bde_fast.toml -j 10 in the working build (20 min): 30 passed; failed: record (no row yet); own checks of make signoff REV=1.4 all passed (masks equal; capacity PASS; touched 0); aims all met; 32.51 mW standard cells; 10.90 mW clock
ci-1.4,ci,10.0,,,,,,,084e20f,.ci/run from a clean clone with an empty HOME: make ci PASS (with the bde_fast-1.4 lock and design check); 4 passed; 0 failed (8 min 11 s)
trial_fast_9.5,eco,9.5,0.048,0.000,0.068,,,,084e20f,make eco-fast REV=1.4 FAST_PERIOD=9.5 (trial in its own folder; not signed off): 20 setup endpoints failing before (-0.172); 5 cells resized in u_line_timing; 15 nets routed again; 0 failing after (+0.048 at ss)
release_fast-1.4,sign-off,10.0,0.329,0.000,0.068,0,0,280528,084e20f,make signoff REV=1.4 from a fresh clone in 85 min on 7 threads: bases 1.1 1.2 1.3 and ECO 1.3 byte for byte (17be4a5b); fast round at 10.0 ns changed nothing; own checks all passed (masks equal; touched 0 of 30511); all checks but record passed; then --record SIGNOFF PASS (30) and --release SIGNOFF PASS bde_fast-1.4 (31); 32.51 mW standard cells; 10.90 mW clock; 3517 repair buffers; release aims PASS
ci-1.4-release,ci,10.0,,,,,,,76cb5b9,.ci/run from a clean clone with an empty HOME after the 1.4 release: make ci PASS; 4 passed; 0 failed (7 min 0 s)
metal-1.5-first,metal,10.0,,,,,,,96148c4,make metal REV=1.5 in the working build (first routes): whole-net reroute of the changed nets left 1 to 5 met1 shorts at re-accessed pins of the ua nets; with trims and branches the masks failed on li1 (8 then 3 slivers at moved access vias); led to the access holds and the wire copy
metal-1.5-flat,timing,10.0,2.344,0.000,0.041,,,,96148c4,make metal-timing on the database read back from DEF: parasitics of hierarchical names not annotated (1001 warnings); worst setup 2 ns too good and hold 0.041 ns; the headroom gate failed (12 pairs); led to scripts/wire_copy.py
metal-1.5,metal,10.0,0.328,0.000,0.068,0,0,280528,96148c4,make metal-stage REV=1.5 (working build): 11 spares in 5 groups; 28 nets changed (11 trimmed; 10 extended; 1 tie routed again whole); 0 routing violations; masks of base 1.3 against base 1.5 PASS (mcon to met3 only); own timing at 12.987/12.5/10.0 ns worst +3.315/+2.828/+0.328; hold +0.068; headroom table PASS
eco-1.5,eco,12.5,2.828,0.000,0.068,,,280528,96148c4,make eco REV=1.5 (check round on base 1.5): 0 failing endpoints; nothing changed; database = base 1.5's
eco-fast-1.5,eco,10.0,0.328,0.000,0.068,,,280528,96148c4,make eco-fast REV=1.5 (check round on base 1.5): 0 failing endpoints; nothing changed; database = base 1.5's
ci-1.5-work,ci,,,,,,,,8925b65,.ci/run from a clean clone with an empty HOME: make ci PASS with the 1.5 bench, coverage, mutants and four-state and the lock and design checks of bde_fast-1.4, bde_fast-1.5 and bde_eco-1.5; 4 passed; 0 failed (8 min 32 s)
dev_signoff-1.5,sign-off,12.987,3.316,0.000,0.068,0,0,280528,96148c4,make signoff REV=1.5 -o finish in the working build (55 min): bde-1.5 30 passed; failed: record; own checks PASS (masks x3; scan; skew x3; floorplan; four-state; touched metal-only 18 reconnected 0.059%; unchanged; capacity base 1.3 PASS; base 1.5 recorded); aims met (verdict waits for record)
dev_signoff_eco-1.5,sign-off,12.5,2.829,0.000,0.068,0,0,280528,96148c4,same run: bde_eco-1.5 30 passed; failed: record
dev_signoff_fast-1.5,sign-off,10.0,0.329,0.000,0.068,0,0,280528,96148c4,same run: bde_fast-1.5 30 passed; failed: record
ci-1.5-work2,ci,,,,,,,,ff18fbc,.ci/run from a clean clone with an empty HOME: make ci PASS; 4 passed; 0 failed (9 min 8 s)
metal-1.5-repeat,metal,,,,,,,,7793709,make metal REV=1.5 again on 4 threads with the same inputs: 6_final.odb and 6_final.def byte for byte the stage's earlier result (sha1 899dffe4 / e738b52f); 3 min 8 s
release_base-1.5,sign-off,12.987,3.316,0.000,0.068,0,0,280528,d78b57a,make signoff REV=1.5 from a fresh clone in 1 h 55 min on 7 threads: bases 1.1 1.2 1.3 byte for byte (17be4a5b); metal stage base 1.5 899dffe4 byte for byte the working build's (9 min); rounds at 12.5 and 10.0 ns changed nothing; own checks all passed (masks x3; scan; skew x3; floorplan; four-state; touched metal-only 18 reconnected 0.059%; unchanged; capacity base 1.3 PASS; base 1.5 recorded); all checks but record passed; then --record SIGNOFF PASS (30) and --release SIGNOFF PASS bde-1.5 (31); 25.14 mW standard cells; 8.44 mW clock; 3517 repair buffers
release_eco-1.5,sign-off,12.5,2.829,0.000,0.068,0,0,280528,d78b57a,same build: ECO 1.5 = base 1.5's database; --record SIGNOFF PASS (30); --release SIGNOFF PASS bde_eco-1.5 (31); 26.11 mW standard cells; 8.76 mW clock
release_fast-1.5,sign-off,10.0,0.329,0.000,0.068,0,0,280528,d78b57a,same build: fast 1.5 = base 1.5's database; first --record failed on a full disk (27 check errors; its one row removed); run again --record SIGNOFF PASS (30); --release SIGNOFF PASS bde_fast-1.5 (31); release aims PASS; 32.51 mW standard cells; 10.90 mW clock
rebuild_fast-1.4-in-1.5,eco,10.0,0.328,0.000,0.068,,,280528,553a22c,make eco-fast REV=1.4 in the 1.5 release tree: 0 failing setup and hold endpoints; nothing changed; database base 1.3's (17be4a5b) byte for byte
views-1.5-release,views,,,,,,,,553a22c,make views-base views-eco views-fast REV=1.5 in the 1.5 release tree (rounds and finish held): GDS; LEF; netlist; SPEF and Liberty per corner one corner a session; SDC per mode; about 3 min
ci-1.5-release,ci,,,,,,,,ab2f26b,.ci/run from a clean clone with an empty HOME after the 1.5 release: make ci PASS; 4 passed; 0 failed (9 min 12 s)
rebuild-chain-1.6,finish,12.987,,,,,,,7b41555,make finish REV=1.5 NUM_CORES=8 in an empty build folder on a new machine (80 min): base 1.1 8fd6adbb; 1.2 600744f3; 1.3 17be4a5b; 1.5 899dffe4; each byte for byte the released database
functional-1.6-trial,functional,12.987,,,,,,,d692860,functional ECO of the 1.6 RTL on base 1.5 (not kept): stopped on register names ($_SDFFE_ held copy; packed record bits moved by two); then ODB-0373 on dont_touch clock nets; with both handled and read_next_* re-driven: 61 endpoints; 235 cells added and 135 removed (1.2% of 30511); random-pattern check failed on one seed and passed on the next; dropped for a new run
base-1.6,finish,12.987,3.13,0.000,,0,0,,37cd1cc,make finish REV=1.6 NUM_CORES=8 (42 min): ORFS flow with 1.1's settings on the 1.6 RTL; 25746 cells at synthesis; GRT overflow 0; DRT 0 violations; antenna 0 after 5 diode rounds; flow report +3.13 ns; 6_final.odb 03a522a6
eco_base-1.6-round1,eco,12.5,2.483,0.000,0.023,,0,,f82cd5f,round 1 at 12.5 ns (7 threads): before +2.501 setup / +0.021 hold; 28 hold endpoints under +0.050; 30 hold buffers; RSZ-0064 at +0.035 in session; after 0 setup and 10 hold under target; none failing; the ECO revision
eco_fast_base-1.6-round1,eco,10.0,-0.017,-0.017,0.023,,0,,f82cd5f,round 1 at 10.0 ns (7 threads): before +0.001 setup; the same 30 hold buffers; after u_line_store/address[68] -0.017 ns (1 setup endpoint failing)
eco_fast_base-1.6-round2,eco,10.0,0.094,0.000,0.023,,0,,f82cd5f,round 2 at 10.0 ns on round 1: 1 cell upsized on address[68] (RSZ-0051); no hold buffer (RSZ-0064); after 0 setup failing; the fast revision (30 added and 1 resized against base 1.6)
record_bde-1.6,sign-off,12.987,2.989,0.000,0.021,0,0,274267,f82cd5f,make signoff REV=1.6 NUM_CORES=7 with --record on the three runs: SIGNOFF PASS bde-1.6 (29 passed; frozen n/a); 25.04 mW standard cells; 82.2 mW (estimate)
record_bde_eco-1.6,sign-off,12.5,2.484,0.000,0.024,0,0,274560,f82cd5f,same make signoff: SIGNOFF PASS bde_eco-1.6 (30 passed); 26.01 mW standard cells; 83.9 mW (estimate)
record_bde_fast-1.6,sign-off,10.0,0.095,0.000,0.023,0,0,274563,f82cd5f,same make signoff: SIGNOFF PASS bde_fast-1.6 (30 passed); 32.39 mW standard cells; 104.7 mW (estimate); make signoff printed FAIL only on the aims step (bde_eco-1.6's report emptied by its --release run started in the same folder)
release_bde-1.6,sign-off,12.987,2.989,0.000,0.021,0,0,274267,3b95cee,--release in the same build: SIGNOFF PASS bde-1.6 (30 passed; frozen n/a)
release_eco-1.6,sign-off,12.5,2.484,0.000,0.024,0,0,274560,a6bad90,--release in the same build: SIGNOFF PASS bde_eco-1.6 (31 passed)
ci-1.6,ci,,,,,,,,6e3b069,.ci/run from a clean clone with an empty HOME: make ci PASS; 4 passed; 0 failed (11 min 8 s; beside the release runs)
release_fast-1.6,sign-off,10.0,0.095,0.000,0.023,0,0,274563,6e3b069,--release in the same build: SIGNOFF PASS bde_fast-1.6 (31 passed); release aims PASS on the three release reports
views-1.6,views,,,,,,,,6e3b069,make views REV=1.6 NUM_CORES=4 with finish and the rounds held (-o): GDS; LEF; netlist; SPEF and Liberty per corner one corner a session; SDC per mode for base; ECO and fast
rebuild-fresh-1.6,finish,12.987,,,,0,0,,f8ddb85,fresh clone with an empty build folder and HOME: make finish REV=1.6 NUM_CORES=8 (47 min 45 s): 6_final.odb sha1 03a522a6 byte for byte the working build's (3_place; 4_cts and 5_1_grt also equal)
ci-1.6-header,ci,,,,,,,,75d8fdf,.ci/run from a clean clone with an empty HOME after the header of flow/release-1.6.mk was corrected: make ci PASS; 4 passed; 0 failed (7 min 31 s)
