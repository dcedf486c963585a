run,date,commit,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,slvt_pct
run01,2026-12-23,233c870,5_place,func,-119.4,-394994.7,-9.8,1766,-,28239.1,162655,21.9
run01,2026-12-23,233c870,5_place,mbist,-396.7,-479244.3,-9.8,1766,-,28239.1,162655,21.9
run02,2026-12-23,3593b83,5_place,func,-120.7,-462322.9,-9.9,2083,-,28321.3,162818,21.6
run02,2026-12-23,3593b83,5_place,mbist,-120.7,-462297.5,-9.9,2083,-,28321.3,162818,21.6
run03,2026-12-23,4daf0f0,5_place,func,-219.2,-222746.1,-10.5,13474,-,26211.2,141304,15.7
run03,2026-12-23,4daf0f0,5_place,mbist,-219.2,-222733.9,-10.5,13474,-,26211.2,141304,15.7
run04,2026-12-23,82881df,5_place,func,-235.2,-152422.4,-10.0,27030,-,27290.2,149162,20.8
run04,2026-12-23,82881df,5_place,mbist,-235.2,-152426.9,-10.0,27030,-,27290.2,149162,20.8
run05,2026-12-23,72d106c,7_route,all,-215.1,-177268.6,2.1,15971,0,-,-,-
run06,2026-12-23,cf16cd3,7_route,all,-181.3,-60538.3,3.7,24908,0,-,-,-
run07,2026-12-24,afcd003,5_place,func,-73.6,-14237.1,-5.9,30483,-,24466.2,129256,17.1
run07,2026-12-24,afcd003,5_place,mbist,-73.6,-14237.1,-5.9,30483,-,24466.2,129256,17.1
run07,2026-12-24,afcd003,5_place,shift,2086.4,0.0,-5.9,30483,-,24466.2,129256,17.1
run07,2026-12-24,afcd003,7_route,func,-323.6,-157818.4,-10.9,51335,0,26933.4,151203,23.3
run07,2026-12-24,afcd003,7_route,mbist,-323.6,-157818.2,-10.9,51335,0,26933.4,151203,23.3
run07,2026-12-24,afcd003,7_route,shift,1836.4,0.0,-10.9,51335,0,26933.4,151203,23.3
run08,2026-12-24,f02e559,5_place,func,-58.2,-3120.8,-4.6,38231,-,24721.1,132011,12.8
run08,2026-12-24,f02e559,5_place,mbist,-58.2,-3120.8,-4.6,38231,-,24721.1,132011,12.8
run08,2026-12-24,f02e559,5_place,shift,2136.9,0.0,-4.6,38231,-,24721.1,132011,12.8
run10,2026-12-24,5da0f9a,5_place,func,-66.6,-4831.3,-4.6,34241,-,24709.9,129636,15.2
run10,2026-12-24,5da0f9a,5_place,mbist,-66.6,-4831.3,-4.6,34241,-,24709.9,129636,15.2
run10,2026-12-24,5da0f9a,5_place,shift,2120.8,0.0,-5.5,34241,-,24709.9,129636,15.2
run10,2026-12-24,5da0f9a,7_route,func,-206.7,-37647.9,1.2,39522,0,26359.2,145548,15.4
run10,2026-12-24,5da0f9a,7_route,mbist,-206.7,-37648.5,1.2,39522,0,26359.2,145548,15.4
run10,2026-12-24,5da0f9a,7_route,shift,1953.3,0.0,1.2,39522,0,26359.2,145548,15.4
run10,2026-12-24,5da0f9a,signoff,func,-151.3,-11950.0,-0.8,-,-,-,-,-
run10,2026-12-24,5da0f9a,signoff,mbist,-151.3,-11950.0,-0.8,-,-,-,-,-
run10,2026-12-24,5da0f9a,signoff,shift,4223.3,0.0,-0.8,-,-,-,-,-
run11,2026-12-24,d6a039a,5_place,func,-3.0,-5.4,-8.7,31617,-,25013.9,131373,12.4
run11,2026-12-24,d6a039a,5_place,mbist,-3.0,-5.4,-8.7,31617,-,25013.9,131373,12.4
run11,2026-12-24,d6a039a,5_place,shift,2159.1,0.0,-8.7,31617,-,25013.9,131373,12.4
run11,2026-12-24,d6a039a,7_route,func,-150.8,-5158.9,2.1,40973,0,26808.5,148679,15.3
run11,2026-12-24,d6a039a,7_route,mbist,-150.8,-5158.9,2.1,40973,0,26808.5,148679,15.3
run11,2026-12-24,d6a039a,7_route,shift,2094.3,0.0,2.1,40973,0,26808.5,148679,15.3
run11,2026-12-24,d6a039a,7_eco,func,-44.1,-648.0,6.1,-,0,-,-,-
run11,2026-12-24,d6a039a,7_eco,mbist,-57.9,-1284.3,6.1,-,0,-,-,-
run11,2026-12-24,d6a039a,7_eco,shift,2094.3,0.0,6.1,-,0,-,-,-
run11,2026-12-24,d6a039a,signoff,func,-40.5,-248.8,5.4,-,-,-,150135,15.9
run11,2026-12-24,d6a039a,signoff,mbist,-40.5,-248.8,5.4,-,-,-,150135,15.9
run11,2026-12-24,d6a039a,signoff,shift,2100.4,0.0,5.4,-,-,-,150135,15.9
run12,2026-12-24,80043da,5_place,func,-46.7,-1786.5,-8.2,-,-,25238.4,130686,12.4
run12,2026-12-24,80043da,5_place,mbist,-46.7,-1786.5,-8.2,-,-,25238.4,130686,12.4
run12,2026-12-24,80043da,5_place,shift,2113.3,0.0,-8.2,-,-,25238.4,130686,12.4
run12,2026-12-24,80043da,6_cts,func,-79.8,-10246.8,2.3,-,-,26420.3,141956,14.2
run12,2026-12-24,80043da,6_cts,mbist,-79.8,-10246.8,2.3,-,-,26420.3,141956,14.2
run12,2026-12-24,80043da,6_cts,shift,2080.2,0.0,2.3,-,-,26420.3,141956,14.2
run12,2026-12-24,80043da,7_route,func,-127.2,-51957.2,1.6,51831,0,26861.5,147675,13.7
run12,2026-12-24,80043da,7_route,mbist,-127.2,-51926.0,1.6,51831,0,26861.5,147675,13.7
run12,2026-12-24,80043da,7_route,shift,2056.5,0.0,1.6,51831,0,26861.5,147675,13.7
run12,2026-12-24,80043da,7_eco,func,-96.3,-16212.5,4.3,-,0,26965.0,150093,15.7
run12,2026-12-24,80043da,7_eco,mbist,-96.3,-16191.3,4.3,-,0,26965.0,150093,15.7
run12,2026-12-24,80043da,7_eco,shift,2074.9,0.0,4.3,-,0,26965.0,150093,15.7
run13,2026-12-24,754b076,7_route,func,-276.9,-14775.6,5.2,-,95,-,-,-
run13,2026-12-24,754b076,7_route,mbist,-276.9,-17142.5,5.2,-,95,-,-,-
run13,2026-12-24,754b076,7_route,shift,2090.1,0.0,5.2,-,95,-,-,-
run13,2026-12-24,754b076,7_eco,func,-123.9,-7764.6,6.7,-,4857,-,-,-
run13,2026-12-24,754b076,7_eco,mbist,-123.9,-9132.3,6.7,-,4857,-,-,-
run13,2026-12-24,754b076,7_eco,shift,2090.2,0.0,6.7,-,4857,-,-,-
run14,2026-12-24,c15eb3d,7_fix,func,-44.2,-768.5,6.1,-,0,26937.2,150477,15.9
run14,2026-12-24,c15eb3d,7_fix,mbist,-44.2,-768.5,6.1,-,0,26937.2,150477,15.9
run14,2026-12-24,c15eb3d,7_fix,shift,2094.3,0.0,6.1,-,0,26937.2,150477,15.9
run14,2026-12-24,c15eb3d,signoff,func,-36.8,-194.6,5.4,-,0,26937.2,150477,15.9
run14,2026-12-24,c15eb3d,signoff,mbist,-36.8,-194.6,5.4,-,0,26937.2,150477,15.9
run14,2026-12-24,c15eb3d,signoff,shift,2100.4,0.0,5.4,-,0,26937.2,150477,15.9
run15,2026-12-24,881f02a,7_fix,func,-29.0,-689.9,6.1,-,0,26941.0,150513,16.0
run15,2026-12-24,881f02a,7_fix,mbist,-42.5,-1510.7,6.1,-,0,26941.0,150513,16.0
run15,2026-12-24,881f02a,7_fix,shift,2094.3,0.0,6.1,-,0,26941.0,150513,16.0
run15,2026-12-24,881f02a,signoff,func,-25.3,-216.3,5.4,-,0,26941.0,150513,16.0
run15,2026-12-24,881f02a,signoff,mbist,-25.3,-216.3,5.4,-,0,26941.0,150513,16.0
run15,2026-12-24,881f02a,signoff,shift,2100.4,0.0,5.4,-,0,26941.0,150513,16.0
run15b,2026-12-25,44a0636,7_fix,func,-30.2,-411.9,6.4,-,0,26951.9,150627,16.0
run15b,2026-12-25,44a0636,7_fix,mbist,-44.0,-760.7,6.4,-,0,26951.9,150627,16.0
run15b,2026-12-25,44a0636,7_fix,shift,2094.3,0.0,6.4,-,0,26951.9,150627,16.0
run15b,2026-12-25,44a0636,signoff,func,-28.4,-189.0,5.7,-,0,26951.9,150627,16.0
run15b,2026-12-25,44a0636,signoff,mbist,-28.4,-189.0,5.7,-,0,26951.9,150627,16.0
run15b,2026-12-25,44a0636,signoff,shift,2100.4,0.0,5.7,-,0,26951.9,150627,16.0
run16,2026-12-25,eca8fac,7_eco,func,-79.8,-3891.3,6.2,-,0,-,-,-
run16,2026-12-25,eca8fac,7_fix,func,-50.0,-1348.6,6.3,-,0,-,-,-
run16,2026-12-25,eca8fac,7_fix,mbist,-52.7,-1254.1,6.3,-,0,-,-,-
run16,2026-12-25,eca8fac,7_fix,shift,2074.3,0.0,6.3,-,0,-,-,-
run17,2026-12-25,949c55e,6_cts,func,-107.6,-19114.4,3.0,-,-,26272.6,141633,13.8
run18,2026-12-25,21ad2f5,6_cts,func,-36.7,-1705.0,5.0,-,-,26291.6,141276,14.9
run18,2026-12-25,21ad2f5,7_route,func,-56.8,-2272.0,-10.8,-,0,26705.5,144908,15.9
run18,2026-12-25,21ad2f5,7_route,mbist,-56.8,-2249.9,-10.8,-,0,26705.5,144908,15.9
run18,2026-12-25,21ad2f5,7_route,shift,2109.0,0.0,-10.8,-,0,26705.5,144908,15.9
run18,2026-12-25,21ad2f5,7_fix,func,-31.9,-792.7,2.7,-,0,26898.1,147404,15.9
run18,2026-12-25,21ad2f5,7_fix,mbist,-59.8,-2792.1,2.7,-,0,26898.1,147404,15.9
run18,2026-12-25,21ad2f5,7_fix,shift,2100.2,0.0,2.7,-,0,26898.1,147404,15.9
run18,2026-12-25,21ad2f5,signoff,func,-28.4,-278.5,-2.8,-,-,26898.1,147404,15.9
run18,2026-12-25,21ad2f5,signoff,mbist,-28.4,-277.4,-2.8,-,-,26898.1,147404,15.9
run18,2026-12-25,21ad2f5,signoff,shift,2111.3,0.0,-2.8,-,-,26898.1,147404,15.9
run19,2026-12-25,0d40ff6,6_cts,func,-74.4,-12543.4,3.7,-,-,26022.5,137971,13.4
run20,2026-12-25,551eab6,6_cts,func,-65.8,-9812.6,0.4,-,-,25961.1,137858,12.8
run21,2026-12-25,37ab6c1,6_cts,func,-75.6,-16083.7,3.4,-,-,26149.2,140210,13.5
run21,2026-12-25,37ab6c1,7_route,func,-219.0,-54692.0,1.9,-,-,26685.7,144947,16.2
run22,2026-12-25,5016f4d,6_cts,func,-35.1,-2967.9,1.2,-,-,26170.8,141945,14.8
run22,2026-12-25,5016f4d,7_eco,func,-238.9,-40789.8,5.5,-,-,-,-,-
run23,2026-12-25,27c3012,7_fix,func,-18.3,-335.6,10.0,-,0,27013.1,148917,15.8
run23,2026-12-25,27c3012,7_fix,mbist,-50.6,-2063.8,10.0,-,0,27013.1,148917,15.8
run23,2026-12-25,27c3012,signoff,func,-18.3,-115.2,5.2,-,-,27013.1,148917,15.8
run23,2026-12-25,27c3012,signoff,mbist,-18.3,-115.2,5.2,-,-,27013.1,148917,15.8
run24,2026-12-25,a2bd1c8,7_fix,func,-33.1,-3344.0,10.0,-,0,27022.0,149027,15.8
run25,2026-12-25,5a86e4c,7_fix,func,-18.6,-211.1,10.0,-,0,27013.0,148903,15.8
run25,2026-12-25,5a86e4c,7_fix,mbist,-50.5,-2028.2,10.0,-,0,27013.0,148903,15.8
run25,2026-12-25,5a86e4c,signoff,func,-17.7,-85.0,4.8,-,-,27013.0,148903,15.8
run25,2026-12-25,5a86e4c,signoff,mbist,-17.7,-85.0,4.8,-,-,27013.0,148903,15.8
run26,2026-12-25,38f6bea,7_fix,func,-16.7,-188.7,10.0,-,0,27018.3,148966,15.8
run27,2026-12-25,bf2f5ae,7_eco,func,-37.1,-2260.2,4.6,-,-,-,-,-
run27,2026-12-25,bf2f5ae,7_fix,func,-13.2,-237.7,10.1,-,0,26944.7,147965,15.7
run27,2026-12-25,bf2f5ae,signoff,func,-9.2,-45.1,4.4,-,-,26944.7,147965,15.7
run28,2026-12-25,cbc649d,7_fix,func,-13.1,-209.1,10.1,-,0,26952.2,148115,15.7
run30,2026-12-25,e73970c,7_fix,func,-13.2,-174.4,10.1,-,0,26943.1,147983,15.7
run30,2026-12-25,e73970c,7_fix,mbist,-13.2,-174.4,10.1,-,0,26943.1,147983,15.7
run30,2026-12-25,e73970c,7_fix,shift,2108.8,0.0,10.1,-,0,26943.1,147983,15.7
run30,2026-12-25,e73970c,signoff,func,-9.3,-27.3,5.4,-,-,26943.1,147983,15.7
run30,2026-12-25,e73970c,signoff,mbist,-9.3,-27.3,5.4,-,-,26943.1,147983,15.7
run30,2026-12-25,e73970c,signoff,shift,2111.1,0.0,5.4,-,-,26943.1,147983,15.7
run31,2026-12-25,07e81b0,7_fix,func,-12.9,-158.3,10.1,-,0,-,-,-
run32,2026-12-25,2eeee55,5_place,func,-5.1,-21.1,-4.3,-,-,24986.6,129831,12.5
run32,2026-12-25,2eeee55,7_fix,func,-55.5,-816.9,10.8,-,0,-,-,-
run32,2026-12-25,2eeee55,7_fix,shift,2077.0,0.0,10.8,-,0,-,-,-
run33,2026-12-25,d5440db,7_fix,func,-11.9,-75.8,10.1,-,0,26941.3,147962,15.7
run33,2026-12-25,d5440db,7_fix,mbist,-11.9,-75.8,10.1,-,0,26941.3,147962,15.7
run33,2026-12-25,d5440db,7_fix,shift,2108.8,0.0,10.1,-,0,26941.3,147962,15.7
run33,2026-12-25,d5440db,signoff,func,-4.6,-11.0,4.8,-,-,26941.3,147962,15.7
run33,2026-12-25,d5440db,signoff,mbist,-4.6,-11.0,4.8,-,-,26941.3,147962,15.7
run33,2026-12-25,d5440db,signoff,shift,2111.2,0.0,4.8,-,-,26941.3,147962,15.7
run34,2026-12-25,-,7_fix,func,-19.1,-324.4,10.1,-,0,-,-,-
run35,2026-12-25,6cb159f,7_trim,func,-1.2,-2.3,10.1,-,0,-,-,-
run35,2026-12-25,6cb159f,7_trim,mbist,-1.2,-2.3,10.1,-,0,-,-,-
run35,2026-12-25,c78318f,signoff,func,0.4,0.0,4.8,-,0,26941.3,147962,15.7
run35,2026-12-25,c78318f,signoff,mbist,0.4,0.0,4.8,-,0,26941.3,147962,15.7
run35,2026-12-25,c78318f,signoff,shift,2111.2,0.0,4.8,-,0,26941.3,147962,15.7
run36t,2026-12-26,c1cf942,5_place,func,-34.2,-127.9,-5.2,-,-,25030.8,130658,13.8
run36t,2026-12-26,ad89b8f,5_place,func,-74.4,-13324.7,-7.9,-,-,25175.0,131546,13.6
run36t,2026-12-26,525b186,5_place,func,-32.9,-1236.3,-2.9,-,-,25282.2,132846,14.7
run36,2026-12-26,2c6edc3,7_route,func,-156.8,-57443.2,5.7,-,0,26889.2,148133,15.0
run36,2026-12-26,2c6edc3,7_route,mbist,-156.8,-57126.2,5.7,-,0,26889.2,148133,15.0
run36,2026-12-26,2c6edc3,7_route,shift,2088.1,0.0,4.2,-,0,26889.2,148133,15.0
run36,2026-12-26,2c6edc3,7_fix,func,-190.6,-7496.2,11.2,-,0,-,-,-
run36,2026-12-26,2c6edc3,7_fix,mbist,-190.6,-7485.6,11.2,-,0,-,-,-
run36,2026-12-26,2c6edc3,7_fix,shift,2112.1,0.0,11.2,-,0,-,-,-
run37,2026-12-26,ead1642,5_place,func,-10.4,-113.7,-8.0,-,-,25249.4,132590,14.7
run37,2026-12-26,ead1642,5_place,mbist,-10.4,-113.7,-8.0,-,-,25249.4,132590,14.7
run37,2026-12-26,ead1642,7_route,func,-295.3,-55320.8,0.8,-,0,26869.5,147283,16.8
run37,2026-12-26,ead1642,7_route,mbist,-295.3,-55401.8,0.8,-,0,26869.5,147283,16.8
run37,2026-12-26,ead1642,7_route,shift,2068.8,0.0,0.8,-,0,26869.5,147283,16.8
run37,2026-12-26,ead1642,7_fix,func,-74.8,-9700.0,9.4,-,0,-,-,-
run37,2026-12-26,ead1642,7_fix,mbist,-74.8,-9700.0,9.4,-,0,-,-,-
run37,2026-12-26,ead1642,7_fix,shift,2107.9,0.0,9.4,-,0,-,-,-
run37,2026-12-26,ead1642,7_trim,func,-74.8,-9124.2,9.4,-,0,-,-,-
run37,2026-12-26,ead1642,7_trim,mbist,-74.8,-9124.2,9.4,-,0,-,-,-
run37,2026-12-26,ead1642,7_trim,shift,2107.8,0.0,9.4,-,0,-,-,-
run37,2026-12-26,5e23948,signoff,func,-64.2,-3669.0,10.2,-,0,27619.0,156125,17.1
run37,2026-12-26,5e23948,signoff,mbist,-64.2,-3669.0,10.2,-,0,27619.0,156125,17.1
run37,2026-12-26,5e23948,signoff,shift,2114.0,0.0,10.2,-,0,27619.0,156125,17.1
run38,2026-12-26,-,7_fix,func,-74.6,-20094.7,11.1,-,0,-,-,-
run38,2026-12-26,-,7_fix,mbist,-74.6,-20094.7,11.1,-,0,-,-,-
run38,2026-12-26,-,7_trim,func,-63.9,-12174.8,10.0,-,0,-,-,-
run38,2026-12-26,-,7_trim,mbist,-63.9,-12174.8,10.0,-,0,-,-,-
run39,2026-12-26,-,7_fix,func,-74.4,-22951.6,9.5,-,0,-,-,-
run39,2026-12-26,-,7_fix,mbist,-74.4,-22951.6,9.5,-,0,-,-,-
run39,2026-12-26,-,7_trim,func,-64.0,-15008.8,9.5,-,0,-,-,-
run39,2026-12-26,-,7_trim,mbist,-64.0,-15008.8,9.5,-,0,-,-,-
run40,2026-12-26,-,7_fix,func,-75.2,-23513.8,11.0,-,0,-,-,-
run40,2026-12-26,-,7_fix,mbist,-75.2,-23513.8,11.0,-,0,-,-,-
run40,2026-12-26,-,7_trim,func,-63.8,-15395.4,10.0,-,0,-,-,-
run40,2026-12-26,-,7_trim,mbist,-63.8,-15395.4,10.0,-,0,-,-,-
run41,2026-12-26,-,6_cts,func,-99.6,-22674.3,5.2,-,-,-,-,-
run41,2026-12-26,-,7_route,func,-297.0,-54056.0,6.0,-,0,-,-,-
run41,2026-12-26,-,7_route,mbist,-297.0,-53988.8,6.0,-,0,-,-,-
run42,2026-12-26,178b2da,5_place,func,-24.4,-789.3,-8.3,-,-,25493.0,134584,11.1
run42,2026-12-26,178b2da,5_place,mbist,-24.4,-789.3,-8.3,-,-,25493.0,134584,11.1
run42,2026-12-26,178b2da,6_cts,func,-103.8,-11217.2,5.3,-,-,-,-,-
run42,2026-12-26,178b2da,7_route,func,-228.7,-105564.0,2.2,-,0,27129.6,150896,12.7
run42,2026-12-26,178b2da,7_route,mbist,-228.7,-105086.1,2.2,-,0,27129.6,150896,12.7
run42,2026-12-26,178b2da,7_route,shift,2002.2,0.0,2.2,-,0,27129.6,150896,12.7
run42,2026-12-26,178b2da,7_fix,func,-79.8,-24608.3,5.9,-,0,-,-,-
run42,2026-12-26,178b2da,7_fix,mbist,-79.8,-24608.3,5.9,-,0,-,-,-
run42,2026-12-26,178b2da,7_fix,shift,2089.8,0.0,5.9,-,0,-,-,-
run42,2026-12-26,178b2da,7_trim,func,-77.6,-9648.3,5.9,-,0,-,-,159353,17.0
run42,2026-12-26,178b2da,7_trim,mbist,-77.6,-9648.3,5.9,-,0,-,-,159353,17.0
run42,2026-12-26,178b2da,7_trim,shift,2095.7,0.0,5.9,-,0,-,-,159353,17.0
run44,2026-12-26,41dbc90,7_route,func,-43.3,-1792.3,5.8,-,0,27559.8,150415,14.7
run44,2026-12-26,41dbc90,7_fix,func,-30.1,-1731.5,11.9,-,0,-,-,-
run44,2026-12-26,41dbc90,7_trim,func,-30.7,-1117.6,10.0,-,0,-,-,-
run45,2026-12-27,bea2746,5_place,func,6.6,0.0,-1.6,-,-,25567.8,133359,12.2
run45,2026-12-27,bea2746,5_place,mbist,6.6,0.0,-1.6,-,-,25567.8,133359,12.2
run45,2026-12-27,bea2746,6_cts,func,-30.2,-664.9,5.1,-,-,26783.0,142722,13.1
run45,2026-12-27,bea2746,7_route,func,-25.3,-526.0,5.9,12957,0,27471.8,149605,14.4
run45,2026-12-27,bea2746,7_route,mbist,-25.3,-526.0,5.9,12957,0,27471.8,149605,14.4
run45,2026-12-27,bea2746,7_route,shift,2117.6,0.0,5.9,12957,0,27471.8,149605,14.4
run45,2026-12-27,bea2746,7_fix,func,-8.3,-25.0,10.6,-,0,27545.8,150647,14.4
run45,2026-12-27,bea2746,7_fix,mbist,-8.3,-25.0,10.6,-,0,27545.8,150647,14.4
run45,2026-12-27,bea2746,7_fix,shift,2117.5,0.0,10.6,-,0,27545.8,150647,14.4
run45,2026-12-27,b510fa6,7_trim,func,-6.3,-7.3,10.6,-,0,27545.9,150647,14.5
run45,2026-12-27,b510fa6,7_trim,mbist,-6.3,-7.3,10.6,-,0,27545.9,150647,14.5
run45,2026-12-27,b510fa6,7_trim,shift,2117.5,0.0,10.6,-,0,27545.9,150647,14.5
run46,2026-12-27,833b7cf,7_trim,func,-6.3,-8.6,10.6,-,0,27545.1,150647,14.5
run46,2026-12-27,833b7cf,7_trim,mbist,-6.3,-8.6,10.6,-,0,27545.1,150647,14.5
run46,2026-12-27,833b7cf,7_trim,shift,2117.5,0.0,10.6,-,0,27545.1,150647,14.5
run47,2026-12-27,cd07046,5_place,func,6.6,0.0,-1.6,-,-,25567.8,133359,12.2
run47,2026-12-27,cd07046,5_place,mbist,6.6,0.0,-1.6,-,-,25567.8,133359,12.2
run47,2026-12-27,cd07046,7_route,func,-25.3,-526.0,5.9,12957,0,27471.8,149605,14.4
run47,2026-12-27,cd07046,7_route,mbist,-25.3,-526.0,5.9,12957,0,27471.8,149605,14.4
run47,2026-12-27,cd07046,7_route,shift,2117.6,0.0,5.9,12957,0,27471.8,149605,14.4
run47,2026-12-27,cd07046,7_fix,func,-8.3,-25.0,10.6,-,0,27545.8,150647,14.4
run47,2026-12-27,cd07046,7_fix,mbist,-8.3,-25.0,10.6,-,0,27545.8,150647,14.4
run47,2026-12-27,cd07046,7_fix,shift,2117.5,0.0,10.6,-,0,27545.8,150647,14.4
run47,2026-12-27,cd07046,7_trim,func,-6.3,-8.6,10.6,-,0,27545.1,150647,14.5
run47,2026-12-27,cd07046,7_trim,mbist,-6.3,-8.6,10.6,-,0,27545.1,150647,14.5
run47,2026-12-27,cd07046,7_trim,shift,2117.5,0.0,10.6,-,0,27545.1,150647,14.5
run47,2026-12-27,cd07046,8_finish,func,-6.4,-8.7,10.6,-,0,27545.1,150647,14.5
