run,commit,level,stage,core_wns_ps,core_tns_ps,rx_wns_ps,ring_wns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct
trial-1,ce95105,ulc_lane,place,-21.5,-82.8,48.7,89.2,not run,not run,not run,26161,3854,58.3
trial-1,ce95105,ulc_top,place,-7587,not recorded,-670 to -1308,-1330,not run,not run,not run,122095,7843,63.8
lane-route-1,893f32d,ulc_lane,route,33.9,0.0,381.4,324.8,-45.5,0,0,29787,4793,62.7
lane-route-2,e7b6c6d,ulc_lane,route,27.4,0.0,420.2,324.4,6.7,0,0,29765,4797,62.7
lane-signoff-5,03fec07,ulc_lane,signoff,31.3,0.0,not recorded,not recorded,6.7,0,0,29765,4797,62.7
top-1,893f32d,ulc_top,place,-4532,-14507201,-943,-891,not run,not run,not run,114082,14137,62.9
top-2,893f32d,ulc_top,global route,-1456,not recorded,not measured,not measured,0.9 after tree,518412 tracks over 115%,not run,130271,17084,68.0
top-3,893f32d,ulc_top,global route,-727,not recorded,54,54,2.3 after tree,433157 tracks over 115%,not run,122950,16623,67.2
top-4,1446e0d,ulc_top,place,-2189,-6902257,-10,-10,not run,not run,not run,124159,16230,66.5
top-5a,fe486c7,ulc_top,place,-571,-289631,18.1,18.1,not run,not run,not run,90256,13078,48.3
top-5a,fe486c7,ulc_top,global route,-196 after tree,not recorded,not measured,not measured,2.0 after tree,failed after repair (8057 tracks over in the first pass),not run,not recorded,not recorded,not recorded
top-5d,fe486c7,ulc_top,global route,-40.5,not recorded,126.1,126.1,not checked,2294 tracks over adjusted capacity,0 (router),78336,11823,46.6
top-5f,fe486c7,ulc_top,global route,-181.5,not recorded,58.2,58.2,not checked,2869 tracks over adjusted capacity,0 (router),not recorded,11926,52.4
top-6a,693d66a,ulc_top,place,+35.0,0.0,233.5,67.6,not run,not run,not run,79758,not recorded,not recorded
top-6a,693d66a,ulc_top,final (sign-off timing),-32.2 (16 ends),-396.3,not recorded,not recorded,-148.2 removal and -74 hold in shift,2077 tracks over adjusted capacity,0 (router),not recorded,not recorded,not recorded
top-6c,693d66a,ulc_top,final,-1402,-238671,109.5,109.5,7.0,not recorded,0 (router),not recorded,not recorded,not recorded
top-6e,0000cfd,ulc_top,final (sign-off so-top-full1),+51.5,0.0,+90.1 (flow),+90.0 (flow),+12.5,1136 tracks over adjusted capacity,0,79699,12893,46.2
top-6f,0000cfd,ulc_top,final,-30.2 (flow),-344.0,126.1,126.1,31.0,not recorded,0 (router),not recorded,not recorded,52.1
top-6g,0000cfd,ulc_top,final,+35.0 (flow),0.0,not recorded,not recorded,31.1,not recorded,25 (router),not recorded,not recorded,48.8
top-6l,e34da9b,ulc_top,final (sign-off so-top-final),+29.5,0.0,+95.8 (flow),+95.8 (flow),+12.0,no edge short of tracks,0,91452,12547,48.7
lane-signoff-6,88dad93,ulc_lane,final (sign-off),+31.3,0.0,not recorded,not recorded,+6.7,none,0,29765,4797,57.4
lane-signoff-7,19356b3,ulc_lane,final (sign-off),+32.4,0.0,not recorded,not recorded,+6.8,none,0,not recorded,not recorded,57.4
lane-signoff-8,19356b3 with skew in the level's SDC,ulc_lane,final (sign-off FAIL: sdc),+33.5,0.0,not recorded,not recorded,+8.6,none,0,not recorded,4912.5,57.8
lane-signoff-14,e0c14a1,ulc_lane,final (sign-off),+33.4,0.0,not recorded,not recorded,+8.8,none,0,24381 (synthesized),4978.6,57.8
lane-signoff-15,3898861,ulc_lane,"final (sign-off FAIL: shift removal, rx_rst_n port buffer)",+27.1,0.0,not recorded,not recorded,-78.8 (removal),none,0,not recorded,4977.7,not read
top-7a,19356b3 with legs at the tree,ulc_top,final,+32.7 (flow),0.0,not recorded,not recorded,+12.4,not recorded,0 (router),not recorded,not recorded,51.4
top-7c,19356b3,ulc_top,final,+49.1 (flow),0.0,+156.1 (flow),+156.1 (flow),+28.0 (SS),not recorded,0 (router),not recorded,not recorded,not read
top-7e,73415f5 with 40 ps skew,ulc_top,final,+16.6 (flow),0.0,+143.0 (flow),+143.0 (flow),+28.7 (SS),not recorded,0 (router),not recorded,not recorded,51.9
top-7f,73415f5 on the frozen RTL,ulc_top,final,+20.6 (flow),0.0,+123.9 (flow),+123.9 (flow),+27.3 (SS),not recorded,0 (router),not recorded,not recorded,not read
top-7i,before 217ee65 (undriven net),ulc_top,final (sign-off: gatesim FAIL),+16.6 (flow),0.0,+110.0 (flow),+110.0 (flow),+12.5 (FF),not recorded,0 (router),66405 (synthesized),not recorded,not read
top-7j,217ee65,ulc_top,final (sign-off: slew FAIL),+5.5 (flow),0.0,+115.6 (flow),+115.6 (flow),+12.6 (FF),not recorded,0 (router),67281 (synthesized),not recorded,not read
top-7k,217ee65 with margins 5 and 15,ulc_top,final,-7.7 (flow),-20.1,+116.7 (flow),+116.7 (flow),+29.0 (SS),not recorded,0 (router),67281 (synthesized),not recorded,not read
top-7l,e0c14a1,ulc_top,final (sign-off),+15.3 (sign-off),0.0,+108.7 (flow),+108.7 (flow),+11.7 (sign-off),not recorded,0 (router),67281 (synthesized),not recorded,52.5
lane-signoff-16,4e04bf0,ulc_lane,final (sign-off FAIL: constrained),+32.8,0.0,not recorded,not recorded,+8.8,none,0,24381 (synthesized),4972.8,not read
lane-signoff-17,raw resets with set_max_delay in shift,ulc_lane,final (sign-off FAIL: slack shift),+19.0 (flow),0.0,+97.0 (flow),+99.9 (flow),not recorded,none,not run,24381 (synthesized),not recorded,not read
lane-signoff-18,56ac3ac,ulc_lane,final (sign-off),+32.8,0.0,not recorded,not recorded,+8.8,none,0,24381 (synthesized),4972.8,57.8
top-8a,56ac3ac,ulc_top,final,-55.4 (flow),-1657.2,+151.5 (flow),+151.5 (flow),+29.8 (SS),not recorded,0 (router),not recorded,not recorded,not read
top-8b,f74026a,ulc_top,final,-53.1 (flow),-2617.2,not recorded,not recorded,+28.4 (SS),not recorded,0 (router),not recorded,not recorded,not read
top-8c,9b04fcd,ulc_top,final (sign-off FAIL: slack; electrical; levels; shift audit time-out),-60.4 (sign-off),-630.3,+147.8 (flow),+147.8 (flow),+11.9 (sign-off),not recorded,0 (router),67398 (synthesized),not recorded,not read
lane-signoff-19,83d0678,ulc_lane,final (sign-off),+32.8,0.0,not recorded,not recorded,+8.8,none,0,24381 (synthesized),4972.8,57.8
top-9a,83d0678 with the select inverters moved after the tree,ulc_top,final,-36.9 (flow),-396.4,+158.0 (flow),+158.0 (flow),+30.4 (SS),not recorded,0 (router),not recorded,not recorded,not read
top-9b,top-9a with 2785 pool registers held in the band,ulc_top,place,-172.0,-114832.9,not recorded,not recorded,not run,not run,not run,not recorded,not recorded,not read
top-9c,top-9b with timing-driven net weights up to 10 on 20% of ends,ulc_top,place,-87.9,-30229.3,not recorded,not recorded,not run,not run,not run,not recorded,not recorded,not read
top-9d,top-9a at placement density 0.50,ulc_top,global route,-284.7 (placed +2.5),not recorded,not recorded,not recorded,not run,not recorded,not run,not recorded,not recorded,not read
top-9e,top-9a with the net weights of top-9c,ulc_top,global route,-149.9 (placed -56.6),not recorded,not recorded,not recorded,not run,not recorded,not run,not recorded,not recorded,not read
top-9f,top-9a with SLVT clock buffers,ulc_top,final,-44.7 (flow),-1309.5,+158.0 (flow),not recorded,+30.8 (SS),not recorded,0 (router),not recorded,not recorded,not read
top-9g,top-9f with the pool lane offer registers in one box,ulc_top,final,-175.7 (flow),-9660.7,not recorded,not recorded,+29.6 (SS),not recorded,not recorded,not recorded,not recorded,not read
top-9h,3fb57b0,ulc_top,final (sign-off FAIL: slack; stale pending rows),-22.4 (sign-off; -13.4 flow),-108.6,+158.0 (flow),+158.0 (flow),+10.9 (sign-off),not recorded,0 (router; DRC 0),67398 (synthesized),not recorded,52.5
top-9i,3fb57b0 with wide_late_nets 1,ulc_top,final,-19.4 (flow),-114.1,not recorded,not recorded,+30.4 (SS),not recorded,0 (router),not recorded,not recorded,not read
top-9j,3fb57b0 with mirrored SRAMs,ulc_top,place (global route stopped: SRAM pin access),+38.1,0.0,not recorded,not recorded,not run,not run,not run,not recorded,not recorded,not read
top-9k,top-9j with the SRAMs 0.024 um higher,ulc_top,final,-88.8 (flow),-3024.6,not recorded,not recorded,+10.1 (SS),not recorded,not recorded,not recorded,not recorded,not read
lane-release-1,efa3c5a,ulc_lane,final (sign-off --release),+32.8,0.0,not recorded,not recorded,+8.8,none,0,24381 (synthesized),4972.8,57.8
top-10a,e0246d0,ulc_top,final (rebuild of top-9h on an empty build folder),-13.4 (flow),-75.0,not recorded,not recorded,+11.1 (SS),not recorded,not recorded,not recorded,not recorded,not read
top-10b,e0246d0 with all SRAMs flipped and 0.024 um higher,ulc_top,final,-88.8 (flow),-3024.6,not recorded,not recorded,+10.1 (SS),5645 tracks over adjusted capacity,not recorded,not recorded,not recorded,not read
top-10c,e0246d0 with the deskew SRAMs flipped and 0.024 um higher,ulc_top,final,+5.8 (flow); -2.3 (sign-off timing only),0.0,not recorded,not recorded,+11.7 (SS),4207 tracks over adjusted capacity,not recorded,not recorded,not recorded,not read
top-10d,top-10c with the routed repair at a 15 ps margin,ulc_top,final (ECO only),+15.1 (flow),0.0,not recorded,not recorded,+11.7 (SS),not recorded,not recorded,not recorded,not recorded,not read
top-10e,top-10c with the routed repair at a 25 ps margin and six rounds,ulc_top,final (ECO only),+26.2 (flow),0.0,not recorded,not recorded,+11.4 (SS),not recorded,not recorded,not recorded,not recorded,not read
top-10f,c920cda,ulc_top,final (make signoff on a clean clone: FAIL on the stale pending row and the recorded setup figure),+16.5 (sign-off; +26.2 flow),0.0,not recorded,not recorded,+11.3 (sign-off),4207 tracks over adjusted capacity,0 (DRC),67398 (synthesized),not recorded,not read
top-10g,1cdcc1b,ulc_top,final,+6.1 (sign-off slack check; +14.8 flow),0.0,not recorded,not recorded,+11.4 (sign-off),not recorded,not recorded,not recorded,not recorded,not read
clean-signoff-1,b2f708f,ulc_top,make signoff on a clean clone (SIGNOFF PASS; own checks pass),+6.1 (sign-off; +14.8 flow),0.0,not recorded,not recorded,+11.4 (sign-off),not recorded,0 (DRC),67009 (size check),97120,52.4
clean-signoff-1,b2f708f,ulc_lane,make signoff on a clean clone (SIGNOFF PASS),+32.8,0.0,not recorded,not recorded,+8.8,none,0,24381 (synthesized),4972.8,57.8
lane-release-2,b2f708f,ulc_lane,final (sign-off --release: PASS),+32.8,0.0,not recorded,not recorded,+8.8,none,0,24381 (synthesized),4972.8,57.8
top-release-1,b2f708f,ulc_top,final (sign-off --release: PASS),+6.1,0.0,not recorded,not recorded,+11.4,not recorded,0 (DRC),67009 (size check),97120,52.4
walk-1a,33bd5f9 on the release floorplan,ulc_top,final,-132.3 (flow),-57686.1,+40.2 (flow),+40.2 (flow),+23.2 (SS),233322 tracks over in the first global routes,not recorded,82873 (synthesized),97120,55.8
walk-1b,bb91bc8 on the release floorplan,ulc_top,final,-148.6 (flow),-14188.1,+152.6 (flow),+152.6 (flow),+24.0 (SS),194255 tracks over in the first global routes,not recorded,73284 (synthesized),97120,53.7
walk-1c,bb91bc8 on a 432 x 230.58 um die,ulc_top,final,-303.5 (flow),-124539.7,+136.0 (flow),+136.0 (flow),+29.7 (SS),206693 tracks over in the first global routes,not recorded,73284 (synthesized),99611,51.9
walk-1d,a9be3cc on the release floorplan,ulc_top,final,+2.7 (flow),0.0,+161.9 (flow),+161.9 (flow),+31.2 (SS),180148 tracks over in the first global routes,not recorded,72454 (synthesized),97120,53.5
walk-1e,a9be3cc on a 432 x 230.58 um die,ulc_top,final,-96.6 (flow),-3925.9,+148.7 (flow),+148.7 (flow),+25.2 (SS),197105 tracks over in the first global routes,not recorded,72454 (synthesized),99611,51.4
top-11a,fb03491 (branch walk-top11a),ulc_top,final (sign-off: 28 passed; levels failed with the lane's run restarted in the same folder),+1.7 (sign-off; +2.7 flow),0.0,not recorded,not recorded,+11.4 (sign-off),180148 tracks over in the first global routes,0 (DRC),72434 (synthesized),97120,53.5
walk-2a,e66a43f (branch walk-land) with a 36.72 um band on a 421.2 x 234.9 um die,ulc_top,final,-177.3 (flow),-138559.9,+101.3 (flow),+101.3 (flow),+26.2 (SS),10953 tracks over after the first incremental route,not recorded,73790 (synthesized),98940,52.3
walk-2b,e66a43f (branch walk-land) with a 34.56 um band on a 421.2 x 232.74 um die; six threads,ulc_top,final,-171.0 (flow),-12206.4,not recorded,not recorded,+28.3 (SS),9508 tracks over after the first incremental route,not recorded,73790 (synthesized),98030,53.0
walk-2c,e66a43f (branch walk-land) on a 421.2 x 234.9 um die with the released band; six threads,ulc_top,global route (stopped),-233.0 (after the first repair at global route),not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,73790 (synthesized),98940,not recorded
walk-2d,e66a43f (branch walk-land) on the release floorplan,ulc_top,global route (stopped),-90.9 placed; -225.9 after the first repair at global route,-2250.0 (placed),+108.5 (placed),+108.5 (placed),not recorded,not recorded,not recorded,73790 (synthesized),97120,53.6
walk-2e,walk-2d's placement with its repair at high effort,ulc_top,place,-59.4,-1165.6,not recorded,not recorded,not run,not run,not run,73790 (synthesized),97120,not recorded
walk-2f,walk-2d's placement repaired to -60 ps and then to +20 ps,ulc_top,place,-82.4,-533.6,not recorded,not recorded,not run,not run,not run,73790 (synthesized),97120,not recorded
walk-3a,9bcc2f9 (branch walk-take) on the release floorplan,ulc_top,final,-96.3 (flow),-18984.5,not recorded,not recorded,+26.5 (SS),202673 tracks over in the first global routes,0 (router),78564 (synthesized),97120,55.5
walk-3b,85bdee6 (branch walk-take) on the release floorplan,ulc_top,final,-220.2 (flow),-63566.6,+29.4 (flow),+29.4 (flow),+26.6 (SS),184039 tracks over in the first global routes,0 (router),76188 (synthesized),97120,54.4
walk-3c,85bdee6 with each pool lane's control registers held in the band over its lane,ulc_top,place (stopped),-609.2,-786335.6,not recorded,not recorded,not run,not run,not run,76188 (synthesized),97120,not recorded
walk-3d,85bdee6 on walk-2a's 421.2 x 234.9 um die,ulc_top,final,-256.9 (flow),-25518.3,+127.0 (flow),+127.0 (flow),+26.7 (SS),153980 tracks over in the first global routes,0 (router),76188 (synthesized),98940,52.9
walk-3e,c24a8a0 (branch walk-take) on the release floorplan,ulc_top,final,-114.7 (flow),-53257.1,+151.5 (flow),+151.5 (flow),+27.3 (SS),231350 tracks over in the first global routes,0 (router),76348 (synthesized),97120,54.7
walk-3f,c24a8a0 on walk-2a's 421.2 x 234.9 um die,ulc_top,final,-70.7 (flow),-2100.1,+180.8 (flow),+180.8 (flow),+28.9 (SS),140862 tracks over in the first global routes,0 (router),76348 (synthesized),98940,53.2
walk-3g,7d9e10d (branch walk-take) on the release floorplan,ulc_top,final,-171.5 (flow),-23652.4,-7.5 (flow),-7.5 (flow),+24.5 (SS),197191 tracks over in the first global routes,0 (router),77455 (synthesized),97120,54.7
walk-3h,7d9e10d on walk-2a's 421.2 x 234.9 um die,ulc_top,final,+26.0 (flow); +18.4 (sign-off --only slack),0.0,+109.6 (flow),+109.6 (flow),+26.9 (SS); +12.3 (FF sign-off),142501 tracks over in the first global routes,0 (router),77455 (synthesized),98940,53.0
walk-3i,3236710 (branch walk-cand) on walk-2a's 421.2 x 234.9 um die,ulc_top,final,-66.1 (flow),-15261.8,+137.2 (flow),+137.2 (flow),+29.2 (SS),165310 tracks over in the first global routes,0 (router),77383 (synthesized),98940,53.4
buffer-1a,a2d5d39 on the release floorplan,ulc_top,place,-5.5 (placed after the placement repair),not recorded,not recorded,not recorded,not run,not run,not run,68457 (synthesized),97120,not read
buffer-1b,82cf08e on the release floorplan,ulc_top,route (before the GDS merge),+25.3 (flow); +20.0 (sign-off --only slack),0.0,+131.9 (flow),+131.9 (flow),+12.2 (FF flow); +12.0 (sign-off),147024 tracks over in the first global routes,0 (router),66957 (synthesized),97120,not read
lane-run-20,49826c1,ulc_lane,final,+22.1 (flow),0.0,+152.5 (flow),not recorded,+9.6 (FF flow),not recorded,0 (router),24368 (synthesized),7791.6,57.6
fix-1a,6adce19 merged with 5df39b5 on the release die,ulc_top,final,-22.8 (flow),-51.4,+145.2 (flow),+145.2 (flow),+11.6 (FF flow),not recorded,0 (router),70020 (synthesized),97120,not read
fix-1b,20f1d3e on the release die,ulc_top,final,+10.8 (flow),0.0,+133.5 (flow),+133.5 (flow),+10.5 (FF flow),not recorded,0 (router),76619 (synthesized),97120,54.1
fix-1c,82cdf43,ulc_top,final,+8.2 (flow); +8.8 (sign-off --only slack),0.0,+138.6 (flow),+138.6 (flow),+10.7 (FF flow); +10.5 (sign-off),not recorded,0 (router),76619 (synthesized),99538,52.3
fix-1d,501b45c,ulc_top,final,+5.2 (flow); +7.1 (sign-off --only slack),0.0,+139.0 (flow),+139.0 (flow),+11.8 (FF flow); +11.6 (sign-off),not recorded,0 (router),76619 (synthesized),99538,52.3
fix-1e,72f39c9 (routed ECO of fix-1d run again),ulc_top,final,+5.1 (flow); +7.1 (sign-off --only slack),0.0,+139.0 (flow),+139.0 (flow),+11.8 (FF flow); +11.6 (sign-off),not recorded,0 (router),76619 (synthesized),99538,52.3
pool-2a,040c383 on the 99538 um2 die,ulc_top,place,-331.3 (flow),-37470.8,+156.9 (flow),+156.9 (flow),not run,not run,not run,not read,99538,not read
pool-2b,ac6c7a2 on the 99538 um2 die,ulc_top,place,-102.5 (flow),-364.5,not read,not read,not run,not run,not run,not read,99538,not read
pool-2c,76c3f80 on the 99538 um2 die,ulc_top,place,+12.3 (flow),0.0,not read,not read,not run,not run,not run,not read,99538,53.9
pool-2d,f5d823a,ulc_top,final,+39.1 (flow),0.0,+144.4 (flow),+144.4 (flow),+11.9 (FF flow),not recorded,0 (router),not read,101984,51.7
pool-3a,05653c6 (6 threads),ulc_top,final,+17.4 (flow),0.0,+185.9 (flow),+185.9 (flow),+11.7 (FF flow),not recorded,0 (router),not read,101984,not read
pool-3b,0b00de5,ulc_top,final,-232.1 (flow),-1997.9,not read,not read,+11.6 (FF flow),not recorded,0 (router),not read,101984,not read
slvt-1,4c6a124 with the threshold recovery,ulc_top,final,+39.1 (flow),0.0,+144.4 (flow),+144.4 (flow),+11.9 (FF flow),not recorded,0 (router),not read,101984,51.7
pool-3c,1e28f70,ulc_top,final,+17.4 (flow); +23.1 (sign-off),0.0,+185.9 (flow),+185.9 (flow),+11.7 (FF flow); +11.3 (sign-off),not recorded,0 (router),80777 (synthesized),101984,51.8
pool-4a,64099fb (four cache entries),ulc_top,cts,-222.2 (flow),not recorded,not read,not read,not run,not read,not run,87684 (synthesized),101984,not read
pool-4b,three cache entries and the early walk read (before 684cf40),ulc_top,cts,-45.2 (flow),-8455.9,not read,not read,not run,not read,not run,not read,101984,not read
pool-4c,684cf40,ulc_top,final,-28.8 (flow),-221.1,+164.2 (flow),+164.2 (flow),+11.1 (FF flow),not recorded,not read,87972 (synthesized),101984,52.4
pool-4d,684cf40 with a region for the pool's claim registers,ulc_top,cts,-254.1 (flow),-364176.6,not read,not read,not run,not read,not run,not read,101984,not read
pool-4e,684cf40 with placement repair margin 40 ps,ulc_top,final,-40.8 (flow),-3351.7,not read,not read,not read,not recorded,not read,not read,101984,not read
pool-4f,8e0bba8 (one-bit key compares),ulc_top,route,-20.8 (flow),-805.6,not read,not read,+11.4 (flow),not recorded,not run,not read,101984,not read
pool-4g,pool-4f with the head word a cycle after the claim,ulc_top,route,-98.4 (flow),-24994.5,not read,not read,+10.1 (flow),not recorded,not run,not read,101984,not read
pool-4h,684cf40 at placement density 0.46 (7 threads),ulc_top,final,+25.4 (flow),0.0,+178.8 (flow),+178.8 (flow),+10.9 (FF flow),not recorded,0 (router),87972 (synthesized),101984,52.3
pool-4i,8e0bba8 at placement density 0.46,ulc_top,eco,-7.0 (flow),not recorded,not read,not read,not run,not recorded,not run,not read,101984,not read
pool-4j,035c1c2 (pool-4h rebuilt on the main checkout),ulc_top,final,+25.4 (flow); +15.5 (sign-off),0.0,+178.8 (flow),+178.8 (flow),+10.9 (FF flow); +10.8 (sign-off),not recorded,0 (router),87952 (synthesized by sign-off),101984,52.3
pool-5a,6114c95 (stamps and lags; worktree build),ulc_top,final,-84.7 (flow),-26151.7,not read,not read,+27.2 (SS flow),not recorded,not run,not read,101984,not read
pool-5b,c4beb3c (head section end from the claim),ulc_top,grt,-231.1 (flow; stopped),not recorded,not read,not read,not run,not recorded,not run,not read,101984,not read
pool-5c,3a0b6c4 (registered compare evidence),ulc_top,final,-39.6 (flow),-3533.7,not read,not read,+23.1 (SS flow),not recorded,not run,90930 (synthesized),101984,not read
pool-5d,c1a7c37 (claim lag and restart registered),ulc_top,grt,-156.0 (flow; stopped),not recorded,not read,not read,not run,not recorded,not run,not read,101984,not read
pool-5e,ebd53a1 (jump and two-cycle evidence),ulc_top,final,-46.9 (flow),-629.3,+340.2 (flow),not read,+10.6 (FF flow),not recorded,not run,87231 (synthesized),101984,not read
pool-5f,8c743c1 (carry-select stamp and time differences),ulc_top,final,-22.2 (flow),-214.7,not read,not read,+28.4 (SS flow),not recorded,not run,87472 (synthesized),101984,not read
pool-5g,d0e6c24 (registered claim requests),ulc_top,cts,-125.2 (flow; stopped),not recorded,not read,not read,not run,not recorded,not run,not read,101984,not read
pool-5h,bde74fe (insert list declared ahead of the lanes),ulc_top,final,-79.9 (flow),-181.1,not read,not read,+24.3 (SS flow),not recorded,not run,90824 (synthesized),101984,not read
pool-5i,45220d3 (head checks from the key register),ulc_top,final,+13.6 (flow),0.0,+144.9 (flow),+144.9 (flow),+12.4 (FF flow),not recorded,0 (router),84235 (synthesized),101984,not read
lane-run-21,7b25626 (ring_clk pin up to 100 ps early in shift hold repair),ulc_lane,final,+20.9 (flow),0.0,+153.6 (flow),+105.8 (flow),+8.2 (FF flow),not recorded,0 (router),24368 (synthesized),7791.6,57.6
pool-5j,4f050db (pool-5 RTL) with the views of lane run 21,ulc_top,final,+31.4 (flow),0.0,+166.3 (flow),+166.3 (flow),+10.4 (FF flow),not recorded,0 (router),83832 (synthesized),101984,not read
pool-6a,73a06af (stamp and lag lifetimes; entry inserts; inserts retired on joins),ulc_top,final,+25.6 (flow),0.0,+185.2 (flow),+185.2 (flow),+11.8 (FF flow),not recorded,0 (router),86115 (synthesized),101984,53.0
pool-6b,f9bda90 (insert anchor moved to its own header when freed),ulc_top,final,-99.2 (flow),-197.6,not read,not read,+10.9 (FF flow),not recorded,not read,not read,101984,not read
pool-6c,4645069 (entry insert sets the last mark only; new lane kept in deep search),ulc_top,final,+25.3 (flow),0.0,+161.9 (flow),+161.9 (flow),+11.5 (FF flow),not recorded,0 (router),90202 (synthesized),101984,53.3
pool-6d,2f3a119 (band 41.04 um; RTL of 4645069),ulc_top,final,+43.8 (flow),0.0,+199.5 (flow),+199.5 (flow),+11.0 (FF flow),not recorded,0 (router),90202 (synthesized),103860,51.6
