run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization,note
tile-01,mlse_tile,place,-79.0,,,,,6852,46748,0.635,96.12 x 112.32 um; scan_en timed at 60% of the period
tile-02,mlse_tile,place,13.6,0.0,18.0,,,6852,46452,0.635,scan_en timed from the clock edge in the flow
tile-03,mlse_tile,place,13.4,0.0,18.8,,,6855,46510,0.653,89.37 x 117.45 um
top-01,mlse_top,place,-167.5,-25691.2,39.9,,,11084,61078,,tile view with scan_en arcs; spine 120 um
top-02,mlse_top,place,-41.0,-190.1,39.9,,,11283,59234,0.654,tile view in the functional mode; new RTL
top-03,mlse_top,place,-17.6,-75.4,37.6,,,11473,60552,0.616,spine 120.7 um; free area by union of halos
top-04,mlse_top,place,-21.5,-50.1,41.1,,,11496,61024,0.600,spine 122.9 um
tile-04,mlse_tile,cts,2.0,0.0,15.2,,,6845,43786,0.652,trial tree; hold at SS only
tile-05,mlse_tile,cts,9.2,0.0,5.9,,,6869,44148,0.654,hold repaired at SS and FF
tile-06,mlse_tile,place,15.9,0.0,18.7,,,6787,43962,0.665,87.64 x 116.37 um
tile-07,mlse_tile,cts,2.0,0.0,6.8,,,6902,44459,0.677,87.64 x 116.37 um
top-05,mlse_top,place,-142.9,-752.0,37.4,,,11594,61745,0.612,spine 123.3 um; new RTL
top-06,mlse_top,place,-150.0,-1146.5,39.9,,,11570,61483,0.611,clean build of both levels; the same DEF on a second run
tile-08,mlse_tile,place,19.9,0.0,19.0,,,6790,44029,0.666,routing layer ranges set from the floorplan on
tile-09,mlse_tile,cts,1.8,0.0,6.5,,,6905,44574,0.677,routing layer ranges set from the floorplan on
top-07,mlse_top,place,-138.0,-2247.4,20.1,,,11600,61883,0.612,routing layer ranges set from the floorplan on
tile-10,mlse_tile,place,18.3,0.0,16.7,,,6759,43550,0.663,new tile RTL; view written without driving cells
tile-11,mlse_tile,cts,8.9,0.0,6.7,,,6883,44095,0.675,new tile RTL
top-08,mlse_top,place,-149.0,-1126.2,21.3,,,11602,61888,0.612,latest; same top netlist as top-06
tile-m3,mlse_tile,cts,11.3,0.0,6.8,,,5127,32812,,M = 3 in the M = 4 outline (87.64 x 116.37 um)
