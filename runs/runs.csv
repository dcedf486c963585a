run,date,commit,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct
