run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization,note,commit
tile-01,mlse_tile,place,-79.0,,,,,6852,46748,0.635,96.12 x 112.32 um; scan_en timed at 60% of the period,
tile-02,mlse_tile,place,13.6,0.0,18.0,,,6852,46452,0.635,scan_en timed from the clock edge in the flow,
tile-03,mlse_tile,place,13.4,0.0,18.8,,,6855,46510,0.653,89.37 x 117.45 um,
top-01,mlse_top,place,-167.5,-25691.2,39.9,,,11084,61078,,tile view with scan_en arcs; spine 120 um,
top-02,mlse_top,place,-41.0,-190.1,39.9,,,11283,59234,0.654,tile view in the functional mode; new RTL,
top-03,mlse_top,place,-17.6,-75.4,37.6,,,11473,60552,0.616,spine 120.7 um; free area by union of halos,
top-04,mlse_top,place,-21.5,-50.1,41.1,,,11496,61024,0.600,spine 122.9 um,
tile-04,mlse_tile,cts,2.0,0.0,15.2,,,6845,43786,0.652,trial tree; hold at SS only,
tile-05,mlse_tile,cts,9.2,0.0,5.9,,,6869,44148,0.654,hold repaired at SS and FF,
tile-06,mlse_tile,place,15.9,0.0,18.7,,,6787,43962,0.665,87.64 x 116.37 um,
tile-07,mlse_tile,cts,2.0,0.0,6.8,,,6902,44459,0.677,87.64 x 116.37 um,
top-05,mlse_top,place,-142.9,-752.0,37.4,,,11594,61745,0.612,spine 123.3 um; new RTL,
top-06,mlse_top,place,-150.0,-1146.5,39.9,,,11570,61483,0.611,clean build of both levels; the same DEF on a second run,
tile-08,mlse_tile,place,19.9,0.0,19.0,,,6790,44029,0.666,routing layer ranges set from the floorplan on,
tile-09,mlse_tile,cts,1.8,0.0,6.5,,,6905,44574,0.677,routing layer ranges set from the floorplan on,
top-07,mlse_top,place,-138.0,-2247.4,20.1,,,11600,61883,0.612,routing layer ranges set from the floorplan on,
tile-10,mlse_tile,place,18.3,0.0,16.7,,,6759,43550,0.663,new tile RTL; view written without driving cells,
tile-11,mlse_tile,cts,8.9,0.0,6.7,,,6883,44095,0.675,new tile RTL,
top-08,mlse_top,place,-149.0,-1126.2,21.3,,,11602,61888,0.612,latest; same top netlist as top-06,
tile-m3,mlse_tile,cts,11.3,0.0,6.8,,,5127,32812,,M = 3 in the M = 4 outline (87.64 x 116.37 um),
tile-12,mlse_tile,route,12.0,0.0,8.7,0,3,5144,32837,0.674,M = 3 in 74.14 x 102.87 um; 3 M3 markers where pins meet a VSS via stack,
tile-13,mlse_tile,place,18.7,0.0,19.4,,,5029,31991,0.659,pins kept clear of the supply straps,
tile-14,mlse_tile,cts,11.9,0.0,6.4,,,5103,32404,0.669,,
tile-15,mlse_tile,grt,7.6,0.0,9.5,0,,5138,32776,0.674,repair on global routes,
tile-16,mlse_tile,route,6.5,0.0,8.6,0,0,5138,32776,0.674,extracted,
tile-17,mlse_tile,eco,6.5,0.0,10.4,0,0,5147,32901,0.675,125 hold buffers on extracted wires,
tile-18,mlse_tile,final,6.5,0.0,10.4,,0,5147,32901,0.675,fillers; sign-off +11.2 ps setup at SS and +10.2 ps hold at FF,
top-09,mlse_top,place,-39.4,-275.2,35.4,,,11954,63758,,top RTL: input port register and queue; output skid; one feeder stage; four write copies; queue stamp register,
top-10,mlse_top,place,-101.1,-538.2,34.3,,,12039,64327,,input queue as a ring; chunk queue read pointer in two copies,
top-11,mlse_top,place,-143.6,-2036.0,20.7,,,12107,64485,,feeder select by AND-OR; stage on the decision chunks,
top-12,mlse_top,place,-0.8,-0.8,39.0,,,12115,64228,,two plain feeder stages; send stage and output queue at the pins; window done and sent registered,
top-13,mlse_top,place,24.1,0.0,19.1,,,12119,64095,0.640,admission decision at the last gate of in_ready,
top-14,mlse_top,place,-149.0,-1126.2,21.3,,,11602,61888,0.612,top-08 RTL placed again; same result as top-08,
top-15,mlse_top,place,-34.1,-147.6,29.7,,,12059,63915,,trial of one write copy per spine edge; the feeder select and in_ready paths fail and the writes meet,
top-16,mlse_top,place,21.5,0.0,35.9,,,12183,64840,,byte select decoded ahead; port space flags registered; skid count chosen by out_ready,
top-17,mlse_top,place,14.5,0.0,38.9,,,12050,63647,0.636,one write copy per spine edge; worst functional path +21.0 ps,
top-18,mlse_top,place,14.5,0.0,38.9,,,12050,63647,0.636,final top RTL; same netlist as top-17,
top-19,mlse_top,place,24.3,0.0,19.9,,,12115,63888,0.784,final top RTL with the newer tile view (die 423.8 x 212.0 um); floorplan not resized,
tile-19,mlse_tile,final,7.5,0.0,12.6,0,0,5152,33011,0.675,72.09 x 105.84 um; aspect for a 143.4 um spine,
top-20,mlse_top,place,19.7,0.0,41.3,,,12112,64307,0.591,spine 143.42 um; die 435.7 x 217.9 um,
top-21,mlse_top,cts,-15.8,-451.2,5.6,,,12497,67458,0.609,first tree; SRAM clock pins off during the tree; sets the spine,
tile-20,mlse_tile,final,15.1,0.0,11.1,1,0,5146,33011,0.675,72.198 x 105.570 um,
top-22,mlse_top,place,-29.4,-29.4,36.4,,,12115,64310,0.603,spine 141.908 um; die 434.646 x 217.350 um,
top-23,mlse_top,cts,-82.6,-421.2,5.6,,,12483,67865,0.621,out_ready into the clock gates of out_data_q,
top-24,mlse_top,cts,7.4,0.0,5.5,,,12431,66738,0.618,out_data_q keeps its enable multiplexer,
top-25,mlse_top,grt,6.3,0.0,5.1,11,,13178,75337,0.655,repair buffers 6275 nets into or over the tiles against crosstalk,
top-26,mlse_top,grt,33.4,0.0,9.3,20,,12641,69441,0.629,crosstalk buffering off; layer adjustment 0.25,
top-27,mlse_top,grt,29.7,0.0,10.0,0,,12644,69375,0.629,layer adjustment 0.10,
top-28,mlse_top,route,41.5,0.0,8.4,0,389,12644,69375,0.629,markers at a register file's pins and at edge pins under straps; M8 and M9 strap spacing,
top-29,mlse_top,route,20.5,0.0,9.6,0,349,12503,68043,0.622,pins placed clear of the straps; markers at the next register file's pins,
top-30,mlse_top,route,28.7,0.0,9.5,0,0,12601,68662,0.627,register files 6 um apart,
top-31,mlse_top,final,28.7,0.0,12.1,,0,12636,69114,0.628,ECO and fillers; sign-off: drop 3.1% without the tiles; port registers 38 ps from the mean,
top-32,mlse_top,final,17.8,0.0,11.9,0,0,12760,70371,0.635,tree skew limit 50 ps; M8 and M9 2 um at 16 um; sign-off: clocks pass; drop 6.2% with the tiles,
top-33,mlse_top,final,10.5,0.0,9.4,0,0,12778,70152,0.636,M6 straps at 5.4 um; stream pins on M4 in the channel; bumps 48 x 45 um; sign-off: setup +11.1 ps; hold +9.2 ps; drop 3.8% VDD and 4.7% VSS at the tiles,
top-34,mlse_top,final,6.4,0.0,11.3,0,0,12641,68543,0.629,tile-20 with its supply straps in segments; SRAM clock gates ICGx5 and moved up the tree: 5304 hold buffers against 6865 in top-33,
tile-21,mlse_tile,final,16.5,0.0,8.6,0,0,5201,34200,0.682,stage and model clock gates; sorter pair array packed; 890 register gates,
top-35,mlse_top,final,14.2,0.0,10.8,0,0,12636,68013,0.629,tile-21 inside; 4971 hold buffers,
eco-01,mlse_top,decode ECO on top-35,14.1,0.0,10.8,0,0,12638,68044,0.629,release 1.1 decode: 9 changed endpoints; 44 cells added and 13 removed; 84 nets routed again; new gates read control ports directly (failed port_buffers at sign-off),
eco-02,mlse_top,decode ECO on top-35,14.1,0.0,10.8,0,0,12638,68044,0.629,as eco-01 with the new gates reading the control ports' input buffers,
top-36,mlse_top,final,21.7,0.0,7.9,,0,12632,69033,0.628,no spares; built again on tile-21 before the spare cells,
tile-22,mlse_tile,final,9.0,0.0,7.8,,0,5262,35160,,312 spare cells; repair split their tie nets into 552 loose tie cells,
top-37,mlse_top,final,26.8,0.0,11.2,,0,12623,69786,0.628,793 spare cells on tile-22; 1403 loose tie cells,
tile-23,mlse_tile,final,5.1,0.0,8.6,,0,5237,34603,0.687,24 spare groups (312 cells) with whole tie nets,
top-38,mlse_top,final,29.5,0.0,11.4,,0,12583,68345,0.626,61 spare groups (793 cells) on tile-23,
top-43,mlse_top,,,,,,,,,,clock gates on the tile-reach stages in the RTL: 0.27 mW more at full load; not kept; settings and database lost with their build machine,
top-45,mlse_top,,,,,,,,,,clock slew aim 80 ps: not kept (sign-off bounds the clock slew at 60 ps); settings and database lost with their build machine,
top-46,mlse_top,,,,,,,,,,feeder slot events as RTL register enables: synthesis derived the same enables; not kept; settings and database lost with their build machine,
tile-26,mlse_tile,final,13.4,0.0,8.3,,0,5073.9,34153,0.666,64 bits behind one inferred gate (dd85ccc); 128 clock gates; 2539 hold buffers; the release 1.2 tile (final.def md5 d90f8f6a); utilization from its sign-off,
top-51,mlse_top,final,0.1,0.0,10.5,,0,12542.2,73398,0.624,rebuilt from aa0fae6 on tile-26: leaf clusters of 16 sinks within 40 um and gate pairing; 10214 hold buffers; failed sign-off port skew (44 ps against 34),
top-52,mlse_top,final,-2.0,-2.0,10.5,,0,12541.8,73419,0.624,37f7896: port registers later than 20 ps moved up the tree; port skew 22.6 ps; failed sign-off rtl (unpacked feeder arrays on eight gated clocks),
top-53,mlse_top,final,19.6,0.0,11.7,,0,12139.7,68815,0.604,rebuilt from dd85ccc on tile-26: 812 clock gates; 6622 hold buffers,
top-54,mlse_top,final,33.2,0.0,11.8,,0,12346.9,70666,0.614,rebuilt from 9c1b7b4 on tile-26: feeder slot and search and choice gates; 7294 hold buffers,
top-55,mlse_top,final,5.0,0.0,11.2,,0,12426.0,72348,0.618,94837b7: packed feeder arrays; sign-off rtl passed; sign-off setup -1.7 ps at in_data[46],
top-56,mlse_top,final,12.3,0.0,11.2,,0,12426.0,72348,0.618,7eb2b8d: ECO setup margin 10 ps (7 Vt swaps); 9255 hold buffers; the release 1.2 top,
top-56b,mlse_top,final,12.3,0.0,11.2,,0,12426.0,72348,0.618,the 1.2 top rebuilt from rtl/ with eco/release-1.2-control.patch; final DEF e6e1058b as top-56,fa5f6fa
eco-03,mlse_top_eco,final,12.3,0.0,11.2,,0,12426.0,72348,0.618,metal-only ECO on top-56b: 34 pins on 28 spares; +19.8 ps setup and +95.3 ps hold through the patch; failed sign-off equiv on 4 registers (look-alike reset input),2b482e0
eco-04,mlse_top_eco,final,12.3,0.0,11.2,,0,12426.0,72348,0.618,inputs from one repeater chain; +17.5 ps setup and +95.7 ps hold through the patch; the release 1.3 top,94983a5
tile-27,mlse_tile,final,9.4,0.0,7.0,,0,4967.9,32742,0.652,scan chains by clock gate; 1147 hold buffers; utilization from cell area over the core,c30e439
tile-28,mlse_tile,final,9.9,0.0,9.7,,0,4976.5,32943,0.653,"chains in strips first, by gate within each; 1411 hold buffers; utilization from cell area over the core",b32f6cd
tile-29,mlse_tile,final,10.5,0.0,8.4,,0,5035.4,33310,0.661,tree skew limit 20 ps; 1328 hold buffers; utilization from cell area over the core,ee3f724
tile-30,mlse_tile,final,15.8,0.0,10.5,,0,5033.8,32951,0.660,"tree skew limit 10 ps; 1008 hold buffers; 29.270 mW at full load, not kept; utilization from cell area over the core",de6524c
tile-31,mlse_tile,final,15.8,0.0,10.5,,0,5033.8,32951,0.660,tile-30 with an ECO setup aim of 10 ps; the same DEF as tile-30; utilization from cell area over the core,482bf6d
tile-32,mlse_tile,final,20.2,0.0,7.0,,0,4967.9,32742,0.652,"unbounded tree, ECO setup aim 20 ps; 1147 hold buffers; 26.882 mW at full load; utilization from cell area over the core",c3743b0
tile-33,mlse_tile,final,20.0,0.0,9.3,,0,4938.5,32375,0.648,no hold repair at global routing; 780 hold buffers; the release 1.4 tile (final.def md5 98251ced); utilization from cell area over the core,9d81c2b
top-57,mlse_top,final,16.6,0.0,12.4,,0,11923.6,66375,0.593,1.4 RTL; scan chains by clock gate; on tile-27; 3089 hold buffers; utilization from cell area over the free area,c30e439
top-58,mlse_top,eco,10.0,0.0,11.0,,0,11936.1,66564,0.594,tree stage repairs hold misses only; on tile-30; 2771 hold buffers; utilization from cell area over the free area,482bf6d
top-59,mlse_top,final,9.5,0.0,8.0,,0,11899.6,66245,0.592,the same on tile-32; 3254 hold buffers; utilization from cell area over the free area,635e8e6
top-60,mlse_top,final,10.0,0.0,9.4,,0,12010.3,67469,0.597,hold margin 5 ps at every stage; on tile-32; 4495 hold buffers; utilization from cell area over the free area,c3743b0
top-61,mlse_top,final,11.1,0.0,11.3,,0,11931.9,66686,0.594,"no hold repair at global routing; on tile-33; 3397 hold buffers; pins placed anew by the pin placer (173 of 199 moved against 1.3), not kept; utilization from cell area over the free area",9d81c2b
top-62,mlse_top,final,10.0,0.0,9.1,,0,11881.9,65902,0.591,"pins kept from release 1.3; on tile-33; 2823 hold buffers; sign-off setup +5.0 ps (out_ready), under 1.3's +6.8; utilization from cell area over the free area",fab295e
top-63,mlse_top,final,15.0,0.0,9.1,,0,11882.1,65902,0.591,ECO setup aim 15 ps; on tile-33; 2823 hold buffers; the release 1.4 top (final.def md5 c4994a8c); utilization from cell area over the free area,b7dba84
tile-34,mlse_tile,final,20.0,0.0,8.2,,0,5043.7,33460,0.662,"synthesis and layout at 625 ps; sign-off at 625 ps +16.6 ps setup, +8.2 ps hold; SLVT 17.1%; utilization from cell area over the core",9f8613d
top-64,mlse_top,final,-318.2,-21517.2,10.8,,0,12084.3,68499,0.601,"first top at 625 ps, on tile-34, out_ready select in the RTL; the ECO stage read late port registers on estimated clock wires after its first move, moved 20 and padded out_ready's paths; not kept; utilization from cell area over the free area",9f8613d
top-65,mlse_top,final,-48.8,-905.8,10.8,,0,11960.5,67165,0.595,"ECO stage reads every port register first and routes moved ones before repair; on tile-34; out_ready to out_data_q -48.8 ps, in_data -38.1 ps behind six hold buffers from global routing's setup repair; utilization from cell area over the free area",c668203
top-66,mlse_top,final,-33.3,-580.6,10.6,,0,12003.4,67578,0.597,"top-65 with global routing's setup repair ended before its last steps (-skip_last_gasp): fewer hold buffers there, but the reorder's age matrix -25 ps; not kept; utilization from cell area over the free area",c668203
top-67,mlse_top,final,-48.8,-905.8,10.8,,0,11960.5,67165,0.595,"top-65 with a hold margin of -40 ps on global routing's setup repair: the same layout as top-65, the option does not reach that repair's hold pass; not kept; utilization from cell area over the free area",c668203
top-68,mlse_top,final,-19.3,-170.9,5.0,,0,11970.6,67266,0.595,"output queue's next values kept as nets of their own; out_ready -18.2 ps, scan_in to tile 0 -19.3 ps; built with top-67's global routing option, which changes nothing; utilization from cell area over the free area",249e83d
top-69,mlse_top,final,16.2,0.0,3.7,,0,12203.4,68490,0.607,"top-68 with 30% of the period on the core scan ports and the top's repair at 20% of area per period (7477ec9's setting); SLVT 15.6%; sign-off at 625 ps +19.9 ps setup, -0.7 ps hold at SS (out_ready to out_data_q[6]); utilization from cell area over the free area",249e83d
top-70,mlse_top,final,18.5,0.0,-10.4,,0,12195.5,68805,0.607,"top-69 without the area setting: SLVT 7.0%, hold -10.4 ps at out_data_q left by repair; not kept; utilization from cell area over the free area",669993c
top-71,mlse_top,final,14.6,0.0,7.0,,0,12178.9,68555,0.606,"top-69 with the flow's minimum input delay of 10 ps on the stream inputs; sign-off at 625 ps -7.7 ps hold at SS (out_ready to out_data_q[6]); utilization from cell area over the free area",7477ec9
tile-35,mlse_tile,final,6.0,0.0,5.9,,0,5038.0,33293,0.661,"tile-34 with the layout tool's timer not letting gate inputs switch together (3b13957's setting); sign-off at 625 ps +4.2 ps setup; not kept; utilization from cell area over the core",7477ec9
top-72,mlse_top,final,15.4,0.0,10.3,,0,12287.7,69780,0.611,"top-71's flow on tile-35 with the same timer setting; sign-off's timing group at 625 ps passed; not kept with tile-35; utilization from cell area over the free area",7477ec9
tile-36,mlse_tile,final,19.4,0.0,8.3,,0,5065.4,33527,0.665,"tile-35 with repair at 20% of area per period; sign-off at 625 ps +21.5 ps setup, +6.4 ps hold; SLVT 18.3%; full-load power at 1.60 GHz 30.165 mW; utilization from cell area over the core",3b13957
top-73,mlse_top,final,2.5,0.0,5.7,,0,12078.6,68257,0.601,"on tile-36, both levels' timer and area settings, built without the edge straps of e31a5f0; sign-off at 625 ps -4.9 ps hold at SS (out_ready to skid_fill[1]); utilization from cell area over the free area",3b13957
top-74,mlse_top,final,2.5,0.0,5.7,,0,12078.6,68257,0.601,"top-73 with the edge straps of the grid: cells, placement and wires as top-73; utilization from cell area over the free area",3b13957
tile-37,mlse_tile,final,19.4,0.0,8.3,,0,5065.4,33527,0.665,"tile-36 with the ECO stage's constraints read again on its extracted wires; release 1.5 tile (final.def md5 35f2fa9b); sign-off +21.5 ps setup at 625 ps, +47.2 ps at 680 ps, +6.4 ps hold; utilization from cell area over the core",c845eff
top-75,mlse_top,final,8.4,0.0,12.2,,0,12023.6,67544,0.598,"on tile-37, port budgets from the register nearest the SS mean in the flow; release 1.5 top (final.def md5 c01a9c70); sign-off +7.9 ps setup at 625 ps, +62.9 ps at 680 ps, +3.0 ps hold; SLVT 7.0%; 3047 hold buffers; utilization from cell area over the free area",c845eff
top-76,mlse_top,final,15.5,0.0,3.4,,0,12182.3,67960,0.606,"on tile-37, out_ready registered at its pin with the pairs of the output queue, the flow repairing the stream inputs against 12 ps more input delay; release 1.5 top (final.def md5 7f499df9); sign-off +19.3 ps setup and +3.2 ps hold at 625 ps; flat timing at 625 ps +19.34 ps setup, +5.70 ps hold; SLVT 8.9%; 2756 hold buffers; utilization from cell area over the free area",25c654a
top-77,mlse_top,final,-13.7,-39.9,-3.9,,0,12075.0,67595,0.601,"on tile-37, framing errors counted at the port register and the stream inputs' hold repaired at a minimum input delay of -10 ps; flow gate failed (u_reorder.out_ready_q to out_data[0] setup, out_ready hold against the guard); sign-off timing group at 625 ps passed (+8.0 ps setup); 3246 hold buffers; utilization from cell area over the free area",0769120
top-78,mlse_top,final,7.0,0.0,8.4,,0,12073.1,67588,0.601,"top-77 with port registers later than 15 ps after the mean at SS moved up a buffer (16 of 108); release 1.6 top (final.def md5 5ce28f0a); sign-off at 625 ps +8.3 ps setup, +11.6 ps hold; 3239 hold buffers; utilization from cell area over the free area",028b122
