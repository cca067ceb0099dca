run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
trial_k24,uncommitted,9_detail_place,-0.082,-1.711,-0.651,,,,RTL of 236b244 with K_MAX 24 (40380 cells); ideal clocks; before timing repair
trial_k16,ceba0d7,9_detail_place,-0.330,-5.822,-0.648,,,1035010,K_MAX 16 (33788 cells); 46 failing endpoints all in the butterfly second stage
butterfly_three_stages,d07c918,9_detail_place,0.594,0.000,-0.652,,,993273,product sums registered; 30522 cells at K_MAX 16
layout_first_pass,69f4d73,signoff,0.451,0.000,0.083,0,0,652709,first whole sign-off run; failed electrical (in_valid without a port buffer) and sdc (no budget for the scan ports)
layout_first_pass,69f4d73,signoff --only slack electrical sdc,0.524,0.000,0.068,,,,port buffers and scan port budgets fixed; all three checks pass
sram_clock_branch,69f4d73,12_repair_timing,0.731,0.000,0.100,,,649954,SRAM branch 0.483 ns ahead; 464 delay cells (7488 um2) for hold at the SRAM inputs
sram_clock_branch,69f4d73,15_final,0.609,0.000,0.074,0,0,650272,routed and extracted; 481 delay cells (7746 um2); SRAM input hold 0.089 ns fast
sram_clock_branch,69f4d73,12_repair_timing,0.717,0.000,0.100,,,644783,comparison with the SRAM clock pins left on the tree (0.60 to 0.75 ns ahead): 109 delay cells
scan_shift,69f4d73,scan-shift,,,,,,,8 chains of 800 to 801 flops and one of 131 on ring_clk; SCAN PASS
scan_shift,69f4d73,scan-shift-case,,,,,,,chain 3 one flop short; SCAN FAIL with 38 bits out of place as intended
layout_signoff,f92ecdd,15_final,0.706,0.000,0.065,0,0,652108,flow's own figures after extraction; SRAM branch 0.537 ns ahead; 479 delay cells (7611 um2)
layout_signoff,f92ecdd,signoff,0.464,0.000,0.054,0,0,652108,make signoff with --record: SIGNOFF PASS with 29 checks; IR drop 0.084%; scan shift and its failing case as intended
handoff_readback,the working tree on top of commit 07548c0,handoff-readback,0.427,0.000,0.046,,,,slack of func at slow and fast on the hand-off SPEF; views at three corners and both modes read back: 582 port figures within 2.0 ps of the block (tolerance 5 ps); hand-off SDC slack within 0.7 ps of the project SDC; pins on their edges and no TopMetal2; bad LEF and GDS rejected
spare_cells,the working tree on top of commit 07548c0,9_spare_cells,0.677,0.000,,,,633422,51 spare groups (408 cells and 6385 um2) at 1.02% of the placed cell area; 590 combinational cells moved and no flop
spare_cells,the working tree on top of commit 07548c0,15_final,0.700,0.000,0.086,0,0,662154,flow's own figures after extraction; 0.706 and 0.065 without spares; one inverter moved by one site instead gave 0.715 and 0.077
spare_cells,the working tree on top of commit 07548c0,signoff --only logic timing layout crossings gatesim equiv,0.609,0.000,0.079,,,662154,SIGNOFF PARTIAL with all 21 checks run passed; no [[allow]] entry needed or possible for the spares
spare_cells,the working tree on top of commit 07548c0,signoff --only lvs drc,,,,,0,662154,LVS clean on 108105 instances; DRC deck with 862 rules gave no marker; density not checked
release_signoff,cf688c1,15_final,0.700,0.000,0.086,0,0,662154,flow's own figures after extraction on a clean checkout; 51 spare groups; 488 delay cells
release_signoff,cf688c1,signoff,0.609,0.000,0.079,0,0,662154,make signoff with --record on a clean checkout: SIGNOFF PASS with 29 checks; die area 1977286 um2 within its goal; IR drop 0.083%; power 27.76 mW on the sustained workload; project checks passed
release_signoff,cf688c1,signoff --only power ir,,,,,,662154,same layout with the SoC's straps every 200 um: IR drop 0.087%; one strap of each net: 0.238%
release_signoff,1e815c7,signoff --release,0.609,0.000,0.079,0,0,662154,make signoff with --release on a clean checkout of release 1.0: SIGNOFF PASS with 30 checks and nothing open; record within 2% on all 17 figures; DRC main rules only at a release; project checks passed
eco_1_1,5f410d0,16_eco,,,,,0,662154,patch of eco/release_1_1.eco on release 1.0's 15_final.odb: 1 pin moved; 2 nets rerouted; 0 router and antenna violations; no cell added or moved
eco_1_1,5f410d0,signoff --record,0.609,0.000,0.079,0,0,662154,make signoff SIGNOFF_FLAGS=--record on a clean checkout: SIGNOFF PASS with 30 checks; frozen passed with 0 cells added; removed; resized or moved and 2 nets rerouted; project checks passed
release_1_0_rebuild,5f410d0,signoff,0.609,0.000,0.079,0,0,662154,make signoff RELEASE=1.0 on a clean checkout: SIGNOFF PASS with 30 checks; record within 2% of release 1.0 on all 17 figures
release_1_1,a9a7750,signoff --release,0.609,0.000,0.079,0,0,662154,make signoff SIGNOFF_FLAGS=--release on a clean checkout of release 1.1: SIGNOFF PASS with 31 checks and nothing open; frozen passed; record within 2% on all 17 figures; DRC main rules only at a release; project checks passed
records_1_0,b9fd310,signoff --record,0.609,0.000,0.079,0,0,662154,make signoff RELEASE=1.0 SIGNOFF_FLAGS=--record on a clean checkout: SIGNOFF PASS iru-1.0 with 29 checks; first rows of the name iru-1.0; project checks passed
records_1_1,b9fd310,signoff --record,0.609,0.000,0.079,0,0,662154,make signoff RELEASE=1.1 SIGNOFF_FLAGS=--record on a clean checkout: SIGNOFF PASS iru-1.1 with 30 checks; first rows of the name iru-1.1; power 27.76 mW; project checks passed
idle_1_1,b9fd310,signoff --only power,,,,,,,make RELEASE=1.1 idle-power: 9.59 mW over the workload run's last 2000 clk cycles
power_trial_die,uncommitted,signoff --only power,0.526,0.000,0.068,,,,RTL of 7cf8552 on release 1.1's die with free pin placement: 22.19 mW; idle 2.97 mW; frozen failed pins and pin_order (51 pins moved)
power_trial_pins,uncommitted,signoff --only power,0.453,0.000,0.060,,,646777,RTL of 7cf8552 with release 1.1's die and pins: 22.26 mW; frozen passed
power_trial_cts,uncommitted,signoff --only power,0.580,0.000,0.063,,,,as power_trial_pins with the clock tree built from sg13g2_buf_2 and sg13g2_buf_4 only: 21.79 mW; 1200 clock cells; insertion delay 2.164 ns slow; dropped
power_1_2,7cf8552,signoff --record,0.453,0.000,0.060,0,0,646777,make signoff SIGNOFF_FLAGS=--record on a clean checkout: SIGNOFF PASS iru-1.2 with 30 checks; power 22.26 mW (goal 24.0); idle 3.02 mW; frozen passed; project checks passed
release_1_0_check,7cf8552,signoff,0.609,0.000,0.079,0,0,662154,make signoff RELEASE=1.0 on a clean checkout: SIGNOFF PASS iru-1.0 with 30 checks; record 17 of 17
release_1_1_check,7cf8552,signoff,0.609,0.000,0.079,0,0,662154,make signoff RELEASE=1.1 on a clean checkout: SIGNOFF PASS iru-1.1 with 31 checks; frozen and record 17 of 17 passed
release_1_2,4f930d3,signoff --release,0.453,0.000,0.060,0,0,646777,make signoff SIGNOFF_FLAGS=--release on a clean checkout of release 1.2: SIGNOFF PASS iru-1.2 with 31 checks and nothing open; lock; frozen; power goal (22.26 mW) and record 17 of 17 passed; DRC main rules only at a release; project checks passed
measure_1_3,88f64f4,signoff --only slack power,0.223,0.000,0.054,0,,,"Release 1.2's RTL with release 1.3's constraints (clk 6.400 ns): 32254 cells synthesized; no class of endpoints fails; power 25.18 mW against the goal of 25.0"
release_1_3_record,6a61899,signoff --record,0.302,0.000,0.069,0,0,653518,"make signoff SIGNOFF_FLAGS=--record on a clean checkout: SIGNOFF PASS iru-1.3 with 30 checks; lock, frozen and the power goal (23.97 mW against 25.0) passed; project checks passed"
trial_1_3_held_word_gates,2125404,signoff --only slack power,0.185,0.000,0.079,0,,,"Held word and held high half behind their own clock gates: 31753 cells synthesized; power 24.00 mW"
trial_1_3_stage_gate,3968691,signoff --only slack power,0.302,0.000,0.069,0,,,"And the pass settings and stage geometry behind a gate: 32003 cells synthesized; power 23.97 mW; its whole sign-off then failed parasitics on net6211 (LVS clean)"
release_1_3_junction_fix,6a61899,signoff --only parasitics slack power antenna routing electrical,0.302,0.000,0.069,0,,,"net6211 routed again by the junction rule of detailed routing: parasitics passed at every corner; slack and power unchanged"
release_1_0_check_1_3,a832fed,signoff,0.609,0.000,0.079,0,0,662154,make signoff RELEASE=1.0 on a clean checkout: SIGNOFF PASS iru-1.0 with 30 checks; record 17 of 17
release_1_1_check_1_3,a832fed,signoff,0.609,0.000,0.079,0,0,662154,make signoff RELEASE=1.1 on a clean checkout: SIGNOFF PASS iru-1.1 with 31 checks; frozen and record 17 of 17 passed
release_1_2_check_1_3,a832fed,signoff,0.453,0.000,0.060,0,0,646777,make signoff RELEASE=1.2 on a clean checkout from releases/1.2: SIGNOFF PASS iru-1.2 with 31 checks; frozen and record 17 of 17 passed; final DEF equal to the release run's
forced_open_gates_1_3,9254b76,RTL simulation,,,,,,,"Scratch copies with each new engine gate forced open, four-state runs at 6.400 ns: held word gate fails arithmetic (121 mismatches) and framing; held high gate passes all twelve runs; stage gate passes arithmetic and framing"
release_1_3,9254b76,signoff --release,0.302,0.000,0.069,0,0,653518,"make signoff SIGNOFF_FLAGS=--release on a clean checkout of release 1.3: SIGNOFF PASS iru-1.3 with 31 checks and nothing open; lock; frozen; power goal (23.97 mW) and record 17 of 17 passed; DRC main rules only at a release; project checks passed"
eco_1_4,388a7e0,16_eco,,,,,0,653518,"patch of eco/release_1_4.eco on release 1.3's 15_final.odb: 4 spare cells used (spare_32_inv, spare_32_nor, spare_14_nand, spare_14_mux); 20 pins moved; 16 nets rerouted on Metal1 to Metal3 with every other wire held; 0 router and antenna violations; no cell added or moved"
eco_bench_1_4,388a7e0,RTL and gate simulation,,,,,,,"settings with release 1.4's cases at 6.400 ns: release 1.3's RTL and routed netlist BENCH FAIL with 68 mismatches (out_repaired on gap samples), release 1.4's RTL and routed netlist BENCH PASS"
record_1_4,388a7e0,signoff --record,0.302,0.000,0.069,0,0,653518,"make signoff SIGNOFF_FLAGS=--record on a clean checkout: SIGNOFF PASS iru-1.4 with 29 checks (lock not applicable: no locked-file folder beside the checkout); frozen 15 of 15 with 0 cells changed and 16 nets rerouted; power 23.98 mW; idle 3.04 mW; IR 0.069%; project checks passed except the four-state bench (log names, fixed in 598d41f)"
release_1_4,4440e6f,signoff --release,0.302,0.000,0.069,0,0,653518,"make signoff SIGNOFF_FLAGS=--release on a clean checkout of release 1.4 with an empty HOME: SIGNOFF PASS iru-1.4 with 31 checks and nothing open; lock; frozen 15 of 15; power goal (23.98 mW) and record 17 of 17 passed; DRC main rules only at a release; final DEF equal to the record run's; project checks passed"
release_1_1_check_1_4,388a7e0,signoff,0.609,0.000,0.079,0,0,662154,"make signoff RELEASE=1.1 on a clean checkout: SIGNOFF PASS iru-1.1 with 31 checks; lock, frozen and record 17 of 17 passed; release 1.1's own release checks (spare-cone, eco-bench, eco-case) passed"
release_1_0_check_1_4,388a7e0,signoff,0.609,0.000,0.079,0,0,662154,"make signoff RELEASE=1.0 on a clean checkout: SIGNOFF PASS iru-1.0 with 30 checks; lock and record 17 of 17 passed (a first run before the locked-file folder stood beside the checkout: 29 checks, lock not applicable)"
release_1_2_check_1_4,388a7e0,signoff,0.453,0.000,0.060,0,0,646777,"make signoff RELEASE=1.2 on a clean checkout: SIGNOFF PASS iru-1.2 with 31 checks; lock, frozen and record 17 of 17 passed"
release_1_3_check_1_4,388a7e0,signoff,0.302,0.000,0.069,0,0,653518,"make signoff RELEASE=1.3 on a clean checkout: SIGNOFF PASS iru-1.3 with 31 checks; lock, frozen and record 17 of 17 passed; final DEF equal to the released one"
release_1_4_rebuild_2_0,3d35c64,17_eco_final,,,,,,,"make RELEASE=1.4 THREADS=7 build/iru-1.4/17_eco_final.odb on a clean checkout with releases 1.3 and 1.4 building from releases/1.3: release 1.3's and 1.4's final DEFs byte for byte the released ones (sha256 0516456458..., 63599e4fee...)"
release_2_0_trial_gr,uncommitted,13_global_route,0.417,0.000,0.221,0,,,"first 2:1 floorplan, no ring fence; the flow's own timing at global route; scan chain 7 ended 1,961 um from scan_out[7]"
release_2_0_trial_route,d0d2a26,15_final,0.312,0.000,0.054,0,0,,"ring fence; the flow's own timing after routing; sign-off's netlist reader stopped on the lock-up nets' names"
release_2_0_trial_signoff,uncommitted,signoff,0.195,0.000,0.045,0,0,654759,"d0d2a26 with the lock-up nets renamed: every sign-off check passed but record (no row yet); 23.87 mW; chain 6 ended 484 um from scan_out[6]"
release_2_0_record,aac08e6,signoff --record,0.394,0.000,0.036,0,0,655995,"make signoff RELEASE=2.0 SIGNOFF_FLAGS=--record on a clean checkout with an empty HOME: SIGNOFF PASS iru-2.0 with 29 checks; lock and power goal (23.93 mW) passed; 3.02 mW idle; every project check passed"
release_2_0,6e30a36,signoff --release,0.394,0.000,0.036,0,0,655995,"make signoff RELEASE=2.0 SIGNOFF_FLAGS=--release on a clean checkout of release 2.0 with an empty HOME: SIGNOFF PASS iru-2.0 with 30 checks and nothing open; lock, power goal (23.93 mW) and record 17 of 17 passed; DRC main rules only at a release; final DEF equal to the record run's; project checks passed"
release_1_0_check_2_0,162f59d,signoff,0.609,0.000,0.079,0,0,662154,"make signoff RELEASE=1.0 on a clean checkout before release 2.0: SIGNOFF PASS iru-1.0 with 30 checks; lock and record 17 of 17 passed; final DEF equal to the hash recorded at release 1.4's re-check"
release_1_1_check_2_0,162f59d,signoff,0.609,0.000,0.079,0,0,662154,"make signoff RELEASE=1.1 on the same checkout: SIGNOFF PASS iru-1.1 with 31 checks; lock, frozen and record 17 of 17 passed; release 1.1's own release checks passed"
release_1_2_check_2_0,162f59d,signoff,0.453,0.000,0.060,0,0,646777,"make signoff RELEASE=1.2 on the same checkout: SIGNOFF PASS iru-1.2 with 31 checks; lock, frozen and record 17 of 17 passed"
release_1_3_check_2_0,162f59d,signoff,0.302,0.000,0.069,0,0,653518,"make signoff RELEASE=1.3 on the same checkout, from releases/1.3: SIGNOFF PASS iru-1.3 with 31 checks; lock, frozen and record 17 of 17 passed; final DEF equal to the released one"
release_1_4_check_2_0,162f59d,signoff,0.302,0.000,0.069,0,0,653518,"make signoff RELEASE=1.4 on the same checkout, from releases/1.3: SIGNOFF PASS iru-1.4 with 31 checks; lock, frozen 15 of 15 and record 17 of 17 passed; final DEF equal to the released one; release 1.4's own release checks passed"
release_2_0_rebuild_2_1,e106569,15_final,,,,,,,"make RELEASE=2.0 THREADS=7 build/iru-2.0/15_final.odb on a clean checkout with release 2.0 building from releases/2.0/flow: final DEF byte for byte the released one (sha256 d8514740cb02...)"
release_2_1_trial_signoff_a,uncommitted,signoff,0.326,0.000,0.032,0,0,489090,"first 2.1 layout (the flow of 600131e): scan risers at the core's east edge, chain end hops up to 830 um; every sign-off check passed but record (no row yet); 22.93 mW; hold below release 2.0's +0.036 ns"
release_2_1_trial_signoff_b,uncommitted,signoff,0.193,0.000,0.118,1,0,495170,"risers at the macro rows' east end (hops 298 to 365 um) and a hold-only ECO stage: design failed on kept_edges as a 13th bench run (at most 12), and record; 23.02 mW"
release_2_1_trial_signoff_c,uncommitted,signoff,0.252,0.000,0.118,1,0,495253,"the ECO stage repairs setup before hold (the flow of 640ca1b): every sign-off check passed but record; 23.03 mW; ring_out to ring_in tolerated 0.435 ns of skew at the fast corner (2.0: 0.481)"
release_2_1_record_first,6fc7f52,signoff --record,0.252,0.000,0.118,1,0,495268,"make signoff RELEASE=2.1 SIGNOFF_FLAGS=--record on a clean checkout with an empty HOME: SIGNOFF PASS iru-2.1 with 29 checks; the power breakdown stopped on an antenna diode on out_ready, fixed in 5ac7062, so the record run was repeated"
release_1_0_check_2_1,600131e,signoff,0.609,0.000,0.079,0,0,662154,"make signoff RELEASE=1.0 on a clean checkout before release 2.1, with an empty HOME: SIGNOFF PASS iru-1.0 with 30 checks; lock and record 17 of 17 passed; final DEF equal to the hash recorded at release 1.4's re-check"
release_1_1_check_2_1,600131e,signoff,0.609,0.000,0.079,0,0,662154,"make signoff RELEASE=1.1 on the same checkout: SIGNOFF PASS iru-1.1 with 31 checks; lock, frozen and record 17 of 17 passed; final DEF equal to the recorded hash"
release_1_2_check_2_1,600131e,signoff,0.453,0.000,0.060,0,0,646777,"make signoff RELEASE=1.2 on the same checkout: SIGNOFF PASS iru-1.2 with 31 checks; lock, frozen and record 17 of 17 passed; final DEF equal to the recorded hash"
release_1_3_check_2_1,600131e,signoff,0.302,0.000,0.069,0,0,653518,"make signoff RELEASE=1.3 on the same checkout: SIGNOFF PASS iru-1.3 with 31 checks; lock, frozen and record 17 of 17 passed; final DEF equal to the released one"
release_1_4_check_2_1,600131e,signoff,0.302,0.000,0.069,0,0,653518,"make signoff RELEASE=1.4 on the same checkout: SIGNOFF PASS iru-1.4 with 31 checks; lock, frozen 15 of 15 and record 17 of 17 passed; final DEF equal to the released one"
release_2_0_check_2_1,600131e,signoff,0.394,0.000,0.036,0,0,655995,"make signoff RELEASE=2.0 on the same checkout, from releases/2.0/flow: SIGNOFF PASS iru-2.0 with 30 checks; lock and record 17 of 17 passed; final DEF equal to the released one"
release_2_1_record,5ac7062,signoff --record,0.252,0.000,0.118,1,0,495268,"make signoff RELEASE=2.1 SIGNOFF_FLAGS=--record on a clean checkout with an empty HOME: SIGNOFF PASS iru-2.1 with 29 checks; lock and both goals (1,646,024 um2, 23.03 mW) passed; 2.88 mW idle; every project check passed; final DEF sha256 e99c609d6b7a..., as in the first record run"
release_2_1,533a553,signoff --release,0.252,0.000,0.118,1,0,495268,"make signoff RELEASE=2.1 SIGNOFF_FLAGS=--release on a clean checkout of release 2.1 with an empty HOME: SIGNOFF PASS iru-2.1 with 30 checks and nothing open; lock, both goals and record 17 of 17 passed; every project check passed; final DEF equal to the record run's"
landing_check_2_1,94e01c3,.ci/run,,,,,,,"the landing check on a clean clone with an empty HOME: 4 of 4 steps passed in 11 min 32 s (make ci 235 s, make ci RELEASE=2.0 211 s, make ci RELEASE=2.1 244 s, eight threads)"
release_1_5_first_layout,uncommitted,signoff,0.310,0.000,0.110,0,0,490674,"make signoff RELEASE=1.5 on the working tree of 35a536f, before ring_in's delay cells: SIGNOFF FAIL iru-1.5 with 29 checks passed and only record failed (no recorded rows yet); ring_out to ring_in tolerated 0.443 ns at the fast corner against release 1.4's 0.696 ns"
release_1_5_142_first_layout,uncommitted,signoff,0.952,0.000,0.110,0,0,490674,"make signoff RELEASE=1.5 GRADE=142 on the same tree: SIGNOFF FAIL iru-1.5-142 with 29 checks passed and only record failed; six project checks failed for want of their log folder, which the Makefile now makes"
release_1_5_record,bd85898,signoff --record,0.310,0.000,0.110,0,0,490704,"make signoff RELEASE=1.5 THREADS=6 SIGNOFF_FLAGS=--record on a clean checkout with an empty HOME: SIGNOFF PASS iru-1.5 with 29 checks; lock and both goals (1,651,739 um2, 23.31 mW) passed; 3.00 mW idle; ring skew 0.758 ns at the fast corner; every project check passed; final DEF sha256 da095eea27f4..."
release_1_5_142_record,bd85898,signoff --record,0.952,0.000,0.110,0,0,490704,"make signoff RELEASE=1.5 GRADE=142 THREADS=6 SIGNOFF_FLAGS=--record on the same checkout and layout: SIGNOFF PASS iru-1.5-142 with 29 checks; lock and both goals (1,651,739 um2, 21.20 mW) passed; 2.73 mW idle; every project check passed"
release_1_5,ee40586,signoff --release,0.310,0.000,0.110,0,0,490704,"make signoff RELEASE=1.5 THREADS=6 SIGNOFF_FLAGS=--release on a clean checkout of release 1.5 with an empty HOME: SIGNOFF PASS iru-1.5 with 30 checks and nothing open; lock (19 files), both goals and record 17 of 17 passed; every project check passed; final DEF equal to the record run's"
release_1_5_142,ee40586,signoff --release,0.952,0.000,0.110,0,0,490704,"make signoff RELEASE=1.5 GRADE=142 THREADS=6 SIGNOFF_FLAGS=--release on the same checkout and layout: SIGNOFF PASS iru-1.5-142 with 30 checks and nothing open; lock, both goals and record 17 of 17 passed; every project check passed"
landing_check_1_5,ee40586,.ci/run,,,,,,,"the landing check on a clean clone with an empty HOME: 5 of 5 steps passed in 15 min 9 s (make ci 241 s for release 1.5, RELEASE=1.4 178 s, RELEASE=2.0 233 s, RELEASE=2.1 257 s, eight threads, beside other runs)"
release_recheck_1_5,35a536f,signoff,,,,,,,"make signoff RELEASE=x THREADS=7 for 2.1, 2.0, 1.4, 1.3, 1.2, 1.1 and 1.0 on one clean checkout with an empty HOME: SIGNOFF PASS each (30, 30, 31, 31, 31, 31 and 30 checks) with lock and record 17 of 17; final DEFs of 1.3, 1.4, 2.0 and 2.1 equal to the released ones, 1.0 to 1.2 at their recorded hashes; every project check passed"
landing_check_1_5_final,fde3867,.ci/run,,,,,,,"the landing check on a clean clone with an empty HOME: 5 of 5 steps passed in 13 min 26 s (make ci 231 s for release 1.5, RELEASE=1.4 164 s, RELEASE=2.0 176 s, RELEASE=2.1 234 s, eight threads); the next commit changes only the run table"
trial_3_0_standin,5f4aa97,11_clock_tree,,,,,,,"release 1.5's netlist with the 512-word macros put in, on release 3.0's flow at four threads: the SRAM branch rooted on an 8x buffer led the registers by 0.584 ns, short of the plan of 0.65 ns by more than 0.05 ns, and the stage stopped; a 16x root gave 0.698 ns in the same trial and a hand-built branch of one driver a row 0.43 ns"
trial_3_0_first_rtl,5f4aa97,15_final,0.300,,0.104,0,0,,"the first synthesis of release 3.0's RTL on its flow at four threads: lead 0.670 ns, no overflow after global route (+0.262 ns), router violations 0, setup +0.300 and hold +0.104 ns fast on the flow's extraction; make early-power on its 14_detail_route gave 25.615 mW; the power check refused 12_repair_timing, whose extraction found no routed net"
record_3_0_first,4df913d,signoff --record,,,,,,,"make signoff RELEASE=3.0 THREADS=6 SIGNOFF_FLAGS=--record on a clean checkout: SIGNOFF FAIL iru-3.0, crossings, since scan chain 7 ended on u_ring_reset_sync.stages[0]; the forbidden-end pattern [[]0[]] of the settings matched no name; the area comparison lacked release 1.5's macro libraries and the idle configuration was missing"
record_3_0,bf3b528,signoff --record,0.194,0.000,0.102,0,0,499590,"make signoff RELEASE=3.0 THREADS=6 SIGNOFF_FLAGS=--record on a clean checkout with an empty HOME: SIGNOFF PASS iru-3.0 with 29 checks; power 25.59 mW, idle 2.60 mW, IR 0.070%, die 2,933.28 x 733.32 um; every project check passed but handoff-readback, whose func and shift setup at the fast corner differed by 5.1 ps against a tolerance of 5 ps; with the tolerance at a tenth of the smallest sign-off slack (10 ps) the read-back passed on the same views (599 checks); early-power 25.583 mW"
release_3_0,fe113a6,signoff --release,0.194,0.000,0.102,0,0,499590,"make signoff RELEASE=3.0 THREADS=6 SIGNOFF_FLAGS=--release on a clean checkout with an empty HOME: SIGNOFF PASS iru-3.0 with 30 checks and nothing open; lock of 20 files, every goal and record 17 of 17 passed; every project check passed, the hand-off read-back's 599 checks among them; final DEF equal to the record run's (deecee2cf99e)"
landing_check_3_0,fe113a6,.ci/run,,,,,,,"the landing check on a clean clone with an empty HOME: 4 of 4 steps passed in 16 min 12 s (make ci 355 s for release 1.5, RELEASE=2.1 312 s, RELEASE=3.0 303 s, eight threads, beside two sign-off runs)"
release_recheck_3_0,5f4aa97,signoff,,,,,,,"make signoff RELEASE=x THREADS=4 for 1.5 (both grades), 2.1, 2.0, 1.0, 1.3, 1.2, 1.4 and 1.1 on one clean checkout with an empty HOME, layouts built first at 6 threads for 1.5 and 7 for the others: SIGNOFF PASS each (30, 30, 30, 30, 30, 31, 31, 31 and 31 checks) with lock and record 17 of 17 and every project check passing; final DEFs of 1.3, 1.4, 1.5, 2.0 and 2.1 equal to the released ones, 1.0 to 1.2 at their recorded hashes"
