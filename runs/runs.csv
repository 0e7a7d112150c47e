run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
2026-12-22-cluster-synth,nsu_cluster,synth,,,,,,3083.6,24695,16 lanes; 3070 flops; SLVT 28.3%; SRAMs not counted
2026-12-22-feed-synth,nsu_feed,synth,,,,,,2334.2,18223,3268 flops; SLVT 33.5%; SRAMs not counted
2026-12-22-top-synth,conure_nsu,synth,,,,,,1635.4,13264,own cells; 2195 flops; SLVT 39.6%; partitions and SRAMs not counted
2026-12-22-cluster-place-1,nsu_cluster,place,20.5,0,5.9,,,3099.6,24727,ideal clocks; worst path scan_en to clock gate SE
2026-12-22-feed-place,nsu_feed,place,-444.4,-444.4,26.7,,,2370.9,18490,ideal clocks; only st_ready fails (combinational from rst_xfab_n); SLVT 26.6%
2026-12-22-cluster-place-2,nsu_cluster,place,67.6,0,5.9,,,3108.5,24798,ideal clocks; scan_en budget 30%; rq_lsb and rq_sticky kept; SLVT 23.8%
2026-12-22-ci-flow,nsu_cluster,global place,,,,,,,,CI checks pass; each detector seen failing once (runs/2026-12-22-ci-flow-checks.rst)
2026-12-22-top-place-1,conure_nsu,place,-331.6,-56284.4,15.9,,,1651.7,12953,ideal clocks; test_mode and scan_en paths at functional period; SLVT 30.2%
