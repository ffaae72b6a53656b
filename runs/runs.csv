run,level,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
link-place-01,xch_link,3_place,r1,125.9,0.0,11.5,,,4735.2,57.6,24306,link_place_01.rst
link-place-02,xch_link,3_place,r1,111.4,0.0,11.5,,,4735.2,57.6,24306,link_place_01.rst
link-place-03,xch_link,3_place,r1,176.5,0.0,11.5,,,5022.3,61.0,27195,link_place_02.rst
link-place-04,xch_link,3_place,r1,139.7,0.0,11.5,,,4767.2,57.9,24730,link_place_02.rst
link-place-05,xch_link,3_place,r1,135.8,0.0,11.5,,,4774.1,58.0,24792,link_place_02.rst
top-place-01,abaya_xch,3_place,r1,-1369.3,-723277.1,-336.4,,,6643.7,79.6,40658,top_place_01.rst
top-place-02,abaya_xch,3_place,r1,-84.8,-4549.2,11.8,,,6635.4,79.6,40577,top_place_01.rst
link-place-06,xch_link,3_place,r1,156.3,0.0,11.6,,,4780.4,58.1,24798,top_place_02.rst
top-place-03,abaya_xch,3_place,r1,-106.2,-8432.5,11.9,,,6700.5,79.7,40931,top_place_02.rst
top-place-04,abaya_xch,3_place,r1,-50.6,-7416.7,11.8,,,6718.7,79.8,41167,top_place_02.rst
top-place-05,abaya_xch,3_place,r1,-201.9,-13575.0,11.8,,,6875.8,80.0,42206,top_place_02.rst
top-place-06,abaya_xch,3_place,r1,31.8,0.0,11.8,,,6735.4,79.8,41131,top_place_03.rst
link-cts-01,xch_link,4_cts,r1,107.0,0.0,5.0,,,5484,67,,link_route_01.rst
link-grt-01,xch_link,5_1_grt,r1,35.9,0.0,-9.1,11463,,5585,68,,link_route_01.rst
top-cts-01,abaya_xch,4_cts,r1,11.3,0.0,7.1,,,47177,81,,top_route_01.rst
top-grt-01,abaya_xch,5_1_grt,r1,-401.6,,-36.9,78501,,,,,top_route_01.rst
link-grt-02,xch_link,5_1_grt,r1,109.2,0.0,4.5,0,,5841,71,,link_route_02.rst
link-grt-03,xch_link,5_1_grt,r1,112.8,0.0,5.8,0,,5264,64,,link_route_02.rst
link-route-01,xch_link,6_final,r1,128.6,0.0,-72.8,0,0,5233,,,link_route_03.rst
link-eco-01,xch_link,6_final,all,128.6,0.0,-66.0,0,0,5236,,,link_route_03.rst
top-cts-02,abaya_xch,4_cts,r1,14.3,,-96.2,,,46972,81,,top_route_02.rst
top-grt-02,abaya_xch,5_1_grt,r1,,,,40397,,,,,top_route_02.rst
top-cts-03,abaya_xch,4_cts,r1,11.1,,-96.2,,,46889,80,,top_route_02.rst
top-grt-03,abaya_xch,5_1_grt,r1,-75.6,-2678.7,-95.6,19369,,47044,81,,top_route_02.rst
top-grt-04,abaya_xch,5_1_grt,r1,,,,16693,,,,,top_route_03.rst
top-grt-05,abaya_xch,5_1_grt,r1,-60.4,-327.3,-79.3,1698,,47123,78,,top_route_03.rst
link-eco-02,xch_link,6_final,all,25.6,0.0,8.4,0,0,5275,,,link_route_04.rst
top-drt-01,abaya_xch,5_2_route,r1,,,,,1799,,,,top_route_03.rst
link-eco-03,xch_link,6_final,all,-73.9,-97.7,7.4,0,0,5261,,,link_route_05.rst
link-eco-04,xch_link,6_final,all,26.5,0.0,3.4,0,0,5247,,,link_route_05.rst
top-grt-06,abaya_xch,5_1_grt,r1,6.3,0.0,-80.3,112,,47017,78,,top_route_04.rst
top-drt-02,abaya_xch,5_2_route,r1,,,,,1820,,,,top_route_04.rst
link-rebuild-01,xch_link,6_final,all,26.5,0.0,3.4,0,0,5247,,,top_route_05.rst
top-place-07,abaya_xch,3_place,r1,36.2,0.0,11.6,,,6381.2,76.1,38247,top_route_05.rst
top-cts-04,abaya_xch,4_cts,r1,6.6,0.0,-80.8,,,46963,77,,top_route_05.rst
top-grt-07,abaya_xch,5_1_grt,r1,5.8,0.0,-80.4,112,,47004,77,,top_route_05.rst
top-drt-03,abaya_xch,5_2_route,r1,,,,,561,,,,top_route_05.rst
top-drt-diag-01,abaya_xch,5_2_route,r1,,,,,2952,,,,top_route_05.rst
top-drt-pad-01,abaya_xch,5_2_route,r1,,,,124,2318,,,,top_route_05.rst
top-place-08,abaya_xch,3_place,r1,60.6,0.0,11.5,,,6370.2,74.4,38112,top_route_06.rst
top-cts-05,abaya_xch,4_cts,r1,13.5,,-80.8,,,46833,75,,top_route_06.rst
top-grt-08,abaya_xch,5_1_grt,r1,5.7,0.0,-80.4,4,,46865,76,,top_route_06.rst
top-grt-adj-01,abaya_xch,5_1_grt,r1,,,,317,,,,,top_route_06.rst
top-drt-04,abaya_xch,5_2_route,r1,,,,,176,,,,top_route_06.rst
top-eco-01,abaya_xch,5_4_eco,shift,,,,,151,,,,top_route_06.rst
top-place-09t,abaya_xch,3_place,r1,21.9,0.0,11.6,,,6484.7,74.6,38910,top_route_07.rst
top-grt-09t,abaya_xch,5_1_grt,r1,5.1,0.0,-80.4,184,,,,,top_route_07.rst
top-place-10,abaya_xch,3_place,r1,9.4,0.0,11.6,,,6346.8,74.4,38681,top_route_07.rst
top-cts-06,abaya_xch,4_cts,r1,17.0,,-80.8,,,46811,75,,top_route_07.rst
top-grt-10,abaya_xch,5_1_grt,r1,6.3,0.0,-80.4,160,,46924,76,,top_route_07.rst
top-drt-05,abaya_xch,5_2_route,r1,,,,,1,,,,top_route_07.rst
top-grt-11t,abaya_xch,5_1_grt,r1,12.6,0.0,-80.4,6,,,,,top_route_07.rst
top-place-11,abaya_xch,3_place,r1,25.3,0.0,11.5,,,6312.0,74.3,38495,top_route_08.rst
top-cts-07,abaya_xch,4_cts,r1,9.5,,-80.8,,,46790,75,,top_route_08.rst
top-grt-12,abaya_xch,5_1_grt,r1,-6.4,,-80.4,0,,46824,75,,top_route_08.rst
rel-d3c84f0-link,xch_link,6_final,r1,26.5,,3.4,0,0,5247,,24193,top_route_08.rst
rel-d3c84f0-top-place,abaya_xch,3_place,r1,25.3,0.0,11.5,,,6312.0,74.3,38495,top_route_08.rst
rel-d3c84f0-top-cts,abaya_xch,4_cts,r1,9.5,0.0,-80.8,,,46790,75,,top_route_08.rst
rel-d3c84f0-top-grt,abaya_xch,5_1_grt,r1,6.8,0.0,-80.4,6,,46811,75,,top_route_08.rst
rel-d3c84f0-top-drt,abaya_xch,5_2_route,r1,-29.9,-139.4,-80.7,,1,,,,top_route_08.rst
rel-d3c84f0-top,abaya_xch,6_final,r1,-187.6,-84268.4,-83.1,,1,6916.6,,,top_route_08.rst
top-ecofix-01,abaya_xch,6_final,r1,-50.8,-83.8,-83.1,,1,6894.5,,,top_route_08.rst
top-grtbal-01t,abaya_xch,5_1_grt,r1,6.7,,-80.4,,,,,,top_route_08.rst
top-grtbal-03t,abaya_xch,5_1_grt,r1,6.4,,-80.4,,,,,,top_route_08.rst
top-ecotest-09,abaya_xch,6_final,r1,,,-83.1,,1,,,,top_route_09.rst
rel-cfc6b12-link,xch_link,6_final,r1,26.5,,3.4,0,0,5247,,24193,top_route_09.rst
rel-cfc6b12-top-place,abaya_xch,3_place,r1,25.3,0.0,11.5,,,6312.0,74.3,38495,top_route_09.rst
rel-cfc6b12-top-grt,abaya_xch,5_1_grt,r1,6.8,0.0,-80.4,6,,,,,top_route_09.rst
rel-cfc6b12-top-drt,abaya_xch,5_2_route,r1,-29.9,,-80.7,,1,,,,top_route_09.rst
rel-a8f5071-top-eco5,abaya_xch,5_5_eco,r1,,,,,367,,,,top_route_09.rst
rel-cfc6b12-top,abaya_xch,6_final,r1,7.0,,-83.1,,1,6890,,,top_route_09.rst
top-ecotest-09b,abaya_xch,6_final,r1,,,-83.1,,130,,,,top_route_09.rst
top-ecotest-10,abaya_xch,6_final,r1,4.2,,-83.1,,1,,,,top_route_10.rst
top-ecotest-09b-drt,abaya_xch,5_5_eco,r1,,,,,1,,,,top_route_10.rst
rel-397700c-link,xch_link,6_final,r1,26.5,,3.4,0,0,5247,,24193,top_route_10.rst
rel-397700c-top-grt,abaya_xch,5_1_grt,r1,10.5,,-80.4,5,,,,,top_route_10.rst
rel-397700c-top-drt,abaya_xch,5_2_route,r1,-12.5,,-80.7,,0,,,,top_route_10.rst
rel-397700c-top,abaya_xch,6_final,r1,10.5,,-83.1,,0,6912,,,top_route_10.rst
top-ecotest-11,abaya_xch,6_final,r1,10.4,,-83.1,,,,,,top_route_11.rst
rel-bbce908-link,xch_link,6_final,r1,26.5,,3.4,0,0,5247,,24193,top_route_11.rst
rel-bbce908-top-grt,abaya_xch,5_1_grt,r1,10.5,,-80.4,5,,,,,top_route_11.rst
rel-bbce908-top-drt,abaya_xch,5_2_route,r1,-12.5,,-80.7,,0,,,,top_route_11.rst
rel-bbce908-top,abaya_xch,6_final,r1,10.4,,-83.1,,0,6922,,,top_route_11.rst
top-rxhold-12,abaya_xch,5_3_eco,r1,-137.8,,140.3,,0,,,,top_route_12.rst
link-cts-try-12,xch_link,4_cts,r1,22.9,0.0,8.1,,,,63.3,,top_route_12.rst
top-route-12,abaya_xch,6_final,r1,10.4,,-83.1,,0,6924,,,top_route_12.rst
bench-13-link,xch_link,6_final,r1,26.5,,3.4,0,0,5247,,24193,bench_mutants_02.rst
bench-13-top,abaya_xch,6_final,r1,10.4,,-83.1,,0,6924,,,bench_mutants_02.rst
rel-bbe47a8-link,xch_link,6_final,r1,28.9,,5.7,0,0,5248,64.2,24258,top_route_13.rst
rel-bbe47a8-top,abaya_xch,6_final,r1,6.7,,-81.8,0,0,6859,,,top_route_13.rst
top-ecotest-13,abaya_xch,5_7_eco,r1,,,,,0,,,,top_route_13.rst
rel-3251d67-link,xch_link,6_final,r1,28.0,,6.0,0,0,5305,,24258,top_route_14.rst
rel-3251d67-top,abaya_xch,6_final,r1,11.9,,-83.0,10,0,6968,,,top_route_14.rst
rel-c30d593-link,xch_link,6_final,r1,49.9,,3.7,0,0,6596,66.1,29419,top_route_15.rst
rel-c30d593-top,abaya_xch,6_final,r1,9.6,,-110.0,0,0,7112,,34454,top_route_15.rst
rel-a741998-top,abaya_xch,6_final,r1,9.5,,-110.0,0,0,7114,,34454,top_route_15.rst
rel-138e668-link,xch_link,6_final,r1,74.2,,4.6,0,0,6574,65.9,29465,top_route_16.rst
rel-138e668-top,abaya_xch,6_final,r1,9.5,,-110.9,0,0,7114,,34454,top_route_16.rst
rel-b33fd75-link,xch_link,6_final,r1,74.2,,4.6,0,0,6574,65.9,29465,top_route_17.rst
rel-b33fd75-top,abaya_xch,6_final,r1,7.8,,-110.95,0,0,7094,,34454,top_route_17.rst
