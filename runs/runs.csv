run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
bank_01_macro_tracks,05659f6,ldu_bank,3_place,5.1,0.0,20.1,not routable: 6% of die over capacity,not run,n/r,macros moved onto M4 tracks (2712 macro pins had no access point); slack with scan_en free; working tree before the commit
bank_02_way_channels,05659f6,ldu_bank,3_place,-192.8,-2447.0,20.1,not routable: 10% of die over capacity,not run,n/r,B4 registers held to their channels and check-bit macros flush east at density 0.35 (working tree before the commit)
bank_03_place_repair,05659f6,ldu_bank,3_place,112.7,0.0,21.1,not routable: 7% of die over capacity,not run,n/r,density 0.60 and the flow's timing repair after detailed placement
bank_04_spread_pins,0421534,ldu_bank,3_place,86.2,0.0,19.2,0,not run,1981,wide buses spread along the west half and density 0.45; new netlist of the bank
top_01_first,1c1712a,tilapia_ldu,3_place,22.5,0.0,29.1,0,not run,n/r,first top placement; floorplan check found 7 logic cells in the bank channel (working tree before the commit)
top_02_halos,f94c866,tilapia_ldu,3_place,25.9,0.0,32.4,0,not run,7258,channel hook and 2 um macro halos; new netlists of both levels
s01_first_synthesis,fac4cb2,both,synthesis,n/r,n/r,n/r,n/r,not run,n/r,cell counts at 8 16 and 24 miss entries; MISS_ENTRIES set to 8
bank_05_clock_tree,b0665a3,ldu_bank,sign-off,19.9,0.0,8.9,0 edges short at global route,6 router markers; deck clean,2257,SRAM lead by delayed launching leaves; port skew 110 ps and 13 slew misses (working tree before the commit)
bank_06_macro_row_gap,c20cbef,ldu_bank,sign-off (slack clocks electrical routing),-52.9,-209.6,9.5,GRT-0116 with the gap open; 0 edges short once blocked,0 router markers,n/r,macro rows 0.24 um apart; capture gate ahead of the tree delay; port skew 126 ps (working tree before the commit)
bank_07_routed_repair,c20cbef,ldu_bank,sign-off,12.9,0.0,4.5,1 edge short at global route,0 router markers; deck clean,2509,capture gate one stage short of the delay end; routed repair; all layout and timing checks pass
top_03_routed,a36ea56,tilapia_ldu,sign-off,18.2,0.0,3.8,0 edges short at global route,0 router markers; 2 deck markers (V0.M1.AUX.3),8610,IR drop 3.03 % VDD and 3.26 % VSS against 2 %; bank pin corridors and closed fill-macro LEF
top_04_mesh_nine,0209563,tilapia_ldu,sign-off (ir routing slack electrical),8.6,0.0,6.4,0 edges short,0 router markers; deck not run,n/r,nine M8 and M9 straps a bump pitch and M7 at 5.4 um; IR 2.08 % on both rails
bank_08_signoff_at_freeze,47f9621,ldu_bank,sign-off,12.9,0.0,4.5,n/a,0 router markers; deck clean,2509,SIGNOFF PASS at the RTL freeze; layout of run 07
mut_01_part_select,1d61b3e,both,mutants,n/r,n/r,n/r,n/r,not run,n/r,keep entry off: capacity and conflicts runs fail with no mutant at both levels (Verilator misreads the tag-row select); with it 29 of 30 caught at each level and both survivors argued equivalent
top_05_feed_straps,73db32b,tilapia_ldu,sign-off (ir),6.3,0.0,7.8,0 edges short,60 router markers (M6 spacing at the banks' inner edges); deck not run,n/r,M7 pairs at the banks' feed points and a centred bump array; IR 1.45 % VDD and 1.36 % VSS; flow's routed figures (working tree before the commit)
top_06_feed_straps_inside,73db32b,tilapia_ldu,sign-off (ir routing drc grid slack electrical),21.3,0.0,5.0,0 edges short,0 router markers; 2 deck markers (V0.M1.AUX.3),n/r,feed pairs kept over the banks; IR 1.14 % VDD and 1.36 % VSS; drop sum 1.78 % and 2.25 % (working tree of the commit)
clock_01_hold_classes,6361ea2,both,clock tree and global route (trials),n/r,n/r,n/r,n/r,not run,n/r,hold buffers by class; bank 7505 to 846-4586 over the trials; SLVT register side and RVT SRAM side with trims and B4 tap two stages short chosen
bank_09_clock_rebuild,00e81cb,ldu_bank,detailed route (trials),42.0,0.0,3.1,0 edges short; 135-142% at the way 2 check-bit macro,0 to 901 router markers over 12 trials (7 closed),n/r,quick sign-off of slack clocks electrical routing passed on the closed layout; leaf slew 97.8 ps at TT before leaf clusters of 25 um
bank_10_signoff,961c703,ldu_bank,sign-off,31.1,0.0,2.3,0 edges short,0 router markers; deck clean,2018,SIGNOFF PASS; chain ends moved and 10 clock leaves split on the routed level; 1421 hold buffers (10.4%)
handoff_01_views,68a2b6e,both,hand-off views,n/r,n/r,n/r,n/r,n/r,n/r,12 views a level built in 41 s; bank views agree within 1.1 ps; top Liberty misses 15 to 19 of 7116 arcs by up to 7.2 ps
top_07_signoff,961c703,tilapia_ldu,sign-off,10.2,0.0,11.8,0 edges short,0 router markers; deck clean,8228,SIGNOFF PASS; IR 1.14 % VDD and 1.36 % VSS; 3159 hold buffers (5.5%)
checks_04_final,961c703,both,own checks,6.5,0.0,2.6,n/a,n/a,n/a,flat timing pass in both modes at SS and FF; scan flush of 24 chains; drop sum 1.78 % and 1.98 %; SLVT 11.9 % and 13.5 %
release_01_clean,b208776,both,sign-off (clean checkout),10.2,0.0,2.3,0 edges short,0 router markers; deck clean,2018 and 8228,SIGNOFF PASS at both levels from an empty build; layouts equal to bank run 10 and top run 07; first clean run at 4598ae3 stopped at the outline check's missing floorplan DEF
handoff_02_top_view,b264eea,tilapia_ldu,hand-off views,n/r,n/r,n/r,n/r,n/r,n/r,top Liberty corrected for paths through FAx1 CON to SN that the model writer drops; views check passes at three corners with largest gap 1.59 ps
mut_02_bank_bench,9c856aa,both,mutants,n/r,n/r,n/r,n/r,n/r,n/r,bank testbench catches the size clamp: bank 30 of 30 and 20 of 20; top survivor 20 caught by the clock gate check
bank_11_lead_window,c6d2dca,ldu_bank,clock tree to routed repair (trials),11.6,0.0,n/r,0 edges short; 137% tightest and 5.7% of the die above 100%,0 router markers at 4 and at 8 threads,n/r,trim list over a 40 ps reserve: with B4 tap 3 875 hold buffers on the routed trial (24 on SRAM read data) against 1421 (840) but the port budgets' reference flipped between flow and sign-off; with tap 2 1016 (249) in release run 02; flow's setup after the routed repair
bank_12_check_macros_east,c42234a,ldu_bank,global route (floorplan trial),n/r,n/r,n/r,121% tightest and 4.1% above 100% (125% and 4.0% with the release 1.0 clock tree),n/r,n/r,check-bit macros of ways 2 and 3 under the high data macros in a scratch copy of the floorplan script; missed the 100% and 2% targets; SRAM read data take 1963 hold buffers at global route; not adopted
bank_13_syndrome_region,n/r,ldu_bank,global route (floorplan trial),n/r,n/r,n/r,503 to 695% tightest; failed,n/r,n/r,inclusive region for the syndrome registers between the way 1 and way 2 macros; figures from the earlier work's log; not repeated; not adopted
bank_14_low_macros_turned,c42234a,ldu_bank,global route (floorplan trial),n/r,n/r,n/r,149% tightest and 8.0% above 100%; GRT-0116,n/r,n/r,low data macros turned by 180 degrees on the floorplan of bank run 12 in a scratch copy; worse; not adopted
release_02_clean,eab2240,both,sign-off (clean checkout),23.0,0.0,6.0,136% tightest and 6.3% above 100% in the bank; 0 edges short,0 router markers; deck clean,2029 and 8076,SIGNOFF PASS ldu_bank and SIGNOFF FAIL tilapia_ldu (electrical: 15 pins over the 320 ps slew limit at SS at the scan-chain ends); own checks not run; bank hold buffers 1016 (7.7%); views check passes; three earlier clean runs at ca68d0c 0574ca4 a947f96 missed and were mended
top_08_scan_end_buffer,2b25c26,tilapia_ldu,routed repair (scratch on release run 02),21.9,0.0,5.3,n/r,n/r,n/r,4 scan-out ports given a buffer beside their far end flop; sign-off --only electrical slack equiv passes (was 15 slew pins over at SS); whole sign-off and own checks not run; no clean run with the change
release_03_first_fc1dc37,fc1dc37,both,sign-off (clean checkout),35.3 flat,0.0,-7.7 flat at FF,136% tightest and 6.3% above 100% in the bank,0 router markers; deck clean,n/r,SIGNOFF PASS at both levels (top slew mended by the far scan-end buffers); flat timing failed: hold -7.7 ps on 161 top input paths at FF (-3.6 ps on 18 in shift) against the unit's mean clock arrival 27 ps ahead of the top's own; outline drop-sum clock-slew and SLVT checks not run; mended at d0afae1
release_03_clean,d0afae1,both,sign-off (clean checkout),20.5,0.0,8.0,136% tightest and 6.3% above 100% in the bank; 112% and 1.3% at the top,0 router markers; deck clean,2029 and 8123,SIGNOFF PASS ldu_bank and tilapia_ldu; flat timing setup +19.1 ps at SS and hold +10.2 ps at FF; scan flush outline channels drop sum and SLVT pass and clock slew skips; views check passes; hold buffers 1016 (7.7%) a bank and 4026 (7.2%) at the top; mutants 30/30 20/20 and 29/30 19/20 (survivors 20 and 98)
limits_01_release_03_layouts,c546632,both,sign-off of release run 03's layouts with trial limits (scratch),20.5 top,0.0,-9.7 bank shift at FF,n/r,n/r,n/r,160 ps data and 84/60/48 ps clock limits and fanout 32: bank 2463/824/566 pins over at SS/TT/FF (SRAM wd_in 548 ps) and 73 over fanout; top 27 pins over (gated clock branch 268 ps); bank scan_en hold -9.7 ps at FF with scan_en free in shift; a 10 ps clock-path limit changed no count (tool row)
limits_01_top_t7,b565249,tilapia_ldu,routed on release 1.1 bank views (scratch; edits after the tree),n/r,0.0,n/r,111% tightest and 0.9% above 100%,0 router markers,n/r,limits 160/88-60-60/49 and scan_en timed in shift: sign-off slack and electrical pass at every corner in both modes; clock slew 70.6/46.8/44.7 ps at SS/TT/FF within 88/60/60; 4543 hold buffers (7.6%)
limits_01_bank_x7,95cc372,ldu_bank,routed repair (scratch; stopped),n/r,n/r,n/r,139% tightest and 7.4% above 100%,1 short left by the routed repair's reroute,n/r,detailed route closed in 12.5 min; the scan-end reroute in the routed repair left one M4 short at (119.15 2.30) against a via stack after 13 rounds; 401 pins at or over limits after 11 repair rounds
limits_01_bank_x12,b565249,ldu_bank,detailed route (scratch; edits after the tree),n/r,n/r,n/r,142% tightest and 7.3% above 100%,66 violations after 28 min,n/r,scan ends and clock leaves edited after the tree; the corner at x 110 to 120 um of the spine edge held 648 cells (406 in release 1.1) with 219 slew buffers and 60 repeaters from the repair at global routing; final report stopped on shorts
limits_01_bank_s1,95cc372,ldu_bank,detailed route (scratch; no repair at global routing),n/r,n/r,n/r,139% tightest and 7.4% above 100%,57 violations after 19 min,n/r,x7's flow without the repair at global routing; detailed routing stopped with 57 violations
limits_01_bank_v3,3d1e21c,ldu_bank,routed repair on x7's route without the scan-end edit (scratch; stopped),n/r,n/r,n/r,139% tightest and 7.4% above 100%,20 violations left by the leaf-split reroute,n/r,the reroute of the 15 split clock leaves left 20 violations and extraction stopped on 30 faults: every edit rerouted on the bank's closed route so far failed
limits_01_bank_x13,3cd67ca,ldu_bank,detailed route (scratch; FAx1 barred in synthesis and layout),n/r,n/r,n/r,145% tightest and 6.5% above 100%,984 violations after 6 rounds,n/r,the bank synthesized without full adders (9318 cells against 8931); detailed routing stopped with 984 violations after 6 min
bank_15_c1,62488d1,ldu_bank,sign-off (slack electrical; scratch),n/r,n/r,n/r,134% tightest and 5.6% above 100%,0 after detailed routing (3.0 min),n/r,pins two M5 tracks apart and 0.4 um from the straps' assumed places; 50 pins over 160 ps at SS (worst 440 ps) on nets led round the check-bit macros at up to 17 times their length
bank_15_c2,62488d1,ldu_bank,global route (floorplan trial),n/r,n/r,n/r,144% tightest and 6.1% above 100%; GRT-0232,n/r,n/r,check-bit macros of ways 2 and 3 under the high data macros with c1's pins; crossing count fails at x 68.2 (1.04); not adopted
bank_15_c3,62488d1,ldu_bank,global route (RTL trial),n/r,n/r,n/r,135% tightest and 7.1% above 100%,n/r,n/r,way select per way pair kept as a module; 10280 cells against 8931; not adopted and the RTL not changed
bank_15_c5,62488d1,ldu_bank,routed repair (scratch; stopped),n/r,n/r,n/r,136% tightest and 6.8% above 100%,0 after detailed routing (16.6 min),n/r,pins as committed without lanes; 580 pins at or over the limits after 12 repair rounds
bank_15_c9,62488d1,ldu_bank,sign-off (slack electrical clock-slew; scratch),10.6,0.0,9.9,130% tightest and 6.5% above 100%,0 after detailed routing (1.2 min),n/r,crossing lanes under the check-bit macros; crossing count passes; 3 clock pins over 160 ps; clock-slew 16/60/27 pins over at SS/TT/FF; 3296 hold buffers (17.2%)
bank_15_c14r,5e28c5e,ldu_bank,sign-off (slack electrical clock-slew; scratch),9.0,0.0,3.0,135% tightest and 5.4% above 100%,0 after detailed routing (1.5 min),n/r,tree aimed at 60 ps with cells 25 um apart and the routed repair of clock nets; all three pass; 1872 hold buffers (10.1%); top on it failed flat port-register skew (61.9 against 53.3 ps)
bank_15_c18r,bb85ba9,ldu_bank,sign-off (slack electrical clock-slew; scratch),46.8,0.0,9.0,127% tightest and 6.2% above 100%,0 after detailed routing (1.0 min),n/r,tree wires at most 50 um and no non-default rule; routed repair of clock and data nets; all three pass; 2396 hold buffers (13.2%); top on it passed slack and electrical and failed flat setup at SS by 9.2 ps before ea862d2
release_04_clean_first,ea862d2,both,sign-off (clean checkout; stopped in the top's sign-off),46.8,0.0,9.0,127% tightest and 6.2% above 100%,0 after detailed routing (1.1 min); deck passes,27845,bank equal to bank run 15 c18r; SIGNOFF FAIL ldu_bank on goals only (die area 27845 against 27790 um2); the top's routed repair read hold -977 ps from scan_en's early input delay in the flow
release_04_clean_second,9dc2eeb,ldu_bank,routed repair (clean checkout; make signoff stopped),n/r,n/r,n/r,134% tightest and 6.6% above 100%,0 after detailed routing (10.2 min); 9 opens left by the data-net repair's last reroute,27789,height held to 135.0 um; setup +33.0 ps and hold +10.2 ps in the routed repair; one clock leaf input at 78.5 ps at FF; final report stopped on 9 faults
bank_16_c21,25a9d82,ldu_bank,routed repair (scratch; stopped),n/r,n/r,n/r,134% tightest and 6.6% above 100%,0 after detailed routing (9.5 min),27789,routed repair in rounds with the split of 28 clock leaves; the edits' reroute took about 25 min and closed on its first retry; clock round 1 undone (a copy below a clock gate at 100.4 ps)
bank_16_c23,25a9d82,ldu_bank,sign-off (slack electrical; scratch),44.7,0.0,8.4,134% tightest and 6.6% above 100%,0 after detailed routing (9.5 min); 0 after every kept round,27789,no leaf split; clock nets over their limits 6 -> 0; 6 data nets over 160 ps (worst 333.4 ps at SS) round the way 2 check-bit macro; electrical fails; clock-slew fails at TT (15 pins up to 62.6 ps); crossing count fails at 1.00 (cut 119.644); 2307 hold buffers (12.6%)
bank_16_c25,25a9d82,ldu_bank,routed repair (scratch; hold attempt),24.3,0.0,10.1,n/r,0 after every kept round,27789,minimum input delay 45 ps instead of 25 (not adopted); 1983 hold buffers (10.9%): port inputs 321 against 716 on c23; clock rounds undone
top_09_c22,25a9d82,tilapia_ldu,sign-off (slack electrical; flat; scratch),17.9,0.0,11.4,n/r,n/r,n/r,on bank run 15's c18r bank; scan_en multicycle in the layout flow and 15 ps setup in hand; flat timing passes (SS setup +25.4 ps; FF hold +10.1 ps)
top_09_c23,25a9d82,tilapia_ldu,sign-off (slack electrical; flat; clock-slew; scratch),19.8,0.0,11.9,n/r,n/r,n/r,on bank run 16's c23 bank; flat timing passes (SS setup +21.8 ps; FF hold +10.2 ps; port skew 24.2 of 53.3 ps; scan_en 20825 endpoints); top clock-slew passes
bank_16_c23_second,2c3541a,ldu_bank,sign-off (slack electrical; clock-slew; scratch),44.1,0.0,7.2,134% tightest and 6.6% above 100%,0 after every kept round,27789,blanket split of long clock leaves restored; the branch net above four split leaves at 96.4 ps at FF; clock-slew fails at SS TT and FF (97.7 ps at FF); 8 data pins over at SS (worst 296.1 ps); slack passes
bank_16_c26,8ed2557,ldu_bank,sign-off (slack electrical; clock-slew; scratch),44.7,0.0,8.3,134% tightest and 6.6% above 100%,0 after every kept round,27789,the committed flow: no leaf split; clock nets over their limits 6 -> 0; 6 data nets over 160 ps (worst 333.5 ps at SS); clock-slew fails at TT only (15 pins up to 62.6 ps)
bank_17_f1,5df17a2,ldu_bank,3_place (scratch),n/r,n/r,n/r,not routed,not run,27789,check-bit macros of ways 1 and 2 flush inside their channels (MY): crossing count FAIL 1.04 at x = 68.182 um (1669 nets on 1610 tracks); the macro meets the low data macro at a corner
bank_17_f2,5df17a2,ldu_bank,5_1_grt (scratch),-0.9,-0.9,n/r,118% tightest and 1.1% above 100%,not run,27789,check-bit macros of ways 1 and 2 in their channels 4.83 um clear of the low data macro pins west (R0) no lane: crossing count 0.60 at x = 86.204 um; chosen
bank_17_f3,5df17a2,ldu_bank,5_1_grt (scratch),-105.7,-264.9,n/r,116% tightest and 1.4% above 100%,not run,27789,as f2 with pins east (MY): crossing count 0.62; not adopted (setup)
bank_17_f4,5df17a2,ldu_bank,5_1_grt (scratch),5.3,0.0,n/r,140% tightest and 1.7% above 100%,not run,27789,as f2 at 2.7 um: crossing count 0.59; hot spot in the gap; not adopted
bank_17_f5,5df17a2,ldu_bank,5_1_grt (scratch),43.5,0.0,n/r,119% tightest and 1.4% above 100%,not run,27789,as f2 with a soft lane below the two macros: crossing count 0.62; no better
bank_17_f6,5df17a2,ldu_bank,5_1_grt (scratch),2.0,0.0,n/r,119% tightest and 1.0% above 100%,not run,27789,as f2 with a hard lane below the two macros (taps removed): crossing count 0.61; no better
bank_17_c27,461f666,ldu_bank,sign-off (whole run; scratch),14.0,0.0,10.7,118% tightest and 1.1% above 100%,0 after detailed routing and every kept round; deck passes,27789,f2 with TT-aware clock rounds: 28 checks pass and record fails against release run 03's record; clock-slew passes at SS TT FF (86.6/55.1/46.8 ps); 1300 hold buffers (7.9%); top on it: slack and electrical pass (+16.1/+12.6 ps) and flat timing passes (SS setup +7.6 ps; FF hold +11.3 ps)
release_05_clean_first,7fa0989,both,sign-off (clean checkout),14.0 bank,0.0,10.7 bank,118% tightest and 1.1% above 100% in the bank,bank deck passes; top deck fails M4.S.2 (2) and M5.S.2 (2),27789,SIGNOFF PASS ldu_bank; SIGNOFF FAIL tilapia_ldu on drc: PDN via 32 nm from the way 2 check-bit macro's pins and a top wire 36 nm from a bank wire in an abstract pin corridor; 56 min 23 s
release_05_clean_second,2ad98f7,both,sign-off (clean checkout),29.6 bank,0.0,3.9 bank,139% tightest and 1.4% above 100% in the bank,decks pass; top routing check fails Lef58EolKeepOut/M5 (4368),27789,SIGNOFF PASS ldu_bank; SIGNOFF FAIL tilapia_ldu on routing: the abstract kept the pins' own-track wires closed within the end-of-line keep-out of the top's wires; 59 min 43 s
release_05_clean,a1e7d7d,both,sign-off (clean checkout),24.7 top,0.0,12.2 top,139% tightest and 1.4% above 100% in the bank,0 router markers; decks pass on their windows,27789 and 148256,SIGNOFF PASS ldu_bank and tilapia_ldu (bank setup +29.6 ps and hold +3.9 ps); flat timing setup +5.4 ps at SS and hold +4.1 ps at FF; scan flush outline channels drop sum SLVT clock-slew and crossing count pass; views check passes at b7d5d50 on the same build; hold buffers 779 (4.8%) a bank and 3693 (6.4%) at the top; mutants 30/30 20/20 and 29/30 19/20 (survivors 20 and 98); 76 min 41 s
release_06_s35,1395f2a,both,sign-off (scratch),25.3 top,0.0,12.1 top,139% tightest and 1.4% above 100% in the bank,0 router markers; decks pass on their windows,27789 and 148256,the wait queue's new hold rule alone: SIGNOFF PASS ldu_bank; tilapia_ldu passes every check but record (locked figures of release run 05: synth_cells 38560 against 36049); own checks pass; bank func clock-path limit at 10 ps: electrical check passes 19 of 19 (tool row stands)
release_06_clean,e7c4794,both,sign-off (clean checkout),25.3 top,0.0,12.1 top,139% tightest and 1.4% above 100% in the bank,0 router markers; decks pass on their windows,27789 and 148256,SIGNOFF PASS ldu_bank and tilapia_ldu (bank setup +29.6 ps and hold +3.9 ps); flat timing setup +5.4 ps at SS and hold +4.1 ps at FF with eight stages on every bank; scan flush outline channels drop sum SLVT clock-slew and crossing count pass; views check passes; hold buffers 779 (4.8%) a bank and 3080 (5.2%) at the top; independent_stalls 0; mutants 30/30 20/20 and 29/30 19/20 (survivors 20 and 98); 96 min 3 s
