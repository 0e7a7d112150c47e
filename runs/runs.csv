run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
2026-12-22-cluster-synth,nsu_cluster,synth,,,,,,3083.6,24695,16 lanes; 3070 flops; SLVT 28.3%; 2 SRAMs not counted
2026-12-22-cluster-place,nsu_cluster,place,20.5,0,5.9,,,3099.6,24727,ideal clocks; outline 100.2 x 103.7; utilization 43.4% before CTS; SLVT 23.9%; spares 10 groups
2026-12-22-feed-synth,nsu_feed,synth,,,,,,2334.2,18223,3268 flops; SLVT 33.5% (over 32%); 2 SRAMs not counted
