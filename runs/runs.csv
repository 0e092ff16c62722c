run,commit,level,stage,core_wns_ps,core_tns_ps,rx_wns_ps,ring_wns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct
trial-1,ce95105,ulc_lane,place,-21.5,-82.8,48.7,89.2,not run,not run,not run,26161,3854,58.3
trial-1,ce95105,ulc_top,place,-7587,not recorded,-670 to -1308,-1330,not run,not run,not run,122095,7843,63.8
